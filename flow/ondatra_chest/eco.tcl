# ondatra_chest kit update ECO

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/cts_setup.tcl
source $::env(FLOW_DIR)/route_setup.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir $eco_dir/kit_update

# Routed layout and constraints, timed on the update's wire parasitics
read_db $::env(ROUTE_DIR)/$::env(TOP).odb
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
proc macro_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $places
}
proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}
proc standard_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $cells
}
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
proc net_sizes {block} {
    set sizes {}
    foreach net [$block getNets] {
        dict set sizes [$net getName] [$net getITermCount]
    }
    return $sizes
}
set nets_before [net_sizes $block]

# Time the routed layout on the update's parasitics
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_corner_slack eco_before

# Repair slew and load, setup and hold
set eco_setup_margin 10
set eco_hold_margin 5
repair_design
source $::env(PNR_HOOKS)/eco_setup_repair.tcl
repair_timing -hold -hold_margin $eco_hold_margin

# Count the standard cells added, removed and resized since the routed layout, and stop above 5%
proc count_changes {block cells_before} {
    set cells_after [standard_cells $block]
    set added 0
    set removed 0
    set resized 0
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
            incr resized
        }
    }
    dict for {name place} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr removed
        }
    }
    set total [dict size $cells_before]
    set changed [expr {$added + $removed + $resized}]
    puts [format "eco: %d instances changed (%d added, %d removed, %d resized) of %d standard cells, %.2f%% (at most 5%%)" \
        $changed $added $removed $resized $total [expr {100.0 * $changed / $total}]]
    if {$changed > 0.05 * $total} {
        error "the repair changed $changed instances, over 5% of $total"
    }
    return $changed
}
set changed [count_changes $block $cells_before]

# Legalize the new and resized cells alone, take the wires off the nets that they or the repair
# changed, and route those nets again
proc route_changes {block cells_before nets_before report_prefix} {
    set cells_after [standard_cells $block]
    set locked {}
    dict for {name place} $cells_after {
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $place 0]} {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] ne "LOCKED"} {
                lappend locked [list $inst [$inst getPlacementStatus]]
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose

    # Find every net that gained or lost a pin, and every net of a new, resized or moved cell
    set dirty {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} &&
            (![dict exists $nets_before $name] || [dict get $nets_before $name] != [$net getITermCount])} {
            dict set dirty $name $net
        }
    }
    dict for {name place} [standard_cells $block] {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set dirty [$net getName] $net
            }
        }
    }
    foreach net [dict values $dirty] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $dirty] nets to route again"

    global_route -end_incremental -congestion_report_file ${report_prefix}congestion.rpt
    estimate_parasitics -global_routing
    report_corner_slack eco_global_route
    detailed_route -output_drc ${report_prefix}drc.rpt -verbose 1
    set violations 0
    if {[file exists ${report_prefix}drc.rpt]} {
        set channel [open ${report_prefix}drc.rpt r]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    puts "eco: $violations router violations"
    return $violations
}
set violations [route_changes $block $cells_before $nets_before $eco_dir/]

# Time the routed result on extraction with the update's rules, and count slew and load misses
proc time_extracted {eco_dir kit_dir} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $eco_dir/$::env(TOP).spef
    read_spef $eco_dir/$::env(TOP).spef
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
    set channel [open $eco_dir/electrical.rpt r]
    set misses [regexp -all {VIOLATED} [read $channel]]
    close $channel
    report_corner_slack eco_extracted
    puts "eco: $misses slew, load and fanout misses on extraction"
    return $misses
}
set misses [time_extracted $eco_dir $kit_dir]

# Repair slew and load once more on the extracted wires, where a new buffer's route took a detour
# that the estimates did not show
if {$misses} {
    set round_cells [standard_cells $block]
    set round_nets [net_sizes $block]
    global_route -start_incremental
    repair_design
    set changed [count_changes $block $cells_before]
    set violations [route_changes $block $round_cells $round_nets $eco_dir/repair_]
    set misses [time_extracted $eco_dir $kit_dir]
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
