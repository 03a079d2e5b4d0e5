// Channel estimator top-level testbench

`timescale 1ns / 1ps

module ondatra_chest_tb;

  import ondatra_chest_model::*;

  localparam real REG_PERIOD_NS = 10.0;
  localparam real PI = 3.14159265358979;
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;
  localparam int MAX_REPORTED = 20;
  localparam int PHASE_SLACK = 40;
  localparam int SETTLED_DRAIN = 48;
  localparam real CHANGE_GUARD_NS = 200.0;

  // A set that waits at the end of a beam is applied once the equalizer has drained. The second
  // subcarrier of the last beat leaves the scaling stage at e+16, so in_ready stays low until e+17.
  localparam int DRAIN_EDGES = 17;

  typedef struct packed {
    logic [191:0] data;
    logic [5:0] phase;
    logic sob;
    logic dmrs;
    logic [3:0] beam;
  } ingress_beat;

  typedef struct {
    int value_i;
    int value_q;
    int sinr;
    int beam;
    bit sos;
    longint accept_edge;
    int half;
    int beam_number;
    int symbol;
    int beat;
    int comb;
    bit last;
  } egress_entry;

  typedef struct {
    int beam;
    int slope;
    int noise;
    int beam_number;
  } report_entry;

  typedef struct {
    real amplitude [4];
    real phase [4];
    real delay [4];
    int drift;
    real noise;
  } channel_model;

  typedef struct {
    longint sample_edge;
    int index;
    int slope;
  } prior_event;

  typedef struct {
    int beam_number;
    int offset;
    int index;
    int slope;
  } prior_trigger;

  // A beam whose fit puts phases on the quadrant boundaries of ROT.
  // The masks follow BOUNDARIES: bit i set means that phase must occur.
  typedef struct {
    beam_settings settings;
    int index;
    int prior;
    int icpt;
    int slope;
    bit [3:0] fit_phases;
    bit [3:0] data_phases;
  } boundary_plan;

  localparam int BOUNDARIES [4] = '{-16384, 16384, -32768, 0};

  // event totals after one core edge, without saturation
  typedef struct {
    longint edge_number;
    real time_ns;
    longint beams;
    longint sideband;
    longint discarded;
  } count_mark;

  // connect the design
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic in_valid;
  logic in_ready;
  logic [191:0] in_data;
  logic [5:0] in_phase;
  logic in_sob;
  logic in_dmrs;
  logic [3:0] in_beam;
  logic out_valid;
  logic out_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [7:0] out_sinr;
  logic [3:0] out_beam;
  logic out_sos;
  logic trk_prior_valid;
  logic [3:0] trk_prior_beam;
  logic [15:0] trk_prior_slope;
  logic trk_report_valid;
  logic [3:0] trk_report_beam;
  logic [15:0] trk_report_slope;
  logic [15:0] trk_report_noise;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ondatra_chest dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_phase         (in_phase),
    .in_sob           (in_sob),
    .in_dmrs          (in_dmrs),
    .in_beam          (in_beam),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_i            (out_i),
    .out_q            (out_q),
    .out_sinr         (out_sinr),
    .out_beam         (out_beam),
    .out_sos          (out_sos),
    .trk_prior_valid  (trk_prior_valid),
    .trk_prior_beam   (trk_prior_beam),
    .trk_prior_slope  (trk_prior_slope),
    .trk_report_valid (trk_report_valid),
    .trk_report_beam  (trk_report_beam),
    .trk_report_slope (trk_report_slope),
    .trk_report_noise (trk_report_noise),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // hold run options
  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real reset_length_ns;
  real watchdog_ns;
  int errors;
  bit finished;
  int unsigned ready_state;
  real reg_stretch_ns;

  // track the core side
  longint core_edge;
  int core_reset_edges;
  longint last_ready_low_edge;
  longint last_valid_low_edge;
  longint first_accept_edge;
  longint last_transfer_edge;
  int max_fit_latency;
  int max_eq_latency;
  int band_edge_matches [2];
  int ready_mode;
  int ready_percent;
  ingress_beat ingress_queue [$];
  egress_entry expected_egress [$];
  report_entry expected_reports [$];
  prior_event prior_plan [$];
  prior_trigger prior_triggers [$];
  int late_flagged_serial;
  int head_serial;
  bit hold_pending;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic [7:0] held_sinr;
  logic [3:0] held_beam;
  logic held_sos;

  // model the core state
  bit reference_in_beam;
  int reference_position;
  beam_settings next_settings;
  beam_settings current_settings;
  int current_beam_index;
  int current_beam_number;
  beam_samples current_samples;
  beam_fit current_fit;
  int slot_of_symbol [SYMBOLS];
  int prior_table [PRIOR_ENTRIES];
  int beams_accepted;
  int sideband_errors;
  int discarded_beats;
  longint last_dmrs_edge;
  bit fit_waiting;
  int last_report_number;
  bit data_phase_active;
  longint first_data_edge;
  longint previous_data_edge;
  int data_beats_seen;
  int phase_stalls;
  int phase_stall_starts;
  int phase_gaps;
  int matched_by_beam [int];
  int fit_latency_by_beam [int];
  real settings_change_time;
  bit set_waiting;
  bit boundary_waiting;
  longint boundary_edge;
  int boundary_number;

  // follow the counter clears
  longint beam_events;
  longint sideband_events;
  longint discard_events;
  count_mark count_history [$];
  count_mark clear_bases [$];
  logic [31:0] counts_before_clear [$];
  real clear_phase_ns;
  int clear_toggle;

  // model the register state
  config_words working_words;
  config_words committed_words;
  bit refused_sticky;
  int reg_reset_count;
  real reg_release_time;
  real core_release_time;
  int reg_reset_edges;
  int reg_idle_edges;
  longint reg_edge;
  real reg_edge_time;
  longint ack_edge;
  real ack_time;

  // draw out_ready patterns
  function automatic int unsigned next_ready_random();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return ready_state;
  endfunction

  // Stimulus source: REs from a random channel per beam and port, with drift and noise.
  class beam_source;
    int unsigned state;
    ingress_beat beats [$];

    function new(int unsigned seed_value);
      state = 32'h9E37_79B9 ^ (seed_value * 32'h0100_0193);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real fraction();
      return real'(next()) / 4294967296.0;
    endfunction

    function channel_model channel(real strength, int drift_limit);
      channel_model made;
      for (int p = 0; p < PORTS; p++) begin
        made.amplitude[p] = strength * (0.5 + 0.5 * fraction());
        made.phase[p] = 2.0 * PI * fraction();
        made.delay[p] = (fraction() - 0.5) * 0.02;
      end
      made.drift = between(-drift_limit, drift_limit);
      made.noise = strength * (0.01 + 0.06 * fraction());
      return made;
    endfunction

    function int clip12(real value);
      int rounded;
      rounded = int'($floor(value + 0.5));
      return (rounded > 2047) ? 2047 : (rounded < -2048) ? -2048 : rounded;
    endfunction

    // receive one RE
    function logic [23:0] received(channel_model made, int port, int subcarrier, real drift_angle, real symbol_i, real symbol_q);
      real angle;
      real channel_i;
      real channel_q;
      int value_i;
      int value_q;
      angle = made.phase[port] + made.delay[port] * subcarrier + drift_angle;
      channel_i = made.amplitude[port] * $cos(angle);
      channel_q = made.amplitude[port] * $sin(angle);
      value_i = clip12(channel_i * symbol_i - channel_q * symbol_q + made.noise * (2.0 * fraction() - 1.0));
      value_q = clip12(channel_i * symbol_q + channel_q * symbol_i + made.noise * (2.0 * fraction() - 1.0));
      return {12'(value_q), 12'(value_i)};
    endfunction

    function void add_beam(beam_settings settings, int beam_index, channel_model made);
      int slot [SYMBOLS];
      for (int a = 0; a < SYMBOLS; a++) begin
        slot[a] = (a < settings.dmrs_count) ? settings.position[a] : data_position(settings, a);
      end
      for (int a = 0; a < SYMBOLS; a++) begin
        real drift_angle;
        drift_angle = 2.0 * PI * made.drift * slot[a] / 65536.0;
        for (int m = 0; m < PILOTS; m++) begin
          ingress_beat beat;
          beat.sob = (a == 0 && m == 0);
          beat.dmrs = (a < settings.dmrs_count);
          beat.beam = 4'(beam_index);
          beat.phase = 6'(next());
          for (int e = 0; e < 8; e++) begin
            real symbol_i;
            real symbol_q;
            if (beat.dmrs) begin
              symbol_i = $cos(PI / 4.0 * beat.phase[3 * (e / 4) +: 3]);
              symbol_q = $sin(PI / 4.0 * beat.phase[3 * (e / 4) +: 3]);
            end else begin
              symbol_i = next() % 2 ? 0.70710678 : -0.70710678;
              symbol_q = next() % 2 ? 0.70710678 : -0.70710678;
            end
            beat.data[24 * e +: 24] = received(made, e % 4, 2 * m + e / 4, drift_angle, symbol_i, symbol_q);
          end
          beats.push_back(beat);
        end
      end
    endfunction

    // add beats that are discarded
    function void add_discarded(int count, bit as_dmrs, int beam_index);
      for (int i = 0; i < count; i++) begin
        ingress_beat beat;
        beat.data = {6{next()}};
        beat.phase = 6'(next());
        beat.sob = 1'b0;
        beat.dmrs = as_dmrs;
        beat.beam = 4'(beam_index);
        beats.push_back(beat);
      end
    endfunction

    function beam_settings settings(int count, int ref_index, int comb, int p0, int p1, int p2, int p3, int group_prbs,
                                    int beam_count, int noise_one, int noise_min);
      beam_settings made;
      made.dmrs_count = count;
      made.ref_index = ref_index;
      made.comb = comb;
      made.position[0] = p0;
      made.position[1] = p1;
      made.position[2] = p2;
      made.position[3] = p3;
      made.group_prbs = group_prbs;
      made.beam_count = beam_count;
      made.noise_one = noise_one;
      made.noise_min = noise_min;
      return with_line_weights(made);
    endfunction
  endclass

  beam_source source;

  // report failures
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("[%0.3f ns] MISMATCH: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $error("test %s failed", test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run the clocks
  task automatic run_core_clock();
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  endtask

  // Stretch one low phase on request to move clk_reg against clk_core. Without it the phase drifts by only 1 ps a
  // cycle, because 11 clk_core cycles span 9.999 ns.
  task automatic run_reg_clock();
    real stretch;
    #(2.3);
    forever begin
      stretch = reg_stretch_ns;
      reg_stretch_ns = 0.0;
      #(REG_PERIOD_NS / 2.0 + stretch) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
    end
  endtask

  task automatic wait_core_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_reg_edges(int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // pulse the resets
  task automatic pulse_core_reset(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_reg_reset(real length_ns);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
    settings_change_time = $realtime;
  endtask

  task automatic pulse_both_resets(real length_ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_release_time = $realtime;
    reg_release_time = $realtime;
    settings_change_time = $realtime;
  endtask

  // mark the event totals
  function automatic count_mark current_mark();
    count_mark mark;
    mark.edge_number = core_edge;
    mark.time_ns = $realtime;
    mark.beams = beam_events;
    mark.sideband = sideband_events;
    mark.discarded = discard_events;
    return mark;
  endfunction

  // apply resets to the reference
  function automatic void core_reset_asserted();
    if (reference_in_beam) begin
      $display("beam %0d (index %0d): stopped by the core reset after %0d beats, %0d subcarriers matched",
               current_beam_number, current_beam_index, reference_position, matched_by_beam[current_beam_number]);
    end
    reference_in_beam = 1'b0;
    reference_position = 0;
    expected_egress.delete();
    expected_reports.delete();
    prior_plan.delete();
    for (int i = 0; i < PRIOR_ENTRIES; i++) begin
      prior_table[i] = 0;
    end
    beams_accepted = 0;
    sideband_errors = 0;
    discarded_beats = 0;
    beam_events = 0;
    sideband_events = 0;
    discard_events = 0;
    clear_bases.delete();
    clear_bases.push_back(current_mark());
    fit_waiting = 1'b0;
    data_phase_active = 1'b0;
    hold_pending = 1'b0;
    boundary_waiting = 1'b0;
    next_settings = decode_settings(committed_words);
  endfunction

  function automatic void reg_reset_asserted();
    working_words = RESET_WORDS;
    committed_words = RESET_WORDS;
    refused_sticky = 1'b0;
    next_settings = decode_settings(RESET_WORDS);
    settings_change_time = $realtime;
    set_waiting = 1'b1;
    reg_reset_count++;
    clear_toggle = 0;
  endfunction

  always @(negedge rst_core_n) begin
    core_reset_asserted();
  end

  always @(negedge rst_reg_n) begin
    reg_reset_asserted();
  end

  // follow the beams
  function automatic void count_sideband();
    sideband_events++;
    if (sideband_errors < 255) begin
      sideband_errors++;
    end
  endfunction

  function automatic void start_beam(ingress_beat beat);
    if ($realtime - settings_change_time < CHANGE_GUARD_NS && settings_change_time > core_release_time) begin
      fail($sformatf("bench: beam %0d starts %0.1f ns after a configuration change", current_beam_number + 1,
                     $realtime - settings_change_time));
    end
    current_settings = next_settings;
    set_waiting = 1'b0;
    current_beam_index = int'(beat.beam);
    current_beam_number++;
    matched_by_beam[current_beam_number] = 0;
    if (current_beam_index >= current_settings.beam_count) begin
      count_sideband();
    end
    current_samples = new();
    for (int a = 0; a < SYMBOLS; a++) begin
      slot_of_symbol[a] = (a < current_settings.dmrs_count) ? current_settings.position[a] : data_position(current_settings, a);
    end
    reference_in_beam = 1'b1;
    reference_position = 0;
    fit_waiting = 1'b0;
    data_phase_active = 1'b0;
    data_beats_seen = 0;

    // plan priors around the last DMRS beat
    for (int i = 0; i < prior_triggers.size(); i++) begin
      if (prior_triggers[i].beam_number == current_beam_number) begin
        prior_event planned;
        planned.sample_edge = core_edge + current_settings.dmrs_count * PILOTS - 1 + prior_triggers[i].offset;
        planned.index = prior_triggers[i].index;
        planned.slope = prior_triggers[i].slope;
        prior_plan.push_back(planned);
      end
    end
  endfunction

  function automatic void finish_dmrs();
    int prior;
    report_entry report;
    prior = (current_beam_index < current_settings.beam_count) ? prior_table[current_beam_index] : 0;
    current_fit = fit_beam(current_settings, current_samples, current_beam_index, prior);
    report.beam = current_beam_index;
    report.slope = current_fit.report_slope;
    report.noise = current_fit.report_noise;
    report.beam_number = current_beam_number;
    expected_reports.push_back(report);
    last_dmrs_edge = core_edge;
    fit_waiting = 1'b1;
  endfunction

  function automatic void data_beat(ingress_beat beat, int symbol, int beat_number);
    int data_beats;
    data_beats = (SYMBOLS - current_settings.dmrs_count) * PILOTS;
    if (!data_phase_active && data_beats_seen == 0) begin
      first_data_edge = core_edge;
      data_phase_active = 1'b1;
      phase_stalls = 0;
      phase_stall_starts = 0;
      phase_gaps = 0;
    end else begin
      longint gap;
      gap = core_edge - previous_data_edge;
      if (gap < 2) begin
        fail($sformatf("beam %0d: data beats accepted %0d cycle apart", current_beam_number, gap));
      end else if (gap != 2 && last_ready_low_edge < previous_data_edge - SETTLED_DRAIN && last_valid_low_edge < previous_data_edge) begin
        fail($sformatf("beam %0d symbol %0d beat %0d: data beat accepted %0d cycles after the previous one with out_ready high",
                       current_beam_number, slot_of_symbol[symbol], beat_number, gap));
      end
    end
    previous_data_edge = core_edge;
    data_beats_seen++;

    // expect the beat's subcarriers
    for (int half = 0; half < 2; half++) begin
      egress_entry entry;
      equalize(current_fit, slot_of_symbol[symbol], beat_number, half, beat.data, entry.value_i, entry.value_q, entry.sinr);
      entry.beam = current_beam_index;
      entry.sos = (beat_number == 0 && half == 0);
      entry.accept_edge = core_edge;
      entry.half = half;
      entry.beam_number = current_beam_number;
      entry.symbol = slot_of_symbol[symbol];
      entry.beat = beat_number;
      entry.comb = current_settings.comb;
      entry.last = (data_beats_seen == data_beats && half == 1);
      expected_egress.push_back(entry);
    end

    // bound the data phase
    if (data_beats_seen == data_beats) begin
      longint length;
      longint bound;
      beams_accepted = (beams_accepted + 1) & 16'hFFFF;
      beam_events++;
      data_phase_active = 1'b0;
      boundary_waiting = set_waiting && ($realtime - settings_change_time >= CHANGE_GUARD_NS);
      boundary_edge = core_edge;
      boundary_number = current_beam_number;
      length = core_edge - first_data_edge;
      bound = 2 * (data_beats - 1) + phase_stalls + phase_stall_starts + phase_gaps + PHASE_SLACK;
      if (length > bound) begin
        fail($sformatf("beam %0d: data phase took %0d cycles with %0d stalled and %0d idle cycles, bound %0d",
                       current_beam_number, length, phase_stalls, phase_gaps, bound));
      end else if (phase_stalls > 0) begin
        $display("beam %0d: data phase %0d cycles, %0d of them with out_ready low, bound %0d", current_beam_number,
                 length, phase_stalls, bound);
      end
    end
  endfunction

  function automatic void accept_beat(ingress_beat beat);
    int symbol;
    int beat_number;
    int dmrs_beats;
    if (first_accept_edge < 0) begin
      first_accept_edge = core_edge;
    end
    if (!reference_in_beam) begin
      if (!beat.sob) begin
        discard_events++;
        if (discarded_beats < 255) begin
          discarded_beats++;
        end
        return;
      end
      start_beam(beat);
    end
    symbol = reference_position / PILOTS;
    beat_number = reference_position % PILOTS;
    dmrs_beats = current_settings.dmrs_count * PILOTS;
    if (reference_position > 0) begin
      if (beat.sob || beat.dmrs != (reference_position < dmrs_beats) || int'(beat.beam) != current_beam_index) begin
        count_sideband();
      end
    end
    if (reference_position < dmrs_beats) begin
      current_samples.data[symbol][beat_number] = beat.data;
      current_samples.phase[symbol][beat_number] = beat.phase;
      if (reference_position == dmrs_beats - 1) begin
        finish_dmrs();
      end
    end else begin
      data_beat(beat, symbol, beat_number);
    end
    reference_position++;
    if (reference_position == BEATS_PER_BEAM) begin
      reference_in_beam = 1'b0;
    end
  endfunction

  // check tracker reports
  function automatic void check_report();
    report_entry expected;
    if (expected_reports.size() == 0) begin
      fail($sformatf("unexpected report: beam %0d slope %0d noise %0d", trk_report_beam, $signed(trk_report_slope),
                     trk_report_noise));
      return;
    end
    expected = expected_reports.pop_front();
    if (trk_report_beam !== 4'(expected.beam) || trk_report_slope !== 16'(expected.slope) || trk_report_noise !== 16'(expected.noise)) begin
      fail($sformatf("beam %0d report: expected (beam %0d, slope %0d, noise %0d), got (beam %0d, slope %0d, noise %0d)",
                     expected.beam_number, expected.beam, expected.slope, expected.noise, trk_report_beam,
                     $signed(trk_report_slope), trk_report_noise));
    end
    last_report_number = expected.beam_number;
  endfunction

  // check egress transfers
  function automatic void check_egress();
    longint due;
    if (hold_pending) begin
      if (out_valid !== 1'b1 || out_i !== held_i || out_q !== held_q || out_sinr !== held_sinr || out_beam !== held_beam || out_sos !== held_sos) begin
        fail("out_valid fell or the subcarrier changed before its transfer");
      end
    end
    hold_pending = (out_valid === 1'b1 && out_ready === 1'b0);
    held_i = out_i;
    held_q = out_q;
    held_sinr = out_sinr;
    held_beam = out_beam;
    held_sos = out_sos;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
    end

    // check the fixed latency
    // A stall at the accepting edge or the one before delays the beat, because in_ready was set before that out_ready was seen.
    if (expected_egress.size() > 0) begin
      due = expected_egress[0].accept_edge + 16 + expected_egress[0].half;
      if (core_edge >= due && last_ready_low_edge < expected_egress[0].accept_edge - 1 && late_flagged_serial != head_serial &&
          !(out_valid === 1'b1 && out_ready === 1'b1 && core_edge == due)) begin
        late_flagged_serial = head_serial;
        fail($sformatf("beam %0d symbol %0d subcarrier %0d: accepted at edge %0d, out_ready high since edge %0d, not transferred at e+%0d",
                       expected_egress[0].beam_number, expected_egress[0].symbol,
                       2 * expected_egress[0].beat + expected_egress[0].half, expected_egress[0].accept_edge,
                       last_ready_low_edge + 1, 16 + expected_egress[0].half));
      end
    end

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      egress_entry expected;
      last_transfer_edge = core_edge;
      if (expected_egress.size() == 0) begin
        fail($sformatf("extra subcarrier: (%0d, %0d) sinr %0d beam %0d sos %0d", $signed(out_i), $signed(out_q), out_sinr,
                       out_beam, out_sos));
        return;
      end
      expected = expected_egress.pop_front();
      head_serial++;
      if (out_i !== 16'(expected.value_i) || out_q !== 16'(expected.value_q) || out_sinr !== 8'(expected.sinr) ||
          out_beam !== 4'(expected.beam) || out_sos !== expected.sos) begin
        fail($sformatf("beam %0d (index %0d) symbol %0d subcarrier %0d: expected (%0d, %0d) sinr %0d beam %0d sos %0d, got (%0d, %0d) sinr %0d beam %0d sos %0d",
                       expected.beam_number, expected.beam, expected.symbol, 2 * expected.beat + expected.half,
                       expected.value_i, expected.value_q, expected.sinr, expected.beam, expected.sos,
                       $signed(out_i), $signed(out_q), out_sinr, out_beam, out_sos));
      end else begin
        matched_by_beam[expected.beam_number]++;
        if ((expected.beat == 0 || expected.beat == PILOTS - 1)) begin
          band_edge_matches[expected.comb]++;
        end
      end
      if (core_edge < expected.accept_edge + 16 + expected.half) begin
        fail($sformatf("beam %0d symbol %0d subcarrier %0d: transferred %0d cycles after its beat", expected.beam_number,
                       expected.symbol, 2 * expected.beat + expected.half, core_edge - expected.accept_edge));
      end
      if (expected.half == 1 && last_ready_low_edge < expected.accept_edge) begin
        if (core_edge - expected.accept_edge > max_eq_latency) begin
          max_eq_latency = int'(core_edge - expected.accept_edge);
        end
      end
      if (expected.last) begin
        $display("beam %0d (index %0d): %0d subcarriers match the model, fit latency %0d cycles", expected.beam_number,
                 expected.beam, matched_by_beam[expected.beam_number], fit_latency_by_beam[expected.beam_number]);
      end
    end
  endfunction

  // drive the inputs
  task automatic drive_inputs();
    if (ingress_queue.size() > 0) begin
      in_valid <= 1'b1;
      in_data <= ingress_queue[0].data;
      in_phase <= ingress_queue[0].phase;
      in_sob <= ingress_queue[0].sob;
      in_dmrs <= ingress_queue[0].dmrs;
      in_beam <= ingress_queue[0].beam;
    end else begin
      in_valid <= 1'b0;
    end
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_TOGGLE: out_ready <= !out_ready;
      READY_RANDOM: out_ready <= (next_ready_random() % 100) < ready_percent;
      default: out_ready <= 1'b0;
    endcase
    trk_prior_valid <= 1'b0;
    for (int i = 0; i < prior_plan.size(); i++) begin
      if (prior_plan[i].sample_edge == core_edge + 1) begin
        trk_prior_valid <= 1'b1;
        trk_prior_beam <= 4'(prior_plan[i].index);
        trk_prior_slope <= 16'(prior_plan[i].slope);
        prior_plan.delete(i);
        break;
      end
    end
  endtask

  // step one core edge
  task automatic core_edge_step();
    ingress_beat beat;
    core_edge++;
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4 && (in_ready !== 1'b0 || out_valid !== 1'b0 || trk_report_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b, out_valid %b, trk_report_valid %b during the core reset", in_ready, out_valid,
                       trk_report_valid));
      end
      if (in_valid && in_ready === 1'b1) begin
        void'(ingress_queue.pop_front());
      end
      drive_inputs();
      return;
    end
    core_reset_edges = 0;
    if (data_phase_active) begin
      if (out_ready !== 1'b1) begin
        phase_stalls++;
        if (last_ready_low_edge != core_edge - 1) begin
          phase_stall_starts++;
        end
      end
      if (in_valid !== 1'b1) begin
        phase_gaps++;
      end
    end
    if (out_ready !== 1'b1) begin
      last_ready_low_edge = core_edge;
    end
    if (in_valid !== 1'b1) begin
      last_valid_low_edge = core_edge;
    end

    // watch the tracker ports
    if (trk_prior_valid === 1'b1 && trk_prior_beam < PRIOR_ENTRIES) begin
      prior_table[trk_prior_beam] = int'($signed(trk_prior_slope));
    end
    if (trk_report_valid === 1'b1) begin
      check_report();
    end else if (trk_report_valid !== 1'b0) begin
      fail("trk_report_valid is unknown");
    end

    check_egress();

    // measure the fit latency
    if (fit_waiting && in_ready === 1'b1) begin
      int latency;
      latency = int'(core_edge - last_dmrs_edge);
      fit_waiting = 1'b0;
      fit_latency_by_beam[current_beam_number] = latency;
      if (latency > max_fit_latency) begin
        max_fit_latency = latency;
      end
      if (latency > 3600) begin
        fail($sformatf("beam %0d: grid ready %0d cycles after the last DMRS beat", current_beam_number, latency));
      end
      if (last_report_number != current_beam_number) begin
        fail($sformatf("beam %0d: in_ready rose %0d cycles after the last DMRS beat, before the beam's report",
                       current_beam_number, latency));
      end
    end

    // hold the boundary while a set waits
    if (boundary_waiting && in_ready === 1'b1) begin
      boundary_waiting = 1'b0;
      if (core_edge - boundary_edge < DRAIN_EDGES) begin
        fail($sformatf("beam %0d: in_ready high %0d cycles after the last data beat, with a new set waiting",
                       boundary_number, core_edge - boundary_edge));
      end else begin
        $display("beam %0d: new set applied at its end, in_ready high %0d cycles after the last data beat",
                 boundary_number, core_edge - boundary_edge);
      end
    end

    // accept ingress beats
    if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
      fail("in_ready is unknown");
    end
    if (in_valid && in_ready === 1'b1) begin
      beat = ingress_queue.pop_front();
      accept_beat(beat);
    end else if (in_valid && reference_in_beam && reference_position > 0 &&
                 reference_position < current_settings.dmrs_count * PILOTS) begin
      fail($sformatf("beam %0d: DMRS beat %0d not accepted at once", current_beam_number, reference_position));
    end
    drive_inputs();
  endtask

  always @(posedge clk_core) begin
    core_edge_step();
    count_history.push_back(current_mark());
    if (count_history.size() > 128) begin
      void'(count_history.pop_front());
    end
    if (errors >= MAX_REPORTED) begin
      finish_bench();
    end
  end

  // watch the register port
  always @(posedge clk_reg) begin
    reg_edge++;
    reg_edge_time = $realtime;
    if (!rst_reg_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 4 && reg_ack !== 1'b0) begin
        fail("reg_ack high during the register reset");
      end
    end else begin
      reg_reset_edges = 0;
      reg_idle_edges = reg_req ? 0 : reg_idle_edges + 1;
      if (reg_idle_edges >= 4 && reg_ack !== 1'b0) begin
        fail("reg_ack high with no request");
      end
    end
  end

  // access a register
  // The port is sampled at falling edges, where every simulator sees the values that the rising edge left.
  // first_edge is the fewest falling edges before the acknowledge: 2 for a request raised at a rising edge, 1 for one
  // raised at the falling edge that saw the previous acknowledge fall, which follows that transfer as closely as the
  // handshake allows.
  task automatic register_transfer(input bit write, input int address, input logic [31:0] value, input int first_edge,
                                   output logic [31:0] data);
    int edges;
    int resets_before;
    bit near_reset;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= 8'(address);
    reg_wdata <= value;
    resets_before = reg_reset_count;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 400);
    data = reg_rdata;
    ack_edge = reg_edge;
    ack_time = reg_edge_time;
    near_reset = (reg_reset_count != resets_before) || !rst_reg_n || ($realtime - reg_release_time < 10 * REG_PERIOD_NS);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of address %0h: no acknowledge", write ? "write" : "read", address));
    end else if (!near_reset && (edges < first_edge || edges > first_edge + 1)) begin
      fail($sformatf("register access to %0h: reg_ack rose %0d cycles after reg_req", address, edges));
    end else if (near_reset && edges > 12) begin
      fail($sformatf("register access to %0h after a register reset: acknowledged after %0d cycles", address, edges));
    end
    if (write && reg_ack === 1'b1) begin
      if (address >= ADDRESS_DMRS && address <= ADDRESS_NOISE) begin
        working_words[address - ADDRESS_DMRS] = value;
      end
      if (address == ADDRESS_STATUS && value[1]) begin
        refused_sticky = 1'b0;
      end
    end
    reg_req <= 1'b0;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 400);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("register access to %0h: reg_ack stays high after reg_req fell", address));
    end
  endtask

  task automatic register_access(input bit write, input int address, input logic [31:0] value, output logic [31:0] data);
    @(posedge clk_reg);
    register_transfer(write, address, value, 2, data);
  endtask

  task automatic register_write(int address, logic [31:0] value);
    logic [31:0] unused;
    register_access(1'b1, address, value, unused);
  endtask

  task automatic register_read(int address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_check(int address, logic [31:0] expected, logic [31:0] mask, string where);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %0h reads %h, expected %h (mask %h)", where, address, value, expected, mask));
    end
  endtask

  task automatic check_working_set(string where);
    for (int i = 0; i < 7; i++) begin
      register_check(ADDRESS_DMRS + i, working_words[i], FIELD_MASKS[i], where);
    end
  endtask

  task automatic write_working_set(config_words words);
    for (int i = 0; i < 7; i++) begin
      register_write(ADDRESS_DMRS + i, words[i]);
    end
  endtask

  // commit and learn the outcome
  task automatic commit_word(input logic [31:0] control, input bit at_once, input string where, output bit refused);
    logic [31:0] status;
    logic [31:0] unused;
    real commit_time;
    if (at_once) begin
      register_transfer(1'b1, ADDRESS_CONTROL, control, 1, unused);
    end else begin
      register_write(ADDRESS_CONTROL, control);
    end
    commit_time = $realtime;
    if (control[1]) begin
      take_clear(where);
    end
    register_read(ADDRESS_STATUS, status);
    refused = status[1];
    refused_sticky = status[1];
    if (!refused) begin
      committed_words = working_words;
      next_settings = decode_settings(committed_words);
      settings_change_time = commit_time;
      set_waiting = 1'b1;
    end
  endtask

  task automatic commit(output bit refused);
    commit_word(32'h1, 1'b0, "commit", refused);
  endtask

  task automatic commit_expect_taken(string where);
    bit refused;
    commit(refused);
    if (refused) begin
      fail($sformatf("%s: commit refused with no offer in progress", where));
    end
  endtask

  task automatic check_status(int busy, int configured, string where);
    logic [31:0] status;
    register_read(ADDRESS_STATUS, status);
    if ((busy >= 0 && status[0] !== 1'(busy)) || status[1] !== refused_sticky || (configured >= 0 && status[2] !== 1'(configured))) begin
      fail($sformatf("%s: STATUS reads %h, expected busy %0d refused %0d configured %0d", where, status, busy,
                     refused_sticky, configured));
    end
  endtask

  task automatic check_core_status(string where, logic [31:0] mask = '1);
    logic [31:0] value;
    logic [31:0] expected;
    wait_reg_edges(20);
    expected = {8'(discarded_beats), 8'(sideband_errors), 16'(beams_accepted)};
    register_read(ADDRESS_CORE_STATUS, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: CORE_STATUS reads %h, expected %h", where, value, expected));
    end else if (mask == '1) begin
      $display("%s: CORE_STATUS %h (beams %0d, sideband errors %0d, discarded beats %0d)", where, value, beams_accepted,
               sideband_errors, discarded_beats);
    end
  endtask

  // send tracker priors
  task automatic send_prior(int index, int slope);
    prior_event planned;
    planned.sample_edge = core_edge + 2;
    planned.index = index;
    planned.slope = slope;
    prior_plan.push_back(planned);
    wait_core_edges(3);
  endtask

  function automatic void plan_prior(int beam_number, int offset, int index, int slope);
    prior_trigger trigger;
    trigger.beam_number = beam_number;
    trigger.offset = offset;
    trigger.index = index;
    trigger.slope = slope;
    prior_triggers.push_back(trigger);
  endfunction

  // queue the stimulus
  function automatic void release_staged();
    foreach (source.beats[i]) begin
      ingress_queue.push_back(source.beats[i]);
    end
    source.beats.delete();
  endfunction

  task automatic queue_beam(beam_settings settings, int beam_index, channel_model channel);
    source.add_beam(settings, beam_index, channel);
    release_staged();
  endtask

  // wait for progress
  task automatic wait_ingress_empty(string where);
    longint start;
    start = core_edge;
    while (ingress_queue.size() > 0 && core_edge - start < 200000) begin
      @(posedge clk_core);
    end
    if (ingress_queue.size() > 0) begin
      fail($sformatf("%s: %0d beats never accepted", where, ingress_queue.size()));
      ingress_queue.delete();
    end
  endtask

  task automatic wait_drained(string where);
    longint start;
    wait_ingress_empty(where);
    start = core_edge;
    while ((expected_egress.size() > 0 || expected_reports.size() > 0) && core_edge - start < 20000) begin
      @(posedge clk_core);
    end
    if (expected_egress.size() > 0 || expected_reports.size() > 0) begin
      fail($sformatf("%s: %0d subcarriers and %0d reports never came out", where, expected_egress.size(),
                     expected_reports.size()));
      expected_egress.delete();
      expected_reports.delete();
    end
    wait_core_edges(4);
  endtask

  task automatic wait_beam_position(int beam_number, int position);
    wait (current_beam_number > beam_number || (current_beam_number == beam_number && reference_position >= position));
  endtask

  task automatic wait_fit(int beam_number);
    wait ((current_beam_number == beam_number && fit_waiting) || current_beam_number > beam_number);
  endtask

  // apply a set while idle
  task automatic apply_settings(beam_settings settings, int beam_count_field, string where);
    write_working_set(encode_settings(settings, beam_count_field));
    commit_expect_taken(where);
    wait_reg_edges(25);
  endtask

  task automatic report_edges();
    $display("band edges matched: %0d subcarriers at beats 0 and 395 with comb 0, %0d with comb 1", band_edge_matches[0],
             band_edge_matches[1]);
  endtask

  // run a full slot
  task automatic test_workload();
    beam_settings settings;
    channel_model channels [8];
    settings = decode_settings(RESET_WORDS);
    check_status(0, 1, "after reset");
    for (int b = 0; b < 8; b++) begin
      channels[b] = source.channel(600.0, 7000);
      send_prior(b, channels[b].drift + source.between(-400, 400));
    end
    for (int b = 0; b < 8; b++) begin
      source.add_beam(settings, b, channels[b]);
    end
    first_accept_edge = -1;
    release_staged();
    wait_drained("workload");
    $display("FIGURE slot_cycles %0d", last_transfer_edge - first_accept_edge);
    $display("FIGURE fit_latency_cycles %0d", max_fit_latency);
    $display("FIGURE eq_latency_cycles %0d", max_eq_latency);
    check_core_status("after the slot");
  endtask

  // stall the egress
  task automatic test_backpressure();
    beam_settings settings;
    channel_model channel;
    settings = source.settings(3, 1, 1, 3, 6, 10, 0, 2, 8, 1, 20);
    apply_settings(settings, 8, "backpressure set");
    for (int b = 0; b < 2; b++) begin
      channel = source.channel(500.0, 3000);
      send_prior(b + 2, channel.drift);
      queue_beam(settings, b + 2, channel);
    end

    // toggle, randomize and hold out_ready
    wait_beam_position(1, 3 * PILOTS + 10);
    $display("beam 1: out_ready toggles every cycle");
    ready_mode = READY_TOGGLE;
    wait_beam_position(1, 3 * PILOTS + 1200);
    $display("beam 1: out_ready random, 50%% high");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_beam_position(1, 3 * PILOTS + 2200);
    $display("beam 1: out_ready low for 300 and 700 cycles");
    ready_mode = READY_LOW;
    wait_core_edges(300);
    ready_mode = READY_HIGH;
    wait_core_edges(150);
    ready_mode = READY_LOW;
    wait_core_edges(700);
    ready_mode = READY_HIGH;
    wait_beam_position(1, 3 * PILOTS + 3000);
    $display("beam 1: out_ready random, 85%% high");
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // stall for random stretches
    wait_beam_position(2, 0);
    $display("beam 2: out_ready held low for random stretches");
    while (current_beam_number == 2 && reference_in_beam) begin
      ready_mode = READY_LOW;
      wait_core_edges(source.between(1, 60));
      ready_mode = (source.below(2) == 0) ? READY_HIGH : READY_RANDOM;
      ready_percent = 70;
      wait_core_edges(source.between(1, 120));
    end
    ready_mode = READY_TOGGLE;
    wait_drained("backpressure");
    ready_mode = READY_HIGH;
    check_core_status("after backpressure");
  endtask

  // hand configurations over
  task automatic test_config();
    beam_settings set_c;
    beam_settings set_d;
    beam_settings set_e;
    config_words words;
    bit refused;
    channel_model channel;

    // read reset values
    $display("phase 1: register reset values and accesses with no traffic");
    register_check(ADDRESS_ID, ID_VALUE, '1, "ID");
    register_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL");
    check_status(0, 1, "after reset");
    check_core_status("after reset");
    check_working_set("reset values");
    for (int address = 'h0B; address < 'h100; address = address + 'h35) begin
      register_write(address, 32'hFFFF_FFFF);
      register_check(address, 32'h0, '1, "unused address");
    end
    register_write('hFF, 32'hA5A5_A5A5);
    register_check('hFF, 32'h0, '1, "unused address");
    register_write(ADDRESS_ID, 32'h0);
    register_check(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
    for (int i = 0; i < 7; i++) begin
      register_write(ADDRESS_DMRS + i, source.next());
    end
    check_working_set("written values");

    // commit twice back to back
    $display("phase 2: commit, a second commit at once, and a commit during a core reset");
    set_c = source.settings(3, 1, 1, 2, 7, 11, 0, 1, 6, 50, 100);
    words = encode_settings(set_c, 6);
    words[0] = words[0] | 32'h0000_00CC;
    words[1] = words[1] | 32'hFFFF_F0F0;
    write_working_set(words);
    check_working_set("set C");
    register_write(ADDRESS_CONTROL, 32'h1);
    committed_words = working_words;
    next_settings = decode_settings(committed_words);
    settings_change_time = $realtime;
    set_waiting = 1'b1;
    commit(refused);
    $display("second commit %s", refused ? "refused while the offer was in progress" : "taken after the offer completed");
    if (refused) begin
      wait_reg_edges(10);
      commit_expect_taken("repeated commit");
    end
    check_status(0, 1, "after the commits");
    register_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL after a commit");

    // commit during a core reset
    set_d = source.settings(2, 0, 0, 4, 9, 0, 0, 2, 8, 10, 30);
    write_working_set(encode_settings(set_d, 8));
    fork
      pulse_core_reset(40 * REG_PERIOD_NS);
    join_none
    wait_reg_edges(8);
    commit(refused);
    if (!refused) begin
      fail("commit taken during a core reset");
    end
    check_status(-1, 0, "during the core reset");
    wait (rst_core_n);
    wait_reg_edges(25);
    check_status(0, 1, "after the core reset");
    register_write(ADDRESS_STATUS, 32'h2);
    check_status(0, 1, "after clearing the refusal");
    commit(refused);
    if (refused) begin
      fail("commit refused after the core reset");
    end
    wait_reg_edges(25);

    // commit during a beam
    $display("phase 3: commit during a beam");
    channel = source.channel(650.0, 4000);
    send_prior(3, channel.drift);
    queue_beam(set_d, 3, channel);
    channel = source.channel(400.0, 4000);
    send_prior(5, channel.drift);
    queue_beam(set_c, 5, channel);
    wait_beam_position(1, 2 * PILOTS + 1000);
    write_working_set(encode_settings(set_c, 6));
    commit_expect_taken("commit during a beam");
    wait_drained("commit during a beam");
    check_core_status("after the commit during a beam");

    // reset the core mid-traffic
    $display("phase 4: core resets in mid-traffic, one with a half-written working set");
    channel = source.channel(500.0, 2000);
    queue_beam(set_c, 1, channel);
    channel = source.channel(500.0, 2000);
    queue_beam(set_c, 2, channel);
    channel = source.channel(500.0, 2000);
    queue_beam(set_c, 4, channel);
    wait_beam_position(3, 700);
    @(posedge clk_core);
    #(0.2);
    pulse_core_reset(reset_length_ns);
    wait_beam_position(4, 3 * PILOTS + 2000);
    set_e = source.settings(1, 0, 1, 6, 0, 0, 0, 1, 2, 300, 1);
    words = encode_settings(set_e, 2);
    register_write(ADDRESS_DMRS, words[0]);
    register_write(ADDRESS_FRAME, words[1]);
    @(posedge clk_core);
    #(0.2);
    pulse_core_reset(reset_length_ns);
    wait_drained("core resets");
    check_core_status("after the core resets");
    check_status(0, 1, "after the core resets");

    // reset the registers mid-beam
    $display("phase 5: register reset during a beam");
    channel = source.channel(700.0, 5000);
    queue_beam(set_c, 0, channel);
    channel = source.channel(700.0, 5000);
    queue_beam(decode_settings(RESET_WORDS), 0, channel);
    wait_beam_position(6, 3 * PILOTS + 1500);
    @(posedge clk_reg);
    #(0.3);
    pulse_reg_reset(reset_length_ns);
    check_working_set("after the register reset");
    check_status(-1, 1, "after the register reset");
    wait_drained("register reset");
    check_core_status("at the end");
  endtask

  // run shapes in sequence
  task automatic run_shapes(beam_settings shapes [], int beam_counts [], int indices [], real strengths []);
    channel_model channel;
    apply_settings(shapes[0], beam_counts[0], "first shape");
    for (int s = 0; s < shapes.size(); s++) begin
      $display("shape %0d: N %0d, ref %0d, comb %0d, positions %0d %0d %0d %0d, group %0d PRB, beam count %0d, beam %0d",
               s + 1, shapes[s].dmrs_count, shapes[s].ref_index, shapes[s].comb, shapes[s].position[0],
               shapes[s].position[1], shapes[s].position[2], shapes[s].position[3], shapes[s].group_prbs,
               shapes[s].beam_count, indices[s]);
      channel = source.channel(strengths[s], 3000);
      send_prior(indices[s], channel.drift + source.between(-200, 200));
      queue_beam(shapes[s], indices[s], channel);
      if (s + 1 < shapes.size()) begin
        wait_beam_position(current_beam_number + 1, shapes[s].dmrs_count * PILOTS + 1500);
        write_working_set(encode_settings(shapes[s + 1], beam_counts[s + 1]));
        commit_expect_taken("next shape");
      end
    end
    wait_drained("shapes");
    report_edges();
    check_core_status("after the shapes");
  endtask

  // plan a boundary beam
  // The intercept and slope are given unwrapped. The weights of the other DMRS symbol are set so that the line
  // through the prior's whole turns gives them, and are then tuned against the model.
  function automatic boundary_plan boundary_beam(int count, int ref_index, int comb, int p0, int p1, int group_prbs,
                                                 int index, int prior, int icpt, int slope, bit [3:0] fit_phases,
                                                 bit [3:0] data_phases);
    boundary_plan plan;
    plan.settings = source.settings(count, ref_index, comb, p0, p1, 0, 0, group_prbs, 10, 1, 30);
    plan.index = index;
    plan.prior = prior;
    plan.icpt = icpt;
    plan.slope = slope;
    plan.fit_phases = fit_phases;
    plan.data_phases = data_phases;
    if (count == 2) begin
      int other;
      longint turns;
      other = 1 - ref_index;
      turns = longint'(prior) * distance(plan.settings, plan.settings.position[other]);
      plan.settings.icpt_weight[other] = int'(longint'(icpt) * 16384 / turns);
      plan.settings.slope_weight[other] = int'(longint'(slope) * 16384 / turns);
    end
    return plan;
  endfunction

  // count the groups whose line agrees with the plan
  function automatic int line_agreement(boundary_plan plan, beam_samples samples);
    beam_fit fit;
    int agreeing;
    fit = fit_beam(plan.settings, samples, plan.index, plan.prior);
    agreeing = 0;
    for (int j = 0; j < fit.group_count; j++) begin
      if (fit.icpt[j] == wrap16(plan.icpt) && fit.slope[j] == plan.slope) begin
        agreeing++;
      end
    end
    return agreeing;
  endfunction

  // Stage a boundary beam and tune its weights.
  // Both DMRS symbols carry the same pilots, so each group's correlation is a positive real number and VEC gives
  // a phase within a few units of 0. The unwrap then adds the prior's whole turns, and the weights scale them.
  task automatic stage_boundary_beam(inout boundary_plan plan);
    channel_model channel;
    beam_samples samples;
    int other;
    int best;
    int best_icpt_weight;
    int best_slope_weight;
    int groups;
    int steps [9] = '{0, 1, -1, 2, -2, 3, -3, 4, -4};
    channel = source.channel(600.0, 0);
    channel.drift = plan.slope;
    source.add_beam(plan.settings, plan.index, channel);
    if (plan.settings.dmrs_count == 1) begin
      return;
    end

    // repeat the first DMRS symbol
    for (int m = 0; m < PILOTS; m++) begin
      source.beats[PILOTS + m].data = source.beats[m].data;
      source.beats[PILOTS + m].phase = source.beats[m].phase;
    end
    samples = new();
    for (int a = 0; a < 2; a++) begin
      for (int m = 0; m < PILOTS; m++) begin
        samples.data[a][m] = source.beats[a * PILOTS + m].data;
        samples.phase[a][m] = source.beats[a * PILOTS + m].phase;
      end
    end

    // tune the weights of the other symbol
    other = 1 - plan.settings.ref_index;
    groups = PILOTS / (6 * plan.settings.group_prbs);
    best = -1;
    best_icpt_weight = plan.settings.icpt_weight[other];
    best_slope_weight = plan.settings.slope_weight[other];
    foreach (steps[a]) begin
      foreach (steps[b]) begin
        boundary_plan trial;
        int agreeing;
        trial = plan;
        trial.settings.icpt_weight[other] = plan.settings.icpt_weight[other] + steps[a];
        trial.settings.slope_weight[other] = plan.settings.slope_weight[other] + steps[b];
        agreeing = line_agreement(trial, samples);
        if (agreeing > best) begin
          best = agreeing;
          best_icpt_weight = trial.settings.icpt_weight[other];
          best_slope_weight = trial.settings.slope_weight[other];
        end
        if (best == groups) begin
          break;
        end
      end
      if (best == groups) begin
        break;
      end
    end
    plan.settings.icpt_weight[other] = best_icpt_weight;
    plan.settings.slope_weight[other] = best_slope_weight;
    $display("boundary beam: weights ws_%0d %0d, wi_%0d %0d give slope %0d and intercept %0d in %0d of %0d groups",
             other, best_slope_weight, other, best_icpt_weight, plan.slope, wrap16(plan.icpt), best, groups);
    if (best == 0) begin
      fail($sformatf("boundary beam index %0d: no weights give slope %0d and intercept %0d", plan.index, plan.slope,
                     wrap16(plan.icpt)));
    end
  endtask

  // report the boundary phases of a beam's fit
  function automatic void check_boundary_beam(boundary_plan plan, int beam_number);
    if (current_beam_number != beam_number || current_fit.prior != plan.prior || current_fit.beam_index != plan.index) begin
      fail($sformatf("bench: beam %0d is not the planned boundary beam", beam_number));
      return;
    end
    foreach (BOUNDARIES[b]) begin
      string fit_slots;
      string data_slots;
      int fit_count;
      int data_count;
      fit_slots = "";
      data_slots = "";
      fit_count = 0;
      data_count = 0;
      for (int l = 0; l < SYMBOLS; l++) begin
        int count;
        count = 0;
        for (int j = 0; j < current_fit.group_count; j++) begin
          if (wrap16(longint'(current_fit.icpt[j]) + longint'(current_fit.slope[j]) * distance(current_fit.settings, l)) ==
              BOUNDARIES[b]) begin
            count++;
          end
        end
        if (count == 0) begin
          continue;
        end
        if (is_dmrs_position(current_fit.settings, l)) begin
          fit_slots = {fit_slots, $sformatf(" %0d", l)};
          fit_count += count;
        end else begin
          data_slots = {data_slots, $sformatf(" %0d", l)};
          data_count += count;
        end
      end
      if (fit_count > 0 || data_count > 0) begin
        $display("beam %0d (index %0d): phase %0d on DMRS slots%s (%0d phasors), data slots%s (%0d group phasors)",
                 beam_number, plan.index, BOUNDARIES[b], fit_count > 0 ? fit_slots : " none", fit_count,
                 data_count > 0 ? data_slots : " none", data_count);
      end
      if (plan.fit_phases[b] && fit_count == 0) begin
        fail($sformatf("beam %0d: no fit phase on the boundary %0d", beam_number, BOUNDARIES[b]));
      end
      if (plan.data_phases[b] && data_count == 0) begin
        fail($sformatf("beam %0d: no group phase on the boundary %0d", beam_number, BOUNDARIES[b]));
      end
    end
  endfunction

  // Run beams whose fit and group phases sit on the boundaries -16,384, 16,384, -32,768 and 0,
  // where ROT's quadrant tests decide. Masks are in the order of BOUNDARIES.
  task automatic run_boundary_beams();
    boundary_plan plans [] = new[5];
    int first_number;
    plans[0] = boundary_beam(2, 0, 0, 2, 10, 1, 3, 16384, -16384, 8192, 4'b0001, 4'b1110);
    plans[1] = boundary_beam(2, 1, 1, 12, 4, 2, 8, -16384, 16384, -8192, 4'b0010, 4'b1101);
    plans[2] = boundary_beam(2, 0, 1, 5, 13, 1, 1, 16384, -32768, 16384, 4'b0100, 4'b1111);
    plans[3] = boundary_beam(2, 0, 0, 0, 8, 2, 6, 8192, 65536, -16384, 4'b1000, 4'b1111);
    plans[4] = boundary_beam(1, 0, 1, 9, 0, 1, 2, -16384, 0, -16384, 4'b1000, 4'b1111);
    first_number = current_beam_number + 1;
    for (int b = 0; b < plans.size(); b++) begin
      if (b > 0) begin
        wait_beam_position(first_number + b - 1, plans[b - 1].settings.dmrs_count * PILOTS + 1500);
        check_boundary_beam(plans[b - 1], first_number + b - 1);
      end
      $display("boundary beam %0d: N %0d, ref %0d, comb %0d, positions %0d %0d, group %0d PRB, index %0d, prior %0d",
               first_number + b, plans[b].settings.dmrs_count, plans[b].settings.ref_index, plans[b].settings.comb,
               plans[b].settings.position[0], plans[b].settings.position[1], plans[b].settings.group_prbs,
               plans[b].index, plans[b].prior);
      stage_boundary_beam(plans[b]);
      if (b == 0) begin
        apply_settings(plans[b].settings, 10, "first boundary beam");
      end else begin
        write_working_set(encode_settings(plans[b].settings, 10));
        commit_expect_taken("next boundary beam");
      end
      send_prior(plans[b].index, plans[b].prior);
      release_staged();
    end
    wait_drained("boundary beams");
    check_boundary_beam(plans[plans.size() - 1], first_number + plans.size() - 1);
    check_core_status("after the boundary beams");
  endtask

  task automatic test_shapes_a();
    beam_settings shapes [] = new[3];
    int beam_counts [] = new[3];
    int indices [] = new[3];
    real strengths [] = new[3];
    shapes[0] = source.settings(1, 0, 1, 7, 0, 0, 0, 1, 10, 777, 1);
    beam_counts[0] = 10;
    indices[0] = 9;
    strengths[0] = 600.0;
    shapes[1] = source.settings(2, 1, 0, 12, 3, 0, 0, 2, 10, 1, 40);
    beam_counts[1] = 15;
    indices[1] = 4;
    strengths[1] = 500.0;
    shapes[2] = source.settings(3, 2, 1, 0, 6, 13, 0, 1, 10, 1, 1);
    beam_counts[2] = 10;
    indices[2] = 0;
    strengths[2] = 2300.0;
    run_shapes(shapes, beam_counts, indices, strengths);
    run_boundary_beams();
  endtask

  task automatic test_shapes_b();
    beam_settings shapes [] = new[3];
    int beam_counts [] = new[3];
    int indices [] = new[3];
    real strengths [] = new[3];
    shapes[0] = source.settings(4, 3, 0, 1, 4, 9, 12, 1, 8, 1, 64);
    beam_counts[0] = 8;
    indices[0] = 7;
    strengths[0] = 600.0;
    shapes[1] = source.settings(2, 0, 1, 13, 0, 0, 0, 1, 3, 1, 5);
    beam_counts[1] = 3;
    indices[1] = 2;
    strengths[1] = 25.0;
    shapes[2] = source.settings(3, 1, 0, 4, 7, 10, 0, 2, 6, 1, 3000);
    beam_counts[2] = 6;
    indices[2] = 5;
    strengths[2] = 700.0;
    run_shapes(shapes, beam_counts, indices, strengths);
  endtask

  // break the sideband
  // Priors that must not be used are 4,700 away from the drift, so that they move the unwrap by a whole turn.
  task automatic test_sideband();
    beam_settings settings;
    channel_model first;
    channel_model second;
    channel_model third;
    int base;
    settings = source.settings(2, 0, 0, 3, 10, 0, 0, 2, 3, 1, 20);
    apply_settings(settings, 3, "sideband set");
    for (int i = 0; i < PRIOR_ENTRIES; i++) begin
      send_prior(i, source.between(-3000, 3000));
    end
    first = source.channel(600.0, 4000);
    second = source.channel(600.0, 3000);
    third = source.channel(600.0, 4000);

    // inject sideband faults
    $display("beam 1: 5 beats before in_sob, in_sob, in_dmrs and in_beam faults, priors before and during the fit");
    source.add_discarded(5, 1'b0, 0);
    source.add_beam(settings, 1, first);
    base = 5;
    source.beats[base + 100].sob = 1'b1;
    source.beats[base + 500].dmrs = 1'b0;
    source.beats[base + 3000].dmrs = 1'b1;
    source.beats[base + 2000].beam = 4'd2;
    source.beats[base + 4000].beam = 4'd0;
    release_staged();
    plan_prior(1, -20, 1, first.drift + 4700);
    plan_prior(1, 0, 1, first.drift);
    plan_prior(1, 4, 1, first.drift - 4700);
    plan_prior(1, 30, 1, third.drift);
    plan_prior(1, 40, 12, 1234);
    plan_prior(1, 50, 15, -1234);
    wait_beam_position(1, 2300);
    check_core_status("during beam 1");
    wait_drained("beam 1");
    check_core_status("after beam 1");

    // exceed the beam count
    $display("beam 2: index 5 with beam count 3");
    send_prior(5, second.drift - 4700);
    queue_beam(settings, 5, second);
    wait_drained("beam 2");
    check_core_status("after beam 2");

    // saturate the counts
    $display("beam 3: 300 discarded beats and 300 in_beam faults, prior from the earlier fit");
    source.add_discarded(300, 1'b1, 7);
    source.add_beam(settings, 1, third);
    for (int i = 0; i < 300; i++) begin
      source.beats[300 + 2 * PILOTS + 7 * i].beam = 4'd3;
    end
    release_staged();
    wait_drained("beam 3");
    check_core_status("after beam 3");
  endtask

  // reset during traffic
  task automatic test_resets();
    beam_settings set_c;
    beam_settings reset_set;
    channel_model channel;
    channel_model second;
    reset_set = decode_settings(RESET_WORDS);
    set_c = source.settings(3, 0, 1, 1, 6, 12, 0, 1, 8, 1, 16);

    // offer a beam during reset
    $display("beam 1: both resets with the beam offered, a read and its first beat in the first cycle after them");
    channel = source.channel(600.0, 4000);
    #(0.2);
    fork
      pulse_both_resets(reset_length_ns);
    join_none
    wait_core_edges(6);
    source.add_beam(reset_set, 0, channel);
    release_staged();
    wait (rst_core_n && rst_reg_n);
    register_check(ADDRESS_ID, ID_VALUE, '1, "read in the first cycle after both resets");
    send_prior(0, channel.drift);
    second = source.channel(600.0, 2000);
    queue_beam(set_c, 1, second);

    // reset the core alone
    wait_beam_position(1, 100);
    write_working_set(encode_settings(set_c, 8));
    commit_expect_taken("set C during beam 1");
    wait_beam_position(1, 4 * PILOTS + 1200);
    $display("beam 1: core reset during its data phase, upstream carries on, a prior sent during the reset");
    @(posedge clk_core);
    #(0.2);
    fork
      pulse_core_reset(reset_length_ns);
    join_none
    wait_core_edges(8);
    send_prior(1, second.drift - 4700);
    wait (rst_core_n);
    register_check(ADDRESS_ID, ID_VALUE, '1, "read in the first cycle after the core reset");

    // reset the registers alone
    wait_fit(2);
    $display("beam 2: register reset during its fit, a write in the first cycle after it");
    wait_core_edges(100);
    #(0.3);
    pulse_reg_reset(reset_length_ns);
    register_write(ADDRESS_NOISE, 32'h0123_4567);
    register_check(ADDRESS_NOISE, 32'h0123_4567, '1, "write in the first cycle after the register reset");
    check_working_set("after the register reset");
    wait_beam_position(2, 3 * PILOTS + 2500);
    $display("beam 2: register reset during its data phase, a request held through it");
    fork
      pulse_reg_reset(reset_length_ns);
    join_none
    #(REG_PERIOD_NS);
    register_check(ADDRESS_ID, ID_VALUE, '1, "read held through the register reset");
    wait_drained("register resets");
    check_working_set("after the second register reset");
    check_core_status("after beam 2");

    // reset both together
    $display("beam 3: both resets together during its data phase, beam 4 on the reset set");
    channel = source.channel(600.0, 4000);
    queue_beam(reset_set, 3, channel);
    channel = source.channel(600.0, 4000);
    queue_beam(reset_set, 4, channel);
    wait_beam_position(3, 4 * PILOTS + 800);
    @(posedge clk_core);
    #(0.2);
    pulse_both_resets(reset_length_ns);
    register_check(ADDRESS_ID, ID_VALUE, '1, "read in the first cycle after both resets");
    wait_drained("both resets");
    check_working_set("after both resets");
    check_core_status("after both resets");
    check_status(0, 1, "at the end");
  endtask

  // Probe the set that the core holds: sets A, B and the reset set differ in N and beam count.
  // The beam field of CORE_STATUS is left out here, because the sideband test checks it during a beam.
  task automatic probe_settings(string where);
    ingress_beat beat;
    wait_reg_edges(22);
    for (int i = 0; i < PILOTS + 2; i++) begin
      beat.data = {6{source.next()}};
      beat.phase = 6'(source.next());
      beat.sob = (i == 0);
      beat.dmrs = 1'b1;
      beat.beam = 4'd6;
      ingress_queue.push_back(beat);
    end
    wait_drained(where);
    check_core_status(where, 32'hFFFF_0000);
  endtask

  // sweep resets over a copy
  task automatic test_sweep_copy();
    config_words set_a;
    config_words set_b;
    bit refused;
    int kind;
    set_a = RESET_WORDS;
    set_a[0] = 32'h0005_0000;
    set_a[1] = 32'h0000_0A00;
    set_b = RESET_WORDS;
    set_b[0] = 32'h0029_0111;
    set_b[1] = 32'h0000_0401;
    for (int offset = 0; offset < 100; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        config_words target;
        target = ((offset + kind) % 2 == 0) ? set_a : set_b;
        register_write(ADDRESS_DMRS, target[0]);
        register_write(ADDRESS_FRAME, target[1]);
        fork
          commit(refused);
          begin
            @(posedge clk_reg);
            #(offset * period_ns + 0.2);
            if (kind == 0) begin
              pulse_core_reset(reset_length_ns);
            end else if (kind == 1) begin
              pulse_reg_reset(reset_length_ns);
            end else begin
              pulse_both_resets(reset_length_ns);
            end
          end
        join
        wait (rst_core_n && rst_reg_n);
        wait_reg_edges(10);
        check_status(0, 1, $sformatf("offset %0d kind %0d", offset, kind));
        probe_settings($sformatf("copy sweep offset %0d, %s reset", offset, kind == 0 ? "core" : kind == 1 ? "register" : "both"));
        @(posedge clk_core);
        #(0.2);
        pulse_core_reset(reset_length_ns);
        wait_reg_edges(5);
      end
      if (offset % 10 == 9) begin
        $display("copy sweep: offsets up to %0d cycles done", offset);
      end
    end
  endtask

  // sweep resets over a status transfer
  task automatic test_sweep_status();
    ingress_beat beat;
    for (int offset = 0; offset < 70; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        beat.data = {6{source.next()}};
        beat.phase = '0;
        beat.sob = 1'b0;
        beat.dmrs = 1'b0;
        beat.beam = 4'd0;
        ingress_queue.push_back(beat);
        wait_ingress_empty("status sweep");
        #(offset * period_ns + 0.2);
        if (kind == 0) begin
          pulse_core_reset(reset_length_ns);
        end else if (kind == 1) begin
          pulse_reg_reset(reset_length_ns);
        end else begin
          pulse_both_resets(reset_length_ns);
        end
        wait_reg_edges(12);
        check_status(0, 1, $sformatf("status sweep offset %0d kind %0d", offset, kind));
        check_core_status($sformatf("status sweep offset %0d, %s reset", offset, kind == 0 ? "core" : kind == 1 ? "register" : "both"));
      end
      if (offset % 10 == 9) begin
        $display("status sweep: offsets up to %0d cycles done", offset);
      end
    end
  endtask

  // count from a clearing edge
  function automatic logic [31:0] counts_since(count_mark base);
    longint sideband;
    longint discarded;
    sideband = sideband_events - base.sideband;
    discarded = discard_events - base.discarded;
    if (sideband > 255) begin
      sideband = 255;
    end
    if (discarded > 255) begin
      discarded = 255;
    end
    return {8'(discarded), 8'(sideband), 16'(beam_events - base.beams)};
  endfunction

  function automatic bit counts_cleared(logic [31:0] value);
    foreach (clear_bases[i]) begin
      if (value === counts_since(clear_bases[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string expected_counts();
    string text;
    logic [31:0] previous;
    text = "";
    foreach (clear_bases[i]) begin
      if (i == 0 || counts_since(clear_bases[i]) !== previous) begin
        previous = counts_since(clear_bases[i]);
        text = {text, (i == 0) ? "" : " or ", $sformatf("%h", previous)};
      end
    end
    return text;
  endfunction

  // take a clear acknowledged at ack_time
  // The core clears the counters at the third or fourth clk_core edge after the acknowledge, and an event reaches its
  // counter two edges after its beat is accepted. So the events of beats accepted up to the first edge after the
  // acknowledge are cleared, and those of the second edge may or may not be, which leaves two candidates.
  function automatic void take_clear(string where);
    count_mark window [$];
    clear_phase_ns = -1.0;
    foreach (count_history[i]) begin
      if (count_history[i].time_ns > ack_time + 0.0005) begin
        if (window.size() < 2) begin
          window.push_back(count_history[i]);
        end
      end else begin
        clear_phase_ns = ack_time - count_history[i].time_ns;
      end
    end
    counts_before_clear.delete();
    foreach (clear_bases[i]) begin
      counts_before_clear.push_back(counts_since(clear_bases[i]));
    end
    clear_toggle = 1 - clear_toggle;
    if (window.size() < 2 || clear_phase_ns < 0.0) begin
      fail($sformatf("bench: the clk_core edges around the clear at %0.3f ns are no longer recorded", ack_time));
      return;
    end
    clear_bases = window;
    $display("%s: clear acknowledged at %0.3f ns, beats up to clk_core edge %0d or %0d cleared, core reset pin %b",
             where, ack_time, window[0].edge_number, window[1].edge_number, rst_core_n);
  endfunction

  task automatic clear_counters(string where);
    register_write(ADDRESS_CONTROL, 32'h2);
    take_clear(where);
  endtask

  // read the counters once the copy is current
  task automatic check_counters(string where);
    logic [31:0] value;
    wait_reg_edges(20);
    register_read(ADDRESS_CORE_STATUS, value);
    if (!counts_cleared(value)) begin
      fail($sformatf("%s: CORE_STATUS reads %h, expected %s", where, value, expected_counts()));
    end else begin
      $display("%s: CORE_STATUS %h (beams %0d, sideband errors %0d, discarded beats %0d)", where, value, value[15:0],
               value[23:16], value[31:24]);
    end
  endtask

  task automatic queue_discarded(int count);
    source.add_discarded(count, 1'b0, 0);
    release_staged();
  endtask

  // offer the first beats of a beam of index 6
  // Set X (N = 1, beam count 4) counts three sideband errors here, and the reset set counts none.
  task automatic probe_counters(string where);
    ingress_beat beat;
    wait_reg_edges(22);
    for (int i = 0; i < PILOTS + 2; i++) begin
      beat.data = {6{source.next()}};
      beat.phase = 6'(source.next());
      beat.sob = (i == 0);
      beat.dmrs = 1'b1;
      beat.beam = 4'd6;
      ingress_queue.push_back(beat);
    end
    wait_drained(where);
    check_counters(where);
  endtask

  // clear, then read CORE_STATUS after a delay
  task automatic read_after_clear(int delay, output int offset);
    logic [31:0] value;
    longint clear_edge;
    bit cleared;
    bit earlier;
    string outcome;
    register_write(ADDRESS_CONTROL, 32'h2);
    take_clear($sformatf("sweep, delay %0d", delay));
    clear_edge = ack_edge;
    repeat (delay) @(negedge clk_reg);
    register_transfer(1'b0, ADDRESS_CORE_STATUS, '0, 1, value);
    offset = int'(ack_edge - clear_edge);
    cleared = counts_cleared(value);
    earlier = 1'b0;
    foreach (counts_before_clear[i]) begin
      if (value === counts_before_clear[i]) begin
        earlier = 1'b1;
      end
    end
    if (offset >= 9 && !cleared) begin
      fail($sformatf("read acknowledged %0d clk_reg cycles after the clear: CORE_STATUS reads %h, expected the cleared %s",
                     offset, value, expected_counts()));
    end else if (!cleared && !earlier) begin
      fail($sformatf("read acknowledged %0d clk_reg cycles after the clear: CORE_STATUS reads %h, expected %h before the clear or %s cleared",
                     offset, value, counts_before_clear[0], expected_counts()));
    end else begin
      outcome = cleared ? "cleared" : "counts from before the clear";
      $display("offset %0d: CORE_STATUS %h, %s, clear acknowledged %0.3f ns after a clk_core edge", offset, value,
               outcome, clear_phase_ns);
    end
  endtask

  // clear the status counters
  task automatic test_counter_clear();
    beam_settings settings;
    beam_settings set_x;
    channel_model first;
    channel_model second;
    bit covered [13];
    int tries [13];
    int fastest;
    int offset;
    bit refused;
    settings = decode_settings(RESET_WORDS);
    first = source.channel(600.0, 3000);
    second = source.channel(600.0, 3000);
    send_prior(1, first.drift);
    send_prior(2, second.drift);

    // saturate both 8-bit counters
    $display("beam 1: 300 discarded beats before it, 300 in_beam faults in its DMRS symbols");
    source.add_discarded(300, 1'b0, 0);
    source.add_beam(settings, 1, first);
    for (int i = 0; i < 300; i++) begin
      source.beats[300 + 10 + 4 * i].beam = 4'd3;
    end
    release_staged();
    wait_drained("beam 1");
    check_counters("after beam 1");

    // clear during a beam at saturation
    $display("beam 2: 40 discarded beats, in_beam faults on every third DMRS beat from 100 to 1297, a clear at beat 600");
    source.add_discarded(40, 1'b0, 0);
    source.add_beam(settings, 2, second);
    for (int i = 0; i < 400; i++) begin
      source.beats[40 + 100 + 3 * i].beam = 4'd5;
    end
    release_staged();
    wait_beam_position(2, 600);
    clear_counters("beam 2");
    wait_beam_position(2, 1400);
    check_counters("beam 2 after its faults");
    wait_drained("beam 2");
    check_counters("after beam 2");

    // clear while idle at saturation
    $display("idle: 300 discarded beats, a clear, 5 discarded beats");
    queue_discarded(300);
    wait_ingress_empty("300 discarded beats");
    check_counters("after 300 discarded beats");
    clear_counters("idle");
    queue_discarded(5);
    wait_ingress_empty("5 discarded beats");
    check_counters("after the clear and 5 discarded beats");

    // sweep the read over the window
    // Offsets below the earliest that the four-phase handshake allows are reported as not reachable, because reg_ack
    // must fall and rise again between the two transfers. The phase to clk_core moves by a random stretch of clk_reg.
    $display("sweep: reads of CORE_STATUS acknowledged 0 to 12 clk_reg cycles after a clear, bound 9");
    fastest = -1;
    for (int k = 0; k < 13; k++) begin
      covered[k] = 1'b0;
      tries[k] = 0;
    end
    for (int attempt = 0; attempt < 30; attempt++) begin
      int target;
      int delay;
      target = -1;
      for (int k = 0; k < 13; k++) begin
        if (!covered[k] && k >= fastest && tries[k] < 3) begin
          target = k;
          break;
        end
      end
      if (target < 0) begin
        break;
      end
      delay = (fastest < 0) ? 0 : target - fastest - tries[target];
      if (delay < 0) begin
        delay = 0;
      end
      tries[target]++;
      queue_discarded(3 + attempt);
      wait_ingress_empty("sweep");
      check_counters($sformatf("sweep, %0d discarded beats", 3 + attempt));
      reg_stretch_ns = real'(source.below(int'(period_ns * 1000.0))) / 1000.0;
      wait_reg_edges(2);
      read_after_clear(delay, offset);
      if (delay == 0 && (fastest < 0 || offset < fastest)) begin
        fastest = offset;
      end
      if (offset < 13) begin
        covered[offset] = 1'b1;
      end
    end
    for (int k = 0; k < 13; k++) begin
      if (k < fastest) begin
        $display("offset %0d: not reachable, the earliest read is acknowledged %0d cycles after the clear", k, fastest);
      end else if (!covered[k]) begin
        fail($sformatf("sweep: no read acknowledged %0d clk_reg cycles after a clear", k));
      end
    end
    if (fastest < 0 || fastest > 8) begin
      fail($sformatf("bench: the earliest read after a clear is acknowledged %0d cycles after it, past the window", fastest));
    end

    // reset the registers alone
    for (int clears = 0; clears < 3; clears++) begin
      for (int c = 0; c < clears; c++) begin
        clear_counters($sformatf("clear %0d of %0d", c + 1, clears));
      end
      queue_discarded(10 + 10 * clears);
      wait_ingress_empty("before the register reset");
      check_counters($sformatf("%0d clears, before the register reset", clears));
      $display("register reset after %0d clears, clear toggle %0d, during 200 discarded beats", clears, clear_toggle);
      queue_discarded(200);
      wait_core_edges(50);
      @(posedge clk_reg);
      #(0.3 + real'(source.below(9000)) / 1000.0);
      pulse_reg_reset(reset_length_ns);
      wait_ingress_empty("register reset");
      check_counters($sformatf("after the register reset that followed %0d clears", clears));
    end

    // commit and clear in one write
    $display("commit and clear: set X (N 1, beam count 4) in one write of 0x3, then a probe beam of index 6");
    queue_discarded(9);
    wait_ingress_empty("before the commit and clear");
    check_counters("before the commit and clear");
    set_x = source.settings(1, 0, 1, 6, 0, 0, 0, 1, 4, 300, 1);
    write_working_set(encode_settings(set_x, 4));
    commit_word(32'h3, 1'b0, "commit and clear", refused);
    if (refused) begin
      fail("commit and clear: commit refused with no offer in progress");
    end
    check_counters("after the commit and clear");
    probe_counters("probe of set X");

    // commit and clear behind a commit
    $display("commit, then a commit and clear at once behind it, with the probe beam waiting for data");
    register_write(ADDRESS_CONTROL, 32'h1);
    committed_words = working_words;
    next_settings = decode_settings(committed_words);
    settings_change_time = $realtime;
    set_waiting = 1'b1;
    commit_word(32'h3, 1'b1, "commit and clear behind a commit", refused);
    $display("commit and clear behind a commit: commit %s", refused ? "refused" : "taken");
    check_counters("after the commit and clear behind a commit");
    check_status(0, 1, "after the commit and clear behind a commit");
    register_write(ADDRESS_STATUS, 32'h2);
    check_status(0, 1, "after clearing the refusal");

    // clear inside a core reset
    $display("core reset with a clear acknowledged inside it, 60 discarded beats after it");
    @(negedge clk_reg);
    fork
      begin
        @(posedge clk_reg);
        #(0.3);
        pulse_core_reset(reset_length_ns);
      end
      clear_counters("inside the core reset");
      begin
        wait (!rst_core_n);
        wait_core_edges(6);
        queue_discarded(60);
      end
    join
    wait_ingress_empty("after the core reset");
    check_counters("after the core reset with a clear inside it");

    // commit and clear after a core reset
    $display("core reset, a commit and clear in the first clk_reg cycle after it, a clear during 250 discarded beats");
    write_working_set(RESET_WORDS);
    fork
      begin
        @(posedge clk_reg);
        #(0.3 + real'(source.below(9000)) / 1000.0);
        pulse_core_reset(reset_length_ns);
      end
      begin
        wait (!rst_core_n);
        wait_core_edges(6);
        queue_discarded(250);
      end
    join
    commit_word(32'h3, 1'b0, "first cycle after the core reset", refused);
    $display("commit after the core reset %s", refused ? "refused" : "taken");
    wait (discard_events >= 40);
    clear_counters($sformatf("after %0d discarded beats", discard_events));
    wait_ingress_empty("after the second core reset");
    check_counters("after the discarded beats");
    probe_counters(refused ? "probe of set X" : "probe of the reset set");
    check_status(0, 1, "after the probe");
    register_write(ADDRESS_STATUS, 32'h2);
    check_status(0, 1, "at the end");
  endtask

  // stop a hung run
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // run the selected test
  initial begin
    int self_failures;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_phase = '0;
    in_sob = 1'b0;
    in_dmrs = 1'b0;
    in_beam = '0;
    out_ready = 1'b1;
    trk_prior_valid = 1'b0;
    trk_prior_beam = '0;
    trk_prior_slope = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    finished = 1'b0;
    watchdog_ns = 0.0;
    core_edge = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    reg_idle_edges = 0;
    reg_edge = 0;
    reg_edge_time = 0.0;
    reg_stretch_ns = 0.0;
    clear_toggle = 0;
    last_ready_low_edge = 0;
    last_valid_low_edge = 0;
    first_accept_edge = -1;
    last_transfer_edge = 0;
    max_fit_latency = 0;
    max_eq_latency = 0;
    band_edge_matches[0] = 0;
    band_edge_matches[1] = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    late_flagged_serial = -1;
    head_serial = 0;
    hold_pending = 1'b0;
    current_beam_number = 0;
    current_beam_index = 0;
    last_report_number = 0;
    data_phase_active = 1'b0;
    fit_waiting = 1'b0;
    reg_reset_count = 0;
    reg_release_time = 0.0;
    core_release_time = 0.0;
    working_words = RESET_WORDS;
    committed_words = RESET_WORDS;
    refused_sticky = 1'b0;
    core_reset_asserted();
    reg_reset_asserted();

    // read the run options
    test_name = "workload";
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = int'($urandom % 1000) + 1;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    source = new(seed);
    ready_state = 32'h85EB_CA6B ^ (seed * 32'h0002_7D4E);
    core_high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    reset_length_ns = 4.0 * REG_PERIOD_NS + 4.0 * period_ns;
    $display("test %s, seed %0d, clk_core period %0.3f ns, reset length %0.3f ns", test_name, seed, period_ns, reset_length_ns);
    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // check the model
    self_failures = self_check();
    if (self_failures != 0) begin
      fail($sformatf("model self-check: %0d failures", self_failures));
    end else begin
      $display("model self-check passed");
    end

    // release both resets
    case (test_name)
      "workload": watchdog_ns = 150000.0;
      "backpressure": watchdog_ns = 80000.0;
      "config": watchdog_ns = 150000.0;
      "shapes_a": watchdog_ns = 150000.0;
      "shapes_b", "sideband": watchdog_ns = 80000.0;
      "resets": watchdog_ns = 80000.0;
      "counter_clear": watchdog_ns = 100000.0;
      default: watchdog_ns = 800000.0;
    endcase
    #(reset_length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_release_time = $realtime;
    reg_release_time = $realtime;
    settings_change_time = $realtime;
    wait_reg_edges(25);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "config": test_config();
      "shapes_a": test_shapes_a();
      "shapes_b": test_shapes_b();
      "sideband": test_sideband();
      "resets": test_resets();
      "sweep_copy": test_sweep_copy();
      "sweep_status": test_sweep_status();
      "counter_clear": test_counter_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained("end of test");
    finish_bench();
  end

endmodule
