# ondatra_chest metal-only ECO: the clear of the status counters on spare cells

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set meco_dir $::env(MECO_DIR)

# Tape-out database, whose base layers stay as they are
read_db $::env(ECO_DIR)/$::env(TOP).odb
set db [ord::get_db]
set block [ord::get_db_block]
set cells_before [standard_cells $block]
set outline_before [[$block getDieArea] ll]-[[$block getDieArea] ur]
set pins_before [pin_shapes $block]

# Give an instance's name without the escapes of its brackets
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Find a register of the synthesized netlist by its RTL name
proc register_inst {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [plain_name $inst]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers named $name"
    }
    return [lindex $found 0]
}

# Find the net on an instance's pin
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is open"
    }
    return $net
}

# Take the next unused spare of a master stem from a cluster, LVT before RVT
set used {}
proc take_spare {cluster stem} {
    global block used flow_spare_prefix
    foreach flavor {L R} {
        foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
            if {[regexp "^${flow_spare_prefix}${cluster}_\\d+_${stem}_$flavor\$" $inst] && $inst ni $used} {
                lappend used $inst
                set spare [$block findInst $inst]
                $spare setDoNotTouch 0
                return $spare
            }
        }
    }
    error "no spare $stem left in cluster $cluster"
}

# Move an input pin to another net, and count both nets as touched
set touched {}
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Make a spare gate drive a new net from the given input nets
proc spare_gate {cluster stem output inputs} {
    global block touched
    set gate [take_spare $cluster $stem]
    set net [odb::dbNet_create $block $output]
    [$gate findITerm Y] connect $net
    dict set touched $output 1
    foreach {pin source} $inputs {
        move_pin $gate $pin $source
    }
    puts "meco: [$gate getName] drives $output"
    return $net
}

# Find the ungated leaf net of a clock nearest to an instance: a net of the clock's own tree that
# drives registers and is reached from the clock port through buffers alone. Leaves that drive
# clock gates alone stand earlier in the tree, so a register there would lead its neighbours.
proc nearest_leaf {clock inst} {
    global block
    lassign [$inst getLocation] x y
    set best ""
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
            continue
        }
        set driver NULL
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
                incr registers
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || !$registers} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no leaf net of $clock"
    }
    set net [lindex $best 1]
    if {[clock_source $net] ne $clock} {
        error "leaf net [$net getName] is not reached from $clock through buffers alone"
    }
    return $net
}

