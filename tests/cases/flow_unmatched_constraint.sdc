# Fault: a constraint on a port that the design lacks
# Expected error: matches nothing

source constraints/ondatra_chest_fast.sdc
set_input_delay -clock clk_core -max 100 [get_ports in_missing]
