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
  output logic [1:0]    grid_read,
  output logic [15:0]   grid_address,
  output logic [127:0]  grid_wdata,
  input  logic [255:0]  grid_rdata,
  output logic          grid_done,
  output logic          report_valid,
  output logic [15:0]   report_slope,
  output logic [15:0]   report_noise
);

  // beam configuration
  logic [2:0]  symbols;
  logic        multiple;
  logic        two;
  logic [3:0]  pilot_last;
  logic [15:0] noise_factor;
  logic [15:0] noise_single;
  logic [15:0] noise_floor;

  always_ff @(posedge clk) begin
    symbols    <= active_config.dmrs_count;
    multiple   <= active_config.dmrs_count != 3'd1;
    two        <= active_config.group_two;
    pilot_last <= active_config.group_two ? 4'd11 : 4'd5;
  end

  // The set changes only between beams, so these are taken from it directly.
  always_comb begin
    noise_single = (active_config.noise_one == 16'd0) ? 16'd1 : active_config.noise_one;
    noise_floor  = (active_config.noise_min == 16'd0) ? 16'd1 : active_config.noise_min;
    case ({active_config.group_two, active_config.dmrs_count})
      4'b0_010: noise_factor = 16'd43691;
      4'b0_011: noise_factor = 16'd21845;
      4'b0_100: noise_factor = 16'd14564;
      4'b1_010: noise_factor = 16'd21845;
      4'b1_011: noise_factor = 16'd10923;
      default:  noise_factor = 16'd7282;
    endcase
  end

  // arrival of anchors
  logic [8:0] arrival_pilot;
  logic       arrival_bank;
  logic       arrival_first;
  logic       arrival_slot;
  logic [1:0] slot_busy;
  logic       group_written;
  logic       written_slot;

  assign arrival_bank = arrival_pilot[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_pilot <= '0;
      arrival_first <= 1'b1;
      arrival_slot  <= 1'b0;
      slot_busy     <= '0;
      grid_ready    <= 1'b0;
    end else begin
      if (anchor_valid) begin
        arrival_pilot <= anchor_beam_last ? 9'd0 : arrival_pilot + 9'd1;
        arrival_first <= anchor_group_last;
        if (anchor_group_last) begin
          arrival_slot <= !arrival_slot;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (anchor_valid && arrival_first && arrival_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (group_written && written_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
      // The next group takes the other slot. The flag follows a first anchor two cycles later, and
      // the fit waits that long before it starts another group.
      if (!arrival_first) begin
        grid_ready <= !slot_busy[!arrival_slot];
      end else begin
        grid_ready <= !slot_busy[arrival_slot];
      end
    end
  end

  // check the slot is free
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(anchor_valid && arrival_first && slot_busy[arrival_slot]));
    end
  end

  // group descriptors, one per slot
  logic [15:0] slot_slope [2];
  logic [15:0] slot_icpt [2];
  logic [1:0]  slot_beam_last;

  // Each slot keeps its own registers, since an array written under two clock gates reads as a
  // memory with two write clocks.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        descriptor_clk;
    logic [15:0] slope_entry;
    logic [15:0] icpt_entry;

    ondatra_clock_gate u_clock_gate_descriptor (
      .clk       (clk),
      .enable    (anchor_valid && anchor_group_last && arrival_slot == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      slope_entry       <= group_slope;
      icpt_entry        <= group_icpt;
      slot_beam_last[s] <= anchor_beam_last;
    end

    assign slot_slope[s] = slope_entry;
    assign slot_icpt[s]  = icpt_entry;
  end

  // Hold the upper four anchors for the second squaring cycle, and the power for the first sum.
  logic        arrival_low;
  logic        arrival_high;
  logic        arrival_clk;
  logic [55:0] upper_hold;
  logic [29:0] power_hold;

  assign arrival_low = anchor_valid && multiple;

  ondatra_clock_gate u_clock_gate_arrival (
    .clk       (clk),
    .enable    (anchor_valid),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    upper_hold <= anchor_data[111:56];
    power_hold <= anchor_power;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_high <= 1'b0;
    end else begin
      arrival_high <= arrival_low;
    end
  end

  // The upper half takes the cycle after its anchor, so anchors of two or more symbols must come at
  // least two cycles apart, as the derotation pass gives them.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(arrival_low && arrival_high));
    end
  end

  // four squarers, for the arriving anchors first and then for the words read back
  localparam logic [1:0] READ_EMPTY = 2'd0;
  localparam logic [1:0] READ_LOADING = 2'd1;
  localparam logic [1:0] READ_LOW = 2'd2;
  localparam logic [1:0] READ_HIGH = 2'd3;

  logic [111:0] read_word;
  logic         read_slot;
  logic [1:0]   read_state;
  logic         word_square;
  logic [55:0]  operand;
  logic [28:0]  square_total;
  logic [28:0]  square_sum;
  logic         square_arrival;
  logic         square_word;
  logic         square_high;
  logic         square_first;
  logic         square_slot;

  always_comb begin
    if (arrival_low) begin
      operand = anchor_data[55:0];
    end else if (arrival_high) begin
      operand = upper_hold;
    end else if (read_state == READ_HIGH) begin
      operand = read_word[111:56];
    end else begin
      operand = read_word[55:0];
    end
    square_total = '0;
    for (int part = 0; part < 4; part++) begin
      square_total = square_total + 29'($signed(operand[14*part +: 14]) * $signed(operand[14*part +: 14]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_arrival <= 1'b0;
      square_word    <= 1'b0;
    end else begin
      square_arrival <= arrival_low || arrival_high;
      square_word    <= word_square;
    end
  end

  always_ff @(posedge clk) begin
    square_sum   <= square_total;
    square_high  <= arrival_high || (!arrival_low && read_state == READ_HIGH);
    square_first <= arrival_first;
    square_slot  <= read_slot;
  end

  // group residual
  logic signed [36:0] residual;
  logic signed [36:0] energy_first;
  logic signed [36:0] energy_second;
  logic signed [36:0] power_term;
  logic signed [36:0] residual_base;
  logic               residual_clk;
  logic [2:0]         group_end;
  logic               residual_ready;
  logic               ending_slot;

  always_comb begin
    energy_first  = 37'(square_sum);
    energy_second = '0;
    case (symbols)
      3'd2: energy_first = 37'(square_sum) <<< 1;
      3'd3: begin
        energy_first  = 37'(square_sum) <<< 1;
        energy_second = 37'(square_sum);
      end
      3'd4: energy_first = 37'(square_sum) <<< 2;
      default: ;
    endcase
    if (!square_high) begin
      power_term    = 37'(power_hold);
      residual_base = square_first ? 37'sd0 : residual;
    end else begin
      power_term    = '0;
      residual_base = residual;
    end
  end

  ondatra_clock_gate u_clock_gate_residual (
    .clk       (clk),
    .enable    (square_arrival),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= residual_base + power_term - energy_first - energy_second;
  end

  // The last sum lands two cycles after the group's last anchor, so the residual is ready after three.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_end <= '0;
    end else begin
      group_end <= {group_end[1:0], anchor_valid && anchor_group_last};
    end
  end

  assign residual_ready = group_end[2];

  always_ff @(posedge clk) begin
    if (anchor_valid && anchor_group_last) begin
      ending_slot <= arrival_slot;
    end
  end

  // multiplier, a radix-4 Booth digit per cycle: the noise of each group, then the means of the beam
  localparam logic [1:0] JOB_NOISE = 2'd0;
  localparam logic [1:0] JOB_MEAN_NOISE = 2'd1;
  localparam logic [1:0] JOB_MEAN_SLOPE = 2'd2;

  logic               multiply_busy;
  logic [1:0]         multiply_job;
  logic [3:0]         multiply_step;
  logic               multiply_last;
  logic               load_noise;
  logic               load_mean_noise;
  logic               load_mean_slope;
  logic               multiply_load;
  logic               multiply_clk;
  logic               noise_done;
  logic               noise_slot;
  logic signed [24:0] multiplicand;
  logic [18:0]        multiplier;
  logic signed [27:0] product;
  logic signed [26:0] partial;
  logic signed [28:0] partial_sum;
  logic [15:0]        noise_value;
  logic [15:0]        mean_noise;
  logic signed [22:0] slope_total;
  logic [22:0]        noise_total;

  assign load_noise    = residual_ready && multiple;
  assign multiply_load = load_noise || load_mean_noise || load_mean_slope;
  assign multiply_last = multiply_step == ((multiply_job == JOB_NOISE) ? 4'd8 : 4'd7);

  always_comb begin
    case (multiplier[2:0])
      3'b001, 3'b010, 3'b101, 3'b110: partial = 27'(multiplicand);
      3'b011, 3'b100:                 partial = 27'(multiplicand) <<< 1;
      default:                        partial = '0;
    endcase
    if (multiplier[2]) begin
      partial_sum = 29'(product) - 29'(partial);
    end else begin
      partial_sum = 29'(product) + 29'(partial);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_busy   <= 1'b0;
      multiply_job    <= JOB_NOISE;
      multiply_step   <= '0;
      noise_done      <= 1'b0;
      load_mean_slope <= 1'b0;
    end else begin
      noise_done      <= multiply_busy && multiply_last && multiply_job == JOB_NOISE;
      load_mean_slope <= multiply_busy && multiply_last && multiply_job == JOB_MEAN_NOISE;
      if (multiply_load) begin
        multiply_busy <= 1'b1;
        multiply_step <= '0;
        if (load_noise) begin
          multiply_job <= JOB_NOISE;
        end else if (load_mean_noise) begin
          multiply_job <= JOB_MEAN_NOISE;
        end else begin
          multiply_job <= JOB_MEAN_SLOPE;
        end
      end else if (multiply_busy) begin
        multiply_busy <= !multiply_last;
        multiply_step <= multiply_step + 4'd1;
      end
    end
  end

  // Groups end at least twelve cycles apart, and the means start after the beam's last noise.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(multiply_load && multiply_busy));
    end
  end

  ondatra_clock_gate u_clock_gate_multiply (
    .clk       (clk),
    .enable    (multiply_load || multiply_busy),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  // Every factor is at least 7,282, so a residual of 2^24 or more already gives the largest noise.
  always_ff @(posedge multiply_clk) begin
    if (multiply_load) begin
      product <= '0;
      if (load_noise) begin
        noise_slot <= ending_slot;
        multiplier <= {2'd0, noise_factor, 1'b0};
        if (residual < 0) begin
          multiplicand <= '0;
        end else if (residual > 37'sh0_00ff_ffff) begin
          multiplicand <= 25'h0ff_ffff;
        end else begin
          multiplicand <= 25'(residual);
        end
      end else begin
        // M_G, 993 for 66 groups and 1,986 for 33
        multiplier <= two ? 19'(1986 << 1) : 19'(993 << 1);
        if (load_mean_noise) begin
          multiplicand <= 25'(noise_total);
        end else begin
          multiplicand <= 25'(slope_total);
          mean_noise   <= (product > 28'sd65535) ? 16'hffff : 16'(product);
        end
      end
    end else begin
      multiplier <= multiplier >> 2;
      product    <= 28'(partial_sum >>> 2);
    end
  end

  // Nine digits leave the product shifted right by 18, so bit 20 of the product is bit 2 here. The
  // means take eight digits, which leaves the product shifted right by 16.
  always_comb begin
    if (product[27:2] > 26'd65535) begin
      noise_value = 16'hffff;
    end else if (16'(product[27:2]) < noise_floor) begin
      noise_value = noise_floor;
    end else begin
      noise_value = 16'(product[27:2]);
    end
  end

  // noise of each slot
  logic [15:0] slot_noise [2];
  logic [1:0]  noise_ready;
  logic [1:0]  noise_take;
  logic        take_slot;
  logic [15:0] noise_in;

  assign take_slot = multiple ? noise_slot : ending_slot;
  assign noise_in  = multiple ? noise_value : noise_single;

  for (genvar s = 0; s < 2; s++) begin : g_noise
    logic        noise_clk;
    logic [15:0] noise_entry;

    assign noise_take[s] = ((residual_ready && !multiple) || noise_done) && take_slot == 1'(s);

    ondatra_clock_gate u_clock_gate_noise (
      .clk       (clk),
      .enable    (noise_take[s]),
      .scan_en   (scan_en),
      .gated_clk (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
      noise_entry <= noise_in;
    end

    assign slot_noise[s] = noise_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      noise_ready <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (noise_take[s]) begin
          noise_ready[s] <= 1'b1;
        end else if (group_written && written_slot == 1'(s)) begin
          noise_ready[s] <= 1'b0;
        end
      end
    end
  end

  // sum the slopes and noises of the beam as each noise is taken
  logic totals_fresh;
  logic total_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      totals_fresh    <= 1'b1;
      load_mean_noise <= 1'b0;
    end else begin
      load_mean_noise <= |noise_take && slot_beam_last[take_slot];
      if (|noise_take) begin
        totals_fresh <= slot_beam_last[take_slot];
      end
    end
  end

  ondatra_clock_gate u_clock_gate_total (
    .clk       (clk),
    .enable    (|noise_take),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (totals_fresh) begin
      slope_total <= 23'(signed'(slot_slope[take_slot]));
      noise_total <= 23'(noise_in);
    end else begin
      slope_total <= slope_total + 23'(signed'(slot_slope[take_slot]));
      noise_total <= noise_total + 23'(noise_in);
    end
  end

  // memory ports, with the arriving anchor first
  logic       fetch_request;
  logic       fetch_go;
  logic       fetch_bank;
  logic [8:0] fetch_pilot;
  logic       reread_request;
  logic       reread_go;
  logic       reread_bank;
  logic [8:0] reread_pilot;
  logic       store_pending;
  logic       store_go;
  logic       line_due;
  logic       line_go;
  logic       line_bank;
  logic [6:0] line_group;
  logic [15:0] result;

  assign fetch_bank  = fetch_pilot[0];
  assign reread_bank = reread_pilot[0];
  assign line_bank   = line_group[0];

  // A word read again is written back in the next cycle, straight from the memory's output. An
  // arriving anchor takes the write in that cycle, and the word is then read once more.
  assign store_go  = store_pending && !anchor_valid;
  assign line_go   = line_due && !store_pending && !anchor_valid;
  assign reread_go = reread_request && !store_go && !(anchor_valid && arrival_bank == reread_bank);
  assign fetch_go  = fetch_request && !reread_go && !(anchor_valid && arrival_bank == fetch_bank)
                     && !(store_pending && reread_bank == fetch_bank) && !(line_go && line_bank == fetch_bank);

  // Reads never start together, so one selection serves the word read back and the word written back.
  logic         read_bank;
  logic [111:0] read_data;

  assign read_data = grid_rdata[128*(store_pending ? reread_bank : read_bank) +: 112];

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic arriving;
    logic rewriting;
    logic lining;

    assign arriving  = anchor_valid && arrival_bank == 1'(b);
    assign rewriting = (store_go || reread_go) && reread_bank == 1'(b);
    assign lining    = line_go && line_bank == 1'(b);

    assign grid_write[b] = arriving || (store_go && reread_bank == 1'(b)) || lining;
    assign grid_read[b]  = (reread_go && reread_bank == 1'(b)) || (fetch_go && fetch_bank == 1'(b));

    always_comb begin
      if (arriving) begin
        grid_address[8*b +: 8] = arrival_pilot[8:1];
      end else if (rewriting) begin
        grid_address[8*b +: 8] = reread_pilot[8:1];
      end else if (lining) begin
        grid_address[8*b +: 8] = 8'd198 + 8'(line_group[6:1]);
      end else begin
        grid_address[8*b +: 8] = fetch_pilot[8:1];
      end
    end
  end

  // An anchor is written as it arrives and written again with its reciprocal once the noise is known.
  always_comb begin
    if (anchor_valid) begin
      grid_wdata = {16'd0, anchor_data};
    end else if (line_go) begin
      grid_wdata = {80'd0, slot_noise[written_slot], slot_icpt[written_slot], slot_slope[written_slot]};
    end else begin
      grid_wdata = {result, read_data};
    end
  end

  // fetch the grid words of a group for their energy
  logic [3:0] fetch_index;
  logic       fetch_slot;
  logic       read_clk;
  logic [1:0] divide_state;
  logic       divide_take;

  assign fetch_request = noise_ready[fetch_slot] && (read_state == READ_EMPTY || (read_state == READ_HIGH && word_square));

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_index <= '0;
      fetch_slot  <= 1'b0;
      fetch_pilot <= '0;
    end else if (fetch_go) begin
      if (fetch_index == pilot_last) begin
        fetch_index <= '0;
        fetch_slot  <= !fetch_slot;
      end else begin
        fetch_index <= fetch_index + 4'd1;
      end
      fetch_pilot <= (fetch_pilot == 9'(PILOTS - 1)) ? 9'd0 : fetch_pilot + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_state <= READ_EMPTY;
    end else if (fetch_go) begin
      read_state <= READ_LOADING;
    end else if (read_state == READ_LOADING) begin
      read_state <= READ_LOW;
    end else if (word_square) begin
      read_state <= (read_state == READ_HIGH) ? READ_EMPTY : READ_HIGH;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      read_bank <= fetch_bank;
      read_slot <= fetch_slot;
    end
  end

  ondatra_clock_gate u_clock_gate_read (
    .clk       (clk),
    .enable    (read_state == READ_LOADING),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // The squarers serve the arriving anchors first. A word's low half waits for a free denominator.
  assign word_square = !arrival_low && !arrival_high
                       && (read_state == READ_HIGH
                           || (read_state == READ_LOW && (divide_state == 2'd0 || (divide_state == 2'd2 && divide_take))));

  // denominator of each word: energy and noise
  logic [29:0] denominator;
  logic        denominator_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_state <= 2'd0;
    end else if (square_word) begin
      divide_state <= square_high ? 2'd2 : 2'd1;
    end else if (divide_take) begin
      divide_state <= 2'd0;
    end
  end

  ondatra_clock_gate u_clock_gate_denominator (
    .clk       (clk),
    .enable    (square_word),
    .scan_en   (scan_en),
    .gated_clk (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    if (square_high) begin
      denominator <= denominator + 30'(square_sum);
    end else begin
      denominator <= 30'(square_sum) + 30'(slot_noise[square_slot]);
    end
  end

  // reciprocal, three quotient bits per cycle
  logic [4:0]  leading;
  logic [29:0] normalized;
  logic        divide_busy;
  logic [1:0]  divide_step;
  logic        divide_advance;
  logic        divide_last;
  logic        divisor_clk;
  logic        quotient_clk;
  logic        result_clk;
  logic [4:0]  divide_shift;
  logic [10:0] divisor;
  logic [11:0] remainder;
  logic [7:0]  quotient;
  logic [11:0] partial_remainder [4];
  logic [2:0]  quotient_bits;
  logic        result_valid;

  always_comb begin
    leading = 5'd29;
    for (int b = 0; b < 30; b++) begin
      if (denominator[b]) begin
        leading = 5'(29 - b);
      end
    end
    normalized = denominator << leading;
  end

  always_comb begin
    partial_remainder[0] = (divide_step == 2'd0) ? 12'd1024 : remainder;
    for (int k = 0; k < 3; k++) begin
      logic [12:0] trial;
      trial = {partial_remainder[k], 1'b0} - 13'(divisor);
      quotient_bits[2-k] = !trial[12];
      partial_remainder[k+1] = quotient_bits[2-k] ? trial[11:0] : {partial_remainder[k][10:0], 1'b0};
    end
  end

  assign divide_last    = divide_advance && divide_step == 2'd3;
  assign divide_advance = divide_busy && (divide_step != 2'd3 || !result_valid || store_go);
  assign divide_take    = divide_state == 2'd2 && (!divide_busy || divide_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_busy <= 1'b0;
      divide_step <= '0;
    end else if (divide_take) begin
      divide_busy <= 1'b1;
      divide_step <= '0;
    end else if (divide_advance) begin
      divide_busy <= divide_step != 2'd3;
      divide_step <= divide_step + 2'd1;
    end
  end

  ondatra_clock_gate u_clock_gate_divisor (
    .clk       (clk),
    .enable    (divide_take),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  ondatra_clock_gate u_clock_gate_quotient (
    .clk       (clk),
    .enable    (divide_advance),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  ondatra_clock_gate u_clock_gate_result (
    .clk       (clk),
    .enable    (divide_last),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divide_shift <= leading;
    divisor      <= normalized[29:19];
  end

  always_ff @(posedge quotient_clk) begin
    remainder <= partial_remainder[3];
    quotient  <= {quotient[4:0], quotient_bits};
  end

  always_ff @(posedge result_clk) begin
    result <= {divide_shift, quotient[7:0], quotient_bits};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (divide_last) begin
      result_valid <= 1'b1;
    end else if (store_go) begin
      result_valid <= 1'b0;
    end
  end

  // read each word again and write it with its reciprocal, then the group's line word
  logic [3:0] reread_index;
  logic       beam_end;

  assign line_due       = noise_ready[written_slot] && reread_index == pilot_last + 4'd1;
  assign reread_request = result_valid && !line_due;
  assign group_written  = line_go;
  assign beam_end       = line_go && slot_beam_last[written_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      store_pending <= 1'b0;
      reread_index  <= '0;
      reread_pilot  <= '0;
      written_slot  <= 1'b0;
      line_group    <= '0;
    end else begin
      store_pending <= reread_go;
      if (store_go) begin
        reread_index <= reread_index + 4'd1;
        reread_pilot <= (reread_pilot == 9'(PILOTS - 1)) ? 9'd0 : reread_pilot + 9'd1;
      end
      if (line_go) begin
        reread_index <= '0;
        written_slot <= !written_slot;
        line_group   <= beam_end ? 7'd0 : line_group + 7'd1;
      end
    end
  end

  // The last line word is written in the cycle before grid_done.
  always_ff @(posedge clk) begin
    if (reset) begin
      grid_done <= 1'b0;
    end else begin
      grid_done <= beam_end;
    end
  end

  // report
  logic report_sum;
  logic report_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_sum   <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_sum   <= grid_done;
      report_valid <= report_sum;
    end
  end

  // The means are ready long before the report, since the beam's last group still has its words to write.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(report_sum && (multiply_busy || load_mean_slope)));
    end
  end

  ondatra_clock_gate u_clock_gate_report (
    .clk       (clk),
    .enable    (report_sum),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (product > 28'sd32767) begin
      report_slope <= 16'h7fff;
    end else if (product < -28'sd32768) begin
      report_slope <= 16'h8000;
    end else begin
      report_slope <= 16'(product);
    end
    report_noise <= mean_noise;
  end

endmodule
