# Hold buffer census

# Hold buffers are the instances that hold repair names hold<N>. Each is sorted by what its chain
# of buffers ends on, an SRAM pin (SRAM input) or only scan inputs (scan link), and else by what
# feeds it: a tracker input port, another input port, an SRAM output or any other cell.
set classes {scan_link tracker_input port_input sram_input sram_output other_functional}
set hold_pattern {^hold[0-9]+$}
set tracker_prefix trk_

# Kit views and the layout
foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS HOLD_CENSUS_DEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "hold_census: FAIL, $variable is not set"
        exit 1
    }
}
if {![file readable $::env(HOLD_CENSUS_DEF)]} {
    puts "hold_census: FAIL, $::env(HOLD_CENSUS_DEF) cannot be read"
    exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HOLD_CENSUS_DEF)
set block [ord::get_db_block]

# Find the instance that drives a net, if a cell does
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Apply a known fault, to show that the census finds it
if {[info exists ::env(HOLD_CENSUS_FAULT)] && $::env(HOLD_CENSUS_FAULT) ne ""} {
    puts "hold_census: applying the fault of $::env(HOLD_CENSUS_FAULT)"
    source $::env(HOLD_CENSUS_FAULT)
}

# Find the buffers that hold repair added
proc is_hold_buffer {inst} {
    global hold_pattern
    return [expr {$inst ne "NULL" && [regexp $hold_pattern [$inst getName]]}]
}
proc buffer_pins {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [list $inputs $outputs]
}

# Collect the loads at the end of a buffer's chain, past any further hold buffers
proc chain_loads {inst} {
    set loads {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        lassign [buffer_pins $current] inputs outputs
        foreach output $outputs {
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[is_hold_buffer $load]} {
                    lappend pending $load
                } else {
                    lappend loads $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

# Follow a net back through single-input buffers to the port or cell that drives it
proc chain_source {net} {
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list sram [$inst getName]]
        }
        lassign [buffer_pins $inst] inputs outputs
        if {[llength $inputs] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [list cell [$inst getName]]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

# Sort every hold buffer by its loads and its source
set count [dict create]
set masters [dict create]
foreach class $classes {
    dict set count $class 0
}
set unclassified {}
set total_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        incr total_cells
    }
    if {![is_hold_buffer $inst]} {
        continue
    }
    lassign [buffer_pins $inst] inputs outputs
    set loads [chain_loads $inst]
    if {[llength $inputs] != 1 || [llength $loads] == 0} {
        lappend unclassified [$inst getName]
        continue
    }
    set load_kinds {}
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            lappend load_kinds port
        } elseif {[[[$load getInst] getMaster] isBlock]} {
            lappend load_kinds sram
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            lappend load_kinds scan
        } else {
            lappend load_kinds logic
        }
    }
    lassign [chain_source [[lindex $inputs 0] getNet]] source_kind source_name
    if {"sram" in $load_kinds} {
        set class sram_input
    } elseif {[lsort -unique $load_kinds] eq "scan"} {
        set class scan_link
    } elseif {$source_kind eq "port" && [string match $tracker_prefix* $source_name]} {
        set class tracker_input
    } elseif {$source_kind eq "port"} {
        set class port_input
    } elseif {$source_kind eq "sram"} {
        set class sram_output
    } else {
        set class other_functional
    }
    dict incr count $class
    dict incr masters "$class [[$inst getMaster] getName]"
}

# Report the classes
if {$total_cells == 0} {
    puts "hold_census: FAIL, no standard cell read from $::env(HOLD_CENSUS_DEF)"
    exit 1
}
set hold_total 0
foreach class $classes {
    incr hold_total [dict get $count $class]
}
foreach class $classes {
    set share [expr {$hold_total ? 100.0 * [dict get $count $class] / $hold_total : 0.0}]
    puts [format "hold_census: %-16s %6d hold buffers (%.1f%%)" $class [dict get $count $class] $share]
}
dict for {key number} [lsort -stride 2 -index 0 $masters] {
    puts "hold_census:   $key x $number"
}
puts [format "hold_census: total %d hold buffers in %d standard cells, the spares aside (%.1f%%)" \
    $hold_total $total_cells [expr {100.0 * $hold_total / $total_cells}]]
if {[llength $unclassified]} {
    puts "hold_census: FAIL, [llength $unclassified] hold buffers without one input or any load: [lrange $unclassified 0 9]"
    exit 1
}
puts "hold_census: PASS"
