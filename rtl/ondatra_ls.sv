// Least-squares pilot estimates

module ondatra_ls (
  input  logic         clk,
  input  logic         reset,
  input  logic         ls_valid,
  input  logic [1:0]   ls_symbol,
  input  logic [8:0]   ls_pilot,
  input  logic [2:0]   ls_phase,
  input  logic [95:0]  ls_re,
  output logic [7:0]   pilot_write,
  output logic [7:0]   pilot_address,
  output logic [127:0] pilot_wdata
);

  localparam int PORTS = 4;

  // sums and differences of the received parts
  logic               sum_valid;
  logic [1:0]         sum_symbol;
  logic [8:0]         sum_pilot;
  logic [2:0]         sum_phase;
  logic signed [11:0] received_i [PORTS];
  logic signed [11:0] received_q [PORTS];
  logic signed [11:0] sample_i [PORTS];
  logic signed [11:0] sample_q [PORTS];
  logic signed [12:0] sum [PORTS];
  logic signed [12:0] difference [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      received_i[p] = ls_re[24*p +: 12];
      received_q[p] = ls_re[24*p+12 +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= ls_valid;
    end
  end

  // hold the stage between pilots, so the arithmetic below stays quiet during data
  always_ff @(posedge clk) begin
    if (ls_valid) begin
      sum_symbol <= ls_symbol;
      sum_pilot  <= ls_pilot;
      sum_phase  <= ls_phase;
      for (int p = 0; p < PORTS; p++) begin
        sample_i[p]   <= received_i[p];
        sample_q[p]   <= received_q[p];
        sum[p]        <= received_i[p] + received_q[p];
        difference[p] <= received_q[p] - received_i[p];
      end
    end
  end

  // scale by 181 for odd phases, rotate for even phases
  logic               product_valid;
  logic [1:0]         product_symbol;
  logic [8:0]         product_pilot;
  logic [2:0]         product_phase;
  logic signed [20:0] sum_product [PORTS];
  logic signed [20:0] difference_product [PORTS];
  logic signed [12:0] rotated_i [PORTS];
  logic signed [12:0] rotated_q [PORTS];
  logic signed [12:0] turned_i [PORTS];
  logic signed [12:0] turned_q [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      case (sum_phase[2:1])
        2'd0: begin
          turned_i[p] = 13'(sample_i[p]);
          turned_q[p] = 13'(sample_q[p]);
        end
        2'd1: begin
          turned_i[p] = 13'(sample_q[p]);
          turned_q[p] = -sample_i[p];
        end
        2'd2: begin
          turned_i[p] = -sample_i[p];
          turned_q[p] = -sample_q[p];
        end
        default: begin
          turned_i[p] = -sample_q[p];
          turned_q[p] = 13'(sample_i[p]);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  // add 15 rather than 16, so one product serves both signs of the rotated sum
  always_ff @(posedge clk) begin
    product_symbol <= sum_symbol;
    product_pilot  <= sum_pilot;
    product_phase  <= sum_phase;
    for (int p = 0; p < PORTS; p++) begin
      sum_product[p]        <= sum[p] * 21'sd181 + 21'sd15;
      difference_product[p] <= difference[p] * 21'sd181 + 21'sd15;
      rotated_i[p]          <= turned_i[p];
      rotated_q[p]          <= turned_q[p];
    end
  end

  // round the odd products, then select the estimate
  logic        odd_phase;
  logic        negate_i;
  logic        negate_q;
  logic [15:0] estimate_i [PORTS];
  logic [15:0] estimate_q [PORTS];
  logic [2:0]  bank;

  function automatic logic [15:0] rounded(input logic [20:0] product, input logic negate);
    logic [15:0] whole;
    logic        carry;
    whole = product[20:5];
    carry = negate | (product[4:0] == 5'b11111);
    if (negate) begin
      whole = ~whole;
    end
    rounded = whole + {15'd0, carry};
  endfunction

  assign odd_phase = product_phase[0];
  assign negate_i  = product_phase[2];
  assign negate_q  = product_phase[2] ^ product_phase[1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (!odd_phase) begin
        estimate_i[p] = {rotated_i[p], 3'b000};
        estimate_q[p] = {rotated_q[p], 3'b000};
      end else if (product_phase[1]) begin
        estimate_i[p] = rounded(difference_product[p], negate_i);
        estimate_q[p] = rounded(sum_product[p], negate_q);
      end else begin
        estimate_i[p] = rounded(sum_product[p], negate_i);
        estimate_q[p] = rounded(difference_product[p], negate_q);
      end
    end
  end

  assign bank = {product_symbol, product_pilot[0]};

  // pilot store write
  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_write <= 8'd0;
    end else if (product_valid) begin
      pilot_write <= 8'd1 << bank;
    end else begin
      pilot_write <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    pilot_address <= product_pilot[8:1];
    for (int p = 0; p < PORTS; p++) begin
      pilot_wdata[32*p +: 16]    <= estimate_i[p];
      pilot_wdata[32*p+16 +: 16] <= estimate_q[p];
    end
  end

endmodule
