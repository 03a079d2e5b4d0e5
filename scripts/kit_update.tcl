# Kit update files

# Usage: tclsh scripts/kit_update.tcl DONT_USE_FILE SET_RC_FILE RULES_FILE OUT_DIR
# Writes OUT_DIR/banned_cells.txt, one banned master a line with its class,
# OUT_DIR/wire_rc.tcl, the kit's wire parasitics with the update's capacitance, and
# OUT_DIR/rcx_patterns.rules, the kit's extraction rules with the same capacitance.
if {[llength $argv] != 4} {
    puts stderr "usage: kit_update.tcl DONT_USE_FILE SET_RC_FILE RULES_FILE OUT_DIR"
    exit 2
}
lassign $argv dont_use_file set_rc_file rules_file out_dir
file mkdir $out_dir

# Take the banned classes from the dont-use list
set banned {}
set channel [open $dont_use_file r]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] cell classes
    set found {}
    foreach class [split $classes ,] {
        if {$class in {xp33_xp67 slvt_and_or_5_inputs}} {
            lappend found $class
        }
    }
    if {$cell ne "" && [llength $found]} {
        dict set banned $cell [join $found ,]
    }
}
close $channel
set totals [dict create xp33_xp67 0 slvt_and_or_5_inputs 0]
dict for {cell classes} $banned {
    foreach class [split $classes ,] {
        dict incr totals $class
    }
}
dict for {class total} $totals {
    if {$total == 0} {
        puts stderr "kit_update: no $class master in $dont_use_file"
        exit 1
    }
}

# Write the banned list
set channel [open $out_dir/banned_cells.txt w]
foreach cell [lsort [dict keys $banned]] {
    puts $channel "$cell\t[dict get $banned $cell]"
}
close $channel
puts "kit_update: [dict get $totals xp33_xp67] xp33/xp67 and [dict get $totals slvt_and_or_5_inputs] SLVT AND-OR/OR-AND masters banned"

# Scale the capacitance of each routing layer
set factors {M1 1.10 M2 1.10 M3 1.10 M4 1.06 M5 1.06 M6 1.06 M7 1.06}
set channel [open $set_rc_file r]
set lines [split [read $channel] \n]
close $channel
set commands {}
set scaled {}
foreach line $lines {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc\s} $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
        set layer_index [lsearch -exact $words -layer]
        if {$layer_index >= 0} {
            set layer [lindex $words [expr {$layer_index + 1}]]
            if {![dict exists $factors $layer]} {
                puts stderr "kit_update: no capacitance factor for layer $layer"
                exit 1
            }
            set factor [dict get $factors $layer]
            dict set scaled $layer $factor
        } else {
            # Raise the default signal and clock estimates by the larger factor, because they stand
            # for wires on every layer and most short nets run on M1 to M3
            set factor 1.10
            dict set scaled [lindex $words 1] $factor
        }
        set value [lindex $words [expr {$index + 1}]]
        lset words [expr {$index + 1}] [format %.6E [expr {$value * $factor}]]
    }
    lappend commands [join $words]
}
foreach layer [dict keys $factors] {
    if {![dict exists $scaled $layer]} {
        puts stderr "kit_update: $set_rc_file gives no capacitance for $layer"
        exit 1
    }
}

# Write the parasitics as commands
set channel [open $out_dir/wire_rc.tcl w]
puts $channel "# Wire parasitics of the kit update, from [file tail $set_rc_file]"
puts $channel [join $commands \n]
close $channel
dict for {layer factor} $scaled {
    puts "kit_update: $layer capacitance x$factor"
}
puts "kit_update: [llength $commands] commands written to $out_dir/wire_rc.tcl"

# Scale the coupling and fringe columns of the extraction rules by the layer of the wire.
# Rows of the resistance tables stay as they are.
set channel [open $rules_file r]
set lines [split [read $channel] \n]
close $channel
set factor 1.0
set section ""
set rows 0
set rules {}
foreach line $lines {
    if {[regexp {^Metal\s+([0-9]+)\s+(\S+)} $line -> number section]} {
        set factor 1.0
        if {[dict exists $factors M$number]} {
            set factor [dict get $factors M$number]
        }
    } elseif {$section ne "RESOVER" && $factor != 1.0 &&
              [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> distance coupling fringe resistance] &&
              [string is double -strict $coupling] && [string is double -strict $fringe]} {
        set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
        incr rows
    }
    lappend rules $line
}
if {$rows == 0} {
    puts stderr "kit_update: no capacitance row found in $rules_file"
    exit 1
}
set channel [open $out_dir/rcx_patterns.rules w]
puts -nonewline $channel [join $rules \n]
close $channel
puts "kit_update: $rows capacitance rows of M1 to M7 scaled in $out_dir/rcx_patterns.rules"
