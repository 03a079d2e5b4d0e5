# Floorplan and scan check

# Targets of the plan, held apart from the flow's own settings
set target_utilization 0.52
set target_utilization_tolerance 0.01
set target_aspect_ratio 1.45
set target_aspect_tolerance 0.03
set target_macro_master fakeram_256x128
set target_macro_order {pilot 0 pilot 1 pilot 2 pilot 3 pilot 4 pilot 5 pilot 6 pilot 7 grid 0 grid 1}
set target_channel 10.0
set target_channel_tolerance 1.0
set target_least_keepout 1.0
set target_least_row_end 5.0
set target_pin_edges {in_ left out_ right trk_ top clk_core top reg_ bottom scan_ bottom clk_reg bottom rst_ bottom}
set target_clock_pin clk_core
set target_clock_offcentre 0.15
set target_signal_top M7
set target_supply_layers {M8 M9}
set target_chains 16
set target_reg_chain 15
set target_sync_pattern {sync_first|sync_second|u_sync}
set target_spare_prefix spare_
set target_spare_share {1.2 1.8}

# Report each result, and count the failures
set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check: $name ok ($detail)"
    } else {
        puts "check: $name FAIL ($detail)"
        incr failures
    }
}

# Flow settings
source $::env(CHECK_SETTINGS)

# Kit views, the placed layout and the synthesized cell area
foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS CHECK_PLACE_DEF CHECK_SYNTH_NETLIST} {
    if {![info exists ::env($variable)]} {
        puts "check: $variable is not set"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_PLACE_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Apply a known fault, to show that the check finds it
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    puts "check: applying the fault of $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# Utilization at the start: synthesized cells and SRAMs over the core
set cell_area 0.0
set channel [open $::env(CHECK_SYNTH_NETLIST) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell_name] ||
        [regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(\s*\.} $line -> cell_name]} {
        set master [$db findMaster $cell_name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $channel
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $target_macro_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $target_utilization_tolerance && $cell_area > 0}] \
    [format "%.1f%% of %.0f um2, target %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]

# Aspect ratio of the die
set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect_ratio [expr {abs($aspect - $target_aspect_ratio) <= $target_aspect_tolerance}] \
    [format "%.3f, die %.2f x %.2f um" $aspect [um [$die dx]] [um [$die dy]]]

# SRAM row: count, order, orientation, flush with the south core edge, channels
set row {}
foreach inst $macros {
    lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lsort -integer -index 0 $row]
set order_ok [expr {[llength $row] * 2 == [llength $target_macro_order]}]
set orient_ok $order_ok
set flush_ok $order_ok
set order {}
foreach entry $row {kind bank} $target_macro_order {
    if {$entry eq "" || $kind eq ""} {
        continue
    }
    set inst [lindex $entry 1]
    set name [$inst getName]
    regexp {(pilot|grid)\D*?(\d+)} $name -> found_kind found_bank
    lappend order "$found_kind$found_bank"
    if {"$found_kind $found_bank" ne "$kind $bank"} {
        set order_ok 0
    }
    set expected [expr {[llength $order] % 2 == 1 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        set orient_ok 0
    }
    if {[[$inst getBBox] yMin] != [$core yMin] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set flush_ok 0
    }
}
result macro_order $order_ok [join $order " "]
result macro_orientation $orient_ok "west of each pair MY, east R0"
result macro_row $flush_ok "flush with the south core edge and fixed"
set channel_ok $order_ok
set widths {}
for {set pair 0} {$order_ok && $pair < [llength $row] / 2} {incr pair} {
    set west [[lindex $row [expr {2 * $pair}] 1] getBBox]
    set east [[lindex $row [expr {2 * $pair + 1}] 1] getBBox]
    set width [expr {[um [$east xMin]] - [um [$west xMax]]}]
    lappend widths [format %.2f $width]
    if {abs($width - $target_channel) > $target_channel_tolerance} {
        set channel_ok 0
    }
}
for {set i 1} {$i < [llength $row]} {incr i} {
    if {[[lindex $row [expr {$i - 1}] 1] getBBox] ne "" &&
        [[[lindex $row [expr {$i - 1}] 1] getBBox] xMax] > [[[lindex $row $i 1] getBBox] xMin]} {
        set channel_ok 0
    }
}
result macro_channels $channel_ok "[join $widths { }] um"

# Room for the south pins between each end of the row and the core edge
set row_ends_ok $order_ok
set ends {}
if {$order_ok} {
    set west_end [expr {[um [[[lindex $row 0 1] getBBox] xMin]] - [um [$core xMin]]}]
    set east_end [expr {[um [$core xMax]] - [um [[[lindex $row end 1] getBBox] xMax]]}]
    set ends [list $west_end $east_end]
    set row_ends_ok [expr {min($west_end, $east_end) >= $target_least_row_end}]
}
result row_ends $row_ends_ok [format "core %.2f um wide, row ends %s um, least %.1f um" \
    [um [$core dx]] [join [lmap end $ends {format %.2f $end}] " and "] $target_least_row_end]

# Keep-out: no cell within the halo of an SRAM
set halo [ord::microns_to_dbu $flow_macro_halo]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
        }
    }
}
result keepout [expr {$intruders == 0 && $flow_macro_halo >= $target_least_keepout}] \
    "$intruders cells inside a $flow_macro_halo um halo, least $target_least_keepout um"

