// Directed handshake testbench

`timescale 1ns / 1ps

module ondatra_directed_tb;

  localparam int PILOTS = 396;
  localparam int SYMBOLS = 14;
  localparam int BEATS_PER_BEAM = SYMBOLS * PILOTS;
  localparam int SUBCARRIERS = 2 * PILOTS;
  localparam int GRID_BOUND = 3600;
  localparam int LATENCY = 16;
  localparam int SETTLED_EDGES = 48;
  localparam int STALL_SEPARATION = 120;
  localparam int IDLE_EDGES = 32;
  localparam int MAX_REPORTED = 20;
  localparam int DISCARDED_BEATS = 12;
  localparam real CORE_HALF_NS = 0.455;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_LENGTH_NS = 4.0 * REG_PERIOD_NS + 8.0 * CORE_HALF_NS;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [31:0] ID_VALUE = 32'h4F43_0001;
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_STATUS = 'h02;
  localparam int ADDRESS_CORE_STATUS = 'h03;
  localparam int ADDRESS_DMRS = 'h04;
  localparam int ADDRESS_FRAME = 'h05;
  localparam int ADDRESS_SLOPE_W01 = 'h06;
  localparam int ADDRESS_ICPT_W01 = 'h08;
  localparam int ADDRESS_NOISE = 'h0A;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_DMRS = 1;
  localparam int PHASE_FIT = 2;
  localparam int PHASE_DATA = 3;

  typedef struct {
    int count;
    int ref_index;
    int position [4];
    int group_prbs;
    int beam_count;
  } beam_set;

  typedef struct {
    int position;
    bit sob;
    bit dmrs;
    int beam;
    int gap;
  } beat_plan;

  typedef struct {
    int beam_number;
    int beam;
    int symbol;
    int subcarrier;
    longint accept_edge;
    bit last;
  } egress_entry;

  logic          clk_core = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          in_valid = 1'b0;
  wire           in_ready;
  logic [191:0]  in_data = '0;
  logic [5:0]    in_phase = '0;
  logic          in_sob = 1'b0;
  logic          in_dmrs = 1'b0;
  logic [3:0]    in_beam = '0;
  wire           out_valid;
  logic          out_ready = 1'b1;
  wire  [15:0]   out_i;
  wire  [15:0]   out_q;
  wire  [7:0]    out_sinr;
  wire  [3:0]    out_beam;
  wire           out_sos;
  logic          trk_prior_valid = 1'b0;
  logic [3:0]    trk_prior_beam = '0;
  logic [15:0]   trk_prior_slope = '0;
  wire           trk_report_valid;
  wire  [3:0]    trk_report_beam;
  wire  [15:0]   trk_report_slope;
  wire  [15:0]   trk_report_noise;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  ondatra_chest dut (.*);

  // run the clocks
  // Start the register clock 2.3 ns late, so that none of its edges meets a core edge.
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #2.3;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  string test_name;
  int errors;
  string first_failure;
  bit finished;

  // core side state
  longint core_edge;
  int core_reset_edges;
  int reg_reset_edges;
  longint last_ready_low_edge;
  longint last_valid_low_edge;
  beat_plan upstream [$];
  int idle_left;
  bit head_offered;
  longint head_offer_edge;
  longint head_not_before;

  // beam state
  int phase;
  int beam_number;
  int beam_index;
  int position;
  int dmrs_count;
  bit [4:1] dmrs_choices;
  bit [4:1] next_choices;
  string next_context;
  string beam_label;
  longint first_edge;
  longint last_dmrs_edge;
  longint last_accept_edge;
  longint previous_data_edge;
  longint data_beats_seen;
  int dmrs_faults;
  int reports_seen;
  int beams_completed;
  bit fit_overdue;

  // egress state
  egress_entry expected [$];
  logic [39:0] first_symbol [SUBCARRIERS];
  bit hold_pending;
  logic [39:0] held_word;
  longint transfers;
  longint latency_checked;

  // stall state
  int stall_lengths [$];
  bit stall_active;
  int stall_length;
  longint stall_zero;
  int stall_beats;
  longint stall_clear_edge;
  longint data_before [3];
  int stalls_measured;

  // commit start state
  bit start_armed;
  int start_offset;
  longint start_ack_edge;

  // report failures
  function automatic void fail(string message);
    if (errors == 0) begin
      first_failure = message;
    end
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("directed: FAIL at edge %0d: %s", core_edge, message);
    end
  endfunction

  task automatic finish_test();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("DIRECTED PASS");
    end else begin
      $error("directed: %0d failures in test %s", errors, test_name);
      $display("DIRECTED FAIL: %s", first_failure);
    end
    $finish;
  endtask

  // make the beat content
  // Every symbol carries the same REs, so each data symbol's outputs equal the first one's and a lost
  // or repeated subcarrier shows as a changed value.
  function automatic logic [191:0] beat_data(int beat);
    logic [191:0] data;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        int subcarrier;
        int value_i;
        int value_q;
        subcarrier = 2 * beat + s;
        value_i = 144 + (subcarrier * 37 + p * 91) % 512;
        value_q = (subcarrier * 53 + p * 29) % 256 - 128;
        data[24 * (4 * s + p) +: 24] = {12'(value_q), 12'(value_i)};
      end
    end
    return data;
  endfunction

  function automatic bit [4:1] choice_of(int count);
    bit [4:1] mask;
    mask = '0;
    mask[count] = 1'b1;
    return mask;
  endfunction

  function automatic string choice_text(bit [4:1] choices);
    string text;
    text = "";
    for (int n = 1; n <= 4; n++) begin
      if (choices[n]) begin
        text = {text, (text == "") ? "" : " or ", $sformatf("%0d", n * PILOTS - 1)};
      end
    end
    return text;
  endfunction

  function automatic int largest_choice(bit [4:1] choices);
    for (int n = 4; n >= 1; n--) begin
      if (choices[n]) begin
        return n;
      end
    end
    return 0;
  endfunction

  // queue one beam upstream
  // gaps[p] holds in_valid low for that many cycles before beat p is offered.
  function automatic void queue_beam(int index, int count, int gaps [int]);
    for (int p = 0; p < BEATS_PER_BEAM; p++) begin
      beat_plan beat;
      beat.position = p;
      beat.sob = (p == 0);
      beat.dmrs = (p < count * PILOTS);
      beat.beam = index;
      beat.gap = gaps.exists(p) ? gaps[p] : 0;
      upstream.push_back(beat);
    end
  endfunction

  function automatic void queue_discarded(int count);
    for (int i = 0; i < count; i++) begin
      beat_plan beat;
      beat.position = i;
      beat.sob = 1'b0;
      beat.dmrs = 1'b0;
      beat.beam = 0;
      beat.gap = 0;
      upstream.push_back(beat);
    end
  endfunction

  // drive the upstream for the coming edge
  function automatic void drive_upstream(longint coming);
    if (upstream.size() > 0 && idle_left == 0 && coming >= head_not_before) begin
      in_valid <= 1'b1;
      in_data <= beat_data(upstream[0].position % PILOTS);
      in_phase <= '0;
      in_sob <= upstream[0].sob;
      in_dmrs <= upstream[0].dmrs;
      in_beam <= 4'(upstream[0].beam);
      if (!head_offered) begin
        head_offered = 1'b1;
        head_offer_edge = coming;
      end
    end else begin
      in_valid <= 1'b0;
      if (idle_left > 0) begin
        idle_left--;
      end
    end
  endfunction

  function automatic void next_upstream_beat();
    void'(upstream.pop_front());
    head_offered = 1'b0;
    head_not_before = 0;
    idle_left = (upstream.size() > 0) ? upstream[0].gap : 0;
  endfunction

  // clear the core side on a core reset
  function automatic void core_reset_seen();
    if (phase != PHASE_IDLE) begin
      $display("directed: beam %0d stopped by the core reset after %0d beats", beam_number, position);
    end
    phase = PHASE_IDLE;
    position = 0;
    expected.delete();
    hold_pending = 1'b0;
    stall_active = 1'b0;
    reports_seen = beam_number;
  endfunction

  always @(negedge rst_core_n) begin
    core_reset_seen();
  end

  // check the outputs during the resets
  // A transfer may still complete at the first four edges after the pin falls, so the check starts at the fifth.
  function automatic void check_core_reset();
    core_reset_edges++;
    if (core_reset_edges >= 5 && (in_ready !== 1'b0 || out_valid !== 1'b0 || trk_report_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b, out_valid %b, trk_report_valid %b at edge %0d of the core reset, expected low",
                     in_ready, out_valid, trk_report_valid, core_reset_edges));
    end
  endfunction

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 5 && reg_ack !== 1'b0) begin
        fail("reg_ack high in the register reset");
      end
    end else begin
      reg_reset_edges = 0;
    end
  end

  // check one egress edge
  function automatic void check_egress();
    logic [39:0] word;
    word = {out_i, out_q, out_sinr};
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
    end
    if (hold_pending && (out_valid !== 1'b1 || word !== held_word)) begin
      fail("out_valid fell or the subcarrier changed before its transfer");
    end
    hold_pending = (out_valid === 1'b1 && out_ready !== 1'b1);
    held_word = word;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      egress_entry entry;
      int due;
      transfers++;
      if (expected.size() == 0) begin
        fail($sformatf("extra subcarrier (%0d, %0d) beam %0d sos %0d", $signed(out_i), $signed(out_q), out_beam, out_sos));
        return;
      end
      entry = expected.pop_front();
      due = LATENCY + entry.subcarrier % 2;
      if (out_sos !== (entry.subcarrier == 0) || out_beam !== 4'(entry.beam)) begin
        fail($sformatf("beam %0d symbol %0d subcarrier %0d: out_sos %b out_beam %0d, expected %b and %0d", entry.beam_number,
                       entry.symbol, entry.subcarrier, out_sos, out_beam, entry.subcarrier == 0, entry.beam));
      end
      if (core_edge - entry.accept_edge < due) begin
        fail($sformatf("beam %0d symbol %0d subcarrier %0d: transferred at e+%0d, before e+%0d", entry.beam_number,
                       entry.symbol, entry.subcarrier, core_edge - entry.accept_edge, due));
      end else if (last_ready_low_edge < entry.accept_edge - 1) begin
        latency_checked++;
        if (core_edge - entry.accept_edge != due) begin
          fail($sformatf("beam %0d symbol %0d subcarrier %0d: accepted at edge %0d with out_ready high since, transferred at e+%0d, expected e+%0d",
                         entry.beam_number, entry.symbol, entry.subcarrier, entry.accept_edge,
                         core_edge - entry.accept_edge, due));
        end
      end
      if (entry.symbol == 0) begin
        first_symbol[entry.subcarrier] = word;
      end else if (word !== first_symbol[entry.subcarrier]) begin
        fail($sformatf("beam %0d symbol %0d subcarrier %0d: (%0d, %0d) sinr %0d, expected (%0d, %0d) sinr %0d as in the first data symbol",
                       entry.beam_number, entry.symbol, entry.subcarrier, $signed(out_i), $signed(out_q), out_sinr,
                       $signed(first_symbol[entry.subcarrier][39:24]), $signed(first_symbol[entry.subcarrier][23:8]),
                       first_symbol[entry.subcarrier][7:0]));
      end
      if (entry.last) begin
        $display("directed: beam %0d: last subcarrier out at edge %0d, %0d subcarriers with the fixed latency so far",
                 entry.beam_number, core_edge, latency_checked);
      end
    end
  endfunction

  // check the tracker reports
  function automatic void check_report();
    if (trk_report_valid === 1'b1) begin
      if (phase != PHASE_FIT || reports_seen == beam_number) begin
        fail($sformatf("report of beam %0d outside a fit", trk_report_beam));
      end else if (trk_report_beam !== 4'(beam_index)) begin
        fail($sformatf("report of beam %0d, expected beam %0d", trk_report_beam, beam_index));
      end
      reports_seen = beam_number;
    end else if (trk_report_valid !== 1'b0) begin
      fail("trk_report_valid is unknown");
    end
  endfunction

  // place and measure the stalls
  function automatic void data_stall(bit accepted);
    longint offset;
    if (!accepted) begin
      return;
    end
    offset = core_edge - stall_zero;
    if (stall_active) begin
      stall_beats++;
      if (stall_beats == 1 && offset != 1) begin
        fail($sformatf("stall s = %0d (out_ready low at edges 0 to %0d): the beat after -1 accepted at %0d, expected +1",
                       stall_length, stall_length - 1, offset));
      end else if (stall_beats == 2) begin
        $display("directed: stall s = %0d (out_ready low at edges 0 to %0d): data beats at -3, -1, +1 and +%0d, at most +%0d",
                 stall_length, stall_length - 1, offset, 4 + stall_length);
        if (offset > 4 + stall_length) begin
          fail($sformatf("stall s = %0d (out_ready low at edges 0 to %0d): next data beat accepted at +%0d, expected at +%0d at the latest",
                         stall_length, stall_length - 1, offset, 4 + stall_length));
        end
        stalls_measured++;
        stall_active = 1'b0;
        stall_clear_edge = core_edge + STALL_SEPARATION;
      end
    end else if (stall_lengths.size() > 0 && core_edge >= stall_clear_edge && data_before[1] == core_edge - 2 &&
                 data_before[2] == core_edge - 4) begin
      stall_length = stall_lengths.pop_front();
      stall_zero = core_edge + 1;
      stall_beats = 0;
      stall_active = 1'b1;
    end
  endfunction

  // accept one beat
  function automatic void accept_beat();
    beat_plan beat;
    beat = upstream[0];
    if (head_offer_edge != core_edge && phase == PHASE_DMRS && dmrs_faults < 3) begin
      dmrs_faults++;
      fail($sformatf("%s: DMRS beat %0d offered from E+%0d, accepted at E+%0d, expected at once (E+%0d)", beam_label,
                     position, head_offer_edge - first_edge, core_edge - first_edge, head_offer_edge - first_edge));
    end
    next_upstream_beat();
    last_accept_edge = core_edge;
    if (phase == PHASE_IDLE) begin
      if (!beat.sob) begin
        return;
      end
      beam_number++;
      beam_index = beat.beam;
      position = 0;
      dmrs_count = 0;
      dmrs_choices = next_choices;
      dmrs_faults = 0;
      fit_overdue = 1'b0;
      first_edge = core_edge;
      data_beats_seen = 0;
      beam_label = $sformatf("beam %0d%s", beam_number, next_context);
      phase = PHASE_DMRS;
      $display("directed: beam %0d (index %0d): first beat accepted at edge E = %0d", beam_number, beam_index, core_edge);
    end
    if (phase == PHASE_DATA) begin
      longint gap;
      int data_beat;
      data_beat = position - dmrs_count * PILOTS;
      gap = core_edge - previous_data_edge;
      if (data_beats_seen > 0 && gap < 2) begin
        fail($sformatf("beam %0d: data beats accepted %0d cycle apart, expected at least 2", beam_number, gap));
      end else if (data_beats_seen > 0 && gap != 2 && last_ready_low_edge < previous_data_edge - SETTLED_EDGES &&
                   last_valid_low_edge <= previous_data_edge) begin
        fail($sformatf("beam %0d: data beat %0d accepted %0d cycles after the previous one with out_ready high, expected 2",
                       beam_number, data_beat, gap));
      end
      data_before[2] = data_before[1];
      data_before[1] = data_before[0];
      data_before[0] = core_edge;
      previous_data_edge = core_edge;
      data_beats_seen++;
      for (int half = 0; half < 2; half++) begin
        egress_entry entry;
        entry.beam_number = beam_number;
        entry.beam = beam_index;
        entry.symbol = data_beat / PILOTS;
        entry.subcarrier = 2 * (data_beat % PILOTS) + half;
        entry.accept_edge = core_edge;
        entry.last = (position == BEATS_PER_BEAM - 1 && half == 1);
        expected.push_back(entry);
      end
    end
    position++;
    if (position == BEATS_PER_BEAM) begin
      phase = PHASE_IDLE;
      beams_completed++;
      $display("directed: beam %0d: all %0d beats accepted, the last at edge %0d", beam_number, BEATS_PER_BEAM, core_edge);
    end
  endfunction

  // follow the ingress rules
  function automatic void check_ingress();
    bit accepted;
    if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
      fail("in_ready is unknown");
    end
    accepted = (in_valid === 1'b1 && in_ready === 1'b1);

    // hold in_ready through the DMRS symbols
    if (phase == PHASE_DMRS) begin
      int largest;
      largest = largest_choice(dmrs_choices);
      if (in_ready === 1'b1 && position == largest * PILOTS) begin
        fail($sformatf("%s: in_ready high at E+%0d, after DMRS beat %0d at E+%0d, expected low from the next edge",
                       beam_label, core_edge - first_edge, position - 1, last_accept_edge - first_edge));
        dmrs_count = largest;
        last_dmrs_edge = last_accept_edge;
        phase = PHASE_FIT;
      end else if (in_ready !== 1'b1) begin
        if (position % PILOTS == 0 && dmrs_choices[position / PILOTS] && last_accept_edge == core_edge - 1) begin
          dmrs_count = position / PILOTS;
          last_dmrs_edge = last_accept_edge;
          phase = PHASE_FIT;
          $display("directed: beam %0d: %0d DMRS symbols, the last beat at E+%0d, in_ready low from E+%0d", beam_number,
                   dmrs_count, last_dmrs_edge - first_edge, core_edge - first_edge);
        end else if (dmrs_faults < 3) begin
          dmrs_faults++;
          fail($sformatf("%s: in_ready low at E+%0d with DMRS beat %0d pending (in_valid %b), expected high until DMRS beat %s is accepted",
                         beam_label, core_edge - first_edge, position, in_valid, choice_text(dmrs_choices)));
        end
      end
    end

    // hold in_ready low until the grid is ready
    if (phase == PHASE_FIT) begin
      if (in_ready === 1'b1) begin
        longint latency;
        latency = core_edge - last_dmrs_edge;
        $display("directed: beam %0d: grid ready, in_ready high %0d cycles after the last DMRS beat", beam_number, latency);
        if (latency > GRID_BOUND) begin
          fail($sformatf("%s: in_ready high %0d cycles after the last DMRS beat, expected at most %0d", beam_label,
                         latency, GRID_BOUND));
        end
        if (reports_seen != beam_number) begin
          fail($sformatf("%s: in_ready high %0d cycles after the last DMRS beat, before the beam's report", beam_label,
                         latency));
        end
        phase = PHASE_DATA;
        stall_clear_edge = core_edge + STALL_SEPARATION;
        previous_data_edge = core_edge;
        data_before = '{-1, -1, -1};
      end else if (!fit_overdue && core_edge - last_dmrs_edge > GRID_BOUND) begin
        fit_overdue = 1'b1;
        fail($sformatf("%s: in_ready still low %0d cycles after the last DMRS beat", beam_label, GRID_BOUND + 1));
      end
    end

    if (accepted) begin
      if (upstream.size() == 0) begin
        fail("in_valid high with no beat queued");
        return;
      end
      accept_beat();
    end
    if (test_name == "stall_cost" && phase == PHASE_DATA) begin
      data_stall(accepted);
    end
  endfunction

  // step one core edge
  always @(posedge clk_core) begin
    core_edge++;
    if (!rst_core_n) begin
      check_core_reset();
      if (in_valid === 1'b1 && in_ready === 1'b1 && upstream.size() > 0) begin
        if (core_reset_edges >= 5) begin
          fail($sformatf("a beat accepted at edge %0d of the core reset", core_reset_edges));
        end
        next_upstream_beat();
      end
      drive_upstream(core_edge + 1);
    end else begin
      core_reset_edges = 0;
      if (out_ready !== 1'b1) begin
        last_ready_low_edge = core_edge;
      end
      if (in_valid !== 1'b1) begin
        last_valid_low_edge = core_edge;
      end
      check_report();
      check_egress();
      check_ingress();
      drive_upstream(core_edge + 1);
      out_ready <= !(stall_active && core_edge + 1 >= stall_zero && core_edge + 1 < stall_zero + stall_length);
    end
    if (errors >= MAX_REPORTED) begin
      finish_test();
    end
  end

  // start the armed beam at its offset from the commit's acknowledge
  always @(posedge reg_ack) begin
    if (start_armed) begin
      start_armed = 1'b0;
      start_ack_edge = core_edge;
      head_not_before = core_edge + 1 + start_offset;
      if (start_offset == 0) begin
        drive_upstream(core_edge + 1);
      end
    end
  end

  // access a register
  // latest is the most falling edges before the acknowledge: 3, or 4 for the first access after a register reset.
  task automatic register_transfer(input bit write, input int address, input logic [31:0] value,
                                   output logic [31:0] data, input int latest = 3);
    int edges;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= 8'(address);
    reg_wdata <= value;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 40);
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %0h: no acknowledge", address));
    end else if (edges < 2 || edges > latest) begin
      fail($sformatf("register access to %0h: reg_ack seen %0d cycles after reg_req, expected 2 to %0d", address, edges,
                     latest));
    end
    reg_req <= 1'b0;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 40);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("register access to %0h: reg_ack held after reg_req fell", address));
    end
  endtask

  task automatic register_write(int address, logic [31:0] value);
    logic [31:0] unused;
    register_transfer(1'b1, address, value, unused);
  endtask

  task automatic register_check(int address, logic [31:0] expected_value, logic [31:0] mask, string where,
                                int latest = 3);
    logic [31:0] value;
    register_transfer(1'b0, address, '0, value, latest);
    if ((value & mask) !== (expected_value & mask)) begin
      fail($sformatf("%s: register %0h reads %h, expected %h", where, address, value & mask, expected_value & mask));
    end
  endtask

  // encode a configuration set
  // The weights are the least-squares line over the positions in units of 2^-14, as the reset weights are.
  function automatic logic [31:0] dmrs_word(beam_set set);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(set.count - 1);
    word[5:4] = 2'(set.ref_index);
    for (int k = 0; k < set.count; k++) begin
      word[16 + 4 * k +: 4] = 4'(set.position[k]);
    end
    return word;
  endfunction

  function automatic logic [31:0] frame_word(beam_set set);
    return {20'd0, 4'(set.beam_count), 7'd0, set.group_prbs == 2};
  endfunction

  function automatic void line_weights(beam_set set, output logic [15:0] slope [4], output logic [15:0] icpt [4]);
    real mean;
    real spread;
    real distance [4];
    mean = 0.0;
    spread = 0.0;
    for (int k = 0; k < 4; k++) begin
      slope[k] = '0;
      icpt[k] = '0;
    end
    for (int k = 0; k < set.count; k++) begin
      distance[k] = set.position[k] - set.position[set.ref_index];
      mean += distance[k] / set.count;
    end
    for (int k = 0; k < set.count; k++) begin
      spread += (distance[k] - mean) ** 2;
    end
    for (int k = 0; k < set.count; k++) begin
      real slope_weight;
      real icpt_weight;
      slope_weight = (spread > 0.0) ? (distance[k] - mean) / spread : 0.0;
      icpt_weight = 1.0 / set.count - mean * slope_weight;
      slope[k] = 16'(int'($floor(16384.0 * slope_weight + 0.5)));
      icpt[k] = 16'(int'($floor(16384.0 * icpt_weight + 0.5)));
    end
  endfunction

  function automatic beam_set make_set(int count, int p0, int p1, int p2, int p3, int group_prbs);
    beam_set set;
    set.count = count;
    set.ref_index = 0;
    set.position = '{p0, p1, p2, p3};
    set.group_prbs = group_prbs;
    set.beam_count = 8;
    return set;
  endfunction

  // write a set and commit it
  task automatic write_set(beam_set set);
    logic [15:0] slope [4];
    logic [15:0] icpt [4];
    line_weights(set, slope, icpt);
    register_write(ADDRESS_DMRS, dmrs_word(set));
    register_write(ADDRESS_FRAME, frame_word(set));
    register_write(ADDRESS_SLOPE_W01, {slope[1], slope[0]});
    register_write(ADDRESS_SLOPE_W01 + 1, {slope[3], slope[2]});
    register_write(ADDRESS_ICPT_W01, {icpt[1], icpt[0]});
    register_write(ADDRESS_ICPT_W01 + 1, {icpt[3], icpt[2]});
  endtask

  task automatic wait_offer_done(string where);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      register_transfer(1'b0, ADDRESS_STATUS, '0, status);
      reads++;
    end while ((status[0] !== 1'b0 || status[2] !== 1'b1) && reads < 40);
    if (status[0] !== 1'b0 || status[2] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads %h, expected the offer done and the core configured", where, status));
    end
  endtask

  task automatic commit(string where);
    logic [31:0] status;
    register_write(ADDRESS_CONTROL, 32'h1);
    register_transfer(1'b0, ADDRESS_STATUS, '0, status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("%s: commit refused (STATUS %h) with no offer in progress", where, status));
    end
  endtask

  task automatic apply_set(beam_set set, string where);
    wait_offer_done(where);
    write_set(set);
    commit(where);
    wait_offer_done(where);
    repeat (40) @(posedge clk_core);
    wait_boundary(where);
    $display("directed: %s: set with N = %0d, g = %0d applied", where, set.count, set.group_prbs);
  endtask

  // wait for the core at a beam boundary
  task automatic wait_boundary(string where);
    longint start;
    start = core_edge;
    while (!(upstream.size() == 0 && phase == PHASE_IDLE && expected.size() == 0 && in_ready === 1'b1) &&
           core_edge - start < 40000) begin
      @(posedge clk_core);
    end
    if (core_edge - start >= 40000) begin
      fail($sformatf("%s: the core did not reach a beam boundary with in_ready high (phase %0d, %0d beats queued, %0d subcarriers due)",
                     where, phase, upstream.size(), expected.size()));
    end

    // hold in_ready high at the idle boundary, with no set waiting
    repeat (IDLE_EDGES) begin
      @(posedge clk_core);
      if (in_ready !== 1'b1) begin
        fail($sformatf("%s: in_ready low at edge %0d of an idle beam boundary with no set waiting, expected high until a beat is accepted",
                       where, core_edge));
      end
    end
  endtask

  task automatic wait_beam_phase(int number, int wanted, string where);
    longint start;
    start = core_edge;
    while (!(beam_number == number && phase == wanted) && core_edge - start < 40000) begin
      @(posedge clk_core);
    end
    if (core_edge - start >= 40000) begin
      fail($sformatf("%s: beam %0d never reached phase %0d", where, number, wanted));
    end
  endtask

  // pulse the core reset
  task automatic pulse_core_reset();
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_reg_n = 1'b1;
  endtask

  task automatic check_core_status(logic [31:0] expected_value, string where);
    repeat (20) @(posedge clk_reg);
    register_check(ADDRESS_CORE_STATUS, expected_value, '1, where);
  endtask

  // deliver DMRS beats with gaps
  task automatic test_dmrs_gap();
    beam_set sets [3];
    int counts [5];
    int gap_beats [5][2];
    int gap_lengths [5][2];
    sets[0] = make_set(1, 2, 0, 0, 0, 1);
    sets[1] = make_set(2, 3, 10, 0, 0, 2);
    sets[2] = make_set(4, 2, 5, 8, 11, 1);
    counts = '{1, 1, 1, 2, 4};
    gap_beats = '{'{-1, 395}, '{-1, 395}, '{200, 395}, '{396, 791}, '{800, 1583}};
    gap_lengths = '{'{0, 1}, '{0, 4}, '{3, 2}, '{2, 1}, '{5, 3}};
    for (int b = 0; b < 5; b++) begin
      int gaps [int];
      if (b == 0 || counts[b] != counts[b - 1]) begin
        apply_set(sets[counts[b] == 4 ? 2 : counts[b] - 1], $sformatf("beam %0d", beam_number + 1));
      end
      for (int i = 0; i < 2; i++) begin
        if (gap_beats[b][i] >= 0) begin
          gaps[gap_beats[b][i]] = gap_lengths[b][i];
        end
      end
      $display("directed: beam %0d: N = %0d, in_valid low for %0d cycles before DMRS beat %0d%s", beam_number + 1,
               counts[b], gap_lengths[b][1], gap_beats[b][1],
               (gap_beats[b][0] < 0) ? "" : $sformatf(", and for %0d before beat %0d", gap_lengths[b][0], gap_beats[b][0]));
      next_choices = choice_of(counts[b]);
      next_context = $sformatf(" (N = %0d, in_valid low for %0d before DMRS beat %0d)", counts[b], gap_lengths[b][1],
                               gap_beats[b][1]);
      queue_beam(b % 8, counts[b], gaps);
      wait_boundary($sformatf("beam %0d", beam_number + 1));
    end
    check_core_status({8'd0, 8'd0, 16'd5}, "after five beams");
  endtask

  // start a beam around a commit
  task automatic test_commit_start();
    beam_set sets [2];
    int active;
    int empty [int];
    sets[0] = make_set(1, 2, 0, 0, 0, 1);
    sets[1] = make_set(2, 3, 10, 0, 0, 2);
    apply_set(sets[0], "first set");
    active = 0;
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        int offered;
        int number;
        int ran;
        int accepted_at;
        int wanted;
        offered = 1 - active;
        number = beam_number + 1;

        // arm the beam and commit
        wait_offer_done($sformatf("offset %0d", offset));
        write_set(sets[offered]);
        next_choices = choice_of(sets[active].count) | choice_of(sets[offered].count);
        next_context = $sformatf(" (first beat offered at A+%0d, A the first edge after the commit's reg_ack)", offset);
        queue_beam(offset % 8, sets[active].count, empty);
        head_not_before = NEVER;
        start_offset = offset;
        start_armed = 1'b1;
        commit($sformatf("offset %0d", offset));
        wait_beam_phase(number, PHASE_FIT, $sformatf("offset %0d", offset));
        next_choices = choice_of(sets[offered].count);
        next_context = " (the next beam, on the offered set)";
        ran = dmrs_count;
        accepted_at = int'(first_edge - start_ack_edge - 1);
        wanted = (accepted_at < 5) ? sets[active].count : sets[offered].count;
        $display("directed: offset %0d: first beat offered at edge A+%0d after the acknowledge, accepted at A+%0d, N = %0d (%s set)",
                 offset, offset, accepted_at, ran, ran == sets[active].count ? "earlier" : "offered");

        // hold the beam to the set of its first beat's edge
        // A first beat at one of the first five edges after reg_ack rises runs the earlier set, a later one the offered set.
        if (ran != wanted) begin
          fail($sformatf("offset %0d: beam %0d ran N = %0d, expected N = %0d (the %s set) for its first beat at A+%0d", offset,
                         number, ran, wanted, (accepted_at < 5) ? "earlier" : "offered", accepted_at));
        end
        wait_boundary($sformatf("offset %0d", offset));

        // check that the offered set runs the next beam
        queue_beam((offset + 1) % 8, sets[offered].count, empty);
        wait_beam_phase(number + 1, PHASE_FIT, $sformatf("offset %0d, next beam", offset));
        repeat (30) @(posedge clk_core);

        // reset the core in the fit, with the upstream carrying on
        upstream.delete();
        head_offered = 1'b0;
        idle_left = 0;
        queue_discarded(DISCARDED_BEATS);
        pulse_core_reset();
        register_check(ADDRESS_ID, ID_VALUE, '1, "read in the first cycle after the core reset");
        wait_boundary($sformatf("offset %0d, core reset", offset));
        check_core_status({8'(DISCARDED_BEATS), 8'd0, 16'd0}, $sformatf("offset %0d, after the core reset", offset));
        active = offered;
      end
    end
  endtask

  // stall the egress during the data symbols
  task automatic test_stall_cost();
    int empty [int];
    logic [31:0] unused;
    stall_lengths = '{1, 2, 3, 4, 5, 6, 8, 12, 17, 24, 40, 1, 2, 3, 5, 9};
    apply_set(make_set(4, 2, 5, 8, 11, 1), "stall beam");
    next_choices = choice_of(4);
    next_context = " (stalls)";
    queue_beam(3, 4, empty);

    // reset the registers alone in the data symbols, and write in the first cycle after
    wait (stalls_measured == 16 || beams_completed > 0);
    $display("directed: register reset in the data symbols of beam %0d, after %0d data beats", beam_number, data_beats_seen);
    pulse_reg_reset();
    register_transfer(1'b1, ADDRESS_NOISE, 32'h0123_4567, unused, 4);
    register_check(ADDRESS_NOISE, 32'h0123_4567, '1, "write in the first cycle after the register reset");
    register_check(ADDRESS_DMRS, 32'hB852_0003, '1, "DMRS after the register reset");
    register_check(ADDRESS_FRAME, 32'h0000_0801, '1, "FRAME after the register reset");
    $display("directed: register reset done, the beam carries on");
    wait_boundary("stall beam");
    if (stalls_measured != 16) begin
      fail($sformatf("%0d stalls measured, expected 16", stalls_measured));
    end
    check_core_status({8'd0, 8'd0, 16'd1}, "after the stall beam");
  endtask

  initial begin
    real limit_ns;
    errors = 0;
    finished = 1'b0;
    core_edge = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    last_ready_low_edge = -100;
    last_valid_low_edge = -100;
    idle_left = 0;
    head_offered = 1'b0;
    head_not_before = 0;
    phase = PHASE_IDLE;
    beam_number = 0;
    reports_seen = 0;
    beams_completed = 0;
    transfers = 0;
    latency_checked = 0;
    stall_active = 1'b0;
    stall_clear_edge = 0;
    stalls_measured = 0;
    start_armed = 1'b0;
    next_choices = choice_of(4);
    next_context = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "dmrs_gap";
    end
    case (test_name)
      "dmrs_gap": limit_ns = 150000.0;
      "commit_start": limit_ns = 900000.0;
      "stall_cost": limit_ns = 60000.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase
    $display("directed: test %s, clk_core %0.3f ns, both resets for %0.2f ns", test_name, 2.0 * CORE_HALF_NS, RESET_LENGTH_NS);

    // stop a run that hangs
    fork
      begin
        #(limit_ns);
        fail($sformatf("test %s still running after %0.0f ns", test_name, limit_ns));
        finish_test();
      end
    join_none

    // release both resets and read at once
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    register_check(ADDRESS_ID, ID_VALUE, '1, "read in the first cycle after both resets", 4);
    wait_offer_done("after both resets");

    case (test_name)
      "dmrs_gap": test_dmrs_gap();
      "commit_start": test_commit_start();
      "stall_cost": test_stall_cost();
    endcase
    $display("directed: %0d beams completed, %0d subcarriers, %0d of them checked for the fixed latency", beams_completed,
             transfers, latency_checked);
    finish_test();
  end

endmodule
