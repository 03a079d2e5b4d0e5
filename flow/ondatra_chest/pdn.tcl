# ondatra_chest power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2; the M9 straps are the block's supply pins
lassign $flow_rail_layers rail_low rail_high
lassign $flow_strap_layers strap_low strap_high
define_pdn_grid -name core -voltage_domains CORE -pins $strap_high
add_pdn_stripe -grid core -layer $rail_low -width $flow_rail_width -followpins
add_pdn_stripe -grid core -layer $rail_high -width $flow_rail_width -followpins

# Put a VDD and VSS pair of M9 straps in each SRAM channel, over each SRAM and behind each
# pair, because the short rows in the channels reach no other strap
set pair_pitch [expr {$pair_width + $pair_gap}]
set strap_pitch [expr {$pair_pitch / 4}]
set strap_offset [expr {fmod([lindex $channel_centres 0] - $margin - $strap_set / 2, $strap_pitch)}]
add_pdn_stripe -grid core -layer $strap_high -width $flow_strap_width -spacing $flow_strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

# Give each end of the SRAM row that keeps its rows a strap pair of its own, in the widest gap
# that the channel straps leave there. The grid generator drops an M9 strap that stands within
# about 2 um of a strap of the other net from another stripe command (1.6 um was dropped and 2.0
# kept), and its offset places a strap's centre line, so the pair keeps that clearance from the
# channel straps and is placed by its centre lines.
set strap_step [expr {$flow_strap_width + $flow_strap_spacing}]
set channel_straps {}
for {set centre [expr {$margin + $strap_offset}]} {$centre < $margin + $core_width} {set centre [expr {$centre + $strap_pitch}]} {
    foreach strap [list $centre [expr {$centre + $strap_step}]] {
        if {$strap < $margin + $core_width} {
            lappend channel_straps $strap
        }
    }
}
set end_offsets {}
foreach end $end_straps {
    lassign $end end_west end_east
    set edges [list $end_west]
    foreach centre [lsort -real $channel_straps] {
        if {$centre + $flow_strap_width / 2 > $end_west && $centre - $flow_strap_width / 2 < $end_east} {
            lappend edges [expr {$centre - $flow_strap_width / 2 - $flow_strap_clearance}] \
                [expr {$centre + $flow_strap_width / 2 + $flow_strap_clearance}]
        }
    }
    lappend edges $end_east
    set best {}
    foreach {gap_west gap_east} $edges {
        if {![llength $best] || $gap_east - $gap_west > [lindex $best 1] - [lindex $best 0]} {
            set best [list $gap_west $gap_east]
        }
    }
    lassign $best gap_west gap_east
    if {$gap_east - $gap_west < $strap_set} {
        error [format "the row end %.2f to %.2f um leaves %.2f um between the channel straps for a strap pair" \
            $end_west $end_east [expr {$gap_east - $gap_west}]]
    }
    set first [expr {($gap_west + $gap_east) / 2 - $strap_step / 2}]
    lappend end_offsets [expr {$first - $margin}]
    add_pdn_stripe -grid core -layer $strap_high -width $flow_strap_width -spacing $flow_strap_spacing \
        -pitch $core_width -offset [expr {$first - $margin}] -number_of_straps 1
    puts [format "floorplan: strap pair at %.3f and %.3f um for the row end %.2f to %.2f um" \
        $first [expr {$first + $strap_step}] $end_west $end_east]
}

# Join the rails, and stack vias from the M2 rails to the M9 straps. Two cut columns keep
# each stack to a few tracks of M3 to M7. The pitch of the cut columns must meet the wider
# V6 and V8 spacing rules of the deck, which the via rules do not.
add_pdn_connect -grid core -layers [list $rail_low $rail_high]
add_pdn_connect -grid core -layers [list $rail_high $strap_high] -max_columns 2 -cut_pitch 0.098

# Straps over each SRAM on M5 and M8, joined to its M4 supply pins and to the M9 straps.
# M8 stays over the SRAMs, because an M8 strap over the rows would cut the other net's
# rails beneath it off their via stacks.
define_pdn_grid -macro -name sram -cells $flow_macro_master -voltage_domains CORE \
    -halo [list $flow_macro_halo $flow_macro_halo $flow_macro_halo $flow_macro_halo]
add_pdn_stripe -grid sram -layer $flow_macro_strap_layer -width $flow_macro_strap_width \
    -pitch $flow_macro_strap_pitch -offset [expr {$flow_macro_strap_pitch / 4}]
add_pdn_stripe -grid sram -layer $strap_low -width $flow_strap_width -pitch $flow_strap_pitch \
    -offset [expr {$flow_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list M4 $flow_macro_strap_layer]

# Keep the M6 pads of the M5 to M8 stacks under the deck's 640 nm limit on M6 width across
# the layer, and space their cuts for the V6 rule
add_pdn_connect -grid sram -layers [list $flow_macro_strap_layer $strap_low] -cut_pitch 0.078 -max_rows 8

# Space the M8 to M9 cuts as the rule deck asks, wider than the via rule would
add_pdn_connect -grid sram -layers [list $strap_low $strap_high] -cut_pitch 0.114

# Build the grid
pdngen

# Stop on an M9 strap that the grid generator cut short or narrowed, since the M9 straps are the
# block's supply pins
proc check_supply_straps {block layer width expected} {
    set core [$block getCoreArea]
    set straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                incr straps
                set drawn [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
                if {abs($drawn - $width) > 0.001 || [$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
                    error [format "the %s strap on %s at %.3f um is %.3f um wide from %.3f to %.3f um, not %.3f um wide over the core" \
                        $net_name $layer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $drawn \
                        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] $width]
                }
            }
        }
    }
    if {$straps != $expected} {
        error "$straps straps on $layer, not the $expected planned"
    }
    puts "floorplan: $straps straps on $layer, each $width um wide over the whole core"
}
set planned_straps [expr {[llength $channel_straps] + 2 * [llength $end_straps]}]
