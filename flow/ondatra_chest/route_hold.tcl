# ondatra_chest hold repair on the routed layout

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/cts_setup.tcl
source $::env(FLOW_DIR)/route_setup.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set hold_dir $::env(ROUTE_HOLD_DIR)

# Routed layout, its extracted parasitics and the constraints. The parasitics come first, so that
# the register nearest the mean clock arrival, which the port delays refer to, is found on them.
read_db $::env(ROUTE_DIR)/$::env(TOP).odb
read_spef -corner SS $::env(ROUTE_DIR)/$::env(TOP).spef
read_spef -corner FF $::env(ROUTE_DIR)/$::env(TOP).spef
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $flow_clock_estimate_layer
set_dont_use [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
set_routing_layers -signal [join $flow_signal_layers -] -clock [join $flow_clock_layers -]

# Record the outline, SRAMs, pins, cells and nets as routed
set block [ord::get_db_block]
set outline_before [[$block getDieArea] ll]-[[$block getDieArea] ur]
set macros_before [macro_places $block]
set pins_before [pin_shapes $block]
remove_fillers
set cells_before [standard_cells $block]
set nets_before [net_sizes $block]

# Time the routed layout on its extracted wires
global_route -start_incremental
report_corner_slack route_hold_before

# Repair hold with the margin of the kit update ECO
repair_timing -hold -hold_margin $flow_final_hold_margin
count_changes route_hold $block $cells_before

# Route the changed nets again, and time them on a new extraction
set violations [route_changes route_hold $block $cells_before $nets_before $hold_dir/]
set misses [time_extracted route_hold $hold_dir $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Fill every row again and join the new cells to the supplies
filler_placement $flow_fill_masters
check_placement -verbose
check_supplies

# Stop if the SRAMs, pins or outline moved
set outline_after [[$block getDieArea] ll]-[[$block getDieArea] ur]
if {$outline_after ne $outline_before} {
    error "the outline moved"
}
if {[macro_places $block] ne $macros_before} {
    error "an SRAM moved"
}
if {[pin_shapes $block] ne $pins_before} {
    error "the pins changed"
}

# Stop on a spare that was lost, moved or connected
spare_census [ord::get_db_block] $::env(FLOORPLAN_DIR)/spares.txt route_hold

# Layout after the repair
write_db $hold_dir/$::env(TOP).odb
write_def $hold_dir/$::env(TOP).def
write_verilog -remove_cells [concat $flow_tap_master $flow_fill_masters] $hold_dir/$::env(TOP).v

# Timing reports on the extracted wires
report_checks -path_delay max -scenes SS -group_path_count 10 -format summary > $hold_dir/setup_summary.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format summary > $hold_dir/hold_summary.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 -format summary > $hold_dir/hold_slow_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $hold_dir/setup_paths.rpt
report_design_area
report_corner_slack route_hold
puts "route_hold: $violations router violations, $misses slew, load and fanout misses"
puts "route_hold: done"
