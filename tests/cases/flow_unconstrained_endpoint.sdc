# Fault: the ingress ready output left without its output delay
# Expected error: constraints leave gaps

source constraints/ondatra_chest_fast.sdc
unset_output_delay -clock clk_core [get_ports in_ready]