# Follow a clock net back through buffers to its port, or give the gate that stops the trace
proc clock_source {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Hang a spare flip-flop on the nearest leaf of its clock; its data input is joined later
proc spare_flop {cluster clock output} {
    global block touched
    set flop [take_spare $cluster SDFHx1]
    set leaf [nearest_leaf $clock $flop]
    move_pin $flop CLK $leaf
    set net [odb::dbNet_create $block $output]
    [$flop findITerm QN] connect $net
    dict set touched $output 1
    puts "meco: [$flop getName] on [$leaf getName], output $output"
    return $flop
}

# Register port: clear write, decoded as the commit is, with port_wdata[1] in place of port_wdata[0].
# The commit decode is one NOR gate of the CONTROL write terms and port_wdata[0]'s inverted output.
set wdata0 [pin_net [register_inst {u_regs.port_wdata[0]}] QN]
set wdata1 [pin_net [register_inst {u_regs.port_wdata[1]}] QN]
set commit_gate ""
foreach iterm [$wdata0 getITerms] {
    if {[$iterm isInputSignal] && [string match NOR5* [[[$iterm getInst] getMaster] getName]]} {
        set commit_gate [$iterm getInst]
        set wdata0_pin [[$iterm getMTerm] getName]
    }
}
if {$commit_gate eq ""} {
    error "no NOR5 gate of the commit decode on [$wdata0 getName]"
}
set write_terms {}
foreach pin {A B C D E} {
    if {$pin ne $wdata0_pin} {
        lappend write_terms [pin_net $commit_gate $pin]
    }
}
puts "meco: commit decode [$commit_gate getName], CONTROL write terms [lmap net $write_terms {$net getName}]"
lassign $write_terms term_a term_b term_c term_d
set terms_ab [spare_gate regs NOR2x1 eco_control_terms_ab [list A $term_a B $term_b]]
set terms_cd [spare_gate regs NOR2x1 eco_control_terms_cd [list A $term_c B $term_d]]
set terms_any [spare_gate regs NAND2x1 eco_control_terms_any [list A $terms_ab B $terms_cd]]
set clear_write [spare_gate regs NOR2x1 eco_clear_write [list A $terms_any B $wdata1]]

# Register port: the toggle, inverted on each clear write and cleared by the register port's reset.
# The flip-flops have an inverting output only, so each output net carries its register's
# complement, and an inverter restores the value at each next stage.
set reg_reset [pin_net [register_inst {u_sync_reg_reset.sync_second}] QN]
set toggle [spare_flop regs clk_reg eco_clear_toggle_n]
set toggle_n [pin_net $toggle QN]
set toggle_flip [spare_gate regs XOR2x1 eco_clear_toggle_flip [list A $toggle_n B $clear_write]]
set toggle_next [spare_gate regs NOR2x1 eco_clear_toggle_next [list A $reg_reset B $toggle_flip]]
move_pin $toggle D $toggle_next

# Core: the two synchronizer stages and the edge detector, which has no reset
set first [spare_flop control clk_core eco_clear_seen_first_n]
set second [spare_flop control clk_core eco_clear_seen_n]
set last [spare_flop regs clk_core eco_clear_last_n]
move_pin $first D [spare_gate control INVx1 eco_clear_toggle_core [list A $toggle_n]]
move_pin $second D [spare_gate control INVx1 eco_clear_seen_first [list A [pin_net $first QN]]]
move_pin $last D [spare_gate control INVx1 eco_clear_seen [list A [pin_net $second QN]]]

# Core: the counters' reset term, reset | clear, where a clear is a change at the detector while
# neither reset is seen. With the core reset in the term, reset | (change & !register reset) is
# the same function.
set core_reset [pin_net [register_inst {u_sync_core_reset.sync_second}] QN]
set reg_reset_core [pin_net [register_inst {u_sync_reg_reset_to_core.sync_second}] QN]
set reg_reset_core_n [spare_gate control INVx1 eco_reg_reset_core_n [list A $reg_reset_core]]
set change [spare_gate control XOR2x1 eco_clear_change [list A [pin_net $second QN] B [pin_net $last QN]]]
set term_inputs [list A1 $core_reset A2 $core_reset B1 $change B2 $reg_reset_core_n]
set clear_term [spare_gate control AO22x1 eco_counter_clear $term_inputs]
set clear_term_n [spare_gate control AOI22x1 eco_counter_clear_n $term_inputs]

# Find the core reset's buffer tree, each net with its polarity
set tree [dict create [$core_reset getName] 1]
set queue [list $core_reset]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        set master [[$gate getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind] || [is_spare $gate]} {
            continue
        }
        set output [pin_net $gate Y]
        if {[dict exists $tree [$output getName]]} {
            continue
        }
        set polarity [dict get $tree [$net getName]]
        dict set tree [$output getName] [expr {$kind eq "INV" ? -$polarity : $polarity}]
        lappend queue $output
    }
}

# Find the counters' next-state logic: the gates between their data inputs and the reset tree,
# the other registers and the ports
set counters {}
foreach inst [$block getInsts] {
    if {[regexp {^u_control\.(beams|sideband_errors|discarded_beats)\[\d+\]\$} [plain_name $inst]]} {
        lappend counters $inst
    }
}
if {[llength $counters] != 32} {
    error "[llength $counters] counter registers, not 32"
}
set cone {}
set reset_pins {}
set queue [lmap flop $counters {pin_net $flop D}]
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || [dict exists $tree [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
        continue
    }
    dict set cone [$driver getName] $driver
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input [$iterm getNet]
        if {[dict exists $tree [$input getName]]} {
            lappend reset_pins [list $driver [[$iterm getMTerm] getName] $input]
        } else {
            lappend queue $input
        }
    }
}

# Every gate that takes the reset must feed the counters alone, or the new term would reach
# other registers
set counter_names [lmap flop $counters {$flop getName}]
foreach entry $reset_pins {
    set gate [lindex $entry 0]
    foreach iterm [[pin_net $gate Y] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![dict exists $cone $load] && $load ni $counter_names} {
            error "[$gate getName] takes the core reset and also drives $load"
        }
    }
}

