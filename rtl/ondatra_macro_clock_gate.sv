// SRAM clock gate wrapper

// The macro's clock pin takes about 25 fF. The design's gate cell, ICGx2, gives about 150 ps of
// slew into it at SS, so the macro gate is the strongest gate cell, which stays under the 60 ps
// clock slew limit without a buffer after it.
module ondatra_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK   (clk),
    .ENA   (enable),
    .SE    (scan_en),
    .GCLK  (gated_clk)
  );

endmodule
