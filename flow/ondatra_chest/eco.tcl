# ondatra_chest kit update ECO

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/cts_setup.tcl
source $::env(FLOW_DIR)/route_setup.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir $eco_dir/kit_update

# Routed layout, extracted with the update's rules, and the constraints. The repairs below time the
# extracted wires, because the global routes' estimate puts the clock's insertion about a quarter
# too high, which a hold repair pads for (run signoff-7). The parasitics come first, so that the
# register nearest the mean clock arrival is found on them.
read_db $::env(ROUTE_HOLD_DIR)/$::env(TOP).odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
read_spef -corner SS $eco_dir/routed.spef
read_spef -corner FF $eco_dir/routed.spef
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $kit_dir/wire_rc.tcl
set_wire_rc -clock -layer $flow_clock_estimate_layer
set_dont_use [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
set_routing_layers -signal [join $flow_signal_layers -] -clock [join $flow_clock_layers -]

# Read the banned masters
set banned {}
set channel [open $kit_dir/banned_cells.txt r]
foreach line [split [read $channel] \n] {
    set cell [lindex [split $line \t] 0]
    if {$cell ne ""} {
        dict set banned $cell 1
    }
}
close $channel
set_dont_use [dict keys $banned]

# Record the outline, SRAMs, pins and standard cells as routed
set db [ord::get_db]
set block [ord::get_db_block]
set outline_before [[$block getDieArea] ll]-[[$block getDieArea] ur]
set macros_before [macro_places $block]
set pins_before [pin_shapes $block]

# Find the legal twin of a banned master: same stem, footprint and pins, in its own
# threshold voltage first, then LVT and RVT
proc legal_twin {master banned} {
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem flavor]} {
        return ""
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {[regexp "^${stem}x\[0-9p\]+f?_ASAP7_75t_(L|R|SL)\$" $name -> other_flavor] && ![dict exists $banned $name] &&
                [$other getWidth] == [$master getWidth] &&
                [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
                lappend candidates [list [lsearch [list $flavor L R SL] $other_flavor] $name $other]
            }
        }
    }
    if {![llength $candidates]} {
        return ""
    }
    return [lindex [lsort -integer -index 0 $candidates] 0 2]
}

# Swap every banned instance in place for its twin
set swapped 0
set orphans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $banned [$master getName]]} {
        continue
    }
    set twin [legal_twin $master $banned]
    if {$twin eq ""} {
        lappend orphans "[$inst getName] ([$master getName])"
        continue
    }
    $inst swapMaster $twin
    incr swapped
}
if {[llength $orphans]} {
    error "[llength $orphans] banned instances have no legal twin: [lrange $orphans 0 9]"
}
puts "eco: $swapped banned instances swapped for their twins"

# Record the cells and the pin count of each net ahead of the repair
set cells_before [standard_cells $block]
set nets_before [net_sizes $block]

# Time the routed layout on the update's parasitics
remove_fillers
global_route -start_incremental
report_corner_slack eco_before

# Repair slew and load, setup and hold
set eco_setup_margin 10
set eco_hold_margin 5
repair_design
source $::env(PNR_HOOKS)/eco_setup_repair.tcl
repair_timing -hold -hold_margin $eco_hold_margin

# Stop if the repair changed over 5% of the standard cells
set changed [count_changes eco $block $cells_before 5]

# Route the changed nets again, and time them on the update's extraction
set violations [route_changes eco $block $cells_before $nets_before $eco_dir/]
set misses [time_extracted eco $eco_dir $kit_dir/rcx_patterns.rules]

# Repair slew and load once more on the extracted wires, where a new buffer's route took a detour
# that the estimates did not show
if {$misses} {
    set round_cells [standard_cells $block]
    set round_nets [net_sizes $block]
    global_route -start_incremental
    repair_design
    set changed [count_changes eco $block $cells_before 5]
    set violations [route_changes eco $block $round_cells $round_nets $eco_dir/repair_]
    set misses [time_extracted eco $eco_dir $kit_dir/rcx_patterns.rules]
}

# Fill every row again and join the new cells to the supplies
filler_placement $flow_fill_masters
check_placement -verbose
check_supplies

# Check that the SRAMs, pins and outline are as routed
set outline_after [[$block getDieArea] ll]-[[$block getDieArea] ur]
if {$outline_after ne $outline_before} {
    error "the outline moved from $outline_before to $outline_after"
}
set macros_after [macro_places $block]
dict for {name place} $macros_before {
    if {![dict exists $macros_after $name] || [dict get $macros_after $name] ne $place} {
        error "SRAM $name moved"
    }
}
if {[dict size $macros_after] != [dict size $macros_before]} {
    error "the SRAM count changed"
}
if {[pin_shapes $block] ne $pins_before} {
    error "the pins changed"
}
puts "eco: [dict size $macros_before] SRAMs, [dict size $pins_before] pins and the outline unchanged"

# Stop on a spare that was lost, moved or connected
spare_census [ord::get_db_block] $::env(FLOORPLAN_DIR)/spares.txt eco

# Layout after the update
write_db $eco_dir/$::env(TOP).odb
write_def $eco_dir/$::env(TOP).def
write_verilog -remove_cells [concat $flow_tap_master $flow_fill_masters] $eco_dir/$::env(TOP).v

# Timing reports on the extracted wires
report_checks -path_delay max -scenes SS -group_path_count 10 -format summary > $eco_dir/setup_summary.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format summary > $eco_dir/hold_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $eco_dir/setup_paths.rpt
report_corner_slack eco
puts "eco: $swapped banned swapped, $changed instances changed, $violations router violations, $misses slew, load and fanout misses"
puts "eco: done"
