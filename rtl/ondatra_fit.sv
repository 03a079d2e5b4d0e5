// Drift fit

module ondatra_fit
  import ondatra_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  config_t       active_config,
  input  logic          fit_start,
  input  logic [3:0]    fit_beam,
  input  logic          fit_beam_known,
  output logic [7:0]    pilot_read,
  output logic [63:0]   pilot_address,
  input  logic [1023:0] pilot_rdata,
  input  logic          trk_prior_valid,
  input  logic [3:0]    trk_prior_beam,
  input  logic [15:0]   trk_prior_slope,
  output logic          trk_report_valid,
  output logic [3:0]    trk_report_beam,
  output logic [15:0]   trk_report_slope,
  output logic [15:0]   trk_report_noise,
  output logic          anchor_valid,
  output logic [111:0]  anchor_data,
  output logic [29:0]   anchor_power,
  output logic          anchor_group_last,
  output logic          anchor_beam_last,
  output logic [15:0]   group_slope,
  output logic [15:0]   group_icpt,
  input  logic          grid_ready,
  input  logic          report_valid,
  input  logic [15:0]   report_slope,
  input  logic [15:0]   report_noise
);

  // The lines of three groups keep the multipliers busy while the phase chain runs ahead, and the
  // phasors of two groups are enough, since a group's phasors are written during the derotation before.
  localparam int SLOTS = 3;

  localparam logic [1:0] BLOCK_IDLE = 2'd0;
  localparam logic [1:0] BLOCK_PHASE = 2'd1;
  localparam logic [1:0] BLOCK_DEROTATE = 2'd2;

  typedef struct packed {
    logic       derotate;
    logic [1:0] slot;
    logic       pilot_first;
    logic       pilot_last;
    logic       group_first;
    logic       group_last;
    logic       beam_last;
  } operation_t;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [13:0] saturate14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      saturate14 = 14'h1fff;
    end else if (value < -18'sd8192) begin
      saturate14 = 14'h2000;
    end else begin
      saturate14 = value[13:0];
    end
  endfunction

  // tracker prior port and table
  logic        prior_port_valid;
  logic [3:0]  prior_port_beam;
  logic [15:0] prior_port_slope;
  logic        prior_stage_valid;
  logic [3:0]  prior_stage_beam;
  logic [15:0] prior_stage_slope;
  logic [15:0] prior_table [10];

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_port_valid  <= 1'b0;
      prior_stage_valid <= 1'b0;
    end else begin
      prior_port_valid  <= trk_prior_valid;
      prior_stage_valid <= prior_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    prior_port_beam   <= trk_prior_beam;
    prior_port_slope  <= trk_prior_slope;
    prior_stage_beam  <= prior_port_beam;
    prior_stage_slope <= prior_port_slope;
  end

  // Open the table's clock on a tracker prior and during reset, whose clear is synchronous.
  logic prior_enable;
  logic prior_clk;

  assign prior_enable = reset || prior_stage_valid;

  ondatra_clock_gate u_clock_gate_prior (
    .clk       (clk),
    .enable    (prior_enable),
    .scan_en   (scan_en),
    .gated_clk (prior_clk)
  );

  // check the table's clock on a prior
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(prior_stage_valid && !prior_enable && !scan_en));
    end
  end

  for (genvar b = 0; b < 10; b++) begin : g_prior
    always_ff @(posedge prior_clk) begin
      if (reset) begin
        prior_table[b] <= '0;
      end else if (prior_stage_valid && prior_stage_beam == 4'(b)) begin
        prior_table[b] <= prior_stage_slope;
      end
    end
  end

  // start sequence and beam
  logic [1:0]  start_delay;
  logic [3:0]  beam_index;
  logic        beam_known;
  logic        fit_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], fit_start};
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      beam_index <= fit_beam;
      beam_known <= fit_beam_known;
    end
  end

  // beam configuration, and the prior a cycle later
  logic configuration_enable;
  logic configuration_clk;

  assign configuration_enable = start_delay[0] || start_delay[1];

  ondatra_clock_gate u_clock_gate_configuration (
    .clk       (clk),
    .enable    (configuration_enable),
    .scan_en   (scan_en),
    .gated_clk (configuration_clk)
  );

  // check the configuration's clock at the start
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((start_delay[0] || start_delay[1]) && !configuration_enable && !scan_en));
    end
  end

  logic [2:0]              symbols;
  logic                    multiple;
  logic                    third;
  logic [1:0]              reference;
  logic [1:0]              symbol_last;
  logic [1:0]              other_first;
  logic [1:0]              other_last;
  logic [1:0]              other_count_last;
  logic [3:0]              pilot_last;
  logic [6:0]              group_last;
  logic signed [4:0]       distance [4];
  logic signed [15:0]      prior;

  always_ff @(posedge configuration_clk) begin
    if (start_delay[0]) begin
      symbols          <= active_config.dmrs_count;
      multiple         <= active_config.dmrs_count > 3'd1;
      third            <= active_config.dmrs_count == 3'd3;
      reference        <= active_config.ref_index;
      symbol_last      <= 2'(active_config.dmrs_count - 3'd1);
      other_first      <= (active_config.ref_index == 2'd0) ? 2'd1 : 2'd0;
      other_last       <= (3'(active_config.ref_index) == active_config.dmrs_count - 3'd1)
                          ? 2'(active_config.dmrs_count - 3'd2) : 2'(active_config.dmrs_count - 3'd1);
      other_count_last <= 2'(active_config.dmrs_count - 3'd2);
      pilot_last       <= active_config.group_two ? 4'd11 : 4'd5;
      group_last       <= active_config.group_two ? 7'd32 : 7'd65;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_distance
    always_ff @(posedge configuration_clk) begin
      if (start_delay[0]) begin
        distance[k] <= 5'(active_config.dmrs_pos[4*k +: 4]) - 5'(active_config.dmrs_pos[4*active_config.ref_index +: 4]);
      end
    end
  end

  // the prior of an unknown beam is zero
  always_ff @(posedge configuration_clk) begin
    if (start_delay[1]) begin
      prior <= (beam_known && beam_index < 4'd10) ? prior_table[beam_index] : '0;
    end
  end

  // block scheduler
  logic [1:0]        block;
  logic [3:0]        block_pilot;
  logic [1:0]        block_symbol;
  logic [6:0]        phase_group;
  logic [6:0]        derotate_group;
  logic [1:0]        derotate_slot;
  logic              derotate_phasor;
  logic [8:0]        phase_base;
  logic [8:0]        derotate_pilot_number;
  logic [1:0]        phasor_ready;
  logic [1:0]        phasor_held;
  logic              grid_pending;
  logic              anchor_group_first;
  logic              anchor_first_seen;
  logic              pilot_end;
  logic              row_end;
  logic              group_end;
  logic              block_free;
  logic [6:0]        phase_group_next;
  logic [6:0]        derotate_group_next;
  logic [1:0]        derotate_slot_next;
  logic              derotate_phasor_next;
  logic              phase_flight;
  logic              phase_clear;
  logic              vector_start;
  logic [1:0]        vector_other;
  logic              start_phase;
  logic              start_derotate;
  logic              launch;

  // The phase pass takes each other symbol over all the group's pilots in turn, the derotation pass each
  // pilot over all its symbols.
  assign pilot_end = block_symbol == symbol_last;
  assign row_end = block_pilot == pilot_last;
  assign group_end = (block == BLOCK_PHASE) ? (row_end && block_symbol == other_last) : (row_end && pilot_end);
  assign block_free = block == BLOCK_IDLE || group_end;

  assign phase_group_next = phase_group + 7'((block == BLOCK_PHASE) && group_end);
  assign derotate_group_next = derotate_group + 7'((block == BLOCK_DEROTATE) && group_end);
  assign derotate_slot_next = ((block == BLOCK_DEROTATE) && group_end) ? next_slot(derotate_slot) : derotate_slot;
  assign derotate_phasor_next = derotate_phasor ^ ((block == BLOCK_DEROTATE) && group_end);

  // A phase pass waits until the vectoring has started the last sum of the group before, so that each
  // sum finds the vectoring's operand register free when it is complete.
  assign phase_clear = !phase_flight;
  assign start_phase = fit_active && block_free && multiple && phase_group_next <= group_last
                       && phase_group_next < derotate_group_next + 7'(SLOTS) && phase_clear;
  assign start_derotate = fit_active && block_free && !start_phase && derotate_group_next <= group_last
                          && phasor_ready[derotate_phasor_next] && grid_ready && !grid_pending;

  // One-symbol beams have no phase pass, so their groups go to the phasors once the prior is taken.
  // Every such group has the same line, so a launch may rewrite a slot whose last anchors are leaving.
  assign launch = fit_active && !start_delay[1] && !multiple && phase_group <= group_last
                  && phase_group < derotate_group + 7'(SLOTS);

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      block                 <= BLOCK_IDLE;
      block_pilot           <= '0;
      block_symbol          <= '0;
      phase_group           <= '0;
      derotate_group        <= '0;
      derotate_slot         <= '0;
      derotate_phasor       <= 1'b0;
      phase_base            <= '0;
      derotate_pilot_number <= '0;
      grid_pending          <= 1'b0;
      phase_flight          <= 1'b0;
    end else begin
      phase_group     <= phase_group_next + 7'(launch);
      derotate_group  <= derotate_group_next;
      derotate_slot   <= derotate_slot_next;
      derotate_phasor <= derotate_phasor_next;
      if (block == BLOCK_PHASE && group_end) begin
        phase_base <= phase_base + 9'(pilot_last) + 9'd1;
      end
      if (block == BLOCK_DEROTATE && pilot_end) begin
        derotate_pilot_number <= derotate_pilot_number + 9'd1;
      end

      if (start_phase) begin
        block        <= BLOCK_PHASE;
        block_pilot  <= '0;
        block_symbol <= other_first;
      end else if (start_derotate) begin
        block        <= BLOCK_DEROTATE;
        block_pilot  <= '0;
        block_symbol <= '0;
      end else if (block_free) begin
        block <= BLOCK_IDLE;
      end else if (block == BLOCK_PHASE) begin
        if (row_end) begin
          block_pilot  <= '0;
          block_symbol <= (block_symbol + 2'd1 == reference) ? block_symbol + 2'd2 : block_symbol + 2'd1;
        end else begin
          block_pilot <= block_pilot + 4'd1;
        end
      end else if (pilot_end) begin
        block_pilot  <= block_pilot + 4'd1;
        block_symbol <= '0;
      end else begin
        block_symbol <= block_symbol + 2'd1;
      end

      // Hold the next derotation until grid_ready counts this group, two cycles after its first anchor.
      if (start_derotate) begin
        grid_pending <= 1'b1;
      end else if (anchor_first_seen) begin
        grid_pending <= 1'b0;
      end

      if (start_phase) begin
        phase_flight <= 1'b1;
      end else if (vector_start && vector_other == other_count_last) begin
        phase_flight <= 1'b0;
      end
    end
  end

  // pilot store reads
  logic        issue_next;
  logic        issue_valid;
  operation_t  issue;
  logic [1:0]  issue_symbol;
  logic        issue_parity;
  logic        issue_phasor;
  logic [8:0]  issue_pilot;
  logic [7:0]  issue_address;
  logic [7:0]  read_next;
  logic [7:0]  issue_banks;

  assign issue_next = block != BLOCK_IDLE;
  assign issue_pilot = (block == BLOCK_PHASE) ? phase_base + 9'(block_pilot) : derotate_pilot_number;

  always_comb begin
    issue_banks = '0;
    issue_banks[{block_symbol, issue_pilot[0]}] = 1'b1;
    read_next = '0;
    if (block == BLOCK_PHASE) begin
      read_next = issue_banks;
      read_next[{reference, issue_pilot[0]}] = 1'b1;
    end else if (block == BLOCK_DEROTATE) begin
      read_next = issue_banks;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_read  <= '0;
      issue_valid <= 1'b0;
    end else begin
      pilot_read  <= read_next;
      issue_valid <= issue_next;
    end
  end

  // operation tags along the pipeline, and the end of each correlation sum once it is complete
  localparam int DEPTH = 6;

  logic [DEPTH:1] tag_valid;
  operation_t     tag [1:DEPTH];
  logic           landing;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      landing   <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], issue_valid};
      landing   <= tag_valid[6] && !tag[6].derotate && tag[6].group_last;
    end
  end

  // Open the multiplier stages while any slot from the scheduler to the last tag is valid, and split them
  // over four gates by stage to keep each gate's load small. A gate per pass would stop a pass's results
  // in the bubble after it and in the drain at the end of the beam.
  logic datapath_enable;
  logic read_clk;
  logic operand_clk;
  logic product_clk;
  logic sum_clk;

  assign datapath_enable = issue_next || issue_valid || tag_valid[1] || tag_valid[2] || tag_valid[3]
                           || tag_valid[4] || tag_valid[5] || tag_valid[6];

  ondatra_clock_gate u_clock_gate_read (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ondatra_clock_gate u_clock_gate_operand (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  ondatra_clock_gate u_clock_gate_product (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ondatra_clock_gate u_clock_gate_sum (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // check each stage's clock against the slots that feed it
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((issue_next || issue_valid || tag_valid[1] || tag_valid[2] || tag_valid[3] || tag_valid[4]
                 || tag_valid[5]) && !datapath_enable && !scan_en));
      assert (!(tag_valid[2] && !datapath_enable && !scan_en));
      assert (!(tag_valid[3] && !datapath_enable && !scan_en));
      assert (!((tag_valid[4] || tag_valid[5] || tag_valid[6]) && !datapath_enable && !scan_en));
    end
  end

  // register the issue
  always_ff @(posedge read_clk) begin
    issue_address      <= issue_pilot[8:1];
    issue_symbol       <= block_symbol;
    issue_parity       <= issue_pilot[0];
    issue_phasor       <= derotate_phasor;
    issue.derotate     <= block == BLOCK_DEROTATE;
    issue.slot         <= derotate_slot;
    issue.pilot_first  <= block_symbol == 2'd0;
    issue.pilot_last   <= pilot_end;
    issue.group_first  <= block_pilot == 4'd0;
    issue.group_last   <= block_pilot == pilot_last;
    issue.beam_last    <= block_pilot == pilot_last && derotate_group == group_last;
  end

  assign pilot_address = {8{issue_address}};

  // move the tags
  always_ff @(posedge read_clk) begin
    tag[1] <= issue;
    for (int s = 2; s <= DEPTH; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  // phasor and line storage
  logic [31:0] phasor_store [2][4];
  logic [31:0] line_store [SLOTS];

  // Decode the read selects a cycle early, in one copy for each port. A single copy drives the selects
  // of all four ports' read data, 128 bits of each bank along the SRAM row, and its wires alone took
  // more than the 1.25 GHz grade's period before placement's repair.
  logic [7:0]  symbol_select [4];
  logic [7:0]  reference_select [4];
  logic        phasor_select;
  logic [31:0] phasor_operand;

  always_ff @(posedge read_clk) begin
    for (int p = 0; p < 4; p++) begin
      symbol_select[p]    <= 8'd1 << {issue_symbol, issue_parity};
      reference_select[p] <= issue.derotate ? 8'd0 : 8'd1 << {reference, issue_parity};
    end
    phasor_select  <= issue.derotate;
    phasor_operand <= phasor_store[issue_phasor][issue_symbol];
  end

  // capture the read data in the cycle after the read
  logic [31:0] operand_symbol [4];
  logic [31:0] operand_other [4];
  logic [31:0] symbol_word [4];
  logic [31:0] reference_word [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      symbol_word[p]    = '0;
      reference_word[p] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        if (symbol_select[p][bank]) begin
          symbol_word[p] = symbol_word[p] | pilot_rdata[128*bank+32*p +: 32];
        end
        if (reference_select[p][bank]) begin
          reference_word[p] = reference_word[p] | pilot_rdata[128*bank+32*p +: 32];
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int p = 0; p < 4; p++) begin
      operand_symbol[p] <= symbol_word[p];
      operand_other[p]  <= phasor_select ? phasor_operand : reference_word[p];
    end
  end

  // complex products
  logic               derotating;
  logic               subtract;
  logic               subtract_next;
  logic signed [32:0] product [4][3];
  logic signed [15:0] root_i [4];
  logic signed [15:0] root_q [4];

  // carry the pass along the stages
  always_ff @(posedge read_clk) begin
    derotating <= phasor_select;
  end

  always_ff @(posedge operand_clk) begin
    subtract <= derotating;
  end

  always_ff @(posedge product_clk) begin
    subtract_next <= subtract;
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;
    logic signed [15:0] left [3];
    logic signed [16:0] right [3];
    logic signed [15:0] symbol_q;
    logic signed [32:0] first_product;
    logic signed [32:0] second_product;
    logic signed [32:0] third_product;

    assign a = operand_symbol[p][15:0];
    assign b = operand_symbol[p][31:16];
    assign c = operand_other[p][15:0];
    assign d = operand_other[p][31:16];

    // The three products are a (c + d), d (a + b) and c (b - a), so that the real part is the first less
    // the second and the imaginary part the first plus the third. The phase pass takes the conjugate of the
    // reference symbol, so it uses c - d in the first product and adds the second.
    always_ff @(posedge operand_clk) begin
      left[0]  <= a;
      right[0] <= derotating ? 17'(c) + 17'(d) : 17'(c) - 17'(d);
      left[1]  <= d;
      right[1] <= 17'(a) + 17'(b);
      left[2]  <= c;
      right[2] <= 17'(b) - 17'(a);
      symbol_q <= b;
    end

    // Keep one named register for each product, so that the RTL and the netlist name them alike.
    always_ff @(posedge product_clk) begin
      first_product  <= 33'(left[0] * right[0]);
      second_product <= 33'(left[1] * right[1]);
      third_product  <= 33'(left[2] * right[2]);
    end

    assign root_i[p] = left[0];
    assign root_q[p] = symbol_q;
    assign product[p][0] = first_product;
    assign product[p][1] = second_product;
    assign product[p][2] = third_product;
  end

  // pilot power, summed over the ports before the symbols
  logic [32:0] power_half [2];
  logic [33:0] power_symbol;
  logic        power_first;
  logic [35:0] power_sum;

  always_ff @(posedge product_clk) begin
    for (int h = 0; h < 2; h++) begin
      power_half[h] <= 33'(root_i[2*h] * root_i[2*h]) + 33'(root_q[2*h] * root_q[2*h])
                       + 33'(root_i[2*h+1] * root_i[2*h+1]) + 33'(root_q[2*h+1] * root_q[2*h+1]);
    end
  end

  always_ff @(posedge sum_clk) begin
    power_symbol <= 34'(power_half[0]) + 34'(power_half[1]);
    power_first  <= tag[4].pilot_first;
    power_sum    <= power_first ? 36'(power_symbol) : power_sum + 36'(power_symbol);
  end

  // derotated sums, in which the phase pass only loads each product
  logic signed [33:0] rotated_i [4];
  logic signed [33:0] rotated_q [4];
  logic               accumulate;

  always_ff @(posedge product_clk) begin
    accumulate <= tag[3].derotate && !tag[3].pilot_first;
  end

  for (genvar p = 0; p < 4; p++) begin : g_rotated
    logic signed [33:0] base_i;
    logic signed [33:0] base_q;
    logic signed [33:0] second;

    assign base_i = accumulate ? rotated_i[p] : '0;
    assign base_q = accumulate ? rotated_q[p] : '0;
    assign second = subtract_next ? -34'(product[p][1]) : 34'(product[p][1]);

    always_ff @(posedge sum_clk) begin
      rotated_i[p] <= base_i + 34'(product[p][0]) + second;
      rotated_q[p] <= base_q + 34'(product[p][0]) + 34'(product[p][2]);
    end
  end

  // port sum of the correlation
  logic signed [35:0] port_sum_i;
  logic signed [35:0] port_sum_q;
  logic signed [24:0] correlation_i;
  logic signed [24:0] correlation_q;

  assign port_sum_i = 36'(rotated_i[0]) + 36'(rotated_i[1]) + 36'(rotated_i[2]) + 36'(rotated_i[3]);
  assign port_sum_q = 36'(rotated_q[0]) + 36'(rotated_q[1]) + 36'(rotated_q[2]) + 36'(rotated_q[3]);

  always_ff @(posedge sum_clk) begin
    correlation_i <= 25'(port_sum_i >>> 10);
    correlation_q <= 25'(port_sum_q >>> 10);
  end

  // correlation sum of one other symbol over the group
  logic               group_restart;
  logic signed [28:0] group_i;
  logic signed [28:0] group_q;

  // The sum also runs over the derotation pass, whose values are never taken.
  always_ff @(posedge sum_clk) begin
    group_restart <= tag[5].group_first;
    if (group_restart) begin
      group_i <= 29'(correlation_i);
      group_q <= 29'(correlation_q);
    end else begin
      group_i <= group_i + 29'(correlation_i);
      group_q <= group_q + 29'(correlation_q);
    end
  end

  // completed pilots
  logic               anchor_now;
  logic               anchor_next;
  logic signed [17:0] sum_part [8];
  logic signed [17:0] held_part [8];

  assign anchor_now = tag_valid[5] && tag[5].derotate && tag[5].pilot_last;

  for (genvar p = 0; p < 4; p++) begin : g_part
    // Parts beyond 18 bits saturate the anchor whatever the scale, so they are clamped first.
    always_comb begin
      if ((rotated_i[p] >>> 14) > 34'sd131071) begin
        sum_part[2*p] = 18'sd131071;
      end else if ((rotated_i[p] >>> 14) < -34'sd131072) begin
        sum_part[2*p] = -18'sd131072;
      end else begin
        sum_part[2*p] = 18'(rotated_i[p] >>> 14);
      end
      if ((rotated_q[p] >>> 14) > 34'sd131071) begin
        sum_part[2*p+1] = 18'sd131071;
      end else if ((rotated_q[p] >>> 14) < -34'sd131072) begin
        sum_part[2*p+1] = -18'sd131072;
      end else begin
        sum_part[2*p+1] = 18'(rotated_q[p] >>> 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      anchor_next <= 1'b0;
    end else begin
      anchor_next <= anchor_now;
    end
  end

  // The anchor stage runs from a completed pilot to the last of the three-symbol lanes.
  logic third_second;
  logic third_third;
  logic third_fourth;
  logic third_out;
  logic anchor_enable;
  logic anchor_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      third_second <= 1'b0;
      third_third  <= 1'b0;
      third_fourth <= 1'b0;
      third_out    <= 1'b0;
    end else begin
      third_second <= anchor_now && third;
      third_third  <= third_second;
      third_fourth <= third_third;
      third_out    <= third_fourth;
    end
  end

  assign anchor_enable = anchor_now || third_second || third_third || third_fourth;

  ondatra_clock_gate u_clock_gate_anchor (
    .clk       (clk),
    .enable    (anchor_enable),
    .scan_en   (scan_en),
    .gated_clk (anchor_clk)
  );

  // check the anchor stage's clock
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((anchor_now || third_second || third_third || third_fourth) && !anchor_enable && !scan_en));
    end
  end

  always_ff @(posedge anchor_clk) begin
    if (anchor_now) begin
      held_part <= sum_part;
    end
  end

  // anchors of one, two and four symbols
  logic [13:0] shifted_part [8];

  for (genvar part = 0; part < 8; part++) begin : g_shift
    logic signed [18:0] rounded;

    always_comb begin
      case (symbols)
        3'd1:    rounded = (19'(held_part[part]) + 19'sd2) >>> 2;
        3'd2:    rounded = (19'(held_part[part]) + 19'sd4) >>> 3;
        default: rounded = (19'(held_part[part]) + 19'sd8) >>> 4;
      endcase
      shifted_part[part] = saturate14(18'(rounded));
    end
  end

  // Three-symbol anchors share four lanes that scale by 5461 = 21 x 260 + 1, ports 0 and 1 first.
  logic [35:0] held_power;
  operation_t  held_tag;
  logic [13:0] lane_anchor [4];
  logic [55:0] staged_anchor;

  always_ff @(posedge anchor_clk) begin
    if (third_second) begin
      held_power <= power_sum;
      held_tag   <= tag[6];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic               upper;
    logic signed [17:0] lane_in;
    logic signed [22:0] scaled;
    logic signed [18:0] offset;
    logic signed [31:0] product;
    logic signed [15:0] result;

    always_ff @(posedge anchor_clk) begin
      upper <= third_second;
    end

    assign lane_in = upper ? held_part[l+4] : held_part[l];
    assign product = (32'(scaled) <<< 8) + (32'(scaled) <<< 2) + 32'(offset);

    always_ff @(posedge anchor_clk) begin
      scaled <= (23'(lane_in) <<< 4) + (23'(lane_in) <<< 2) + 23'(lane_in);
      offset <= 19'(lane_in) + 19'sd32768;
      result <= 16'(product >>> 16);
    end

    assign lane_anchor[l] = saturate14(18'(result));
  end

  always_ff @(posedge anchor_clk) begin
    if (third_fourth) begin
      staged_anchor <= {lane_anchor[3], lane_anchor[2], lane_anchor[1], lane_anchor[0]};
    end
  end

  // anchor output
  operation_t out_tag;
  logic       out_valid;

  assign out_valid = (anchor_next && !third) || third_out;
  assign out_tag = third ? held_tag : tag[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      anchor_valid       <= 1'b0;
      anchor_first_seen  <= 1'b0;
    end else begin
      anchor_valid       <= out_valid;
      anchor_first_seen  <= anchor_valid && anchor_group_first;
    end
  end

  // clock the output registers with each anchor
  logic output_enable;
  logic output_clk;

  assign output_enable = out_valid;

  ondatra_clock_gate u_clock_gate_output (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // check the output clock
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(out_valid && !output_enable && !scan_en));
    end
  end

  always_ff @(posedge output_clk) begin
    if (out_valid) begin
      for (int part = 0; part < 4; part++) begin
        anchor_data[14*part +: 14]    <= third ? staged_anchor[14*part +: 14] : shifted_part[part];
        anchor_data[14*part+56 +: 14] <= third ? lane_anchor[part] : shifted_part[part+4];
      end
      anchor_power       <= 30'((third ? held_power : power_sum) >> 4);
      anchor_group_first <= out_tag.group_first;
      anchor_group_last  <= out_tag.group_last;
      anchor_beam_last   <= out_tag.beam_last;
      group_slope        <= line_store[out_tag.slot][15:0];
      group_icpt         <= line_store[out_tag.slot][31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_active <= 1'b0;
    end else if (start_delay[0]) begin
      fit_active <= 1'b1;
    end else if (anchor_valid && anchor_beam_last) begin
      fit_active <= 1'b0;
    end
  end

  // take each sum as it completes, one every eight cycles
  logic        line_fit_clk;
  logic        vector_held;
  logic [2:0]  vector_wait;
  logic [3:0]  shift_needed;
  logic [16:0] vector_x;
  logic [16:0] vector_y;

  assign vector_start = vector_held && vector_wait == 3'd0;

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      vector_held  <= 1'b0;
      vector_other <= '0;
      vector_wait  <= '0;
    end else begin
      if (landing) begin
        vector_held <= 1'b1;
      end else if (vector_start) begin
        vector_held <= 1'b0;
      end
      if (vector_start) begin
        vector_wait  <= 3'd7;
        vector_other <= (vector_other == other_count_last) ? 2'd0 : vector_other + 2'd1;
      end else if (vector_wait != 3'd0) begin
        vector_wait <= vector_wait - 3'd1;
      end
    end
  end

  // normalize the sum in the cycle in which it is complete
  always_comb begin
    shift_needed = 4'd12;
    for (int s = 12; s >= 0; s--) begin
      if ((group_i >>> s) >= -29'sd65536 && (group_i >>> s) <= 29'sd65535
          && (group_q >>> s) >= -29'sd65536 && (group_q >>> s) <= 29'sd65535) begin
        shift_needed = 4'(s);
      end
    end
  end

  always_ff @(posedge line_fit_clk) begin
    if (landing) begin
      vector_x <= 17'(group_i >>> shift_needed);
      vector_y <= 17'(group_q >>> shift_needed);
    end
  end

  // phase of the correlation
  logic        vector_done;
  logic [15:0] vector_phase;

  ondatra_cordic_vector u_vector (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (vector_start),
    .x       (vector_x),
    .y       (vector_y),
    .ready   (),
    .done    (vector_done),
    .phase   (vector_phase)
  );

  // unwrap against the prior
  logic [1:0]         unwrap_other;
  logic [1:0]         unwrap_symbol;
  logic signed [20:0] expected;

  assign unwrap_symbol = (unwrap_other >= reference) ? unwrap_other + 2'd1 : unwrap_other;

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      unwrap_other <= '0;
    end else if (vector_done) begin
      unwrap_other <= (unwrap_other == other_count_last) ? 2'd0 : unwrap_other + 2'd1;
    end
  end

  assign expected = 21'(prior * distance[unwrap_symbol]);

  // line fit, two weighted products for each phase
  logic               fit_busy;
  logic               fit_step;
  logic [1:0]         fit_other;
  logic [1:0]         fit_symbol;
  logic signed [15:0] weight;
  logic signed [15:0] fit_weight;
  logic signed [21:0] fit_phase;
  logic signed [37:0] weighted;
  logic [1:0]         weighted_valid;
  logic [1:0]         weighted_intercept;
  logic [1:0]         weighted_first;
  logic [1:0]         weighted_last;
  logic signed [39:0] slope_sum;
  logic signed [39:0] intercept_sum;
  logic               line_ready;

  assign fit_symbol = (fit_other >= reference) ? fit_other + 2'd1 : fit_other;
  assign weight = fit_step ? active_config.icpt_weight[16*fit_symbol +: 16]
                           : active_config.slope_weight[16*fit_symbol +: 16];

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      fit_busy <= 1'b0;
      fit_step <= 1'b0;
    end else if (vector_done) begin
      fit_busy <= 1'b1;
      fit_step <= 1'b0;
    end else if (fit_busy) begin
      fit_busy <= !fit_step;
      fit_step <= 1'b1;
    end
  end

  always_ff @(posedge line_fit_clk) begin
    if (vector_done) begin
      fit_other <= unwrap_other;
      fit_phase <= 22'(expected) + 22'(signed'(16'(vector_phase - expected[15:0])));
    end
  end

  // Register the weight before the multiplier, because the configuration sits in another unit.
  always_ff @(posedge line_fit_clk) begin
    fit_weight          <= weight;
    weighted            <= 38'(fit_phase * fit_weight);
    weighted_intercept  <= {weighted_intercept[0], fit_step};
    weighted_first      <= {weighted_first[0], fit_other == 2'd0};
    if (weighted_valid[1] && weighted_intercept[1]) begin
      intercept_sum <= weighted_first[1] ? 40'(weighted) : intercept_sum + 40'(weighted);
    end
    if (weighted_valid[1] && !weighted_intercept[1]) begin
      slope_sum <= weighted_first[1] ? 40'(weighted) : slope_sum + 40'(weighted);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weighted_valid <= '0;
      weighted_last  <= '0;
    end else begin
      weighted_valid <= {weighted_valid[0], fit_busy};
      weighted_last  <= {weighted_last[0], fit_busy && fit_step && fit_other == other_count_last};
    end
  end

  // slope and intercept of the group
  logic signed [39:0] slope_rounded;
  logic signed [39:0] intercept_rounded;
  logic signed [15:0] slope_next;
  logic [15:0]        intercept_next;
  logic               line_write;
  logic [1:0]         line_slot;

  assign slope_rounded = (slope_sum + 40'sd8192) >>> 14;
  assign intercept_rounded = (intercept_sum + 40'sd8192) >>> 14;

  always_comb begin
    if (launch) begin
      slope_next     = prior;
      intercept_next = '0;
    end else begin
      intercept_next = 16'(intercept_rounded);
      if (slope_rounded > 40'sd32767) begin
        slope_next = 16'sh7fff;
      end else if (slope_rounded < -40'sd32768) begin
        slope_next = -16'sh8000;
      end else begin
        slope_next = 16'(slope_rounded);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= weighted_last[1];
    end
  end

  assign line_write = launch || line_ready;

  for (genvar s = 0; s < SLOTS; s++) begin : g_line
    logic        line_clk;
    logic [31:0] line_entry;

    ondatra_clock_gate u_clock_gate_line (
      .clk       (clk),
      .enable    (line_write && line_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_entry <= {intercept_next, slope_next};
    end

    assign line_store[s] = line_entry;
  end

  // phasors of the lines in turn, one every eight cycles
  logic [SLOTS-1:0]   line_waiting;
  logic [1:0]         rotate_line;
  logic [1:0]         rotate_symbol;
  logic               rotate_phasor;
  logic [2:0]         rotate_wait;
  logic               rotate_prepare;
  logic               rotate_in_valid;
  logic signed [15:0] rotate_slope;
  logic [15:0]        rotate_angle;

  // A group's first phasor waits until the derotation pass before it in the same slot has ended.
  assign rotate_prepare = line_waiting[rotate_line] && rotate_wait == 3'd0
                          && (rotate_symbol != 2'd0 || !phasor_held[rotate_phasor]);
  assign rotate_slope = signed'(line_store[rotate_line][15:0]);

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      line_slot       <= '0;
      line_waiting    <= '0;
      rotate_line     <= '0;
      rotate_symbol   <= '0;
      rotate_phasor   <= 1'b0;
      phasor_held     <= '0;
      rotate_wait     <= '0;
      rotate_in_valid <= 1'b0;
    end else begin
      rotate_in_valid <= rotate_prepare;
      if (line_write) begin
        line_slot <= next_slot(line_slot);
      end
      if (rotate_prepare) begin
        rotate_wait <= 3'd7;
      end else if (rotate_wait != 3'd0) begin
        rotate_wait <= rotate_wait - 3'd1;
      end
      if (rotate_prepare) begin
        rotate_symbol <= (rotate_symbol == symbol_last) ? 2'd0 : rotate_symbol + 2'd1;
        if (rotate_symbol == symbol_last) begin
          rotate_line   <= next_slot(rotate_line);
          rotate_phasor <= !rotate_phasor;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (rotate_prepare && rotate_symbol == 2'd0 && rotate_phasor == 1'(s)) begin
          phasor_held[s] <= 1'b1;
        end else if (block == BLOCK_DEROTATE && group_end && derotate_phasor == 1'(s)) begin
          phasor_held[s] <= 1'b0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (line_write && line_slot == 2'(s)) begin
          line_waiting[s] <= 1'b1;
        end else if (rotate_prepare && rotate_symbol == symbol_last && rotate_line == 2'(s)) begin
          line_waiting[s] <= 1'b0;
        end
      end
    end
  end

  // The line fit clock serves the sum waiting for the vectoring, the unwrap, the weighted sums and the
  // phasor angle, each in the cycles that load it.
  logic line_fit_enable;

  assign line_fit_enable = landing || vector_done || fit_busy || weighted_valid[0] || weighted_valid[1]
                           || rotate_prepare;

  ondatra_clock_gate u_clock_gate_line_fit (
    .clk       (clk),
    .enable    (line_fit_enable),
    .scan_en   (scan_en),
    .gated_clk (line_fit_clk)
  );

  // check the line fit clock
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((landing || vector_done || fit_busy || weighted_valid[0] || weighted_valid[1] || rotate_prepare)
                && !line_fit_enable && !scan_en));
    end
  end

  always_ff @(posedge line_fit_clk) begin
    rotate_angle <= line_store[rotate_line][31:16] + 16'(rotate_slope * distance[rotate_symbol]);
  end

  logic        rotate_done;
  logic [15:0] phasor_i;
  logic [15:0] phasor_q;
  logic        phasor_slot;
  logic [1:0]  rotate_out_symbol;

  ondatra_cordic_rotate u_rotate (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .start    (rotate_in_valid),
    .phase    (rotate_angle),
    .ready    (),
    .done     (rotate_done),
    .phasor_i (phasor_i),
    .phasor_q (phasor_q)
  );

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      phasor_slot       <= 1'b0;
      rotate_out_symbol <= '0;
      phasor_ready      <= '0;
    end else begin
      if (rotate_done) begin
        rotate_out_symbol <= (rotate_out_symbol == symbol_last) ? 2'd0 : rotate_out_symbol + 2'd1;
        if (rotate_out_symbol == symbol_last) begin
          phasor_slot <= !phasor_slot;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (start_derotate && derotate_phasor_next == 1'(s)) begin
          phasor_ready[s] <= 1'b0;
        end else if (rotate_done && rotate_out_symbol == symbol_last && phasor_slot == 1'(s)) begin
          phasor_ready[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_symbol
      logic        phasor_clk;
      logic [31:0] phasor_entry;

      ondatra_clock_gate u_clock_gate_phasor (
        .clk       (clk),
        .enable    (rotate_done && phasor_slot == 1'(s) && rotate_out_symbol == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (phasor_clk)
      );

      always_ff @(posedge phasor_clk) begin
        phasor_entry <= {phasor_q, phasor_i};
      end

      assign phasor_store[s][k] = phasor_entry;
    end
  end

  // tracker report
  logic        report_stage_valid;
  logic [15:0] report_stage_slope;
  logic [15:0] report_stage_noise;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_stage_valid <= 1'b0;
      trk_report_valid   <= 1'b0;
    end else begin
      report_stage_valid <= report_valid;
      trk_report_valid   <= report_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_stage_slope <= report_slope;
    report_stage_noise <= report_noise;
    trk_report_beam    <= beam_index;
    trk_report_slope   <= report_stage_slope;
    trk_report_noise   <= report_stage_noise;
  end

endmodule
