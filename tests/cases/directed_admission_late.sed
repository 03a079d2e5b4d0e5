# Count each admitted beat two edges after the edge that accepts it, with room for one unseen beat
# File: rtl/ondatra_egress.sv
# Expected failure: stall_cost
s/ADMIT_LIMIT = 5'd17;/ADMIT_LIMIT = 5'd15;/
s/case ({admit, transfer})/case ({admit_seen, transfer})/
/^  logic       admit_ok_next;$/a\
  logic       admit_late;\
  logic       admit_seen;\
\
  always_ff @(posedge clk) begin\
    admit_late <= admit;\
    admit_seen <= admit_late;\
  end
