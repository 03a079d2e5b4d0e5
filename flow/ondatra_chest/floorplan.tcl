# ondatra_chest floorplan

source $::env(FLOW_DIR)/kit.tcl

# Netlist and constraints
read_verilog $::env(SYNTH_DIR)/$::env(TOP).v
link_design $::env(TOP)
set flow_scan_en_free 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]

# Find the SRAMs by master and name, and sort them west to east
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow_macro_master} {
        continue
    }
    if {![regexp {(pilot|grid)\D*?(\d+)} [$inst getName] -> kind bank]} {
        error "SRAM [$inst getName] is neither a pilot nor a grid bank"
    }
    dict set macros "$kind $bank" $inst
}
set macro_row {}
foreach {kind bank} $flow_macro_order {
    if {![dict exists $macros "$kind $bank"]} {
        error "no SRAM for $kind bank $bank"
    }
    lappend macro_row [dict get $macros "$kind $bank"]
}
if {[dict size $macros] != [llength $macro_row]} {
    error "[dict size $macros] SRAMs in the netlist, [llength $macro_row] in the planned row"
}

# Sum the areas of cells and SRAMs
set master [[lindex $macro_row 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    }
}
set macro_area [expr {[llength $macro_row] * $macro_width * $macro_height}]

# Take the fixed core, on whole rows and sites, and stop if the netlist no longer fits the planned
# utilization in it
set margin $flow_core_margin
lassign $flow_core_size core_width core_height
set core_height [expr {round($core_height / $flow_row_height) * $flow_row_height}]
set core_width [expr {round($core_width / $flow_site_width) * $flow_site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $flow_utilization) > 0.01} {
    error [format "the netlist fills %.1f%% of the fixed core, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $flow_utilization}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $flow_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% filled" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

# Place the SRAM row flush with the south core edge, in pairs whose pins face one channel
set pair_width [expr {2 * $macro_width + $flow_macro_channel}]
set pair_gap [expr {2 * $flow_macro_halo}]
set pairs [expr {[llength $macro_row] / 2}]
set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $pair_gap}]
if {$row_width > $core_width - 2 * $flow_macro_halo} {
    error [format "the SRAM row needs %.2f um, the core is %.2f um wide" $row_width $core_width]
}
set row_x [expr {$margin + floor(($core_width - $row_width) / 2 / $flow_site_width) * $flow_site_width}]
set macro_spans {}
set channel_centres {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [expr {$row_x + $pair * ($pair_width + $pair_gap)}]
    set east_x [expr {$west_x + $macro_width + $flow_macro_channel}]
    place_macro -macro_name [[lindex $macro_row [expr {2 * $pair}]] getName] -location [list $west_x $margin] -orientation MY
    place_macro -macro_name [[lindex $macro_row [expr {2 * $pair + 1}]] getName] -location [list $east_x $margin] -orientation R0
    lappend channel_centres [expr {$west_x + $macro_width + $flow_macro_channel / 2}]
}

# Fix the SRAMs and record where they stand
foreach inst $macro_row {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend macro_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# Stop on an SRAM off the row, off the core or on another
set core [$block getCoreArea]
foreach inst $macro_row {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "SRAM [$inst getName] is not flush with the south core edge inside the core"
    }
}
for {set i 1} {$i < [llength $macro_row]} {incr i} {
    set west [[lindex $macro_row [expr {$i - 1}]] getBBox]
    set east [[lindex $macro_row $i] getBBox]
    if {[$west xMax] > [$east xMin]} {
        error "SRAMs [[lindex $macro_row [expr {$i - 1}]] getName] and [[lindex $macro_row $i] getName] overlap"
    }
}

# Cut the rows around the SRAMs with a keep-out, and place end caps and well taps
tapcell -distance $flow_tap_distance -tapcell_master $flow_tap_master -endcap_master $flow_tap_master \
    -halo_width_x $flow_macro_halo -halo_width_y $flow_macro_halo

# Give every row piece that the tap step left without a tap one at its west end
set tap_master [[ord::get_db] findMaster $flow_tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus FIXED
    }
}
puts "floorplan: $added taps added in short rows"

