# Set the pending flag again in every cycle without an apply, a mutant that the locked bench lets survive
# File: rtl/ondatra_control.sv
# Expected failure: stall_cost
/^      end else if (apply) begin$/,/^      end$/s/^      end$/      end else begin\n        pending_valid <= 1'b1;\n      end/
