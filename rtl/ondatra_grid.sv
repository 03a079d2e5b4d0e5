// Grid build

module ondatra_grid
  import ondatra_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  config_t       active_config,
  input  logic          anchor_valid,
  input  logic [111:0]  anchor_data,
  input  logic [29:0]   anchor_power,
  input  logic          anchor_group_last,
  input  logic          anchor_beam_last,
  input  logic [15:0]   group_slope,
  input  logic [15:0]   group_icpt,
  output logic          grid_ready,
  output logic [1:0]    grid_write,
  output logic [15:0]   grid_address,
  output logic [255:0]  grid_wdata,
  output logic          grid_done,
  output logic          report_valid,
  output logic [15:0]   report_slope,
  output logic [15:0]   report_noise
);

  // Twelve entries hold one group of two PRBs or two groups of one PRB.
  localparam int ENTRIES = 12;

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    next_entry = (entry == 4'(ENTRIES - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  // beam configuration
  logic [2:0]  symbols;
  logic        two;
  logic [3:0]  pilot_last;
  logic [15:0] noise_factor;
  logic [15:0] noise_single;
  logic [15:0] noise_floor;

  always_ff @(posedge clk) begin
    symbols      <= active_config.dmrs_count;
    two          <= active_config.group_two;
    pilot_last   <= active_config.group_two ? 4'd11 : 4'd5;
    noise_single <= (active_config.noise_one == 16'd0) ? 16'd1 : active_config.noise_one;
    noise_floor  <= (active_config.noise_min == 16'd0) ? 16'd1 : active_config.noise_min;
    case ({active_config.group_two, active_config.dmrs_count})
      4'b0_010: noise_factor <= 16'd43691;
      4'b0_011: noise_factor <= 16'd21845;
      4'b0_100: noise_factor <= 16'd14564;
      4'b1_010: noise_factor <= 16'd21845;
      4'b1_011: noise_factor <= 16'd10923;
      default:  noise_factor <= 16'd7282;
    endcase
  end

  // pipeline clock
  logic grid_active;
  logic pipeline_clk;

  ondatra_clock_gate u_clock_gate_pipeline (
    .clk       (clk),
    .enable    (grid_active | anchor_valid),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // arrival of anchors
  logic [3:0]  arrival_entry;
  logic        arrival_half;
  logic        arrival_first;
  logic [1:0]  region_busy;
  logic [1:0]  region_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_entry <= '0;
      arrival_half  <= 1'b0;
      arrival_first <= 1'b1;
      region_busy   <= '0;
      grid_ready    <= 1'b0;
    end else begin
      if (anchor_valid) begin
        arrival_entry <= next_entry(arrival_entry);
        arrival_first <= anchor_group_last;
        if (anchor_group_last && !two) begin
          arrival_half <= !arrival_half;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (anchor_valid && arrival_first && arrival_half == 1'(h)) begin
          region_busy[h] <= 1'b1;
        end else if (region_release[h]) begin
          region_busy[h] <= 1'b0;
        end
      end
      // The next group of one PRB goes to the other half. The flag follows a first anchor two cycles
      // later, and the fit waits that long before it starts another group.
      if (!arrival_first) begin
        grid_ready <= !two && !region_busy[!arrival_half];
      end else begin
        grid_ready <= !region_busy[arrival_half];
      end
    end
  end

  // check the region is free
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(anchor_valid && arrival_first && region_busy[arrival_half]));
    end
  end

  // anchor storage
  logic [111:0] anchor_store [ENTRIES];
  logic [29:0]  energy_store [ENTRIES];
  logic         energy_write;
  logic [3:0]   energy_entry;
  logic [29:0]  energy;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         anchor_clk;
    logic         energy_clk;
    logic [111:0] anchor_entry;
    logic [29:0]  energy_value;

    ondatra_clock_gate u_clock_gate_anchor (
      .clk       (clk),
      .enable    (anchor_valid && arrival_entry == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (anchor_clk)
    );

    ondatra_clock_gate u_clock_gate_energy (
      .clk       (clk),
      .enable    (energy_write && energy_entry == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (energy_clk)
    );

    always_ff @(posedge anchor_clk) begin
      anchor_entry <= anchor_data;
    end

    always_ff @(posedge energy_clk) begin
      energy_value <= energy;
    end

    assign anchor_store[e] = anchor_entry;
    assign energy_store[e] = energy_value;
  end

  // anchor energy
  logic [26:0] square [8];
  logic [28:0] square_sum [2];
  logic [2:0]  arrival_valid;
  logic [2:0]  arrival_last;
  logic [2:0]  arrival_group_first;
  logic [3:0]  arrival_index [3];
  logic [29:0] power_delay [3];

  for (genvar part = 0; part < 8; part++) begin : g_square
    logic signed [13:0] value;

    assign value = anchor_data[14*part +: 14];

    always_ff @(posedge pipeline_clk) begin
      square[part] <= 27'(value * value);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= {arrival_valid[1:0], anchor_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    arrival_last        <= {arrival_last[1:0], anchor_group_last};
    arrival_group_first <= {arrival_group_first[1:0], arrival_first};
    arrival_index[0]    <= arrival_entry;
    arrival_index[1]    <= arrival_index[0];
    arrival_index[2]    <= arrival_index[1];
    power_delay[0]      <= anchor_power;
    power_delay[1]      <= power_delay[0];
    power_delay[2]      <= power_delay[1];
    square_sum[0]       <= 29'(square[0]) + 29'(square[1]) + 29'(square[2]) + 29'(square[3]);
    square_sum[1]       <= 29'(square[4]) + 29'(square[5]) + 29'(square[6]) + 29'(square[7]);
    energy              <= 30'(square_sum[0]) + 30'(square_sum[1]);
  end

  assign energy_write = arrival_valid[2];
  assign energy_entry = arrival_index[2];

  // group residual
  logic signed [36:0] residual;
  logic signed [36:0] energy_first;
  logic signed [36:0] energy_second;
  logic               residual_ready;

  always_comb begin
    energy_first  = 37'(energy);
    energy_second = '0;
    case (symbols)
      3'd2: energy_first = 37'(energy) <<< 1;
      3'd3: begin
        energy_first  = 37'(energy) <<< 1;
        energy_second = 37'(energy);
      end
      3'd4: energy_first = 37'(energy) <<< 2;
      default: ;
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    if (arrival_valid[2]) begin
      residual <= (arrival_group_first[2] ? 37'sd0 : residual) + 37'(power_delay[2]) - energy_first - energy_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_ready <= 1'b0;
    end else begin
      residual_ready <= arrival_valid[2] && arrival_last[2];
    end
  end

  logic        writeout_busy;
  logic        writeout_half;
  logic        writeout_start;
  logic [3:0]  writeout_item;
  logic [3:0]  writeout_entry;
  logic        writeout_line;

  // group descriptors, one per half
  logic [15:0] group_slope_held [2];
  logic [15:0] group_icpt_held [2];
  logic [15:0] group_noise [2];
  logic        group_beam_last [2];
  logic [1:0]  noise_ready;
  logic        residual_half;
  logic        noise_done;
  logic        noise_half;
  logic [15:0] noise_value;

  always_ff @(posedge pipeline_clk) begin
    if (anchor_valid && anchor_group_last) begin
      group_slope_held[arrival_half] <= group_slope;
      group_icpt_held[arrival_half]  <= group_icpt;
      group_beam_last[arrival_half]  <= anchor_beam_last;
    end
    if (residual_ready && symbols == 3'd1) begin
      group_noise[residual_half] <= noise_single;
    end else if (noise_done) begin
      group_noise[noise_half] <= noise_value;
    end
  end

  // take the half of the residual
  always_ff @(posedge pipeline_clk) begin
    if (arrival_valid[2] && arrival_last[2]) begin
      residual_half <= two ? 1'b0 : !arrival_half;
    end
  end

  // noise, two multiplier bits per cycle
  logic        noise_busy;
  logic [3:0]  noise_step;
  logic [31:0] multiplicand;
  logic [33:0] multiplicand_three;
  logic [15:0] multiplier;
  logic [32:0] product_high;
  logic [33:0] partial;
  logic [34:0] partial_sum;

  always_comb begin
    case (multiplier[1:0])
      2'd0:    partial = '0;
      2'd1:    partial = 34'(multiplicand);
      2'd2:    partial = 34'(multiplicand) << 1;
      default: partial = multiplicand_three;
    endcase
    partial_sum = 35'(product_high) + 35'(partial);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      noise_busy <= 1'b0;
      noise_step <= '0;
      noise_done <= 1'b0;
    end else begin
      noise_done <= noise_busy && noise_step == 4'd8;
      if (residual_ready && symbols != 3'd1) begin
        noise_busy <= 1'b1;
        noise_step <= '0;
      end else if (noise_busy) begin
        noise_busy <= noise_step != 4'd8;
        noise_step <= noise_step + 4'd1;
      end
    end
  end

  // Groups end at least twelve cycles apart, which is longer than the multiplication.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(residual_ready && noise_busy));
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (residual_ready) begin
      noise_half <= residual_half;
      multiplier <= noise_factor;
      if (residual < 0) begin
        multiplicand <= '0;
      end else if (residual > 37'sh0_ffff_ffff) begin
        multiplicand <= 32'hffff_ffff;
      end else begin
        multiplicand <= 32'(residual);
      end
    end else if (noise_busy) begin
      if (noise_step == 4'd0) begin
        multiplicand_three <= 34'(multiplicand) + (34'(multiplicand) << 1);
        product_high       <= '0;
      end else begin
        product_high <= 33'(partial_sum >> 2);
        multiplier   <= multiplier >> 2;
      end
    end
  end

  // The low sixteen bits of the product are dropped, as they cannot reach bit 20 of the result.
  always_comb begin
    if (product_high[32:4] > 29'd65535) begin
      noise_value = 16'hffff;
    end else if (16'(product_high[32:4]) < noise_floor) begin
      noise_value = noise_floor;
    end else begin
      noise_value = 16'(product_high[32:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      noise_ready <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if ((residual_ready && symbols == 3'd1 && residual_half == 1'(h)) || (noise_done && noise_half == 1'(h))) begin
          noise_ready[h] <= 1'b1;
        end else if (writeout_start && writeout_half == 1'(h)) begin
          noise_ready[h] <= 1'b0;
        end
      end
    end
  end

  // write out the grid and line words
  assign writeout_start = !writeout_busy && noise_ready[writeout_half];
  assign writeout_line = writeout_item == pilot_last + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeout_busy  <= 1'b0;
      writeout_half  <= 1'b0;
      writeout_item  <= '0;
      writeout_entry <= '0;
    end else if (writeout_start) begin
      writeout_busy <= 1'b1;
      writeout_item <= '0;
    end else if (writeout_busy) begin
      writeout_item <= writeout_item + 4'd1;
      if (writeout_line) begin
        writeout_busy <= 1'b0;
        writeout_half <= two ? 1'b0 : !writeout_half;
      end else begin
        writeout_entry <= next_entry(writeout_entry);
      end
    end
  end

  // reciprocal, two quotient bits per stage
  localparam int DIVIDE_STAGES = 6;

  logic        word_valid [DIVIDE_STAGES+2];
  logic        word_line [DIVIDE_STAGES+2];
  logic        word_first [DIVIDE_STAGES+2];
  logic        word_half [DIVIDE_STAGES+2];
  logic [3:0]  word_entry [DIVIDE_STAGES+2];
  logic [4:0]  word_shift [DIVIDE_STAGES+1];
  logic [10:0] divisor [DIVIDE_STAGES+1];
  logic [11:0] remainder [DIVIDE_STAGES+1];
  logic [11:0] quotient [DIVIDE_STAGES+1];
  logic [29:0] total;
  logic [4:0]  leading;
  logic [29:0] normalized;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < DIVIDE_STAGES + 2; s++) begin
        word_valid[s] <= 1'b0;
      end
    end else begin
      word_valid[0] <= writeout_busy;
      for (int s = 1; s < DIVIDE_STAGES + 2; s++) begin
        word_valid[s] <= word_valid[s-1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    word_line[0]  <= writeout_line;
    word_first[0] <= writeout_item == 4'd0;
    word_half[0]  <= writeout_half;
    word_entry[0] <= writeout_entry;
    total         <= energy_store[writeout_entry] + 30'(group_noise[writeout_half]);
    for (int s = 1; s < DIVIDE_STAGES + 2; s++) begin
      word_line[s]  <= word_line[s-1];
      word_first[s] <= word_first[s-1];
      word_half[s]  <= word_half[s-1];
      word_entry[s] <= word_entry[s-1];
    end
  end

  always_comb begin
    leading = 5'd29;
    for (int b = 0; b < 30; b++) begin
      if (total[b]) begin
        leading = 5'(29 - b);
      end
    end
    normalized = total << leading;
  end

  always_ff @(posedge pipeline_clk) begin
    word_shift[0] <= leading;
    divisor[0]    <= normalized[29:19];
    remainder[0]  <= 12'd1024;
    quotient[0]   <= '0;
  end

  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_divide
    logic [12:0] trial_first;
    logic [11:0] remainder_first;
    logic        bit_first;
    logic [12:0] trial_second;
    logic [11:0] remainder_second;
    logic        bit_second;

    always_comb begin
      trial_first      = {remainder[s], 1'b0} - 13'(divisor[s]);
      bit_first        = !trial_first[12];
      remainder_first  = bit_first ? trial_first[11:0] : {remainder[s][10:0], 1'b0};
      trial_second     = {remainder_first, 1'b0} - 13'(divisor[s]);
      bit_second       = !trial_second[12];
      remainder_second = bit_second ? trial_second[11:0] : {remainder_first[10:0], 1'b0};
    end

    always_ff @(posedge pipeline_clk) begin
      word_shift[s+1] <= word_shift[s];
      divisor[s+1]    <= divisor[s];
      remainder[s+1]  <= remainder_second;
      quotient[s+1]   <= {quotient[s][9:0], bit_first, bit_second};
    end
  end

  // grid and line words
  localparam int LAST = DIVIDE_STAGES + 1;

  logic [8:0]   write_pilot;
  logic [6:0]   write_group;
  logic [127:0] word;
  logic [7:0]   word_address;
  logic         word_bank;
  logic         word_clk;
  logic         beam_end;
  logic         beam_written;
  logic [127:0] write_word;
  logic [7:0]   write_address;

  always_comb begin
    if (word_line[LAST]) begin
      word         = {80'd0, group_noise[word_half[LAST]], group_icpt_held[word_half[LAST]],
                      group_slope_held[word_half[LAST]]};
      word_bank    = write_group[0];
      word_address = 8'd198 + 8'(write_group[6:1]);
    end else begin
      word         = {word_shift[LAST-1], quotient[LAST-1][10:0], anchor_store[word_entry[LAST]]};
      word_bank    = write_pilot[0];
      word_address = write_pilot[8:1];
    end
  end

  assign beam_end = word_valid[LAST] && word_line[LAST] && group_beam_last[word_half[LAST]];

  for (genvar h = 0; h < 2; h++) begin : g_release
    assign region_release[h] = word_valid[LAST] && !word_line[LAST] && word_first[LAST] && word_half[LAST] == 1'(h);
  end

  ondatra_clock_gate u_clock_gate_word (
    .clk       (clk),
    .enable    (word_valid[LAST]),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word    <= word;
    write_address <= word_address;
  end

  assign grid_wdata = {2{write_word}};
  assign grid_address = {2{write_address}};

  always_ff @(posedge clk) begin
    if (reset) begin
      grid_write   <= '0;
      beam_written <= 1'b0;
      grid_done    <= 1'b0;
      grid_active <= 1'b0;
      write_pilot <= '0;
      write_group <= '0;
    end else begin
      grid_write <= '0;
      if (word_valid[LAST]) begin
        grid_write[word_bank] <= 1'b1;
      end
      // The last word is written at the end of the cycle after beam_end.
      beam_written <= beam_end;
      grid_done    <= beam_written;
      if (anchor_valid) begin
        grid_active <= 1'b1;
      end else if (grid_done) begin
        grid_active <= 1'b0;
      end
      if (beam_end) begin
        write_pilot <= '0;
        write_group <= '0;
      end else if (word_valid[LAST] && word_line[LAST]) begin
        write_group <= write_group + 7'd1;
      end else if (word_valid[LAST]) begin
        write_pilot <= write_pilot + 9'd1;
      end
    end
  end

  // report means
  logic signed [22:0] slope_total;
  logic [22:0]        noise_total;
  logic               report_sum;
  logic signed [33:0] slope_mean;
  logic [33:0]        noise_mean;
  logic signed [33:0] slope_scaled;
  logic [33:0]        noise_scaled;

  always_ff @(posedge pipeline_clk) begin
    if (word_valid[LAST] && word_line[LAST]) begin
      if (write_group == 7'd0) begin
        slope_total <= 23'(signed'(group_slope_held[word_half[LAST]]));
        noise_total <= 23'(group_noise[word_half[LAST]]);
      end else begin
        slope_total <= slope_total + 23'(signed'(group_slope_held[word_half[LAST]]));
        noise_total <= noise_total + 23'(group_noise[word_half[LAST]]);
      end
    end
  end

  // 993 = 1024 - 32 + 1, and 1986 for groups of two PRBs
  assign slope_scaled = (34'(slope_total) <<< 10) - (34'(slope_total) <<< 5) + 34'(slope_total);
  assign noise_scaled = (34'(noise_total) << 10) - (34'(noise_total) << 5) + 34'(noise_total);

  always_ff @(posedge clk) begin
    if (reset) begin
      report_sum   <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_sum   <= grid_done;
      report_valid <= report_sum;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (grid_done) begin
      slope_mean <= two ? slope_scaled <<< 1 : slope_scaled;
      noise_mean <= two ? noise_scaled << 1 : noise_scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (report_sum) begin
      if ((slope_mean >>> 16) > 34'sd32767) begin
        report_slope <= 16'h7fff;
      end else if ((slope_mean >>> 16) < -34'sd32768) begin
        report_slope <= 16'h8000;
      end else begin
        report_slope <= 16'(slope_mean >>> 16);
      end
      report_noise <= ((noise_mean >> 16) > 34'd65535) ? 16'hffff : 16'(noise_mean >> 16);
    end
  end

endmodule
