// Equalizer lane

module ondatra_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [13:0] channel_i,
  input  logic [13:0] channel_q,
  input  logic [11:0] sample_i,
  input  logic [12:0] sample_sum,
  input  logic [12:0] sample_difference,
  output logic [26:0] common,
  output logic [26:0] real_term,
  output logic [26:0] imag_term
);

  logic lane_clk;

  ondatra_clock_gate u_clock_gate_lane (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // conj(H) y takes three products: yI (HI - HQ), HI (yQ - yI) and HQ (yI + yQ)
  logic signed [13:0] channel_i_signed;
  logic signed [13:0] channel_q_signed;
  logic signed [12:0] sample_sum_signed;
  logic signed [12:0] sample_difference_signed;

  assign channel_i_signed         = signed'(channel_i);
  assign channel_q_signed         = signed'(channel_q);
  assign sample_sum_signed        = signed'(sample_sum);
  assign sample_difference_signed = signed'(sample_difference);

  // pre-add the channel and multiply the sample sums
  logic signed [14:0] channel_difference;
  logic signed [11:0] sample_i_held;

  always_ff @(posedge lane_clk) begin
    channel_difference <= 15'(channel_i_signed) - 15'(channel_q_signed);
    sample_i_held      <= signed'(sample_i);
    imag_term          <= channel_i_signed * sample_difference_signed;
    real_term          <= channel_q_signed * sample_sum_signed;
  end

  // multiply the channel difference
  always_ff @(posedge lane_clk) begin
    common <= channel_difference * sample_i_held;
  end

endmodule
