# ondatra_chest spare cells

# Find whether an instance is a spare
proc is_spare {inst} {
    global flow_spare_prefix
    return [string match $flow_spare_prefix* [$inst getName]]
}

# List the masters of one cluster: the flip-flops, then each gate in each flavour
proc spare_cluster_masters {} {
    global flow_spare_flop flow_spare_flops flow_spare_gates flow_spare_flavors
    set masters {}
    for {set i 0} {$i < $flow_spare_flops} {incr i} {
        lappend masters $flow_spare_flop
    }
    foreach flavor $flow_spare_flavors {
        foreach {gate count} $flow_spare_gates {
            for {set i 0} {$i < $count} {incr i} {
                lappend masters ${gate}_ASAP7_75t_$flavor
            }
        }
    }
    return $masters
}

# Find the free stretches of a row, between the cells already placed on it
proc row_free_spans {block row} {
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] &&
            [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
    }
    set spans {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span west east
        if {$west > $x} {
            lappend spans [list $x $west]
        }
        set x [expr {max($x, $east)}]
    }
    if {$x < [$box xMax]} {
        lappend spans [list $x [$box xMax]]
    }
    return $spans
}

# Place one cluster at an anchor: its cells side by side on the rows nearest the anchor, each row
# filled from the anchor eastwards, and every input held by the cluster's tie cell
proc place_spare_cluster {block name anchor_x anchor_y rows_allowed} {
    global flow_spare_prefix flow_spare_tie flow_spare_cluster_width
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters [concat [list $flow_spare_tie] [spare_cluster_masters]]

    # Take rows by distance from the anchor, with room for the cluster's width at the anchor
    set x0 [expr {$anchor_x - [ord::microns_to_dbu [expr {$flow_spare_cluster_width / 2}]]}]
    set x1 [expr {$anchor_x + [ord::microns_to_dbu [expr {$flow_spare_cluster_width / 2}]]}]
    set candidates {}
    foreach row $rows_allowed {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y)}] $row]
        }
    }
    set candidates [lsort -integer -index 0 $candidates]

    set placed {}
    set index 0
    foreach entry $candidates {
        if {$index >= [llength $masters]} {
            break
        }
        set row [lindex $entry 1]
        set box [$row getBBox]
        set x [expr {[$box xMin] + (($x0 - [$box xMin]) / $site_width) * $site_width}]
        foreach span [row_free_spans $block $row] {
            lassign $span west east
            if {$east <= $x} {
                continue
            }
            set x [expr {max($x, $west)}]
            while {$index < [llength $masters] && $x < $x1} {
                set master [$db findMaster [lindex $masters $index]]
                if {$master eq "NULL"} {
                    error "spare master [lindex $masters $index] is not in the kit"
                }
                if {$x + [$master getWidth] > $east} {
                    break
                }
                set kind [string map {_ASAP7_75t_ _} [lindex $masters $index]]
                set inst [odb::dbInst_create $block $master ${flow_spare_prefix}${name}_${index}_$kind]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                lappend placed $inst
                set x [expr {$x + [$master getWidth]}]
                incr index
            }
            if {$index >= [llength $masters] || $x >= $x1} {
                break
            }
        }
    }
    if {$index < [llength $masters]} {
        error "spare cluster $name at [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y] um found room for $index of [llength $masters] cells"
    }

    # Hold every input of the cluster low from its tie cell, and leave the outputs open
    set tie [lindex $placed 0]
    set tie_net [odb::dbNet_create $block ${flow_spare_prefix}${name}_tie_low]
    [$tie findITerm [tie_output $tie]] connect $tie_net
    foreach inst [lrange $placed 1 end] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    return $placed
}

# Find the output pin of a tie cell
proc tie_output {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "tie cell [$inst getName] has no output"
}

# Write one line a spare: name, master, origin, orientation and the net of its inputs
proc write_spare_list {block path} {
    set channel [open $path w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts $block]] {
        lassign [$inst getLocation] x y
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                set net [[$iterm getNet] getName]
                break
            }
        }
        puts $channel "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $net"
    }
    close $channel
}

# Find every spare
proc spare_insts {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# Compare the spares with the list written at the floorplan. Every spare must stand where it
# was placed, fixed, with the same master, its inputs on its cluster's tie net and its outputs
# open, and each tie net must join nothing else. Spares named in $used may be connected.
proc spare_census {block path stage {used {}}} {
    set channel [open $path r]
    set expected {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 6} {
            dict set expected [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
    if {![dict size $expected]} {
        error "spare census: no spare in $path"
    }

    set faults {}
    set found {}
    set area 0
    foreach inst [spare_insts $block] {
        set name [$inst getName]
        dict set found $name 1
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {![dict exists $expected $name]} {
            lappend faults "$name is not in the floorplan's list"
            continue
        }
        lassign [dict get $expected $name] master_name x y orient net
        lassign [$inst getLocation] at_x at_y
        if {[$master getName] ne $master_name} {
            lappend faults "$name is a [$master getName], not a $master_name"
        }
        if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
            lappend faults "$name moved to $at_x $at_y [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$name in $used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] && ($pin_net eq "NULL" || [$pin_net getName] ne $net)} {
                lappend faults "$name/[[$iterm getMTerm] getName] is not on $net"
            }
            if {[$iterm isOutputSignal] && $pin_net ne "NULL" && [$pin_net getName] ne $net} {
                lappend faults "$name/[[$iterm getMTerm] getName] drives [$pin_net getName]"
            }
        }
    }
    dict for {name entry} $expected {
        if {![dict exists $found $name]} {
            lappend faults "$name is missing"
        }
    }

    # Each tie net joins its own cluster alone
    set tie_nets {}
    dict for {name entry} $expected {
        dict set tie_nets [lindex $entry 4] 1
    }
    foreach net_name [dict keys $tie_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend faults "tie net $net_name is missing"
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_spare [$iterm getInst]]} {
                lappend faults "tie net $net_name reaches [[$iterm getInst] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend faults "tie net $net_name reaches a port"
        }
    }

    set cells 0
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [is_spare $inst]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "spares: %s: %d spares (%d used), %.1f um2, beside %d design cells of %.1f um2" $stage \
        [dict size $found] [llength $used] [expr {$area / $dbu2}] $cells [expr {$cell_area / $dbu2}]]
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "spares: $stage: $fault"
        }
        error "spare census at $stage: [llength $faults] faults"
    }
    puts "spares: $stage: every spare in place, fixed and unconnected"
}
