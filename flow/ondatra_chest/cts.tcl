# ondatra_chest clock tree

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/cts_setup.tcl
source $::env(FLOW_DIR)/clock_branches.tcl

# Placed layout and constraints
read_db $::env(PLACE_DIR)/$::env(TOP).odb
read_flow_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
set_routing_layers -signal [join $flow_signal_layers -] -clock [join $flow_clock_layers -]

# Estimate clock wires as M5, where the trunk runs, in place of the platform's average
set_wire_rc -clock -layer $flow_clock_estimate_layer

# Take the SRAMs' clock gates and the tracker port registers off the clock net. They are hung on
# early branches once the tree stands, since the tree builder would balance them with the rest.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set sram_insts [sram_instances]
set sram_gates [lmap inst $sram_insts {sram_clock_gate $inst}]
set tracker_insts [registers_of_ports {trk_} OUTPUT]
foreach inst [concat $tracker_insts $sram_gates] {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "[$inst getName] is not clocked straight from clk_core"
    }
}
foreach inst [concat $sram_gates $tracker_insts] {
    [$inst findITerm CLK] disconnect
}
set sram_names [lmap inst $sram_insts {$inst getName}]
puts "cts: [llength $sram_gates] SRAM clock gates and [llength $tracker_insts] tracker port registers set aside"

# Build both trees, balanced, with LVT buffers
source $::env(PNR_HOOKS)/clock_tree.tcl
report_cts -out_file $::env(CTS_DIR)/cts.rpt

# Move the root buffer of clk_core halfway from its pin to the cells that it drives. The tree
# builder puts it among its loads, which leaves the port's driver a wire across half the die and
# slows the edge at the tracker branch; halfway, neither the port nor the root drives more than
# half of that wire.
set roots [lmap iterm [$clock_net getITerms] {$iterm getInst}]
if {[llength $roots] != 1} {
    error "clk_core drives [llength $roots] cells after the tree is built, not one root buffer"
}
set root [lindex $roots 0]
set load_x 0
set load_y 0
set loads 0
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr load_x $x
        incr load_y $y
        incr loads
    }
}
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {($pin_x + $load_x / $loads) / 2}]
set root_y [expr {min(($pin_y + $load_y / $loads) / 2, [[$block getCoreArea] yMax] - [[$root getMaster] getHeight])}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
puts [format "cts: root buffer %s moved to %.1f %.1f um, halfway from the clk_core pin to its %d loads" \
    [$root getName] [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] $loads]

# Buffer the clock port beside its pin. The port's driver then sees one small input on a short wire,
# and the buffer drives the root and the tracker branch.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow_clock_port_buffer] clock_port_buffer]
set port_net [odb::dbNet_create $block clock_port_net]
$port_net setSigType CLOCK
[$root findITerm A] disconnect
[$root findITerm A] connect $port_net
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation [expr {$pin_x - [[$port_buffer getMaster] getWidth] / 2}] \
    [expr {[[$block getCoreArea] yMax] - [[$port_buffer getMaster] getHeight]}]
$port_buffer setPlacementStatus PLACED
puts "cts: $flow_clock_port_buffer at the clk_core pin drives the root buffer"

# Find the trunk: the nets from the port through the tree's buffers that reach no register,
# up to the clock gates and the leaf buffers
set trunk_nets {}
set trunk_drivers {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            set leaf 1
        } else {
            lappend buffers $inst
        }
    }
    if {$leaf} {
        continue
    }
    lappend trunk_nets $net
    foreach inst $buffers {
        lappend trunk_drivers $inst
        lappend nets [[$inst findITerm Y] getNet]
    }
}

