# ondatra_chest scan chain procedures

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

# Collect the scan flip-flops by clock, but the spares, whose clock pins are tied low
set domain {}
foreach inst [$block getInsts] {
    if {[string match $flow_spare_prefix* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "" && [$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        set port [clock_port [$inst findITerm CLK]]
        if {$port ni {clk_core clk_reg}} {
            error "scan flip-flop [$inst getName] is clocked from '$port', not from clk_core or clk_reg"
        }
        dict set domain $inst $port
    }
}

# Split them by clock
set core_flops {}
set reg_flops {}
dict for {inst port} $domain {
    if {$port eq "clk_core"} {
        lappend core_flops $inst
    } else {
        lappend reg_flops $inst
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


# Connect a chain: the head net to the first scan input, each inverting output to the next scan
# input, and the last output to the tail, a port or a port buffer's input
proc connect_chain {block index flops head tail} {
    set net $head
    set link 0
    foreach inst $flops {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${index}_[incr link]"]
            $output connect $net
        }
    }
    $tail disconnect
    $tail connect $net
}

# Drive a scan output from an AND gate of the chain and scan_en, placed at the chain's last
# flip-flop. The last flip-flop has no reset, so an ungated scan output is unknown after reset,
# while the RTL holds it at 0. The gate holds it at 0 outside scan shift.
proc gate_scan_out {block index scan_out last_flop} {
    global flow_scan_out_gate
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
        error "scan_en drives nothing, so the scan outputs cannot be gated"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $flow_scan_out_gate] "scan_out_gate_$index"]
    set net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm B] connect $scan_en
    [$gate findITerm Y] connect $net
    $scan_out disconnect
    $scan_out connect $net
    $gate setLocation {*}[$last_flop getLocation]
    $gate setPlacementStatus PLACED
    return $gate
}

# Write the chains, each with its clock, length and inversion, one flip-flop a line
proc write_chains {path chain_flops} {
    upvar #0 domain domain
    set channel [open $path w]
    dict for {index flops} [lsort -integer -stride 2 -index 0 $chain_flops] {
        set port [dict get $domain [lindex $flops 0]]
        puts $channel "chain $index clock $port length [llength $flops] inverting [expr {[llength $flops] % 2}]"
        foreach inst $flops {
            puts $channel "  [$inst getName]"
        }
    }
    close $channel
}

# Find the scan input pins' order from west to east, for the core chains
proc core_chains_by_pin {block core_chains} {
    set pin_order {}
    for {set index 0} {$index < $core_chains} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        lassign [$bterm getFirstPinLocation] placed x y
        lappend pin_order [list $x $index]
    }
    return [lmap entry [lsort -integer -index 0 $pin_order] {lindex $entry 1}]
}