# Put each SRAM's clock gate in the channel beside the macro's clock pin, in the row of the pin, on
# the first free sites outside the keep-out. The gate then drives the pin over a wire of about 2 um,
# which keeps the macro's clock slew within the limit.
foreach inst $macro_row {
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} {
        error "no clock gate drives the clock pin of SRAM [$inst getName]"
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set site [ord::microns_to_dbu $flow_site_width]
    set width [[$gate getMaster] getWidth]
    set east [expr {$pin_x - [$box xMin] > [$box xMax] - $pin_x}]
    set gate_row NULL
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
            continue
        }
        if {$east && [$row_box xMin] >= [$box xMax]} {
            set gap [expr {[$row_box xMin] - [$box xMax]}]
        } elseif {!$east && [$row_box xMax] <= [$box xMin]} {
            set gap [expr {[$box xMin] - [$row_box xMax]}]
        } else {
            continue
        }
        if {$gate_row eq "NULL" || $gap < $best_gap} {
            set gate_row $row
            set best_gap $gap
        }
    }
    if {$gate_row eq "NULL"} {
        error "no row beside the clock pin of SRAM [$inst getName]"
    }
    set row_box [$gate_row getBBox]
    set taken {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isPlaced] && ![[$other getMaster] isBlock] && [$other_box yMin] == [$row_box yMin] &&
            [$other_box xMax] > [$row_box xMin] && [$other_box xMin] < [$row_box xMax]} {
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
    }
    if {$east} {
        set x [$row_box xMin]
        set step $site
    } else {
        set x [expr {[$row_box xMax] - $width}]
        set step [expr {-$site}]
    }
    while {[lsearch -exact [lmap span $taken {expr {$x < [lindex $span 1] && $x + $width > [lindex $span 0]}}] 1] >= 0} {
        incr x $step
    }
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        error "no free sites beside the clock pin of SRAM [$inst getName]"
    }
    $gate setOrient [$gate_row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f, %.2f um from the clock pin of %s" [$gate getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]] \
        [ord::dbu_to_microns [expr {abs($x + $width / 2 - $pin_x) + abs([$row_box yMin] - $pin_y)}]] [$inst getName]]
}

# Take the rows out of an end of the SRAM row that is too narrow for a pair of supply straps
set strap_set [expr {2 * $flow_strap_width + $flow_strap_spacing}]
set row_end [expr {$row_x + $row_width}]
set macro_top [expr {$margin + $macro_height + $flow_macro_halo}]
set end_straps {}
foreach {end_west end_east} [list $margin [expr {$row_x - $flow_macro_halo}] \
        [expr {$row_end + $flow_macro_halo}] [expr {$margin + $core_width}]] {
    if {$end_east - $end_west >= $strap_set + 2 * $flow_strap_width} {
        lappend end_straps [list $end_west $end_east]
        continue
    }
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [ord::microns_to_dbu $end_west] - 1 && [$box xMax] <= [ord::microns_to_dbu $end_east] + 1 &&
            [$box yMax] <= [ord::microns_to_dbu $macro_top]} {
            foreach inst [$block getInsts] {
                if {[$inst getMaster] eq $tap_master && [[$inst getBBox] yMin] == [$box yMin] &&
                    [[$inst getBBox] xMin] >= [$box xMin] && [[$inst getBBox] xMax] <= [$box xMax]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts [format "floorplan: %d rows removed from the %.2f um wide end of the SRAM row" $removed [expr {$end_east - $end_west}]]
}

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Pins by name prefix on their edges, the tracker outputs apart
foreach {prefix edge} $flow_pin_edges {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $prefix* [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}
            && ![string match $flow_tracker_output_prefix* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port begins with $prefix"
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
}

# Put the tracker outputs on the north edge beside the clock pin
set tracker_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match $flow_tracker_output_prefix* [$bterm getName]]} {
        lappend tracker_outputs [$bterm getName]
    }
}
if {![llength $tracker_outputs]} {
    error "no port begins with $flow_tracker_output_prefix"
}
set tracker_west [expr {$die_width / 2 - $flow_tracker_pin_span / 2}]
set tracker_east [expr {$die_width / 2 + $flow_tracker_pin_span / 2}]
set_io_pin_constraint -pin_names $tracker_outputs -region top:$tracker_west-$tracker_east
puts [format "floorplan: %d tracker outputs on the north edge from %.1f to %.1f um" [llength $tracker_outputs] \
    $tracker_west $tracker_east]

