// Grid bank gate held open

module ondatra_macro_clock_gate_open;

  // Hold the gate latch of grid bank 1 open. A force on the cell's enable pin would also reach
  // the wrapper's enable and the macro's chip enable, and so would look like an access in every cycle.
  initial begin
    force g_grid[1].u_grid_bank.u_clock_gate.u_icg.enable_latched = 1'b1;
  end

endmodule

bind ondatra_chest ondatra_macro_clock_gate_open u_macro_clock_gate_open ();
