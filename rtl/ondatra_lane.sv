// Equalizer lane

module ondatra_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [13:0] channel_i_high,
  input  logic [13:0] channel_q_high,
  input  logic [13:0] channel_i_low,
  input  logic [13:0] channel_q_low,
  input  logic [11:0] sample_i_real,
  input  logic [11:0] sample_q_real,
  input  logic [11:0] sample_i_imag,
  input  logic [11:0] sample_q_imag,
  output logic [26:0] product_i,
  output logic [26:0] product_q
);

  logic lane_clk;

  ondatra_clock_gate u_clock_gate_lane (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // The operands come in copies, so that no register bit drives more than two half products.
  logic signed [13:0] channel_i_high_signed;
  logic signed [13:0] channel_q_high_signed;
  logic signed [13:0] channel_i_low_signed;
  logic signed [13:0] channel_q_low_signed;
  logic signed [5:0]  sample_real_i_high;
  logic signed [5:0]  sample_real_q_high;
  logic signed [6:0]  sample_real_i_low;
  logic signed [6:0]  sample_real_q_low;
  logic signed [5:0]  sample_imag_i_high;
  logic signed [5:0]  sample_imag_q_high;
  logic signed [6:0]  sample_imag_i_low;
  logic signed [6:0]  sample_imag_q_low;

  assign channel_i_high_signed = signed'(channel_i_high);
  assign channel_q_high_signed = signed'(channel_q_high);
  assign channel_i_low_signed  = signed'(channel_i_low);
  assign channel_q_low_signed  = signed'(channel_q_low);
  assign sample_real_i_high    = signed'(sample_i_real[11:6]);
  assign sample_real_q_high    = signed'(sample_q_real[11:6]);
  assign sample_real_i_low     = signed'({1'b0, sample_i_real[5:0]});
  assign sample_real_q_low     = signed'({1'b0, sample_q_real[5:0]});
  assign sample_imag_i_high    = signed'(sample_i_imag[11:6]);
  assign sample_imag_q_high    = signed'(sample_q_imag[11:6]);
  assign sample_imag_i_low     = signed'({1'b0, sample_i_imag[5:0]});
  assign sample_imag_q_low     = signed'({1'b0, sample_q_imag[5:0]});

  // multiply the parts
  logic signed [19:0] ii_high;
  logic signed [19:0] ii_low;
  logic signed [19:0] qq_high;
  logic signed [19:0] qq_low;
  logic signed [19:0] iq_high;
  logic signed [19:0] iq_low;
  logic signed [19:0] qi_high;
  logic signed [19:0] qi_low;

  always_ff @(posedge lane_clk) begin
    ii_high <= channel_i_high_signed * sample_real_i_high;
    ii_low  <= channel_i_low_signed * sample_real_i_low;
    qq_high <= channel_q_high_signed * sample_real_q_high;
    qq_low  <= channel_q_low_signed * sample_real_q_low;
    iq_high <= channel_i_high_signed * sample_imag_q_high;
    iq_low  <= channel_i_low_signed * sample_imag_q_low;
    qi_high <= channel_q_high_signed * sample_imag_i_high;
    qi_low  <= channel_q_low_signed * sample_imag_i_low;
  end

  // sum the parts of conj(H) y
  logic signed [20:0] real_high;
  logic signed [20:0] real_low;
  logic signed [20:0] imag_high;
  logic signed [20:0] imag_low;

  always_ff @(posedge lane_clk) begin
    real_high <= 21'(ii_high) + 21'(qq_high);
    real_low  <= 21'(ii_low) + 21'(qq_low);
    imag_high <= 21'(iq_high) - 21'(qi_high);
    imag_low  <= 21'(iq_low) - 21'(qi_low);
  end

  // join high and low
  always_ff @(posedge lane_clk) begin
    product_i <= {real_high, 6'd0} + 27'(real_low);
    product_q <= {imag_high, 6'd0} + 27'(imag_low);
  end

endmodule
