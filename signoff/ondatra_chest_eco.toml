# ondatra_chest kit update ECO sign-off configuration

include = "signoff/ondatra_chest.common.toml"
design = "design.json"
name = "ondatra_chest-eco"

[files]
synth = "build/synth/ondatra_chest.v"
def = "build/eco_final/ondatra_chest.def"
gds = "build/eco_final/ondatra_chest.gds"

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

# the routed frozen block, as the ECO found it
[frozen]
start = "build/route_hold/ondatra_chest.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the kit update ECO only swaps banned cells, resizes cells and adds buffers, with the clock tree, pins and outline of the frozen block; a resized cell that grew may move to the next legal site, and the ECO script itself stops if an SRAM moves"

# at most 5% of the standard cells added, removed or resized
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 5.0
