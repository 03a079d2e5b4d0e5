// Reset synchronizer

module ondatra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic sync_first;
  logic sync_second;

  // sample the raw reset as data, so every register below resets synchronously
  always_ff @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
  end

  assign reset = ~sync_second;

endmodule
