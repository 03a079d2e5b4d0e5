# ondatra_chest scan chain stitch

set block [ord::get_db_block]

# Find the port behind a clock pin, through buffers, inverters and clock gates, once a net
proc clock_port {iterm} {
    upvar #0 clock_port_of_net known
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists known([$net getName])]} {
        return $known([$net getName])
    }
    set port [trace_clock_port $net]
    if {$net ne "NULL"} {
        set known([$net getName]) $port
    }
    return $port
}

# Follow a clock net back to its port
proc trace_clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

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

# Collect the scan flip-flops by clock
set domain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "" && [$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        set port [clock_port [$inst findITerm CLK]]
        if {$port ni {clk_core clk_reg}} {
            error "scan flip-flop [$inst getName] is clocked from '$port', not from clk_core or clk_reg"
        }
        dict set domain $inst $port
    }
}

# Mark the synchronizer stages, by name and by a data input from the other clock
set synchronizer {}
dict for {inst port} $domain {
    set source [net_driver [[$inst findITerm D] getNet]]
    if {[regexp $flow_scan_sync_pattern [$inst getName]] ||
        ($source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $port)} {
        dict set synchronizer $inst 1
    }
}

# Order a stripe of flip-flops up its west half and down its east half, so that the chain
# starts and ends at the south edge beside its pins
proc serpentine {flops} {
    set by_x {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 2}]
}

# End a chain on a flip-flop that is neither a synchronizer stage nor a port's driver, by
# moving the last such one to the end
proc settle_chain_end {chain} {
    upvar #0 synchronizer synchronizer
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $chain $i]
        set net [[$inst findITerm QN] getNet]
        if {![dict exists $synchronizer $inst] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
            return [concat [lreplace $chain $i $i] [list $inst]]
        }
    }
    error "no flip-flop of the chain may end it"
}

# Split the clk_core flip-flops into stripes from west to east, one a chain
set core_flops {}
set reg_flops {}
dict for {inst port} $domain {
    if {$port eq "clk_core"} {
        lappend core_flops $inst
    } else {
        lappend reg_flops $inst
    }
}
set core_chains [expr {$flow_scan_chains - 1}]
set core_flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set stripes {}
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
    set first [expr {$stripe * [llength $core_flops] / $core_chains}]
    set last [expr {($stripe + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend stripes [lrange $core_flops $first $last]
}

# Give the stripes, west to east, to the core chains in the order of their scan input pins
set pin_order {}
for {set index 0} {$index < $core_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lassign [$bterm getFirstPinLocation] placed x y
    lappend pin_order [list $x $index]
}
set chain_flops {}
foreach entry [lsort -integer -index 0 $pin_order] stripe $stripes {
    dict set chain_flops [lindex $entry 1] [settle_chain_end [serpentine $stripe]]
}
dict set chain_flops $flow_scan_reg_chain [settle_chain_end [serpentine $reg_flops]]

# Connect scan_in to the first scan input, each output to the next scan input, and the last
# output to scan_out. The twins have an inverting output only, so the chain inverts at each stage.
set channel [open $::env(PLACE_DIR)/scan_chains.txt w]
dict for {index flops} [lsort -integer -stride 2 -index 0 $chain_flops] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set link 0
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${index}_[incr link]"]
            $output connect $net
        }
    }

    # Move scan_out off its tie cell onto the last output
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set tie [net_driver $tied]
            if {$tie ne "NULL"} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net

    set port [dict get $domain [lindex $flops 0]]
    puts $channel "chain $index clock $port length [llength $flops] inverting [expr {[llength $flops] % 2}]"
    foreach inst $flops {
        puts $channel "  [$inst getName]"
    }
    puts [format "place: scan chain %2d on %s, %d flip-flops, ends on %s" $index $port [llength $flops] [[lindex $flops end] getName]]
}
close $channel
