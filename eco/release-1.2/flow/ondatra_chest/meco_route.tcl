# ondatra_chest metal-only routing of the changed nets

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_setup.tcl
set meco_dir $::env(MECO_DIR)
set started [clock seconds]

# Threads and kit views
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Scratch layout, in which every net but the changed ones is a special net with its own wires
read_def $::env(MECO_SCRATCH_DEF)
set block [ord::get_db_block]

# Record each held net's wires, and the nets left to route
proc held_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes [list [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set wires [$net getName] [lsort $shapes]
    }
    return $wires
}

set held_before [held_wires $block]
set cells_before [llength [$block getInsts]]
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend routed_nets $net
    }
}
puts "meco_route: [dict size $held_before] nets held, [llength $routed_nets] nets to route"
if {![llength $routed_nets]} {
    error "no net is left to route"
}

# Route on the layers and with the track shares of the routing stage
set_routing_layers -signal [join $flow_signal_layers -] -clock [join $flow_clock_layers -]
foreach {layer share} $flow_route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $flow_congestion_iterations \
    -congestion_report_file $meco_dir/congestion.rpt -verbose
puts "meco_route: global route done after [expr {[clock seconds] - $started}] s"

# Detailed route, and count what the router left on the routed nets. The report also lists
# faults between held wires and guard strips alone, which no route can mend and the spliced
# layout does not have.
detailed_route -output_drc $meco_dir/drc.rpt -verbose 1
set routed_names [dict create]
foreach net $routed_nets {
    dict set routed_names [$net getName] 1
}
if {![file exists $meco_dir/drc.rpt]} {
    error "the router wrote no report $meco_dir/drc.rpt"
}
set channel [open $meco_dir/drc.rpt r]
set report [read $channel]
close $channel
set violations 0
set held_faults 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    set routed 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $routed_names $name]} {
            set routed 1
        }
    }
    if {$routed} {
        incr violations
    } else {
        incr held_faults
    }
}
if {$violations + $held_faults != [regexp -all -line {^violation type} $report]} {
    error "$meco_dir/drc.rpt has violations without sources"
}
puts "meco_route: detailed route done after [expr {[clock seconds] - $started}] s, $held_faults faults among held wires and guards alone"

# Apply a known fault to the held wires, to show that the check below stops on it
if {[info exists ::env(MECO_FAULT)]} {
    puts "meco_route: applying the fault of $::env(MECO_FAULT)"
    source $::env(MECO_FAULT)
}

# Check the antenna rules on the routed nets, which are the only regular nets. Note that the
# kit's LEFs hold no antenna rules, so this check finds nothing until a kit that has them is read.
set antennas [check_antennas -report_file $meco_dir/antenna.rpt]

# Count the routed nets, and check that the router left every held wire in place
set unrouted {}
foreach net $routed_nets {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}
set held_after [held_wires $block]
set moved {}
dict for {name shapes} $held_before {
    if {![dict exists $held_after $name] || [dict get $held_after $name] ne $shapes} {
        lappend moved $name
    }
}
if {[dict size $held_after] != [dict size $held_before]} {
    lappend moved "held net count [dict size $held_before] to [dict size $held_after]"
}
puts "meco_route: [expr {[llength $routed_nets] - [llength $unrouted]}] nets routed, $violations router violations,\
    $antennas antenna violations, [expr {[dict size $held_before] - [llength $moved]}] of [dict size $held_before] held nets unchanged"

write_def $::env(MECO_ROUTED_DEF)
if {[llength [$block getInsts]] != $cells_before} {
    error "the router changed the cell count from $cells_before to [llength [$block getInsts]], which a metal-only change cannot take"
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wiring: [lrange $unrouted 0 9]"
}
if {$violations} {
    error "$violations router violations, see $meco_dir/drc.rpt"
}
if {$antennas} {
    error "$antennas antenna violations, see $meco_dir/antenna.rpt"
}
if {[llength $moved]} {
    error "the router changed [llength $moved] held nets: [lrange $moved 0 9]"
}
puts "meco_route: done after [expr {[clock seconds] - $started}] s"