# Pins on the edge of their prefix, and the core clock near the middle of the north edge
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    foreach {prefix side} $target_pin_edges {
        if {[string match $prefix* $name]} {
            set edge $side
        }
    }
    if {$edge eq ""} {
        lappend wrong "$name:no_edge"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name:unplaced"
        continue
    }
    set box [$bterm getBBox]
    switch $edge {
        left {set ok [expr {[$box xMin] == [$die xMin]}]}
        right {set ok [expr {[$box xMax] == [$die xMax]}]}
        bottom {set ok [expr {[$box yMin] == [$die yMin]}]}
        top {set ok [expr {[$box yMax] == [$die yMax]}]}
    }
    if {!$ok} {
        lappend wrong "$name:not_$edge"
    }
    incr checked
}
result pin_edges [expr {[llength $wrong] == 0}] "$checked pins; [lrange $wrong 0 4]"
set clock_box [[$block findBTerm $target_clock_pin] getBBox]
set offcentre [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
result clock_pin [expr {$offcentre <= $target_clock_offcentre && [$clock_box yMax] == [$die yMax]}] \
    [format "%s %.1f%% of the die width from the middle of the north edge" $target_clock_pin [expr {100 * $offcentre}]]

# Routing and supply layers of the flow
set signal_top [lindex $flow_signal_layers end]
set signal_low [lindex $flow_signal_layers 0]
set layers_ok [expr {$signal_top eq $target_signal_top && [[$db getTech] findLayer $signal_low] ne "NULL" &&
    [[[$db getTech] findLayer $signal_low] getRoutingLevel] >= 1 && $flow_supply_layers eq $target_supply_layers}]
result routing_layers $layers_ok "signals $signal_low-$signal_top, supply [join $flow_supply_layers -]"

# Supply wiring: straps on M8 and M9, nothing above, and supply pins on the top strap layer
set supply_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        dict set supply_layers $net_name {}
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers $net_name [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set supply_ok 1
set top_level [[[$db getTech] findLayer [lindex $target_supply_layers end]] getRoutingLevel]
foreach net_name {VDD VSS} {
    set found [expr {[dict exists $supply_layers $net_name] ? [dict keys [dict get $supply_layers $net_name]] : {}}]
    foreach layer $target_supply_layers {
        if {$layer ni $found} {
            set supply_ok 0
        }
    }
    foreach layer $found {
        if {[[[$db getTech] findLayer $layer] getRoutingLevel] > $top_level} {
            set supply_ok 0
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] eq "NULL" ||
        [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ne [lindex $target_supply_layers end]} {
        set supply_ok 0
    }
}
result supply_layers $supply_ok "VDD: [lsort [dict keys [dict get $supply_layers VDD]]]; VSS: [lsort [dict keys [dict get $supply_layers VSS]]]"

# Trace each scan chain from scan_in through scan inputs, buffers and inverters to scan_out, which
# must be driven through its gate with scan_en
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
# Repeater masters that a chain may pass, the clock inverters that timing repair also takes among them
set repeater_masters {^(BUF|INV|HB|CKINV)}

# Scan inputs that a net reaches, directly or through buffers and inverters
proc scan_loads {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 20} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp $::repeater_masters [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Find the scan_out port that a net reaches, directly or through buffers, inverters and the scan
# output's gate, and note the gate that it passed
proc scan_port {net depth} {
    if {$net eq "NULL" || $depth > 20} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set gate [expr {[[$iterm getMTerm] getName] eq "A" && [regexp {^scan_out_gate_[0-9]+$} [$inst getName]]}]
        if {$gate || [regexp $::repeater_masters [[$inst getMaster] getName]]} {
            set port [scan_port [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$port ne ""} {
                if {$gate} {
                    set ::scan_out_gate($port) $inst
                }
                return $port
            }
        }
    }
    return ""
}

# Spare cells: fixed, and about 1.5% of the placed standard cells. Spare flip-flops stay out of
# the chains.
set scan_flops 0
set spares 0
set spares_loose 0
set design_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $target_spare_prefix* [$inst getName]]} {
        incr spares
        if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
            incr spares_loose
        }
        continue
    }
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        incr design_cells
    }
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set spare_share [expr {$design_cells ? 100.0 * $spares / $design_cells : 0.0}]
lassign $target_spare_share share_low share_high
result spares [expr {$spares > 0 && $spares_loose == 0 && $spare_share >= $share_low && $spare_share <= $share_high}] \
    [format "%d spare cells, %.2f%% of %d placed standard cells (%.1f%% to %.1f%%), %d not fixed" \
        $spares $spare_share $design_cells $share_low $share_high $spares_loose]
