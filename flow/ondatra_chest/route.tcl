# ondatra_chest routing

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/cts_setup.tcl
source $::env(FLOW_DIR)/route_setup.tcl
source $::env(FLOW_DIR)/clock_branches.tcl

# Clock tree and constraints, with port budgets against the tree
read_db $::env(CTS_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $flow_clock_estimate_layer
set_dont_use [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
set_routing_layers -signal [join $flow_signal_layers -] -clock [join $flow_clock_layers -]

# Find the SRAMs, the tracker port registers and the early branches that clock them
set block [ord::get_db_block]
set sram_insts [sram_instances]
set tracker_insts [registers_of_ports {trk_} OUTPUT]
set branch_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(sram|tracker)_clock_buffer_} [$inst getName] -> kind]} {
        dict lappend branch_buffers $kind $inst
    }
}

# Hold back tracks for the pins and vias of dense logic
foreach {layer share} $flow_route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Global route, which stops on overflow
global_route -congestion_iterations $flow_congestion_iterations \
    -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global_route: before timing repair"
report_corner_slack global_route

# Upsize the buffers that drive a clock net slower than the aim on the global routes. The wide
# trunk wires load their drivers more than the estimates behind the tree had it.
set upsized 0
foreach inst [$block getInsts] {
    set size [lsearch $flow_clock_buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0 || ![sta::is_clock [get_pins [$inst getName]/Y]]} {
        continue
    }
    while {$size < [llength $flow_clock_buffer_sizes] - 1} {
        set output [get_pins [$inst getName]/Y]
        set net_pins [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
        if {[tcl::mathfunc::max {*}[lmap pin $net_pins {get_property $pin slew_max}]] <= $flow_route_clock_slew_aim} {
            break
        }
        incr size
        $inst swapMaster [[ord::get_db] findMaster [lindex $flow_clock_buffer_sizes $size]]
        estimate_parasitics -global_routing
        incr upsized
    }
}
puts "global_route: $upsized clock buffer sizes stepped up for the clock slew aim of $flow_route_clock_slew_aim ps"

# Size the early branches again on the global routes, which lengthen the tree more than the
# branches: the SRAM branch to its target ahead of the mean register arrival, and the tracker
# branch for the earliest arrival
set sram_target [expr {[mean_clock_arrival clk_core SS] - $flow_early_offset}]
foreach {kind insts pin target} [list sram $sram_insts clk $sram_target tracker $tracker_insts CLK 0] {
    set driver [$block findInst ${kind}_clock_driver]
    lassign [size_branch $driver [dict get $branch_buffers $kind] $insts $pin $target -global_routing \
        $flow_route_clock_slew_aim] driver_master buffer_master
    puts [format "global_route: %s branch resized to %s driving %s, sinks at %.1f ps against a target of %.1f ps" \
        $kind $driver_master $buffer_master [lindex [arrival_spread $insts $pin SS] 0] $target]
}

# Repair slew and load and setup on the global routes, legalize, and route again. Hold is left to
# the repair on the extracted wires: the global routes put the clock's insertion at FF about a
# quarter above the extraction (219 against 174 ps in run route-3), and a hold repair on them padded
# every input port to about 40 ps of slack.
repair_design
repair_timing -setup -setup_margin $flow_route_setup_margin
recover_slvt global_route $flow_route_recovery_margin [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
repair_design
detailed_placement
check_placement -verbose
global_route -congestion_iterations $flow_congestion_iterations \
    -congestion_report_file $::env(ROUTE_DIR)/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route
report_clock_figures global_route $sram_insts $tracker_insts

# Detailed route, and count what the router left
detailed_route -output_drc $::env(ROUTE_DIR)/drc.rpt -verbose 1
set channel [open $::env(ROUTE_DIR)/drc.rpt r]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations router violations"

# Fill every row and join the new cells to the supplies
filler_placement $flow_fill_masters
check_placement -verbose
check_supplies

# Stop on a spare that was lost, moved or connected
spare_census [ord::get_db_block] $::env(FLOORPLAN_DIR)/spares.txt route

# Routed layout, before extraction
write_db $::env(ROUTE_DIR)/$::env(TOP).odb
write_def $::env(ROUTE_DIR)/$::env(TOP).def
write_verilog -remove_cells [concat $flow_tap_master $flow_fill_masters] $::env(ROUTE_DIR)/$::env(TOP).v
report_wire_length -summary -detailed_route

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_DIR)/$::env(TOP).spef
read_spef $::env(ROUTE_DIR)/$::env(TOP).spef
report_checks -path_delay max -scenes SS -group_path_count 10 -format summary > $::env(ROUTE_DIR)/setup_summary.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format summary > $::env(ROUTE_DIR)/hold_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $::env(ROUTE_DIR)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ROUTE_DIR)/electrical.rpt
report_design_area
report_corner_slack route
report_clock_figures route $sram_insts $tracker_insts
puts "route: done"
