# Fault: the gate of scan output 3 held open, so the chain's last flip-flop, which has no reset, drives the port
/ scan_out_gate_3 (/,/);/s/\.B([^)]*)/.B(1'b1)/
