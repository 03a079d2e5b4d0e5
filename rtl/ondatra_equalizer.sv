// Equalizer

module ondatra_equalizer (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  ondatra_pkg::config_t active_config,
  input  logic                 eq_valid,
  input  logic [191:0]         eq_re,
  input  logic [8:0]           eq_beat,
  input  logic [3:0]           eq_symbol,
  input  logic                 eq_sos,
  input  logic [3:0]           eq_beam,
  input  logic                 grid_done,
  output logic                 data_open,
  output logic [1:0]           grid_read,
  output logic [15:0]          grid_address,
  input  logic [255:0]         grid_rdata,
  output logic                 eq_idle,
  output logic                 out_valid,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q,
  output logic [7:0]           out_sinr,
  output logic [3:0]           out_beam,
  output logic                 out_sos
);

  localparam int LANES = ondatra_pkg::LANES;
  localparam int SLOT_SYMBOLS = ondatra_pkg::SLOT_SYMBOLS;
  localparam logic [8:0] LAST_BEAT = 9'(ondatra_pkg::BEATS_PER_SYMBOL - 1);
  localparam logic [7:0] LINE_BASE = 8'd198;
  localparam int QUEUE_DEPTH = 4;

  // Stages after the transport registers carry one subcarrier each. Stage 0 interpolates, 1 and 2
  // are the lanes and the first port sums, 3 ends the port sum, 4 and 5 rotate, 6 scales, 7 shifts
  // and saturates, 8 to 10 hold the result, and 11 is the output.
  localparam int STAGES = 12;
  localparam int POP_STAGE = 2;
  localparam int SINR_STAGE = 4;
  localparam int MANTISSA_STAGE = 5;
  localparam int SATURATE_STAGE = MANTISSA_STAGE + 2;
  localparam int OUTPUT_STAGE = STAGES - 1;

  typedef struct packed {
    logic       odd;
    logic       pair_first;
    logic       pair_second;
    logic       group_first;
    logic       sos;
    logic [3:0] beam;
  } beat_t;

  typedef struct packed {
    logic [15:0] phasor_i;
    logic [15:0] phasor_q;
    logic [6:0]  noise_log;
  } phasor_t;

  // take the noise log in eighths
  function automatic logic [6:0] log8(input logic [15:0] value);
    logic [18:0] extended;
    extended = {value, 3'd0};
    log8 = '0;
    for (int h = 0; h < 16; h++) begin
      if (value[h]) begin
        log8 = {4'(h), extended[h +: 3]};
      end
    end
  endfunction

  // shift by sh - 26 and saturate
  function automatic logic [15:0] scale(input logic [41:0] product, input logic [4:0] shift);
    logic [46:0] extended;
    logic [46:0] shifted;
    logic [46:0] differs;
    logic [46:0] upper;
    logic [4:0]  right;
    logic        overflow;
    extended = {product, 5'd0};
    right    = 5'd31 - shift;
    shifted  = 47'(signed'(extended) >>> right);
    differs  = extended ^ {47{extended[46]}};
    upper    = {47{1'b1}} << (6'd15 + 6'(right));
    overflow = |(differs & upper);
    if (overflow) begin
      scale = {extended[46], {15{!extended[46]}}};
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  // The configuration only changes while the equalizer is idle, long before the next grid is
  // done, so its decoded values are taken through a register.
  logic [15:0] dmrs_decoded;
  logic [15:0] dmrs_mask;
  logic [3:0]  reference_position;
  logic [3:0]  group_beats_last;
  logic [6:0]  groups_last;
  logic        comb;

  always_comb begin
    dmrs_decoded = '0;
    for (int k = 0; k < 4; k++) begin
      if (active_config.dmrs_count > 3'(k)) begin
        dmrs_decoded[active_config.dmrs_pos[4*k +: 4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    dmrs_mask          <= dmrs_decoded;
    reference_position <= active_config.dmrs_pos[4*active_config.ref_index +: 4];
    group_beats_last   <= active_config.group_two ? 4'd11 : 4'd5;
    groups_last        <= active_config.group_two ? 7'd32 : 7'd65;
    comb               <= active_config.comb;
  end

  // prefetch the group phasors
  logic       prefetch_active;
  logic       open_pending;
  logic [3:0] prefetch_symbol;
  logic [6:0] prefetch_group;
  logic [2:0] outstanding;
  logic       symbol_skip;
  logic       symbol_end;
  logic       prefetch_issue;
  logic       phasor_pop;
  logic       phasor_write;
  logic       symbol_advance;

  assign symbol_end     = symbol_skip | (prefetch_issue & (prefetch_group == groups_last));
  assign symbol_advance = prefetch_active & symbol_end & (prefetch_symbol != 4'(SLOT_SYMBOLS - 1));
  assign prefetch_issue = prefetch_active & !symbol_skip & (outstanding != 3'(QUEUE_DEPTH)) & !eq_valid
                          & !line_pending & !line_valid & !phase_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_active <= 1'b0;
      open_pending    <= 1'b0;
      data_open       <= 1'b0;
      prefetch_symbol <= '0;
      prefetch_group  <= '0;
      outstanding     <= '0;
    end else begin
      data_open <= open_pending & phasor_write;

      if (grid_done) begin
        open_pending <= 1'b1;
      end else if (phasor_write) begin
        open_pending <= 1'b0;
      end

      if (grid_done) begin
        prefetch_active <= 1'b1;
        prefetch_group  <= '0;
      end else if (prefetch_active & symbol_end) begin
        prefetch_group <= '0;
        if (prefetch_symbol == 4'(SLOT_SYMBOLS - 1)) begin
          prefetch_active <= 1'b0;
        end
      end else if (prefetch_issue) begin
        prefetch_group <= prefetch_group + 7'd1;
      end

      if (grid_done) begin
        prefetch_symbol <= '0;
      end else if (symbol_advance) begin
        prefetch_symbol <= prefetch_symbol + 4'd1;
      end

      outstanding <= outstanding + 3'(prefetch_issue) - 3'(phasor_pop);
    end
  end

  // Look up the DMRS mask for the next symbol, so that the grid reads start from registers.
  always_ff @(posedge clk) begin
    if (reset | grid_done) begin
      symbol_skip <= dmrs_mask[0];
    end else if (symbol_advance) begin
      symbol_skip <= dmrs_mask[prefetch_symbol + 4'd1];
    end else begin
      symbol_skip <= dmrs_mask[prefetch_symbol];
    end
  end

  // capture the line word
  logic               line_pending;
  logic               line_bank;
  logic signed [4:0]  line_distance;
  logic               line_valid;
  logic               line_clk;
  logic [127:0]       line_word;
  logic signed [15:0] line_slope;
  logic [15:0]        line_intercept;
  logic [15:0]        line_noise;
  logic signed [4:0]  line_distance_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_pending <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      line_pending <= prefetch_issue;
      line_valid   <= line_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_issue) begin
      line_bank     <= prefetch_group[0];
      line_distance <= signed'(5'({1'b0, prefetch_symbol}) - 5'({1'b0, reference_position}));
    end
  end

  ondatra_clock_gate u_clock_gate_line (
    .clk       (clk),
    .enable    (line_pending),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  assign line_word = line_bank ? grid_rdata[255:128] : grid_rdata[127:0];

  always_ff @(posedge line_clk) begin
    line_slope         <= signed'(line_word[15:0]);
    line_intercept     <= line_word[31:16];
    line_noise         <= line_word[47:32];
    line_distance_held <= line_distance;
  end

  // compute the group phase
  logic               phase_valid;
  logic               phase_clk;
  logic signed [20:0] phase_offset;
  logic [15:0]        phase;
  logic               rotate_start;
  logic               rotate_ready;
  logic [1:0]         rotate_count;
  logic [15:0]        cordic_i;
  logic [15:0]        cordic_q;

  assign phase_offset = line_slope * line_distance_held;
  assign rotate_start = phase_valid & rotate_ready;

  ondatra_clock_gate u_clock_gate_phase (
    .clk       (clk),
    .enable    (line_valid),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= line_intercept + phase_offset[15:0];
  end

  // The phase waits for the CORDIC. A line word is read only while no other one is on its way to
  // the CORDIC, so the waiting phase is never overwritten.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid  <= 1'b0;
      rotate_count <= '0;
    end else begin
      if (line_valid) begin
        phase_valid <= 1'b1;
      end else if (rotate_start) begin
        phase_valid <= 1'b0;
      end
      rotate_count <= rotate_count + 2'(rotate_start) - 2'(phasor_write);
    end
  end

  ondatra_cordic_rotate u_cordic (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .start    (rotate_start),
    .phase    (phase),
    .ready    (rotate_ready),
    .done     (phasor_write),
    .phasor_i (cordic_i),
    .phasor_q (cordic_q)
  );

  // An entry takes its noise log when the line word arrives and its phasor when the CORDIC ends.
  logic [1:0] log_pointer;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  phasor_t    queue [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      log_pointer   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      log_pointer   <= log_pointer + 2'(line_valid);
      write_pointer <= write_pointer + 2'(phasor_write);
      read_pointer  <= read_pointer + 2'(phasor_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        phasor_clk;
    logic        log_clk;
    logic [15:0] stored_i;
    logic [15:0] stored_q;
    logic [6:0]  stored_log;

    ondatra_clock_gate u_clock_gate_phasor (
      .clk       (clk),
      .enable    (phasor_write & (write_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (phasor_clk)
    );

    ondatra_clock_gate u_clock_gate_log (
      .clk       (clk),
      .enable    (line_valid & (log_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (log_clk)
    );

    always_ff @(posedge phasor_clk) begin
      stored_i <= cordic_i;
      stored_q <= cordic_q;
    end

    always_ff @(posedge log_clk) begin
      stored_log <= log8(line_noise);
    end

    assign queue[entry] = {stored_i, stored_q, stored_log};
  end

  // count beats in the group
  logic [3:0] group_beat;
  logic       group_first;

  assign group_first = eq_sos | (group_beat == group_beats_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_beat <= '0;
    end else if (eq_valid) begin
      if (group_first) begin
        group_beat <= '0;
      end else begin
        group_beat <= group_beat + 4'd1;
      end
    end
  end

  // read pilots m - c and m + 1 - c
  logic [9:0] pair_low;
  logic [9:0] pair_high;
  logic [7:0] line_address;

  assign pair_low     = {1'b0, eq_beat} - {9'd0, comb};
  assign pair_high    = pair_low + 10'd1;
  assign line_address = LINE_BASE + {2'd0, prefetch_group[6:1]};

  assign grid_read[0]       = eq_valid | (prefetch_issue & !prefetch_group[0]);
  assign grid_read[1]       = eq_valid | (prefetch_issue & prefetch_group[0]);
  assign grid_address[7:0]  = eq_valid ? pair_high[8:1] : line_address;
  assign grid_address[15:8] = eq_valid ? pair_low[8:1] : line_address;

  // classify the beat
  beat_t beat_in;

  assign beat_in.odd         = eq_beat[0];
  assign beat_in.pair_first  = comb & !eq_sos;
  assign beat_in.pair_second = !comb & (eq_beat != LAST_BEAT);
  assign beat_in.group_first = group_first;
  assign beat_in.sos         = eq_sos;
  assign beat_in.beam        = eq_beam;

  // Carry the beat east. The first subcarrier leaves from the first register, which holds the beat
  // until the next one arrives at e+3 at the earliest, so the second register keeps only the second
  // subcarrier.
  logic [1:0]   transport_valid;
  logic         transport_first_clk;
  logic         transport_second_clk;
  logic [191:0] transport_first_re;
  logic [95:0]  transport_second_re;
  beat_t        transport_first_beat;
  beat_t        transport_second_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= {transport_valid[0], eq_valid};
    end
  end

  ondatra_clock_gate u_clock_gate_transport_first (
    .clk       (clk),
    .enable    (eq_valid),
    .scan_en   (scan_en),
    .gated_clk (transport_first_clk)
  );

  ondatra_clock_gate u_clock_gate_transport_second (
    .clk       (clk),
    .enable    (transport_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (transport_second_clk)
  );

  always_ff @(posedge transport_first_clk) begin
    transport_first_re   <= eq_re;
    transport_first_beat <= beat_in;
  end

  always_ff @(posedge transport_second_clk) begin
    transport_second_re   <= transport_first_re[191:96];
    transport_second_beat <= transport_first_beat;
  end

  // capture the anchors
  logic         anchor_clk;
  logic [255:0] anchor_word;

  ondatra_clock_gate u_clock_gate_anchor (
    .clk       (clk),
    .enable    (transport_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (anchor_clk)
  );

  always_ff @(posedge anchor_clk) begin
    anchor_word <= grid_rdata;
  end

  // track the valid subcarriers
  logic [STAGES-1:0] stage_valid;
  logic              subcarrier;
  logic              channel_load;

  assign channel_load = transport_valid[1] | subcarrier;

  always_ff @(posedge clk) begin
    if (reset) begin
      subcarrier  <= 1'b0;
      stage_valid <= '0;
    end else begin
      subcarrier  <= transport_valid[1];
      stage_valid <= {stage_valid[STAGES-2:0], channel_load};
    end
  end

  // The second subcarrier of a beat takes the cycle that the next beat must leave free.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(eq_valid & transport_valid[0]));
    end
  end

  // Select the pilots and the subcarrier one cycle ahead. Each lane has its own copy of the selects,
  // with a pilot select per part, and the last pilot select serves the reciprocal code.
  logic               select_odd;
  logic               select_pair;
  logic               select_clk;
  logic [2*LANES:0]   addend_a_odd;
  logic [2*LANES:0]   addend_b_odd;
  logic [LANES-1:0]   sample_second;

  assign select_odd  = transport_valid[0] ? transport_first_beat.odd : transport_second_beat.odd;
  assign select_pair = transport_valid[0] ? transport_first_beat.pair_first : transport_second_beat.pair_second;

  ondatra_clock_gate u_clock_gate_select (
    .clk       (clk),
    .enable    (|transport_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    addend_a_odd  <= {(2*LANES+1){!select_pair & select_odd}};
    addend_b_odd  <= {(2*LANES+1){select_pair | select_odd}};
    sample_second <= {LANES{!transport_valid[0]}};
  end

  // interpolate the channel
  logic [15:0] even_code;
  logic [15:0] odd_code;
  logic [15:0] channel_code;
  logic        channel_clk;

  assign even_code = anchor_word[127:112];
  assign odd_code  = anchor_word[255:240];

  always_comb begin
    if (!addend_b_odd[2*LANES]) begin
      channel_code = even_code;
    end else if (addend_a_odd[2*LANES]) begin
      channel_code = odd_code;
    end else begin
      channel_code = (even_code > odd_code) ? even_code : odd_code;
    end
  end

  ondatra_clock_gate u_clock_gate_channel (
    .clk       (clk),
    .enable    (channel_load),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  // multiply per port
  logic [26:0] lane_common [LANES];
  logic [26:0] lane_real_term [LANES];
  logic [26:0] lane_imag_term [LANES];
  logic        lane_enable;

  assign lane_enable = |stage_valid[1:0];

  for (genvar port = 0; port < LANES; port++) begin : g_lane
    logic signed [13:0] even_i;
    logic signed [13:0] even_q;
    logic signed [13:0] odd_i;
    logic signed [13:0] odd_q;
    logic signed [13:0] addend_a_i;
    logic signed [13:0] addend_a_q;
    logic signed [13:0] addend_b_i;
    logic signed [13:0] addend_b_q;
    logic signed [14:0] sum_i;
    logic signed [14:0] sum_q;
    logic signed [11:0] select_i;
    logic signed [11:0] select_q;
    logic [13:0]        channel_i;
    logic [13:0]        channel_q;
    logic [11:0]        sample_i;
    logic [12:0]        sample_sum;
    logic [12:0]        sample_difference;

    assign even_i     = signed'(anchor_word[28*port +: 14]);
    assign even_q     = signed'(anchor_word[28*port+14 +: 14]);
    assign odd_i      = signed'(anchor_word[128+28*port +: 14]);
    assign odd_q      = signed'(anchor_word[128+28*port+14 +: 14]);
    assign addend_a_i = addend_a_odd[2*port] ? odd_i : even_i;
    assign addend_a_q = addend_a_odd[2*port+1] ? odd_q : even_q;
    assign addend_b_i = addend_b_odd[2*port] ? odd_i : even_i;
    assign addend_b_q = addend_b_odd[2*port+1] ? odd_q : even_q;

    // A single pilot is added to itself, so the halving returns it unchanged.
    assign sum_i = 15'(addend_a_i) + 15'(addend_b_i);
    assign sum_q = 15'(addend_a_q) + 15'(addend_b_q);

    assign select_i = sample_second[port] ? signed'(transport_second_re[24*port +: 12])
                                          : signed'(transport_first_re[24*port +: 12]);
    assign select_q = sample_second[port] ? signed'(transport_second_re[24*port+12 +: 12])
                                          : signed'(transport_first_re[24*port+12 +: 12]);

    // pre-add the samples
    always_ff @(posedge channel_clk) begin
      channel_i         <= sum_i[14:1];
      channel_q         <= sum_q[14:1];
      sample_i          <= select_i;
      sample_sum        <= 13'(select_i) + 13'(select_q);
      sample_difference <= 13'(select_q) - 13'(select_i);
    end

    ondatra_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .enable            (lane_enable),
      .channel_i         (channel_i),
      .channel_q         (channel_q),
      .sample_i          (sample_i),
      .sample_sum        (sample_sum),
      .sample_difference (sample_difference),
      .common            (lane_common[port]),
      .real_term         (lane_real_term[port]),
      .imag_term         (lane_imag_term[port])
    );
  end

  logic [15:0] interpolated_code;
  logic [3:0]  interpolated_beam;
  logic        interpolated_sos;
  logic        interpolated_first;

  always_ff @(posedge channel_clk) begin
    interpolated_code  <= channel_code;
    interpolated_beam  <= transport_second_beat.beam;
    interpolated_sos   <= transport_second_beat.sos & !subcarrier;
    interpolated_first <= transport_second_beat.group_first & !subcarrier;
  end

  // carry the sideband
  logic pipeline_clk;

  ondatra_clock_gate u_clock_gate_pipeline (
    .clk       (clk),
    .enable    (|stage_valid[OUTPUT_STAGE-1:0]),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  logic [15:0] code_pipe [1:MANTISSA_STAGE-1];
  logic [10:0] mantissa;
  logic [4:0]  shift_pipe [MANTISSA_STAGE:MANTISSA_STAGE+1];
  logic [3:0]  beam_pipe [1:OUTPUT_STAGE];
  logic        sos_pipe [1:OUTPUT_STAGE];
  logic        first_pipe [1:POP_STAGE];
  logic [7:0]  sinr_pipe [SINR_STAGE:OUTPUT_STAGE];

  always_ff @(posedge pipeline_clk) begin
    code_pipe[1]  <= interpolated_code;
    beam_pipe[1]  <= interpolated_beam;
    sos_pipe[1]   <= interpolated_sos;
    first_pipe[1] <= interpolated_first;
    for (int stage = 2; stage <= OUTPUT_STAGE; stage++) begin
      beam_pipe[stage] <= beam_pipe[stage-1];
      sos_pipe[stage]  <= sos_pipe[stage-1];
    end
    for (int stage = 2; stage < MANTISSA_STAGE; stage++) begin
      code_pipe[stage] <= code_pipe[stage-1];
    end
    for (int stage = 2; stage <= POP_STAGE; stage++) begin
      first_pipe[stage] <= first_pipe[stage-1];
    end
    mantissa                     <= code_pipe[MANTISSA_STAGE-1][10:0];
    shift_pipe[MANTISSA_STAGE]   <= code_pipe[MANTISSA_STAGE-1][15:11];
    shift_pipe[MANTISSA_STAGE+1] <= shift_pipe[MANTISSA_STAGE];
  end

  // Sum the ports. Each part of v is the sum of the common products and of one of the other
  // terms, and vI + vQ takes both of those and the common products twice.
  logic signed [28:0] real_term_sum;
  logic signed [28:0] imag_term_sum;
  logic signed [28:0] combined_i;
  logic signed [28:0] combined_q;
  logic signed [29:0] combined_sum;
  logic signed [28:0] common_sum;

  always_ff @(posedge pipeline_clk) begin
    real_term_sum <= 29'(signed'(lane_real_term[0])) + 29'(signed'(lane_real_term[1]))
                     + 29'(signed'(lane_real_term[2])) + 29'(signed'(lane_real_term[3]));
    imag_term_sum <= 29'(signed'(lane_imag_term[0])) + 29'(signed'(lane_imag_term[1]))
                     + 29'(signed'(lane_imag_term[2])) + 29'(signed'(lane_imag_term[3]));
  end

  assign common_sum = 29'(signed'(lane_common[0])) + 29'(signed'(lane_common[1]))
                      + 29'(signed'(lane_common[2])) + 29'(signed'(lane_common[3]));

  always_ff @(posedge pipeline_clk) begin
    combined_i   <= common_sum + real_term_sum;
    combined_q   <= common_sum + imag_term_sum;
    combined_sum <= {common_sum, 1'b0} + 30'(real_term_sum) + 30'(imag_term_sum);
  end

  // Take the phasor at each group start, with its sums for the three products.
  logic               group_phasor_clk;
  phasor_t            popped;
  logic signed [15:0] phasor_i;
  logic signed [16:0] phasor_difference;
  logic signed [16:0] phasor_sum;
  logic [6:0]         group_noise_log;

  assign phasor_pop = stage_valid[POP_STAGE] & first_pipe[POP_STAGE];
  assign popped     = queue[read_pointer];

  ondatra_clock_gate u_clock_gate_group_phasor (
    .clk       (clk),
    .enable    (phasor_pop),
    .scan_en   (scan_en),
    .gated_clk (group_phasor_clk)
  );

  always_ff @(posedge group_phasor_clk) begin
    phasor_i          <= signed'(popped.phasor_i);
    phasor_difference <= 17'(signed'(popped.phasor_q)) - 17'(signed'(popped.phasor_i));
    phasor_sum        <= 17'(signed'(popped.phasor_i)) + 17'(signed'(popped.phasor_q));
    group_noise_log   <= popped.noise_log;
  end

  // Rotate with three products: RI (vI + vQ), vI (RQ - RI) and vQ (RI + RQ). The result keeps bits
  // 43 to 14 of v R, so the products are kept to 44 bits.
  logic [43:0] common;
  logic [43:0] imag_term;
  logic [43:0] real_term;

  always_ff @(posedge pipeline_clk) begin
    common    <= 44'(combined_sum * phasor_i);
    imag_term <= 44'(combined_i * phasor_difference);
    real_term <= 44'(combined_q * phasor_sum);
  end

  // estimate the SINR
  logic [4:0]        sinr_shift;
  logic [2:0]        sinr_mantissa;
  logic signed [9:0] sinr_value;

  assign sinr_shift    = code_pipe[SINR_STAGE-1][15:11];
  assign sinr_mantissa = code_pipe[SINR_STAGE-1][10:8];
  assign sinr_value    = 10'sd239 - signed'({2'd0, sinr_shift, 3'd0}) - signed'({7'd0, sinr_mantissa})
                         - signed'({3'd0, group_noise_log});

  always_ff @(posedge pipeline_clk) begin
    if (sinr_value < 0) begin
      sinr_pipe[SINR_STAGE] <= '0;
    end else begin
      sinr_pipe[SINR_STAGE] <= sinr_value[7:0];
    end
    for (int stage = SINR_STAGE + 1; stage <= OUTPUT_STAGE; stage++) begin
      sinr_pipe[stage] <= sinr_pipe[stage-1];
    end
  end

  // take bits 43 to 14 of each part
  logic [43:0]        rotated_i_full;
  logic [43:0]        rotated_q_full;
  logic signed [29:0] rotated_i;
  logic signed [29:0] rotated_q;

  assign rotated_i_full = common - real_term;
  assign rotated_q_full = common + imag_term;

  always_ff @(posedge pipeline_clk) begin
    rotated_i <= signed'(rotated_i_full[43:14]);
    rotated_q <= signed'(rotated_q_full[43:14]);
  end

  // scale by 2048 + mant
  logic [41:0] scaled_i;
  logic [41:0] scaled_q;

  always_ff @(posedge pipeline_clk) begin
    scaled_i <= rotated_i * signed'({2'b01, mantissa});
    scaled_q <= rotated_q * signed'({2'b01, mantissa});
  end

  // shift and saturate, then hold for the fixed latency
  logic [15:0] result_i [SATURATE_STAGE:OUTPUT_STAGE-1];
  logic [15:0] result_q [SATURATE_STAGE:OUTPUT_STAGE-1];

  always_ff @(posedge pipeline_clk) begin
    result_i[SATURATE_STAGE] <= scale(scaled_i, shift_pipe[MANTISSA_STAGE+1]);
    result_q[SATURATE_STAGE] <= scale(scaled_q, shift_pipe[MANTISSA_STAGE+1]);
    for (int stage = SATURATE_STAGE + 1; stage < OUTPUT_STAGE; stage++) begin
      result_i[stage] <= result_i[stage-1];
      result_q[stage] <= result_q[stage-1];
    end
    out_i <= result_i[OUTPUT_STAGE-1];
    out_q <= result_q[OUTPUT_STAGE-1];
  end

  assign out_valid = stage_valid[OUTPUT_STAGE];
  assign out_sinr  = sinr_pipe[OUTPUT_STAGE];
  assign out_beam  = beam_pipe[OUTPUT_STAGE];
  assign out_sos   = sos_pipe[OUTPUT_STAGE];

  assign eq_idle = !eq_valid & !(|transport_valid) & !subcarrier & !(|stage_valid) & !prefetch_active
                   & !open_pending & !line_pending & !line_valid & !phase_valid & (rotate_count == '0);

endmodule