# Put the core clock in the middle of the north edge, beside the tracker pins, so that the
# tracker port registers can be clocked from a short branch at the pin
place_pin -pin_name $flow_clock_pin -layer $flow_pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary

# Keep south pins off the stretches under the SRAMs
set excluded {}
foreach span $macro_spans {
    lappend excluded -exclude bottom:[lindex $span 0]-[lindex $span 1]
}

# Keep the scan input and output of each chain side by side
set groups {}
for {set index 0} {$index < $flow_scan_chains} {incr index} {
    lappend groups -group_pins [list "scan_in\[$index\]" "scan_out\[$index\]"]
}
place_pins -hor_layers $flow_pin_layer_horizontal -ver_layers $flow_pin_layer_vertical {*}$excluded {*}$groups

# Stop on gaps in the constraints, before the scan inputs are opened
check_constraints $::env(FLOORPLAN_DIR)/constraints.rpt

# Scan flip-flops in place of the plain ones
source $::env(FLOW_DIR)/scan_swap.tcl

# Spare clusters on a grid over the rows above the SRAM row, centred on the standard-cell area,
# and one beside each unit that takes register-port changes. They are placed fixed before global
# placement, so that the logic settles around them.
set cell_west [$core xMin]
set cell_east [$core xMax]
set cell_south [ord::microns_to_dbu $macro_top]
set cell_north [$core yMax]
set pitch [ord::microns_to_dbu $flow_spare_pitch]
set columns [expr {max(1, round(double($cell_east - $cell_west) / $pitch))}]
set grid_rows [expr {max(1, round(double($cell_north - $cell_south) / $pitch))}]
set first_x [expr {$cell_west + ($cell_east - $cell_west - ($columns - 1) * $pitch) / 2}]
set first_y [expr {$cell_south + ($cell_north - $cell_south - ($grid_rows - 1) * $pitch) / 2}]
set anchors {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend anchors [format "r%dc%d" $row $column] [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]
    }
}
foreach {unit site} $flow_spare_unit_sites {
    lappend anchors $unit [ord::microns_to_dbu [lindex $site 0]] [ord::microns_to_dbu [lindex $site 1]]
}
set spare_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cell_south} {
        lappend spare_rows $row
    }
}
set spare_count 0
foreach {name x y} $anchors {
    incr spare_count [llength [place_spare_cluster $block $name $x $y $spare_rows]]
}
global_connect
write_spare_list $block $::env(FLOORPLAN_DIR)/spares.txt
puts [format "floorplan: %d spare clusters of %d cells, %d spares on a %.0f um grid of %d x %d" \
    [expr {[llength $anchors] / 3}] [llength [spare_cluster_masters]] $spare_count $flow_spare_pitch $columns $grid_rows]
spare_census $block $::env(FLOORPLAN_DIR)/spares.txt floorplan

# Apply a known fault to the layout, to show that the checks below stop on it
if {[info exists ::env(FLOW_FAULT_LAYOUT)]} {
    puts "flow: applying the fault of $::env(FLOW_FAULT_LAYOUT)"
    source $::env(FLOW_FAULT_LAYOUT)
}

# Stop on a supply strap cut short, an unconnected supply pin or grid
check_supply_straps $block $strap_high $flow_strap_width $planned_straps
check_supplies -floorplanning

# Write the floorplan
write_db $::env(FLOORPLAN_DIR)/$::env(TOP).odb
write_def $::env(FLOORPLAN_DIR)/$::env(TOP).def
puts "floorplan: done"
