// SRAM macro clock monitor

module ondatra_macro_clock_monitor (
  input logic clk,
  input logic reset,
  input logic enable,
  input logic macro_clk
);

  string  macro_name;
  longint cycles;
  longint accesses;
  longint edges;
  longint edges_without_access;
  longint accesses_without_edge;
  longint unknown_enables;
  logic   counting;
  logic   access;
  int     cycle_edges;

  // Name the wrapper
  initial begin
    macro_name = $sformatf("%m");
    for (int i = macro_name.len() - 1; i > 0; i--) begin
      if (macro_name[i] == ".") begin
        macro_name = macro_name.substr(0, i - 1);
        break;
      end
    end
    cycles = 0;
    accesses = 0;
    edges = 0;
    edges_without_access = 0;
    accesses_without_edge = 0;
    unknown_enables = 0;
    counting = 1'b0;
    access = 1'b0;
    cycle_edges = 0;
  end

  // Sample the access at each core edge
  always @(posedge clk) begin
    counting = (reset === 1'b0);
    access = (enable === 1'b1);
    if (counting && enable !== 1'b0 && enable !== 1'b1) begin
      unknown_enables++;
    end
  end

  // Count gated edges
  always @(posedge macro_clk) begin
    cycle_edges++;
  end

  // Close each cycle at the falling core edge, after its gated edge. A cycle that the end of
  // the run cuts short is left out.
  always @(negedge clk) begin
    if (counting) begin
      cycles++;
      edges += cycle_edges;
      if (access) begin
        accesses++;
      end
      if (access && cycle_edges == 0) begin
        accesses_without_edge++;
      end
      if (cycle_edges > (access ? 1 : 0)) begin
        edges_without_access += cycle_edges - (access ? 1 : 0);
      end
    end
    cycle_edges = 0;
  end

  // Report the macro
  final begin
    $display("macro-clock-check: %s: %0d cycles, %0d accesses (%0.2f%%), %0d edges, %0d edges without access, %0d accesses without edge",
             macro_name, cycles, accesses, cycles ? 100.0 * accesses / cycles : 0.0, edges, edges_without_access,
             accesses_without_edge);
    if (cycles == 0) begin
      $display("macro-clock-check: FAIL %s: no cycle out of reset", macro_name);
    end
    if (edges_without_access != 0 || accesses_without_edge != 0) begin
      $display("macro-clock-check: FAIL %s: %0d edges without access, %0d accesses without edge", macro_name,
               edges_without_access, accesses_without_edge);
    end
    if (unknown_enables != 0) begin
      $display("macro-clock-check: FAIL %s: enable unknown in %0d cycles", macro_name, unknown_enables);
    end
  end

endmodule

bind ondatra_sram ondatra_macro_clock_monitor u_macro_clock_monitor (
  .clk       (clk),
  .reset     (ondatra_chest.core_reset),
  .enable    (enable),
  .macro_clk (u_macro.clk)
);
