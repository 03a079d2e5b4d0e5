# Fault: signal routing allowed up to M8

set expected_failure routing_layers
set flow_signal_layers {M2 M8}
