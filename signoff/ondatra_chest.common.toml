# ondatra_chest sign-off settings of the frozen block and the ECO

include = "signoff/ondatra_chest.limits.toml"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ondatra_chest_func.sdc"]

[[mode]]
name = "fast"
sdc = ["constraints/ondatra_chest_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ondatra_chest_shift.sdc"]

# power and IR drop on the workload run at the 1.25 GHz grade's period
[power]
workload = "test=workload,seed=1 +period_ns=0.800"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# scan chains and their enable are added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan twins after the floorplan and stitched after placement"

# raw resets reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "fast"]
reason = "asynchronous reset pins, each synchronized into both clock domains"

# raw resets in scan shift, where the synchronizers' functional inputs are timed as well
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the same reset pins and synchronizers; scan shift leaves the core's scan enables free and only leaves chain 15's untimed, so the synchronizers' functional inputs stay in the search"

# handshake bits between the register port and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.config_taken", "u_control.core_configured", "u_control.status_toggle", "u_regs.config_offer", "u_regs.status_ack"]
reason = "single handshake and status bits, each into a two-stage synchronizer"

# clear request of the register port, a toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_toggle"]
reason = "the clear toggle of the register block into the core's two-stage synchronizer u_control.u_sync_clear; the core takes a change of its output as one clear"

# configuration set, held while it is offered
[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_config"]
to = ["u_control.pending_config"]
reason = "the committed set does not change while offered; the core loads it on the synchronized offer"

# status word, held until acknowledged
[[crossing]]
scheme = "qualified"
from = ["u_control.status_hold"]
to = ["u_regs.core_status"]
reason = "the core changes the status word only after the acknowledge; the register port loads it on the synchronized toggle"

# tracker output registers on their own branch at the clock port
[[timing.offset]]
name = ["u_fit.trk_report_*"]
reason = "the tracker's output budget counts from the clock pin, so the registers of the tracker outputs hang on their own branch at the clock pin's buffer, about 190 ps ahead of the common level (specification, Design sizes and margins)"

# The spare cells (prefix spare_) need no [[allow]] entry: their inputs are on a tie cell's net and
# their outputs are open, so the structure check finds no constant output, unread input or undriven
# net in them, and an entry that matches no finding fails that check.
