// SRAM macro wrapper

module ondatra_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Clock the macro only in cycles that access it. Chip enable stays connected, so the macro
  // sees the same accesses, and after an idle cycle it holds its read data, which is not used.
  logic macro_clk;

  ondatra_macro_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk      (macro_clk),
    .ce_in    (enable),
    .we_in    (write),
    .addr_in  (address),
    .wd_in    (wdata),
    .rd_out   (rdata)
  );

endmodule
