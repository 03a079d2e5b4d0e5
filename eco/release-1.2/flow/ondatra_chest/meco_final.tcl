# ondatra_chest metal-only ECO: the routed result on the kit update's extraction

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/cts_setup.tcl
source $::env(FLOW_DIR)/route_setup.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set meco_dir $::env(MECO_DIR)
set kit_dir $::env(ECO_DIR)/kit_update

# Layout with the touched nets routed again, and the constraints. A layout read from DEF carries no
# layer resistance, so the update's wire RC is set again, as the kit update ECO sets it, before the
# extraction reads it.
read_def $meco_dir/routed.def
set block [ord::get_db_block]
source $kit_dir/wire_rc.tcl
set_wire_rc -clock -layer $flow_clock_estimate_layer
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Stop on a spare that moved, and on a spare that the change did not name but connected
set used {}
set channel [open $meco_dir/spares_used.txt r]
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        lappend used [lindex $line 0]
    }
}
close $channel
spare_census $block $::env(FLOORPLAN_DIR)/spares.txt meco $used

# Stop on a supply pin off its net
check_supplies

# Timing on the update's extraction
set misses [time_extracted meco $meco_dir $kit_dir/rcx_patterns.rules]
report_checks -path_delay max -scenes SS -group_path_count 10 -format summary > $meco_dir/setup_summary.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format summary > $meco_dir/hold_summary.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 -format summary > $meco_dir/hold_slow_summary.rpt

# Paths through the new logic, at both corners
report_checks -path_delay max -scenes SS -through [get_nets eco_counter_clear*] -format full_clock_expanded > $meco_dir/clear_setup.rpt
report_checks -path_delay min -scenes FF -to [get_pins -quiet {spare_*/D}] -group_path_count 10 -format full_clock_expanded > $meco_dir/spare_hold.rpt
report_checks -path_delay max -scenes SS -to [get_pins -quiet {spare_*/D}] -group_path_count 10 -format summary > $meco_dir/spare_setup.rpt

# Clock of each new flip-flop
foreach name $used {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] ne "NULL"} {
        puts "meco: $name clocked from [[[$inst findITerm CLK] getNet] getName]"
    }
}

# Layout, netlist and parasitics of the metal-only ECO
write_db $meco_dir/$::env(TOP).odb
write_def $meco_dir/$::env(TOP).def
write_verilog -remove_cells [concat $flow_tap_master $flow_fill_masters] $meco_dir/$::env(TOP).v
report_corner_slack meco
puts "meco: $misses slew, load and fanout misses on extraction"
puts "meco: done"
