# Banned cells and SLVT share of a netlist

# Usage: tclsh scripts/cell_census.tcl DONT_USE_FILE NETLIST
# Fails when the netlist places a cell that the kit update bans, when the SLVT share
# is over 28% of the standard cells, or when nothing could be read.
if {[llength $argv] != 2} {
    puts stderr "usage: cell_census.tcl DONT_USE_FILE NETLIST"
    exit 2
}
lassign $argv dont_use_file netlist_file

# Read the banned masters, by the classes of the kit update
set banned [dict create]
set channel [open $dont_use_file r]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] cell classes
    if {$cell eq ""} {
        continue
    }
    foreach class [split $classes ,] {
        if {$class in {xp33_xp67 slvt_and_or_5_inputs}} {
            dict set banned $cell $class
        }
    }
}
close $channel
if {[dict size $banned] == 0} {
    puts "census: FAIL, no banned master found in $dont_use_file"
    exit 1
}

# Count the instances of each master
set channel [open $netlist_file r]
set text [read $channel]
close $channel
set counts [dict create]
set spares 0
set spare_slvt 0
foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(} $text] {
    dict incr counts $master
    if {[string match spare_* $name]} {
        incr spares
        if {[string match *_SL $master]} {
            incr spare_slvt
        }
    }
}
set total 0
set slvt 0
dict for {master count} $counts {
    incr total $count
    if {[string match *_SL $master]} {
        incr slvt $count
    }
}
if {$total == 0} {
    puts "census: FAIL, no standard cell read from $netlist_file"
    exit 1
}

# Report banned instances by class
set failed 0
set found [dict create xp33_xp67 0 slvt_and_or_5_inputs 0]
dict for {master count} $counts {
    if {[dict exists $banned $master]} {
        dict incr found [dict get $banned $master] $count
        puts "census: banned $master x $count"
        set failed 1
    }
}
puts "census: $total standard cells, banned xp33/xp67 [dict get $found xp33_xp67], banned SLVT AND-OR/OR-AND [dict get $found slvt_and_or_5_inputs]"

# Check the SLVT share of the design's cells, the spares aside, since they are LVT and RVT and
# would lower it
set design_cells [expr {$total - $spares}]
set share [expr {100.0 * ($slvt - $spare_slvt) / $design_cells}]
puts [format "census: SLVT %d of %d design cells, %.1f%% (at most 28%%); %d spare cells, %.1f%% with them" \
    [expr {$slvt - $spare_slvt}] $design_cells $share $spares [expr {100.0 * $slvt / $total}]]
if {$share > 28.0} {
    set failed 1
}
if {$failed} {
    puts "census: FAIL"
    exit 1
}
puts "census: PASS"
