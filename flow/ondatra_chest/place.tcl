# ondatra_chest placement

source $::env(FLOW_DIR)/kit.tcl

# Floorplan and constraints
read_db $::env(FLOORPLAN_DIR)/$::env(TOP).odb
read_flow_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
set_routing_layers -signal [join $flow_signal_layers -] -clock [join $flow_clock_layers -]

# Keep global placement out of the channels between the SRAM pairs and beside the row's ends. The
# logic that combines the banks' read data would otherwise gather at the bottom of the channels, and
# its wires from the other banks would cross the row there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spans {}
set row_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
        set row_top [expr {max($row_top, [$box yMax])}]
    }
}
set edges [list [$core xMin]]
foreach span [lsort -integer -index 0 $spans] {
    lappend edges {*}$span
}
lappend edges [$core xMax]
set channels 0
foreach {west_x east_x} $edges {
    if {$east_x - $west_x < [ord::microns_to_dbu [expr {$flow_macro_channel / 2}]]} {
        continue
    }
    set blockage [odb::dbBlockage_create $block $west_x [$core yMin] $east_x $row_top]
    $blockage setSoft
    incr channels
}
puts "place: $channels stretches beside the SRAMs kept free in global placement"

# Global placement
global_placement -timing_driven -density $flow_place_density

# Move each tracker output's register into the rows under its pin, beside the clock pin, where the
# tracker branch starts. Detailed placement then finds each a free site.
source $::env(FLOW_DIR)/clock_branches.tcl
set block [ord::get_db_block]
set register_y [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu $flow_tracker_register_depth]}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match $flow_tracker_output_prefix* [$bterm getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach inst [port_registers $bterm] {
        $inst setLocation $pin_x $register_y
        incr moved
    }
}
if {!$moved} {
    error "no tracker output register found"
}
puts "place: $moved tracker output registers moved under their pins"

# Scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
check_constraints $::env(PLACE_DIR)/constraints.rpt

# Put a buffer on every port, so that no port meets logic straight
buffer_ports

# Buffer the scan enable and other wide nets, and repair slew and load
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
estimate_parasitics -placement
puts "place: before timing repair"
report_corner_slack place

# Keep the worst path of each failing endpoint before repair, for the pipeline cuts
report_checks -path_delay max -scenes SS -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
    -format summary > $::env(PLACE_DIR)/setup_before_repair.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 > $::env(PLACE_DIR)/setup_paths_before_repair.rpt

# Repair setup with the margin that the kit update needs, and legalize the new cells
repair_timing -setup -setup_margin $flow_place_setup_margin
recover_slvt place $flow_place_recovery_margin [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
detailed_placement
check_placement -verbose

# Stop on a new cell off the supplies
check_supplies

# Timing at both corners, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 10 -format summary > $::env(PLACE_DIR)/setup_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} > $::env(PLACE_DIR)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PLACE_DIR)/electrical.rpt
report_design_area
report_corner_slack place

# Count the repaired cells by threshold voltage
set flavors {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
set cells [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap flavor {L R SL} {expr {100.0 * [dict get $flavors $flavor] / $cells}}]]

# Stop on a spare that was lost, moved or connected
spare_census [ord::get_db_block] $::env(FLOORPLAN_DIR)/spares.txt place

# Layout for sign-off and pictures, and the netlist
write_db $::env(PLACE_DIR)/$::env(TOP).odb
write_def $::env(PLACE_DIR)/$::env(TOP).def
write_verilog -remove_cells $flow_tap_master $::env(PLACE_DIR)/$::env(TOP).v

# Functional netlist for comparison with the RTL, without the scan outputs that the RTL ties low
set block [ord::get_db_block]
for {set index 0} {$index < $flow_scan_chains} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells $flow_tap_master $::env(PLACE_DIR)/$::env(TOP)_functional.v
puts "place: done"
