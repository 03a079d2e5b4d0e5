# ondatra_chest metal-only ECO sign-off configuration

include = "signoff/ondatra_chest.common.toml"
name = "ondatra_chest-meco"
design = "build/meco_source/design.json"

[files]
synth = "build/meco_synth/ondatra_chest.v"
def = "build/meco_final/ondatra_chest.def"
gds = "build/meco_final/ondatra_chest.gds"

# extraction with the update's wire capacitance at every corner
[[corner]]
name = "SS"
rcx = "build/eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit_update/rcx_patterns.rules"

# the clear request of the register port, a toggle into the core's two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["spare_regs_1_SDFHx1_L"]
reason = "the clear toggle of the register block, a spare flip-flop, into a two-stage synchronizer of spare flip-flops in the core; the core takes a change of its output as one clear"

# the tape-out database: the kit update ECO's routed layout
[frozen]
start = "build/eco/ondatra_chest.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change: every cell, fill included, stays where the tape-out database has it, with its pins, pin order and outline, and the supply straps on M8 and M9 with their vias; only spare cells are connected and only the nets that the change touches are routed again"

# no cell added, removed, moved or resized
[[goal]]
figure = "meco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# no net routed again but the 90 that the change touches (the run record lists them): 39 of the
# counter clear and 51 of the scan output gates
[[goal]]
figure = "nets_rerouted"
max = 90