# Give the trunk wide wires at double spacing on its layers
create_ndr -name clock_trunk -width $flow_trunk_widths -spacing [list [join $flow_clock_layers :] $flow_trunk_spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets on [join $flow_clock_layers -], widths $flow_trunk_widths, spacing $flow_trunk_spacing"

# Time the tree against the mean register arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core SS]

# Build the SRAM branch to the clock gates beside the macros, measure its own delay to the macros'
# clock pins, the gates' delay with it, and move it to the tap that then comes nearest to its target
# ahead of the mean register arrival
set target [expr {$register_mean - $flow_early_offset}]
lassign [build_branch sram_clock [lmap inst $sram_gates {$inst findITerm CLK}] $flow_sram_groups] driver buffers

# Give the driver's net along the SRAM row, about 185 um to the farthest pair buffer, the trunk's wide
# wires. On minimum wires its slew at that buffer came to 51 ps on the global routes, over the aim.
assign_ndr -ndr clock_trunk -net [[[$driver findITerm Y] getNet] getName]
set tap [hang_branch $driver $trunk_drivers $target $flow_branch_delay]
estimate_parasitics -placement
set tap_arrival [clock_arrival [$tap getName]/Y SS]
set branch_delay [expr {[lindex [arrival_spread $sram_insts clk SS] 0] - $tap_arrival}]
set tap [hang_branch $driver $trunk_drivers $target $branch_delay]
lassign [size_branch $driver $buffers $sram_insts clk $target -placement $flow_cts_slew_aim] driver_master buffer_master
puts [format "cts: sram_clock hung on %s, branch %.1f ps, %s driving %d %s, sinks at %.1f ps against a target of %.1f ps" \
    [$tap getName] $branch_delay $driver_master [llength $buffers] $buffer_master \
    [lindex [arrival_spread $sram_insts clk SS] 0] $target]

# Hang the tracker branch on the clock port's buffer and size it for the earliest arrival, because
# the tracker's budgets count from the pin
lassign [build_branch tracker_clock [lmap inst $tracker_insts {$inst findITerm CLK}] $flow_tracker_groups] driver buffers
[$driver findITerm A] connect $port_net
lassign [size_branch $driver $buffers $tracker_insts CLK 0 -placement $flow_cts_slew_aim] driver_master buffer_master
puts [format "cts: tracker_clock hung on the clk_core port buffer, %s driving %d %s, sinks at %.1f ps" \
    $driver_master [llength $buffers] $buffer_master [lindex [arrival_spread $tracker_insts CLK SS] 0]]

# Legalize the branch buffers
detailed_placement
check_placement -verbose

# Order each scan chain by clock leaf, so that few links join flip-flops on different leaves and
# need hold buffers for the skew between them
source $::env(FLOW_DIR)/scan_order.tcl

# Port budgets against the built tree
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before timing repair"
report_corner_slack cts
report_clock_figures cts $sram_insts $tracker_insts

# Repair slew and load, setup, and then hold at both corners with a margin, and legalize. Hold is
# repaired here and on the extracted wires, where the clock's estimate matches the extraction, and
# not on the global routes, whose clock estimate is about a quarter slower.
repair_design
repair_timing -setup -setup_margin $flow_cts_setup_margin
repair_design
repair_timing -hold -hold_margin $flow_hold_margin

# Swap SLVT back after the hold repair, whose buffers on the input ports take setup slack from
# every path behind them
recover_slvt cts $flow_cts_recovery_margin [read_dont_use $::env(SYNTH_DIR)/dont_use.txt]
detailed_placement
check_placement -verbose

# Stop on a new cell off the supplies
check_supplies

# Timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 10 -format summary > $::env(CTS_DIR)/setup_summary.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format summary > $::env(CTS_DIR)/hold_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $::env(CTS_DIR)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(CTS_DIR)/electrical.rpt
report_checks -path_delay min -scenes FF -to [get_pins -of_objects [get_cells $sram_names] -filter "direction == input"] \
    -group_path_count 5 -format end > $::env(CTS_DIR)/sram_hold.rpt
report_design_area
report_corner_slack cts
report_clock_figures cts $sram_insts $tracker_insts

# Stop on a spare that was lost, moved or connected
spare_census [ord::get_db_block] $::env(FLOORPLAN_DIR)/spares.txt cts

# Layout
write_db $::env(CTS_DIR)/$::env(TOP).odb
write_def $::env(CTS_DIR)/$::env(TOP).def
puts "cts: done"
