# Timing view check

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_SIDE)
set work $::env(VIEWS_WORK)
set top $::env(TOP)
if {$side ni {flat abstract}} {
    error "unknown side $side"
}
set label "$corner $mode"
set tables $work/${side}_${mode}_$corner
puts "views_timing: $label $side session"

# Name the interface of a port
proc interface {name} {
    foreach {pattern label} {in_* ingress out_* egress trk_prior_* tracker_in trk_report_* tracker_out
        reg_* register scan_* scan rst_* reset clk_* clock} {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    return other
}

# Find the worst slack of the paths from an input or to an output, or none where no path is timed
proc port_slack {port direction side} {
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $ends $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [format "%.2f" [get_property [lindex $paths 0] slack]]
}

# Find the late clock-to-output at an output port, from the clock edge at the clock port
proc clock_to_output {port} {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [format "%.2f" [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
}

# Write every signal port's worst setup and hold slack, and each output's clock-to-output
proc write_ports {path} {
    set channel [open $path w]
    puts $channel "# port direction interface setup_ps hold_ps clock_to_output_ps"
    set count 0
    foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
        lassign $port name object
        set kind [interface $name]
        if {$kind eq "clock"} {
            continue
        }
        set direction [get_property $object direction]
        if {$direction in {power ground}} {
            continue
        }
        set output [expr {$direction eq "output" ? [clock_to_output $object] : "-"}]
        puts $channel [join [list $name $direction $kind [port_slack $object $direction max] [port_slack $object $direction min] $output] "\t"]
        incr count
    }
    close $channel
    return $count
}

# Time the flat layout of the block with its parasitics
if {$side eq "flat"} {
    set_thread_count $::env(THREADS)
    foreach liberty $::env(VIEWS_LIBS) {
        read_liberty $liberty
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(VIEWS_DEF)
    read_spef $::env(VIEWS_SPEF)
    puts "views_timing: $label flat read $::env(VIEWS_DEF) and $::env(VIEWS_SPEF)"

    # Read the mode's own constraints with the port budgets on the built tree
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODE_SDC)
    set_propagated_clock [all_clocks]
    puts "views_timing: $label flat read $::env(VIEWS_MODE_SDC)"

    # Record the early and late clock arrival at each reference register
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set channel [open ${tables}_references.txt w]
    foreach {key pin} [array get ::clock_arrival::chosen] {
        lassign [split $key ,] clock name
        set arrivals {}
        foreach edge_side {min max} {
            set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $edge_side]
            set times [lmap {edge time} $found {expr {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise" ? $time : [continue]}}]
            if {[llength $times] != 1} {
                error "no single $edge_side arrival of $clock at $name: $found"
            }
            lappend arrivals [format "%.3f" [expr {1e12 * [lindex $times 0]}]]
        }
        puts $channel [join [list $clock $name {*}$arrivals] "\t"]
        puts [format "views_timing: %s flat %s mean register arrival at %s, early %.1f ps, late %.1f ps" $label $clock $name {*}$arrivals]
    }
    close $channel
}

# Time the timing view alone, in a wrapper that brings every pin out
if {$side eq "abstract"} {
    set liberty $::env(VIEWS_LIB)
    if {[info exists ::env(VIEWS_FAULT)] && $::env(VIEWS_FAULT) ne ""} {
        set faulty $work/abstract_fault/[file tail $liberty]
        file mkdir [file dirname $faulty]
        exec sed -f $::env(VIEWS_FAULT) $liberty > $faulty
        set liberty $faulty
        puts "views_timing: $label applied the fault of $::env(VIEWS_FAULT)"
    }
    read_liberty $liberty

    # Read the driver cell, which stands in for the top's own
    foreach driver $::env(VIEWS_DRIVER_LIBS) {
        read_liberty $driver
    }

    # Find the pins and buses of the view
    set directions {}
    set channel [open $liberty]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set pending $pin
        } elseif {[info exists pending] && [regexp {^\s*direction : (\w+)} $line -> direction]} {
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $pending -> base index
            if {$index eq ""} {
                dict set directions $base [list $direction -1]
            } else {
                set width [expr {[dict exists $directions $base] ? max([lindex [dict get $directions $base] 1], $index) : $index}]
                dict set directions $base [list $direction $width]
            }
            unset pending
        }
    }
    close $channel
    if {![dict size $directions]} {
        error "no pins found in $liberty"
    }

    # Write and link the wrapper
    set wrapper $work/abstract_${mode}_${corner}_top.v
    set channel [open $wrapper w]
    puts $channel "module views_top ([join [dict keys $directions] {, }]);"
    dict for {name kind} $directions {
        lassign $kind direction high
        puts $channel "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
    }
    puts $channel "  $top block ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design views_top
    puts "views_timing: $label abstract linked [file tail $liberty] with [dict size $directions] pins and buses"

    # Read the hand-off constraints as a top would, without the sign-off command's procedure
    read_sdc $::env(VIEWS_SDC)
    if {[info commands at_mean_arrival] ne ""} {
        error "$::env(VIEWS_SDC) loaded the sign-off command's procedure"
    }
    puts "views_timing: $label abstract read [file tail $::env(VIEWS_SDC)]"

    # Drive every input as the constraints' driver did in the flat timing
    set_driving_cell -lib_cell $::env(VIEWS_DRIVER_CELL) -pin Y [all_inputs]
    set_propagated_clock [all_clocks]

    # Show the hand-off's reference arrivals beside those of the flat timing
    set references {}
    set channel [open $work/flat_${mode}_${corner}_references.txt]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] clock name early late
        dict set references $clock [list $early $late]
    }
    close $channel
    foreach clock [lsort [dict keys $references]] {
        if {![info exists ::${clock}_early] || ![info exists ::${clock}_late]} {
            error "$::env(VIEWS_SDC) gives no reference arrival of $clock"
        }
        puts [format "views_timing: %s abstract %s arrivals early %.1f ps, late %.1f ps (flat layout %.1f ps, %.1f ps)" $label \
            $clock [set ::${clock}_early] [set ::${clock}_late] {*}[dict get $references $clock]]
    }
}

# Write every port's slack
puts [format "views_timing: %s %s setup WNS %.2f ps, hold WNS %.2f ps" $label $side \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set count [write_ports ${tables}_ports.tsv]
puts "views_timing: $label $side wrote $count ports to ${tables}_ports.tsv"