# Rewire the reset inputs of the counters' logic to the new term of the same polarity. A tree net
# that reaches the counters alone is rewired once, at the input of the gate that drives it.
set by_net {}
foreach entry $reset_pins {
    dict lappend by_net [[lindex $entry 2] getName] $entry
}
set rewired 0
dict for {net_name entries} $by_net {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads == [llength $entries] && $driver ne "NULL" && [$driver findITerm A] ne "NULL" &&
        [dict exists $tree [[pin_net $driver A] getName]]} {
        set polarity [dict get $tree [[pin_net $driver A] getName]]
        move_pin $driver A [expr {$polarity > 0 ? $clear_term : $clear_term_n}]
        puts "meco: [$driver getName] drives $net_name to the counters alone, its input rewired"
        incr rewired
        continue
    }
    set polarity [dict get $tree $net_name]
    foreach entry $entries {
        lassign $entry gate pin
        move_pin $gate $pin [expr {$polarity > 0 ? $clear_term : $clear_term_n}]
        incr rewired
    }
    puts "meco: [llength $entries] of $loads loads of $net_name rewired"
}
puts "meco: [llength $reset_pins] reset inputs of the counters' logic, [dict size $cone] gates, $rewired pins rewired"

# Stitch the new flip-flops into scan chains by metal: the toggle into the clk_reg chain and the
# core's three into clk_core chains, each run after a flip-flop of its own leaf. The detector
# hangs on another leaf than the synchronizer, so it goes into the chain on its own.
proc read_chains {path} {
    set chains {}
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) clock (\S+)} $line -> index clock]} {
            dict set chains $index [list $clock {}]
        } elseif {[string trim $line] ne ""} {
            lassign [dict get $chains $index] clock flops
            dict set chains $index [list $clock [concat $flops [list [string trim $line]]]]
        }
    }
    close $channel
    return $chains
}

proc stitch_after {chains_var clock flops} {
    upvar $chains_var chains
    global block

    # Take a direct link between two flip-flops, preferably both on the new ones' clock leaf unless
    # that stands over 50 um further away, since a link between leaves carries their skew into the
    # shift mode's hold, and a link with hold buffers would leave them driving nothing
    set leaf_penalty [ord::microns_to_dbu 50]
    set leaf [pin_net [lindex $flops 0] CLK]
    lassign [[lindex $flops 0] getLocation] x y
    set best ""
    dict for {index entry} $chains {
        lassign $entry chain_clock names
        if {$chain_clock ne $clock} {
            continue
        }
        for {set i 0} {$i < [llength $names] - 1} {incr i} {
            set inst [$block findInst [lindex $names $i]]
            set following [$block findInst [lindex $names [expr {$i + 1}]]]
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {[pin_net $inst CLK] ne $leaf || [pin_net $following CLK] ne $leaf} {
                set distance [expr {$distance + $leaf_penalty}]
            }
            if {[pin_net $following SI] ne [pin_net $inst QN]} {
                continue
            }
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $i]
            }
        }
    }
    if {$best eq ""} {
        error "no $clock chain to stitch [[lindex $flops 0] getName] into"
    }
    lassign $best distance index position
    lassign [dict get $chains $index] chain_clock names
    set previous [$block findInst [lindex $names $position]]
    set next [$block findInst [lindex $names [expr {$position + 1}]]]
    set link [pin_net $previous QN]
    foreach flop $flops {
        move_pin $flop SI $link
        move_pin $flop SE [pin_net $previous SE]
        set link [pin_net $flop QN]
    }
    move_pin $next SI $link
    set names [linsert $names [expr {$position + 1}] {*}[lmap flop $flops {$flop getName}]]
    dict set chains $index [list $chain_clock $names]
    puts "meco: [lmap flop $flops {$flop getName}] stitched into chain $index after [$previous getName]"
}

set chains [read_chains $::env(CTS_DIR)/scan_chains.txt]
stitch_after chains clk_reg [list $toggle]
stitch_after chains clk_core [list $first $second]
stitch_after chains clk_core [list $last]
set channel [open $meco_dir/scan_chains.txt w]
dict for {index entry} [lsort -integer -stride 2 -index 0 $chains] {
    lassign $entry clock names
    puts $channel "chain $index clock $clock length [llength $names] inverting [expr {[llength $names] % 2}]"
    foreach name $names {
        puts $channel "  $name"
    }
}
close $channel

