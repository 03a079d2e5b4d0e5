# Timing view against the flat layout

lassign $argv corner mode work setup_tolerance hold_tolerance tracker_gap view_only_ports
set label "$corner $mode"
set failures 0

# Read the port table of one side
proc read_ports {path} {
    if {![file exists $path]} {
        error "$path missing"
    }
    set ports {}
    set channel [open $path]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 6} {
            error "$path line $line_number unparsed: $line"
        }
        lassign $fields name direction kind setup hold output
        dict set ports $name [list $direction $kind $setup $hold $output]
    }
    close $channel
    if {![dict size $ports]} {
        error "$path lists no port"
    }
    return $ports
}

set flat [read_ports $work/flat_${mode}_${corner}_ports.tsv]
set abstract [read_ports $work/abstract_${mode}_${corner}_ports.tsv]

# Compare each port's setup and hold slack, and keep the largest difference of each interface
set missing {}
set largest {}
set untimed 0
set view_alone 0
set compared 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $abstract]]]] {
    if {![dict exists $flat $name] || ![dict exists $abstract $name]} {
        lappend missing "$name [expr {[dict exists $flat $name] ? "not in the view" : "not in the layout"}]"
        continue
    }
    lassign [dict get $flat $name] direction kind
    foreach check {setup hold} index {2 3} {
        set flat_slack [lindex [dict get $flat $name] $index]
        set view_slack [lindex [dict get $abstract $name] $index]
        if {$flat_slack eq "none" && $view_slack eq "none"} {
            incr untimed
            continue
        }
        # A port that the view times and the layout does not may be allowed by name
        if {$flat_slack eq "none" && $view_only_ports ne "" && [string match $view_only_ports $name]} {
            incr view_alone
            continue
        }
        if {$flat_slack eq "none" || $view_slack eq "none"} {
            lappend missing "$name $check path [expr {$flat_slack eq "none" ? "only in the view" : "only in the layout"}]"
            continue
        }
        incr compared
        set difference [expr {$view_slack - $flat_slack}]
        if {![dict exists $largest $kind $check] || abs($difference) > abs([lindex [dict get $largest $kind $check] 0])} {
            dict set largest $kind $check [list $difference $name $flat_slack $view_slack]
        }
    }
}

# Find the latest register arrival of the flat timing
set insertion 0.0
set channel [open $work/flat_${mode}_${corner}_references.txt]
while {[gets $channel line] >= 0} {
    set insertion [expr {max($insertion, [lindex [split $line "\t"] 3])}]
}
close $channel

# Print the largest difference of each interface. The resets are bounded inside the block without
# the clock latency, which a view can't hold: its arc takes the capture register's insertion as
# credit, so the view may show more slack than the layout, by up to the insertion.
set worst 0.0
foreach kind {ingress egress tracker_in tracker_out register scan reset other} {
    foreach check {setup hold} {
        if {![dict exists $largest $kind $check]} {
            continue
        }
        lassign [dict get $largest $kind $check] difference name flat_slack view_slack
        set tolerance [expr {$check eq "setup" ? $setup_tolerance : $hold_tolerance}]
        if {$kind eq "reset"} {
            set ok [expr {$difference >= -$tolerance && $difference <= $insertion + $tolerance}]
            puts [format "views_timing: %s %s %s largest difference %+.1f ps at %s, layout %.1f ps, view %.1f ps, the view's credit of clock insertion (at most %.1f ps)%s" \
                $label $kind $check $difference $name $flat_slack $view_slack $insertion [expr {$ok ? "" : " FAIL"}]]
            if {!$ok} {
                incr failures
            }
            continue
        }
        set ok [expr {abs($difference) <= $tolerance}]
        puts [format "views_timing: %s %s %s largest difference %+.1f ps at %s, layout %.1f ps, view %.1f ps%s" \
            $label $kind $check $difference $name $flat_slack $view_slack [expr {$ok ? "" : ", over $tolerance ps FAIL"}]]
        if {!$ok} {
            incr failures
        }
        set worst [expr {max($worst, abs($difference))}]
    }
}
# Fail on an interface that neither side timed
foreach {kind checks} {ingress {setup hold} egress {setup hold} tracker_in {setup hold} tracker_out {setup hold}
    register {setup hold} scan {setup hold} reset setup} {
    foreach check $checks {
        if {![dict exists $largest $kind $check]} {
            puts "views_timing: $label $kind $check FAIL (no port path timed on both sides)"
            incr failures
        }
    }
}
foreach entry $missing {
    puts "views_timing: $label missing $entry FAIL"
    incr failures
}
if {$view_alone} {
    puts "views_timing: $label $view_alone port paths timed by the view alone, left out in this mode"
}
puts [format "views_timing: %s compare %s (%d slacks compared, largest difference %.1f ps against %s ps of setup and %s ps of hold, %d untimed on both sides, %d port paths missing)" \
    $label [expr {$failures ? "FAIL" : "ok"}] $compared $worst $setup_tolerance $hold_tolerance $untimed [llength $missing]]

# Check that the tracker outputs leave on the early branch, well ahead of the egress outputs
foreach {side ports} [list layout $flat view $abstract] {
    set tracker {}
    set egress {}
    dict for {name fields} $ports {
        set output [lindex $fields 4]
        if {$output in {- none}} {
            continue
        }
        if {[string match trk_report_* $name]} {
            lappend tracker $output
        } elseif {[string match out_* $name]} {
            lappend egress $output
        }
    }
    if {![llength $tracker] || ![llength $egress]} {
        puts "views_timing: $label $side tracker FAIL (no clock-to-output of trk_report_* or out_*)"
        incr failures
        continue
    }
    set tracker_late [tcl::mathfunc::max {*}$tracker]
    set egress_early [tcl::mathfunc::min {*}$egress]
    set ok [expr {$egress_early - $tracker_late >= $tracker_gap}]
    puts [format "views_timing: %s %s tracker %s (clock-to-output of trk_report_* %.1f to %.1f ps, out_* %.1f to %.1f ps, %.1f ps apart, at least %s ps needed)" \
        $label $side [expr {$ok ? "ok" : "FAIL"}] [tcl::mathfunc::min {*}$tracker] $tracker_late $egress_early \
        [tcl::mathfunc::max {*}$egress] [expr {$egress_early - $tracker_late}] $tracker_gap]
    if {!$ok} {
        incr failures
    }
}

if {$failures} {
    puts "views_timing: $label FAIL, $failures items"
    exit 1
}
puts "views_timing: $label PASS"
