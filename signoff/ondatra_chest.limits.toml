# ondatra_chest limits
kind = "block"
kit = "asap7"
cells = 102000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.909

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# egress
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# tracker
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# register port and scan
[[timing.port]]
name = ["reg_*", "scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports in scan shift
[[timing.port]]
name = ["in_*", "out_*", "trk_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and fixed latencies
[[goal]]
figure = "bench_slot_cycles"
max = 137500

[[goal]]
figure = "bench_max_fit_latency_cycles"
max = 3600

[[goal]]
figure = "bench_max_eq_latency_cycles"
max = 17
