# ondatra_chest power of the 1.1 GHz grade, for information

# The locked limits judge power in the fast mode. This configuration times only the power of the
# frozen block in the func mode, on the workload run at 909 ps, and is run with --only power.
kind = "block"
kit = "asap7"
design = "design.json"
name = "ondatra_chest-power-func"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 5.0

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

[[mode]]
name = "func"
sdc = ["constraints/ondatra_chest_func.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan twins after the floorplan and stitched after placement"

[files]
synth = "build/synth/ondatra_chest.v"
def = "build/final/ondatra_chest.def"
gds = "build/final/ondatra_chest.gds"
