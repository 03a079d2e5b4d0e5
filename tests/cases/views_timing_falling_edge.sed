# Fault: out_valid launched on the falling clock edge in the timing view
# Expected failure: SS func egress setup
/^    pin("out_valid") {$/,/^    }$/s/timing_type : rising_edge;/timing_type : falling_edge;/