set stitched 0
set chain_faults {}
for {set index 0} {$index < $target_chains} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_faults "$index:no_scan_in"
        continue
    }
    set net [$scan_in getNet]
    set clocks {}
    set length 0
    set last NULL
    set reached ""
    for {set step 0} {$step < 100000} {incr step} {
        set reached [scan_port $net 0]
        if {$reached ne ""} {
            break
        }
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            lappend chain_faults "$index:[llength $loads]_scan_inputs_on_[$net getName]"
            break
        }
        set inst [[lindex $loads 0] getInst]
        incr length
        set last $inst
        dict set clocks [clock_port [$inst findITerm CLK]] 1
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "$index:open_after_[$inst getName]"
            break
        }
    }
    incr stitched $length
    set expected_clock [expr {$index == $target_reg_chain ? "clk_reg" : "clk_core"}]
    if {$reached ne "scan_out\[$index\]"} {
        lappend chain_faults "$index:reaches_'$reached'"
    } elseif {![info exists ::scan_out_gate($reached)] ||
              [trace_clock_port [[$::scan_out_gate($reached) findITerm B] getNet]] ne "scan_en"} {
        lappend chain_faults "$index:scan_out_not_gated_by_scan_en"
    }
    if {[dict keys $clocks] ne [list $expected_clock]} {
        lappend chain_faults "$index:clocks_[join [dict keys $clocks] ,]"
    }
    if {$last ne "NULL" && [regexp $target_sync_pattern [$last getName]]} {
        lappend chain_faults "$index:ends_on_synchronizer"
    }
    puts "check: chain $index: $length flip-flops on [join [dict keys $clocks] ,] to '$reached'"
}
result scan_chains [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops && $scan_flops > 0}] \
    "$stitched of $scan_flops scan flip-flops in $target_chains chains; [lrange $chain_faults 0 4]"

# Verdict
if {$failures} {
    puts "check: $failures checks FAIL"
    exit 1
}
puts "check: all floorplan and scan targets met"
exit 0
