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

  // Three groups of phasors keep the multipliers busy while the phase chain runs ahead.
  localparam int SLOTS = 3;

  localparam logic [1:0] BLOCK_IDLE = 2'd0;
  localparam logic [1:0] BLOCK_PHASE = 2'd1;
  localparam logic [1:0] BLOCK_DEROTATE = 2'd2;

  typedef struct packed {
    logic       derotate;
    logic [1:0] symbol;
    logic [1:0] other;
    logic       parity;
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

  for (genvar b = 0; b < 10; b++) begin : g_prior
    always_ff @(posedge clk) begin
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
  logic        datapath_enable;
  logic        gated_clk;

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

  assign datapath_enable = fit_active | start_delay[0];

  ondatra_clock_gate u_clock_gate_datapath (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // beam configuration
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

  always_ff @(posedge gated_clk) begin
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
    always_ff @(posedge gated_clk) begin
      if (start_delay[0]) begin
        distance[k] <= 5'(active_config.dmrs_pos[4*k +: 4]) - 5'(active_config.dmrs_pos[4*active_config.ref_index +: 4]);
      end
    end
  end

  // the prior of an unknown beam is zero
  always_ff @(posedge gated_clk) begin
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
  logic [8:0]        phase_pilot_number;
  logic [8:0]        derotate_pilot_number;
  logic [SLOTS-1:0]  slot_ready;
  logic              grid_pending;
  logic              anchor_group_first;
  logic              anchor_first_seen;
  logic              pilot_end;
  logic              group_end;
  logic              block_free;
  logic [6:0]        phase_group_next;
  logic [6:0]        derotate_group_next;
  logic [1:0]        derotate_slot_next;
  logic              start_phase;
  logic              start_derotate;
  logic              launch;

  assign pilot_end = (block == BLOCK_PHASE) ? (block_symbol == other_last) : (block_symbol == symbol_last);
  assign group_end = pilot_end && block_pilot == pilot_last;
  assign block_free = block == BLOCK_IDLE || group_end;

  assign phase_group_next = phase_group + 7'((block == BLOCK_PHASE) && group_end);
  assign derotate_group_next = derotate_group + 7'((block == BLOCK_DEROTATE) && group_end);
  assign derotate_slot_next = ((block == BLOCK_DEROTATE) && group_end) ? next_slot(derotate_slot) : derotate_slot;

  assign start_phase = fit_active && block_free && multiple && phase_group_next <= group_last
                       && phase_group_next < derotate_group_next + 7'(SLOTS);
  assign start_derotate = fit_active && block_free && !start_phase && derotate_group_next <= group_last
                          && slot_ready[derotate_slot_next] && grid_ready && !grid_pending;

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
      phase_pilot_number    <= '0;
      derotate_pilot_number <= '0;
      grid_pending          <= 1'b0;
    end else begin
      phase_group    <= phase_group_next + 7'(launch);
      derotate_group <= derotate_group_next;
      derotate_slot  <= derotate_slot_next;
      if (block == BLOCK_PHASE && pilot_end) begin
        phase_pilot_number <= phase_pilot_number + 9'd1;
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
      end else if (pilot_end) begin
        block_pilot  <= block_pilot + 4'd1;
        block_symbol <= (block == BLOCK_PHASE) ? other_first : 2'd0;
      end else if (block == BLOCK_PHASE && block_symbol + 2'd1 == reference) begin
        block_symbol <= block_symbol + 2'd2;
      end else begin
        block_symbol <= block_symbol + 2'd1;
      end

      // Hold the next derotation until grid_ready counts this group, two cycles after its first anchor.
      if (start_derotate) begin
        grid_pending <= 1'b1;
      end else if (anchor_first_seen) begin
        grid_pending <= 1'b0;
      end
    end
  end

  // pilot store reads
  logic        issue_valid;
  operation_t  issue;
  logic [8:0]  issue_pilot;
  logic [7:0]  issue_address;
  logic [7:0]  read_next;
  logic [7:0]  issue_banks;

  assign issue_pilot = (block == BLOCK_PHASE) ? phase_pilot_number : derotate_pilot_number;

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
      issue_valid <= block != BLOCK_IDLE;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_address      <= issue_pilot[8:1];
    issue.derotate     <= block == BLOCK_DEROTATE;
    issue.symbol       <= block_symbol;
    issue.other        <= (block_symbol > reference) ? block_symbol - 2'd1 : block_symbol;
    issue.parity       <= issue_pilot[0];
    issue.slot         <= derotate_slot;
    issue.pilot_first  <= block_symbol == ((block == BLOCK_PHASE) ? other_first : 2'd0);
    issue.pilot_last   <= pilot_end;
    issue.group_first  <= block_pilot == 4'd0;
    issue.group_last   <= block_pilot == pilot_last;
    issue.beam_last    <= block_pilot == pilot_last && derotate_group == group_last;
  end

  assign pilot_address = {8{issue_address}};

  // operation tags along the pipeline
  logic [6:1] tag_valid;
  operation_t tag [1:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[5:1], issue_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag[1] <= issue;
    for (int s = 2; s <= 6; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  // phasor and line storage
  logic [31:0] phasor_store [SLOTS][4];
  logic [31:0] line_store [SLOTS];

  // capture the read data in the cycle after the read
  logic [127:0] operand_symbol;
  logic [127:0] operand_other;

  always_ff @(posedge gated_clk) begin
    operand_symbol <= pilot_rdata[128*{tag[1].symbol, tag[1].parity} +: 128];
    if (tag[1].derotate) begin
      operand_other <= {4{phasor_store[tag[1].slot][tag[1].symbol]}};
    end else begin
      operand_other <= pilot_rdata[128*{reference, tag[1].parity} +: 128];
    end
  end

  // complex products and pilot power
  logic signed [33:0] product_i [4];
  logic signed [33:0] product_q [4];
  logic        [32:0] power_pair [2];
  logic        [30:0] square_i [4];
  logic        [30:0] square_q [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;
    logic signed [24:0] ac_low;
    logic signed [24:0] ac_high;
    logic signed [24:0] bd_low;
    logic signed [24:0] bd_high;
    logic signed [24:0] bc_low;
    logic signed [24:0] bc_high;
    logic signed [24:0] ad_low;
    logic signed [24:0] ad_high;
    logic signed [33:0] ac;
    logic signed [33:0] bd;
    logic signed [33:0] bc;
    logic signed [33:0] ad;

    assign a = operand_symbol[32*p +: 16];
    assign b = operand_symbol[32*p+16 +: 16];
    assign c = operand_other[32*p +: 16];
    assign d = operand_other[32*p+16 +: 16];

    // split each product at the middle of the second operand
    always_ff @(posedge gated_clk) begin
      ac_low      <= 25'(a * signed'({1'b0, c[7:0]}));
      ac_high     <= 25'(a * signed'(c[15:8]));
      bd_low      <= 25'(b * signed'({1'b0, d[7:0]}));
      bd_high     <= 25'(b * signed'(d[15:8]));
      bc_low      <= 25'(b * signed'({1'b0, c[7:0]}));
      bc_high     <= 25'(b * signed'(c[15:8]));
      ad_low      <= 25'(a * signed'({1'b0, d[7:0]}));
      ad_high     <= 25'(a * signed'(d[15:8]));
      square_i[p] <= 31'(a * a);
      square_q[p] <= 31'(b * b);
    end

    assign ac = (34'(ac_high) <<< 8) + 34'(ac_low);
    assign bd = (34'(bd_high) <<< 8) + 34'(bd_low);
    assign bc = (34'(bc_high) <<< 8) + 34'(bc_low);
    assign ad = (34'(ad_high) <<< 8) + 34'(ad_low);

    // the phase pass takes the conjugate of the reference symbol
    always_ff @(posedge gated_clk) begin
      if (tag[3].derotate) begin
        product_i[p] <= ac - bd;
        product_q[p] <= bc + ad;
      end else begin
        product_i[p] <= ac + bd;
        product_q[p] <= bc - ad;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    power_pair[0] <= 33'(square_i[0]) + 33'(square_q[0]) + 33'(square_i[1]) + 33'(square_q[1]);
    power_pair[1] <= 33'(square_i[2]) + 33'(square_q[2]) + 33'(square_i[3]) + 33'(square_q[3]);
  end

  // port sum of the correlation
  logic signed [24:0] correlation_i;
  logic signed [24:0] correlation_q;
  logic signed [34:0] port_sum_i;
  logic signed [34:0] port_sum_q;

  assign port_sum_i = 35'(product_i[0]) + 35'(product_i[1]) + 35'(product_i[2]) + 35'(product_i[3]);
  assign port_sum_q = 35'(product_q[0]) + 35'(product_q[1]) + 35'(product_q[2]) + 35'(product_q[3]);

  always_ff @(posedge gated_clk) begin
    correlation_i <= 25'(port_sum_i >>> 10);
    correlation_q <= 25'(port_sum_q >>> 10);
  end

  // derotated sums and pilot power
  logic signed [33:0] rotated_i [4];
  logic signed [33:0] rotated_q [4];
  logic        [35:0] power;

  for (genvar p = 0; p < 4; p++) begin : g_rotated
    always_ff @(posedge gated_clk) begin
      if (tag[4].pilot_first) begin
        rotated_i[p] <= product_i[p];
        rotated_q[p] <= product_q[p];
      end else begin
        rotated_i[p] <= rotated_i[p] + product_i[p];
        rotated_q[p] <= rotated_q[p] + product_q[p];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag[4].pilot_first) begin
      power <= 36'(power_pair[0]) + 36'(power_pair[1]);
    end else begin
      power <= power + 36'(power_pair[0]) + 36'(power_pair[1]);
    end
  end

  // group correlations
  logic signed [28:0] group_i [3];
  logic signed [28:0] group_q [3];

  for (genvar o = 0; o < 3; o++) begin : g_group
    always_ff @(posedge gated_clk) begin
      if (tag_valid[5] && !tag[5].derotate && tag[5].other == 2'(o)) begin
        if (tag[5].group_first) begin
          group_i[o] <= 29'(correlation_i);
          group_q[o] <= 29'(correlation_q);
        end else begin
          group_i[o] <= group_i[o] + 29'(correlation_i);
          group_q[o] <= group_q[o] + 29'(correlation_q);
        end
      end
    end
  end

  // anchors of one, two and four symbols
  logic signed [17:0] sum_part [8];
  logic [13:0]        shifted_part [8];
  logic               anchor_now;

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

  for (genvar part = 0; part < 8; part++) begin : g_shift
    logic signed [18:0] rounded;

    always_comb begin
      case (symbols)
        3'd1:    rounded = (19'(sum_part[part]) + 19'sd2) >>> 2;
        3'd2:    rounded = (19'(sum_part[part]) + 19'sd4) >>> 3;
        default: rounded = (19'(sum_part[part]) + 19'sd8) >>> 4;
      endcase
      shifted_part[part] = saturate14(18'(rounded));
    end
  end

  assign anchor_now = tag_valid[5] && tag[5].derotate && tag[5].pilot_last;

  // Three-symbol anchors share four lanes that scale by 5461, ports 0 and 1 first.
  logic               third_first;
  logic               third_second;
  logic               third_third;
  logic               third_out;
  logic signed [17:0] held_part [4];
  logic [35:0]        held_power;
  operation_t         held_tag;
  logic signed [22:0] lane_scaled [4];
  logic signed [17:0] lane_sum [4];
  logic signed [31:0] lane_product [4];
  logic [55:0]        staged_anchor;
  logic [13:0]        lane_anchor [4];

  assign third_first = anchor_now && third;

  always_ff @(posedge clk) begin
    if (reset) begin
      third_second <= 1'b0;
      third_third  <= 1'b0;
      third_out    <= 1'b0;
    end else begin
      third_second <= third_first;
      third_third  <= third_second;
      third_out    <= third_third;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (third_first) begin
      held_part[0] <= sum_part[4];
      held_part[1] <= sum_part[5];
      held_part[2] <= sum_part[6];
      held_part[3] <= sum_part[7];
      held_power   <= power;
      held_tag     <= tag[5];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic signed [17:0] lane_in;

    assign lane_in = third_second ? held_part[l] : sum_part[l];

    // 5461 = 21 x 256 + 21 x 4 + 1
    always_ff @(posedge gated_clk) begin
      lane_scaled[l]  <= (23'(lane_in) <<< 4) + (23'(lane_in) <<< 2) + 23'(lane_in);
      lane_sum[l]     <= lane_in;
      lane_product[l] <= (32'(lane_scaled[l]) <<< 8) + (32'(lane_scaled[l]) <<< 2) + 32'(lane_sum[l]) + 32'sd32768;
    end

    assign lane_anchor[l] = saturate14(18'(lane_product[l] >>> 16));
  end

  always_ff @(posedge gated_clk) begin
    if (third_third) begin
      staged_anchor <= {lane_anchor[3], lane_anchor[2], lane_anchor[1], lane_anchor[0]};
    end
  end

  // anchor output
  operation_t out_tag;
  logic       out_valid;

  assign out_valid = (anchor_now && !third) || third_out;
  assign out_tag = third_out ? held_tag : tag[5];

  always_ff @(posedge clk) begin
    if (reset) begin
      anchor_valid       <= 1'b0;
      anchor_first_seen  <= 1'b0;
    end else begin
      anchor_valid       <= out_valid;
      anchor_first_seen  <= anchor_valid && anchor_group_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid) begin
      if (third_out) begin
        anchor_data  <= {lane_anchor[3], lane_anchor[2], lane_anchor[1], lane_anchor[0], staged_anchor};
        anchor_power <= 30'(held_power >> 4);
      end else begin
        for (int part = 0; part < 8; part++) begin
          anchor_data[14*part +: 14] <= shifted_part[part];
        end
        anchor_power <= 30'(power >> 4);
      end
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

  // normalize the group correlation
  logic               normalize_valid;
  logic               normalize_last;
  logic signed [28:0] normalize_i;
  logic signed [28:0] normalize_q;
  logic [3:0]         normalize_shift;
  logic [3:0]         shift_needed;
  logic               vector_in_valid;
  logic               vector_in_last;
  logic [16:0]        vector_x;
  logic [16:0]        vector_y;

  always_comb begin
    shift_needed = 4'd12;
    for (int s = 12; s >= 0; s--) begin
      if ((group_i[tag[6].other] >>> s) >= -29'sd65536 && (group_i[tag[6].other] >>> s) <= 29'sd65535
          && (group_q[tag[6].other] >>> s) >= -29'sd65536 && (group_q[tag[6].other] >>> s) <= 29'sd65535) begin
        shift_needed = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid <= 1'b0;
      vector_in_valid <= 1'b0;
    end else begin
      normalize_valid <= tag_valid[6] && !tag[6].derotate && tag[6].group_last;
      vector_in_valid <= normalize_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    normalize_last  <= tag[6].other == other_count_last;
    normalize_i     <= group_i[tag[6].other];
    normalize_q     <= group_q[tag[6].other];
    normalize_shift <= shift_needed;
    vector_in_last  <= normalize_last;
    vector_x        <= 17'(normalize_i >>> normalize_shift);
    vector_y        <= 17'(normalize_q >>> normalize_shift);
  end

  // phase of the correlation
  logic [15:0] vector_phase;
  logic [15:0] vector_valid_delay;
  logic [15:0] vector_last_delay;

  ondatra_cordic_vector u_vector (
    .clk   (gated_clk),
    .x     (vector_x),
    .y     (vector_y),
    .phase (vector_phase)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid_delay <= '0;
    end else begin
      vector_valid_delay <= {vector_valid_delay[14:0], vector_in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    vector_last_delay <= {vector_last_delay[14:0], vector_in_last};
  end

  // unwrap against the prior
  logic [1:0]         unwrap_other;
  logic               unwrap_valid;
  logic [1:0]         unwrap_symbol;
  logic signed [20:0] expected;
  logic [15:0]        measured;
  logic signed [21:0] unwrapped [3];
  logic               fit_go;

  assign unwrap_symbol = (unwrap_other >= reference) ? unwrap_other + 2'd1 : unwrap_other;

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      unwrap_other <= '0;
      unwrap_valid <= 1'b0;
    end else begin
      unwrap_valid <= vector_valid_delay[15];
      if (vector_valid_delay[15]) begin
        unwrap_other <= vector_last_delay[15] ? 2'd0 : unwrap_other + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    expected    <= 21'(prior * distance[unwrap_symbol]);
    measured    <= vector_phase;
  end

  logic [1:0] unwrap_index;

  always_ff @(posedge gated_clk) begin
    if (vector_valid_delay[15]) begin
      unwrap_index <= unwrap_other;
    end
  end

  for (genvar o = 0; o < 3; o++) begin : g_unwrap
    always_ff @(posedge gated_clk) begin
      if (unwrap_valid && unwrap_index == 2'(o)) begin
        unwrapped[o] <= 22'(expected) + 22'(signed'(16'(measured - expected[15:0])));
      end
    end
  end

  assign fit_go = unwrap_valid && unwrap_index == 2'd0;

  // line fit
  logic               fit_busy;
  logic [2:0]         fit_step;
  logic [2:0]         fit_step_last;
  logic [1:0]         fit_other;
  logic [1:0]         fit_symbol;
  logic signed [15:0] weight;
  logic signed [15:0] fit_weight;
  logic signed [21:0] fit_phase;
  logic signed [30:0] weighted_low;
  logic signed [29:0] weighted_high;
  logic signed [37:0] weighted;
  logic [2:0]         weighted_valid;
  logic [2:0]         weighted_intercept;
  logic [2:0]         weighted_first;
  logic [2:0]         weighted_last;
  logic signed [39:0] slope_sum;
  logic signed [39:0] intercept_sum;
  logic               line_ready;
  logic signed [15:0] line_slope;
  logic [15:0]        line_intercept;

  assign fit_step_last = 3'({other_count_last, 1'b1});
  assign fit_other = fit_step[2:1];
  assign fit_symbol = (fit_other >= reference) ? fit_other + 2'd1 : fit_other;
  assign weight = fit_step[0] ? active_config.icpt_weight[16*fit_symbol +: 16]
                              : active_config.slope_weight[16*fit_symbol +: 16];

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      fit_busy <= 1'b0;
      fit_step <= '0;
    end else if (fit_go) begin
      fit_busy <= 1'b1;
      fit_step <= '0;
    end else if (fit_busy) begin
      fit_busy <= fit_step != fit_step_last;
      fit_step <= fit_step + 3'd1;
    end
  end

  // Register the weight before the multiplier, because the configuration sits in another unit.
  always_ff @(posedge gated_clk) begin
    fit_weight          <= weight;
    fit_phase           <= unwrapped[fit_other];
    weighted_low        <= 31'(fit_phase * signed'({1'b0, fit_weight[7:0]}));
    weighted_high       <= 30'(fit_phase * signed'(fit_weight[15:8]));
    weighted            <= (38'(weighted_high) <<< 8) + 38'(weighted_low);
    weighted_intercept  <= {weighted_intercept[1:0], fit_step[0]};
    weighted_first      <= {weighted_first[1:0], fit_step[2:1] == 2'd0};
    if (weighted_valid[2] && weighted_intercept[2]) begin
      intercept_sum <= weighted_first[2] ? 40'(weighted) : intercept_sum + 40'(weighted);
    end
    if (weighted_valid[2] && !weighted_intercept[2]) begin
      slope_sum <= weighted_first[2] ? 40'(weighted) : slope_sum + 40'(weighted);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weighted_valid <= '0;
      weighted_last  <= '0;
    end else begin
      weighted_valid <= {weighted_valid[1:0], fit_busy};
      weighted_last  <= {weighted_last[1:0], fit_busy && fit_step == fit_step_last};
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
      line_ready <= weighted_last[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (line_write) begin
      line_slope     <= slope_next;
      line_intercept <= intercept_next;
    end
  end

  // phasors of the group
  logic              rotate_busy;
  logic [1:0]        rotate_symbol;
  logic [15:0]       rotate_angle;
  logic              rotate_in_valid;
  logic              rotate_in_last;
  logic [15:0]       rotate_valid_delay;
  logic [15:0]       rotate_last_delay;
  logic [15:0]       phasor_i;
  logic [15:0]       phasor_q;
  logic [1:0]        rotate_slot;
  logic [1:0]        rotate_out_symbol;

  assign line_write = launch || line_ready;

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      line_slot       <= '0;
      rotate_busy     <= 1'b0;
      rotate_symbol   <= '0;
      rotate_in_valid <= 1'b0;
    end else begin
      if (line_write) begin
        line_slot <= next_slot(line_slot);
      end
      rotate_in_valid <= rotate_busy;
      if (line_write) begin
        rotate_busy   <= 1'b1;
        rotate_symbol <= '0;
      end else if (rotate_busy) begin
        rotate_busy   <= rotate_symbol != symbol_last;
        rotate_symbol <= rotate_symbol + 2'd1;
      end
    end
  end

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

  always_ff @(posedge gated_clk) begin
    rotate_angle   <= line_intercept + 16'(line_slope * distance[rotate_symbol]);
    rotate_in_last <= rotate_symbol == symbol_last;
  end

  ondatra_cordic_rotate u_rotate (
    .clk      (gated_clk),
    .phase    (rotate_angle),
    .phasor_i (phasor_i),
    .phasor_q (phasor_q)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid_delay <= '0;
    end else begin
      rotate_valid_delay <= {rotate_valid_delay[14:0], rotate_in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    rotate_last_delay <= {rotate_last_delay[14:0], rotate_in_last};
  end

  always_ff @(posedge clk) begin
    if (reset || start_delay[0]) begin
      rotate_slot       <= '0;
      rotate_out_symbol <= '0;
      slot_ready        <= '0;
    end else begin
      if (rotate_valid_delay[15]) begin
        rotate_out_symbol <= rotate_last_delay[15] ? 2'd0 : rotate_out_symbol + 2'd1;
        if (rotate_last_delay[15]) begin
          rotate_slot <= next_slot(rotate_slot);
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (start_derotate && derotate_slot_next == 2'(s)) begin
          slot_ready[s] <= 1'b0;
        end else if (rotate_valid_delay[15] && rotate_last_delay[15] && rotate_slot == 2'(s)) begin
          slot_ready[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_symbol
      logic        phasor_clk;
      logic [31:0] phasor_entry;

      ondatra_clock_gate u_clock_gate_phasor (
        .clk       (clk),
        .enable    (rotate_valid_delay[15] && rotate_slot == 2'(s) && rotate_out_symbol == 2'(k)),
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
