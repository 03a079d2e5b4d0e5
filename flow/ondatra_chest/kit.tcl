# ondatra_chest kit views and checks for every layout step

source $::env(FLOW_DIR)/setup.tcl

# Apply a known fault to the settings, to show that the flow stops on it
if {[info exists ::env(FLOW_FAULT_SETTINGS)]} {
    puts "flow: applying the fault of $::env(FLOW_FAULT_SETTINGS)"
    source $::env(FLOW_FAULT_SETTINGS)
}

# Threads
set_thread_count $::env(THREADS)

# Spare cell placement and census
source $::env(FLOW_DIR)/spares.tcl

# Technology, cells and SRAM
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Slow and fast corners, each with the SRAM's typical view
define_corners SS FF
foreach liberty $::env(PNR_LIBS) {
    read_liberty -corner SS $liberty
}
foreach liberty $::env(PNR_FAST_LIBS) {
    read_liberty -corner FF $liberty
}

# Read the 1.25 GHz grade's constraints with scan_en left free, for its buffer tree and hold repair.
# Their budgets are the same shares of a shorter period, so a layout that meets them meets the
# 1.1 GHz grade too, and hold is the same in every mode.
proc read_flow_constraints {} {
    set ::flow_scan_en_free 1
    read_sdc $::env(FLOW_SDC)

    # Cut the setup paths from scan_en. The enable is free here only so that it gets a buffer tree
    # and hold repair. Sign-off holds it at 0 in the functional modes, and it switches only at the
    # 100 MHz of the shift mode, so no path from it has to meet the core period.
    set_false_path -setup -from [get_ports scan_en]
}

# Make a query that matches nothing an error, so that no constraint is dropped in silence
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::flow_unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

# Read the layout's dont-use list: every barred cell of the libraries read, but the scan twins,
# which the swap brings in
proc read_dont_use {path} {
    set barred {}
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        lassign [split $line \t] cell classes
        if {$cell ne "" && $classes ne "platform:SDF*" && [llength [get_lib_cells -quiet */$cell]]} {
            lappend barred $cell
        }
    }
    close $channel
    return $barred
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {report} {
    # Time the design once first, so that warnings on the fast libraries' arcs stay out of the report
    report_tns
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report r]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    # Pass over the spare flip-flops, whose clock pins are tied low on purpose, and keep a
    # heading only where a pin of the design stays under it
    global flow_spare_prefix
    set kept {}
    set heading ""
    set passed 0
    set spares 0
    foreach line [concat $lines [list ""]] {
        if {![string match " *" $line]} {
            if {$heading ne "" && !$passed} {
                lappend kept $heading
            }
            set heading $line
            set passed 0
        } elseif {[string match $flow_spare_prefix* [string trim $line]]} {
            incr spares
            incr passed
        } else {
            if {$heading ne ""} {
                lappend kept $heading
                set heading ""
            }
            lappend kept $line
        }
    }
    set text [join $kept \n]
    if {$spares} {
        puts "constraints: $spares unclocked pins of spare flip-flops passed over"
    }
    if {$text ne ""} {
        puts $text
        error "constraints leave gaps, see $report"
    }
    puts "constraints: every endpoint constrained"
}

# Stop on a supply pin off its net, or a supply net whose shapes are not all joined;
# give -floorplanning before the cells are placed
proc check_supplies {args} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
    check_power_grid -net VDD {*}$args
    check_power_grid -net VSS {*}$args
    puts "supplies: every supply pin connected"
}

# Print the worst and total setup and hold slack of each corner
proc report_corner_slack {stage} {
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Return the worst setup slack at the outputs of an instance
proc instance_setup_slack {inst} {
    set slack ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

# Swap SLVT cells for their LVT twins, most setup slack first, and keep each swap that leaves the
# cell's paths at least the margin. Repair takes SLVT wherever a path falls short, and then keeps it
# after later steps have made the path good again, so the share would pass its limit.
proc recover_slvt {stage margin barred} {
    global flow_spare_prefix
    set db [ord::get_db]
    set candidates {}
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] || [string match $flow_spare_prefix* [$inst getName]]} {
            continue
        }
        incr total
        if {$flavor ne "SL"} {
            continue
        }
        incr slvt
        regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin
        set master [$db findMaster $twin]
        if {$master eq "NULL" || $twin in $barred} {
            continue
        }
        set slack [instance_setup_slack $inst]
        if {$slack ne "" && $slack > $margin} {
            lappend candidates [list $inst $master $slack]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst master
        set old [$inst getMaster]
        $inst swapMaster $master
        if {[instance_setup_slack $inst] < $margin} {
            $inst swapMaster $old
        } else {
            incr swapped
        }
    }
    puts [format "%s: %d of %d SLVT cells swapped for LVT, SLVT %.1f%% -> %.1f%% of %d cells" $stage $swapped $slvt \
        [expr {100.0 * $slvt / $total}] [expr {100.0 * ($slvt - $swapped) / $total}] $total]
}
