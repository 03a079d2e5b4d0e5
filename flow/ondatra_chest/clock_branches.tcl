# ondatra_chest clock branches and figures

# Find the registers whose data input a port reaches through logic, or that reach an output port.
# Scan inputs are not followed, so that a chain's first flip-flop does not count.
proc port_registers {bterm} {
    set registers {}
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set register [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                    if {$register} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            lappend registers $inst
                        }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    if {$register} {
                        lappend registers $inst
                        continue
                    }
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $registers]
}

# Collect the port registers of the ports whose names begin with one of the prefixes, of either
# direction or of the one given (INPUT or OUTPUT)
proc registers_of_ports {prefixes {direction ""}} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {$direction ne "" && [$bterm getIoType] ne $direction} {
            continue
        }
        foreach prefix $prefixes {
            if {[string match $prefix* [$bterm getName]]} {
                lappend registers {*}[port_registers $bterm]
            }
        }
    }
    return [lsort -unique $registers]
}

# Return the rising clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrives at $pin at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Return the mean, least and greatest arrival at the clock pins of a list of instances
proc arrival_spread {insts pin_name corner} {
    set arrivals [lmap inst $insts {clock_arrival [$inst getName]/$pin_name $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Find the SRAMs
proc sram_instances {} {
    global flow_macro_master
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $flow_macro_master} {
            lappend insts $inst
        }
    }
    return $insts
}

# Find the clock gate that drives an SRAM's clock pin
proc sram_clock_gate {sram} {
    set net [[$sram findITerm clk] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
                return [$iterm getInst]
            }
        }
    }
    error "no clock gate drives the clock pin of SRAM [$sram getName]"
}

# Hang a list of sinks on a small branch: at each level one buffer for each group of loads,
# groups taken from west to east, and a driver at the middle of the last level
proc build_branch {name iterms group_sizes} {
    global flow_branch_driver flow_branch_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set loads $iterms
    set buffers {}
    set level 0
    foreach group_size $group_sizes {
        set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
        set next {}
        for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
            set index [expr {$first / $group_size}]
            set buffer [odb::dbInst_create $block [$db findMaster $flow_branch_buffer] ${name}_buffer_${level}_$index]
            set net [odb::dbNet_create $block ${name}_net_${level}_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            set group [lrange $sorted $first [expr {$first + $group_size - 1}]]
            foreach entry $group {
                set iterm [lindex $entry 1]
                $iterm connect $net
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend next [$buffer findITerm A]
        }
        set loads $next
        incr level
    }
    set driver [odb::dbInst_create $block [$db findMaster $flow_branch_driver] ${name}_driver]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $loads {
        $iterm connect $net
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $driver setPlacementStatus PLACED
    return [list $driver $buffers]
}

# Connect a branch driver to the trunk net whose arrival at SS, plus the branch's own delay and
# the wire to it, comes nearest to the target
proc hang_branch {driver trunk_drivers target branch_delay} {
    global flow_branch_wire_delay
    set input [$driver findITerm A]
    lassign [$driver getLocation] driver_x driver_y
    set best ""
    foreach inst $trunk_drivers {
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        set arrival [clock_arrival [$inst getName]/Y SS]
        set cost [expr {abs($arrival + $branch_delay + $flow_branch_wire_delay * $distance - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    return $best
}

# Size a branch's driver and buffers to bring its sinks nearest to the target at SS, within the
# slew aim, on parasitics estimated as the option says
proc size_branch {driver buffers insts pin target estimate slew_aim} {
    global flow_branch_drivers flow_branch_buffers
    set db [ord::get_db]
    set branch_pins [lmap inst $insts {get_pins [$inst getName]/$pin}]
    foreach inst [concat $buffers [list $driver]] {
        lappend branch_pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
    }
    set best ""
    set least_slew ""
    foreach buffer_master $flow_branch_buffers {
        foreach inst $buffers {
            $inst swapMaster [$db findMaster $buffer_master]
        }
        foreach driver_master $flow_branch_drivers {
            $driver swapMaster [$db findMaster $driver_master]
            estimate_parasitics $estimate
            set arrival [lindex [arrival_spread $insts $pin SS] 0]
            set slew 0
            foreach branch_pin $branch_pins {
                set pin_slew [get_property $branch_pin slew_max]
                if {$pin_slew > $slew} {
                    set slew $pin_slew
                    set slowest_pin $branch_pin
                }
            }
            if {$least_slew eq "" || $slew < $least_slew} {
                set least_slew $slew
                set slowest [get_full_name $slowest_pin]
                set least_sizes "$driver_master driving $buffer_master"
            }
            if {$slew <= $slew_aim && ($best eq "" || abs($arrival - $target) < $best_error)} {
                set best [list $driver_master $buffer_master]
                set best_error [expr {abs($arrival - $target)}]
            }
        }
    }
    if {$best eq ""} {
        error [format "no sizes keep the branch of %s within the slew aim of %s ps: at best %.1f ps at %s with %s" \
            [$driver getName] $slew_aim $least_slew $slowest $least_sizes]
    }
    lassign $best driver_master buffer_master
    $driver swapMaster [$db findMaster $driver_master]
    foreach inst $buffers {
        $inst swapMaster [$db findMaster $buffer_master]
    }
    estimate_parasitics $estimate
    return $best
}

# Print insertion, port register skew and the offsets of the early branches at each corner
proc report_clock_figures {stage sram_insts tracker_insts} {
    set core_ports [concat [registers_of_ports {in_ out_}] [registers_of_ports {trk_} INPUT]]
    set reg_ports [registers_of_ports {reg_}]
    foreach corner {SS FF} {
        set core_mean [mean_clock_arrival clk_core $corner]
        set reg_mean [mean_clock_arrival clk_reg $corner]
        lassign [arrival_spread $core_ports CLK $corner] port_mean port_low port_high
        lassign [arrival_spread $reg_ports CLK $corner] reg_port_mean reg_port_low reg_port_high
        lassign [arrival_spread $sram_insts clk $corner] sram_mean sram_low sram_high
        lassign [arrival_spread $tracker_insts CLK $corner] tracker_mean tracker_low tracker_high
        puts [format "%s: %s clk_core insertion %.1f ps, %d port registers %.1f to %+.1f ps from it" $stage $corner \
            $core_mean [llength $core_ports] [expr {$port_low - $core_mean}] [expr {$port_high - $core_mean}]]
        puts [format "%s: %s clk_reg insertion %.1f ps, %d port registers %.1f to %+.1f ps from it" $stage $corner \
            $reg_mean [llength $reg_ports] [expr {$reg_port_low - $reg_mean}] [expr {$reg_port_high - $reg_mean}]]
        puts [format "%s: %s SRAM clocks %.1f ps ahead of the registers (%.1f to %.1f ps)" $stage $corner \
            [expr {$core_mean - $sram_mean}] $sram_low $sram_high]
        puts [format "%s: %s tracker port registers %.1f ps ahead of the registers (%.1f to %.1f ps)" $stage $corner \
            [expr {$core_mean - $tracker_mean}] $tracker_low $tracker_high]
    }
}
