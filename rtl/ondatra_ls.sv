// Least-squares pilot estimates

module ondatra_ls (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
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

  // Run the estimate's stages only while one of them holds a pilot beat, since they load nothing of use
  // during data.
  logic rotated_valid;
  logic multiple_valid;
  logic estimate_enable;
  logic estimate_clk;

  assign estimate_enable = ls_valid || rotated_valid || multiple_valid;

  ondatra_clock_gate u_clock_gate_estimate (
    .clk       (clk),
    .enable    (estimate_enable),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  // check the estimate's clock on every pilot
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((ls_valid || rotated_valid || multiple_valid) && !estimate_enable && !scan_en));
    end
  end

  // rotate and combine the parts
  logic [1:0]         rotated_symbol;
  logic [8:0]         rotated_pilot;
  logic               rotated_odd;
  logic signed [11:0] received_i [PORTS];
  logic signed [11:0] received_q [PORTS];
  logic signed [12:0] turned_i [PORTS];
  logic signed [12:0] turned_q [PORTS];
  logic signed [13:0] combined_i [PORTS];
  logic signed [13:0] combined_q [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      received_i[p] = ls_re[24*p +: 12];
      received_q[p] = ls_re[24*p+12 +: 12];
      case (ls_phase[2:1])
        2'd0: begin
          turned_i[p] = 13'(received_i[p]);
          turned_q[p] = 13'(received_q[p]);
        end
        2'd1: begin
          turned_i[p] = 13'(received_q[p]);
          turned_q[p] = -13'(received_i[p]);
        end
        2'd2: begin
          turned_i[p] = -13'(received_i[p]);
          turned_q[p] = -13'(received_q[p]);
        end
        default: begin
          turned_i[p] = -13'(received_q[p]);
          turned_q[p] = 13'(received_i[p]);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= ls_valid;
    end
  end

  // hold the stage between pilots, so the arithmetic below stays quiet during data
  always_ff @(posedge estimate_clk) begin
    if (ls_valid) begin
      rotated_symbol <= ls_symbol;
      rotated_pilot  <= ls_pilot;
      rotated_odd    <= ls_phase[0];
      for (int p = 0; p < PORTS; p++) begin
        if (ls_phase[0]) begin
          combined_i[p] <= 14'(turned_i[p]) + 14'(turned_q[p]);
          combined_q[p] <= 14'(turned_q[p]) - 14'(turned_i[p]);
        end else begin
          combined_i[p] <= 14'(turned_i[p]);
          combined_q[p] <= 14'(turned_q[p]);
        end
      end
    end
  end

  // Odd phases split 181 u + 16 into 16 (11 u) + (5 u + 16), and even phases pass 16 (16 u), so that
  // one rounding stage serves both.
  logic [1:0]         multiple_symbol;
  logic [8:0]         multiple_pilot;
  logic signed [16:0] multiple_high [2*PORTS];
  logic signed [15:0] multiple_low [2*PORTS];
  logic signed [13:0] combined [2*PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      combined[2*p]   = combined_i[p];
      combined[2*p+1] = combined_q[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      multiple_valid <= 1'b0;
    end else begin
      multiple_valid <= rotated_valid;
    end
  end

  always_ff @(posedge estimate_clk) begin
    multiple_symbol <= rotated_symbol;
    multiple_pilot  <= rotated_pilot;
    for (int part = 0; part < 2*PORTS; part++) begin
      if (rotated_odd) begin
        multiple_high[part] <= (17'(combined[part]) <<< 3) + (17'(combined[part]) <<< 1) + 17'(combined[part]);
        multiple_low[part]  <= (16'(combined[part]) <<< 2) + 16'(combined[part]) + 16'sd16;
      end else begin
        multiple_high[part] <= 17'(combined[part]) <<< 4;
        multiple_low[part]  <= '0;
      end
    end
  end

  // round and write the pilot store
  logic signed [21:0] estimate [2*PORTS];

  always_comb begin
    for (int part = 0; part < 2*PORTS; part++) begin
      estimate[part] = ((22'(multiple_high[part]) <<< 4) + 22'(multiple_low[part])) >>> 5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_write <= 8'd0;
    end else if (multiple_valid) begin
      pilot_write <= 8'd1 << {multiple_symbol, multiple_pilot[0]};
    end else begin
      pilot_write <= 8'd0;
    end
  end

  always_ff @(posedge estimate_clk) begin
    pilot_address <= multiple_pilot[8:1];
    for (int part = 0; part < 2*PORTS; part++) begin
      pilot_wdata[16*part +: 16] <= estimate[part][15:0];
    end
  end

endmodule
