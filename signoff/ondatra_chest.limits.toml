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

# power and IR drop at the 1.25 GHz grade, which draws the most current
[power]
mode = "fast"
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.800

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

# the 1.25 GHz grade
[[timing.clock]]
name = "clk_core"
modes = ["fast"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["fast"]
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

# tracker inputs, from the mean register arrival
[[timing.port]]
name = "trk_prior_*"
modes = ["func"]
input_ns = [0.0, 0.590]

# tracker outputs, from the clk_core pin: their 320 ps inside the block include clock insertion
[[timing.port]]
name = "trk_report_*"
modes = ["func"]
output_ns = [0.0, 0.590]
against = "pin"

# ingress, egress and tracker in the 1.25 GHz grade, at the same shares of the period
[[timing.port]]
name = "in_*"
modes = ["fast"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "out_*"
modes = ["fast"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "trk_prior_*"
modes = ["fast"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "trk_report_*"
modes = ["fast"]
output_pct = [0.0, 65.0]
against = "pin"

# register port and scan
[[timing.port]]
name = ["reg_*", "scan_*"]
modes = ["func", "fast", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# tracker outputs in scan shift, from the clk_core pin
[[timing.port]]
name = "trk_report_*"
modes = ["shift"]
output_pct = [0.0, 40.0]
against = "pin"

# other functional ports in scan shift
[[timing.port]]
name = ["in_*", "out_*", "trk_prior_*"]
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

# outline fixed at the release 1.1 RTL freeze: 256.72 x 176.85 um (1.45:1 at 52%)
[[goal]]
figure = "die_area_um2"
min = 45360
max = 45440

# power on the workload at 1.25 GHz, 23% below release 1.2's 97.8 mW at 1.1 GHz
[[goal]]
figure = "power_mw"
max = 75
