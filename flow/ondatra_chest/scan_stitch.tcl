# ondatra_chest scan chain stitch

source $::env(FLOW_DIR)/scan_chains.tcl

# Split the clk_core flip-flops into stripes from west to east, one a chain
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
set chain_flops {}
foreach index [core_chains_by_pin $block $core_chains] stripe $stripes {
    dict set chain_flops $index [settle_chain_end [serpentine $stripe]]
}
dict set chain_flops $flow_scan_reg_chain [settle_chain_end [serpentine $reg_flops]]

# Connect scan_in to the first scan input, each output to the next scan input, and the last
# output to scan_out through its gate. The twins have an inverting output only, so the chain
# inverts at each stage.
dict for {index flops} [lsort -integer -stride 2 -index 0 $chain_flops] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    set gate [gate_scan_out $block $index $scan_out [lindex $flops end]]
    connect_chain $block $index $flops $net [$gate findITerm A]

    # Remove the tie cell that held scan_out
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
    puts [format "place: scan chain %2d on %s, %d flip-flops, ends on %s" $index [dict get $domain [lindex $flops 0]] \
        [llength $flops] [[lindex $flops end] getName]]
}
write_chains $::env(PLACE_DIR)/scan_chains.txt $chain_flops
