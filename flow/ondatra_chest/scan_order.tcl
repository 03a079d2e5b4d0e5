# ondatra_chest scan chain order by clock leaf

source $::env(FLOW_DIR)/scan_chains.tcl

# Find the input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the net that a chain's first scan input joins: the scan input port's buffer, if it has one
proc chain_head {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm SI] eq "NULL"} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Find the pin that a chain's last output joins: the input of the scan output's gate, behind the
# port's buffer
proc chain_tail {block index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver findITerm SI] ne "NULL"} {
            break
        }
        if {[$driver getName] eq "scan_out_gate_$index"} {
            return [$driver findITerm A]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan_out\[$index\] is not driven through its gate scan_out_gate_$index"
}

# Group the flip-flops by the clock net at their pins
proc leaf_groups {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return [dict values $groups]
}

# Order groups by their centres up the west half and down the east half, and each group's
# flip-flops the same way, so that a chain leaves each leaf once
proc leaf_order {groups} {
    set centres {}
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
    }
    set centres [lsort -integer -index 0 $centres]
    set half [expr {[llength $centres] / 2}]
    set up [lsort -integer -index 1 [lrange $centres 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $centres $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order {*}[serpentine [lindex $entry 2]]
    }
    return $order
}

# Count the links between flip-flops on different clock nets
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Sort the clk_core flip-flops by the centre of their leaf from west to east, and cut that order
# into equal chains. A leaf then splits only where a cut falls.
set by_leaf {}
foreach group [leaf_groups $core_flops] {
    set sum_x 0
    foreach inst $group {
        incr sum_x [lindex [$inst getLocation] 0]
    }
    lappend by_leaf [list [expr {$sum_x / [llength $group]}] $group]
}
set core_flops {}
foreach entry [lsort -integer -index 0 $by_leaf] {
    lappend core_flops {*}[lindex $entry 1]
}
set core_chains [expr {$flow_scan_chains - 1}]
set chain_flops {}
set stripe 0
foreach index [core_chains_by_pin $block $core_chains] {
    set first [expr {$stripe * [llength $core_flops] / $core_chains}]
    set last [expr {($stripe + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chain_flops $index [settle_chain_end [leaf_order [leaf_groups [lrange $core_flops $first $last]]]]
    incr stripe
}
dict set chain_flops $flow_scan_reg_chain [settle_chain_end [leaf_order [leaf_groups $reg_flops]]]

# Restitch every chain between its port buffers
dict for {index flops} [lsort -integer -stride 2 -index 0 $chain_flops] {
    connect_chain $block $index $flops [chain_head $block $index] [chain_tail $block $index]
    puts [format "cts: scan chain %2d on %s, %d flip-flops, %d links between clock leaves, ends on %s" $index \
        [dict get $domain [lindex $flops 0]] [llength $flops] [leaf_changes $flops] [[lindex $flops end] getName]]
}

# Remove the buffers of the old links, which now drive nothing. Spare buffers drive nothing
# either, and stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $flow_spare_prefix* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [net_loads $net]])} {
            continue
        }
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
puts "cts: $removed buffers of the old scan links removed"
write_chains $::env(CTS_DIR)/scan_chains.txt $chain_flops