# Scan outputs: the RTL holds scan_out at 0, while the stitched layout drives each from the last
# flip-flop of its chain, which has no reset and is unknown after a reset. A spare AO22 on the path
# to each output buffer passes the chain only while scan_en is 1 (A1 the chain, A2 the enable, B1
# and B2 tied low), so that in the functional mode every scan output is 0 as in the RTL. Each gate
# comes from a grid cluster with one left, since the clusters at the register block and the control
# unit are kept for changes there, and takes the enable from the nearest flip-flop's scan enable net.
set clusters {}
set channel [open $::env(FLOORPLAN_DIR)/spares.txt r]
foreach line [split [read $channel] \n] {
    if {[regexp "^${flow_spare_prefix}(r\\d+c\\d+)_0_TIELO\\S* \\S+ (\\d+) (\\d+)" $line -> cluster x y]} {
        dict set clusters $cluster [list $x $y]
    }
}
close $channel
if {[dict size $clusters] == 0} {
    error "no grid clusters in $::env(FLOORPLAN_DIR)/spares.txt"
}
set enables {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
        lappend enables [list {*}[$inst getLocation] $net]
    }
}
proc nearest_enable {gate} {
    global enables
    lassign [$gate getLocation] x y
    set best ""
    foreach entry $enables {
        lassign $entry enable_x enable_y net
        set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}
set gated 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port_net [$block findNet "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
        error "no net scan_out\[$chain\]"
    }
    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by an output buffer"
    }
    # Walk back from the output buffer through buffers and inverters that drive this path alone,
    # and gate at the input of the one nearest the chain whose path to the port does not invert,
    # so that the strong buffers that the repair put on the long wire to the south edge still
    # drive it and the gate drives a short net
    set sink $buffer
    set cell $buffer
    set inversions 0
    while 1 {
        set net [pin_net $cell A]
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1 || $driver eq "NULL" || [is_spare $driver] ||
            ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            break
        }
        set cell $driver
        if {$kind eq "INV"} {
            incr inversions
        }
        if {$inversions % 2 == 0} {
            set sink $cell
        }
    }
    set source [pin_net $sink A]
    set driver NULL
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "[$source getName] has no driver"
    }

    # Take the grid cluster that adds the least wire between the driver and the gated input
    lassign [$driver getLocation] driver_x driver_y
    lassign [$sink getLocation] sink_x sink_y
    set by_distance {}
    dict for {cluster position} $clusters {
        lassign $position cluster_x cluster_y
        lappend by_distance [list [expr {abs($cluster_x - $driver_x) + abs($cluster_y - $driver_y) +
            abs($cluster_x - $sink_x) + abs($cluster_y - $sink_y)}] $cluster]
    }
    set gate ""
    foreach entry [lsort -integer -index 0 $by_distance] {
        if {![catch {take_spare [lindex $entry 1] AO22x1} spare]} {
            set gate $spare
            break
        }
    }
    if {$gate eq ""} {
        error "no spare AO22x1 left for scan_out\[$chain\]"
    }
    set output [odb::dbNet_create $block eco_scan_out_gate_$chain]
    [$gate findITerm Y] connect $output
    dict set touched [$output getName] 1
    move_pin $gate A1 $source
    move_pin $gate A2 [nearest_enable $gate]
    move_pin $sink A $output
    puts "meco: [$gate getName] gates scan_out\[$chain\] at [$sink getName]/A ([$source getName] from [$driver getName]) with [[nearest_enable $gate] getName]"
    incr gated
}
puts "meco: $gated scan outputs gated by the scan enable"

# Stop if a cell was added or removed, or the outline or pins changed
if {[standard_cells $block] ne $cells_before} {
    error "a standard cell was added, removed, moved or resized"
}
set outline_after [[$block getDieArea] ll]-[[$block getDieArea] ur]
if {$outline_after ne $outline_before || [pin_shapes $block] ne $pins_before} {
    error "the outline or the pins changed"
}

# Take the wires off the touched nets, and hand the layout to the router with their list
set wired 0
foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
set channel [open $meco_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $meco_dir/spares_used.txt w]
foreach name [lsort $used] {
    puts $channel "$name [[[$block findInst $name] getMaster] getName]"
}
close $channel
spare_census $block $::env(FLOORPLAN_DIR)/spares.txt meco_connect $used
write_def $meco_dir/connected.def
puts "meco: [llength $used] spares used, [dict size $touched] nets touched, $wired of them unwired for routing"
puts "meco: done"
