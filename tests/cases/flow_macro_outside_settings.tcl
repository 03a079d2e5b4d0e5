# Fault: SRAM channels so wide that the row runs past the core
# Expected error: the SRAM row needs

set flow_macro_channel 40.0
