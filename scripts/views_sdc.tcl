# Hand-off constraints

lassign $argv mode_sdc corner arrivals_path layout output
set mode_name [file tail $mode_sdc]
puts "views_sdc: $mode_name at $corner"

# Read the reference arrivals that the layout session measured
set arrivals {}
set channel [open $arrivals_path]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] clock pin early late
    if {$late eq ""} {
        error "$arrivals_path: unparsed line: $line"
    }
    dict set arrivals $clock [list $pin $early $late]
}
close $channel
if {![dict size $arrivals]} {
    error "$arrivals_path lists no clock"
}

# Wrap a comment at 100 columns
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 100} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

# Read a constraints file with the file that it sources from its own folder in place of the
# source line and its label, and without that file's title
proc read_constraints {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set result {}
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            set included [read_constraints [file join [file dirname $path] $name]]
            if {![string match "#*" [lindex $included 0]] || [lindex $included 1] ne ""} {
                error "$name does not begin with a title and a blank line"
            }
            while {[string match "#*" [lindex $result end]]} {
                set result [lrange $result 0 end-1]
            }
            lappend result {*}[lrange $included 2 end]
            lappend ::sources [file join [file dirname $path] $name]
        } else {
            lappend result $line
        }
    }
    return $result
}
set sources [list $mode_sdc]
set lines [read_constraints $mode_sdc]

# Rewrite a port delay that counts from a reference register into one that counts from the clock
# edge: add the late arrival to a maximum input delay and the early arrival to a minimum, and
# subtract them at an output
proc restate {kind variable limit value target} {
    set clock [dict get $::references $variable]
    set arrival [expr {$limit eq "max" ? "\$${clock}_late" : "\$${clock}_early"}]
    set sign [expr {$kind eq "input" ? "+" : "-"}]
    if {[regexp {^\[expr \{(.+)\}\]$} $value -> inner]} {
        set value $inner
    } elseif {![string is double -strict $value]} {
        error "$::mode_name: unparsed delay value $value"
    }
    if {$value == 0} {
        set delay [expr {$sign eq "+" ? $arrival : "\[expr \{-$arrival\}\]"}]
    } else {
        set delay "\[expr \{$value $sign $arrival\}\]"
    }
    return "set_${kind}_delay -clock $clock -$limit $delay $target"
}

# Write the arrivals that stand in for the sign-off procedure
proc arrival_block {} {
    set block {}
    set names [lsort [dict keys $::arrivals]]
    set driver [expr {$::driver eq "" ? "" : ", with the clock pins driven by $::driver"}]
    lappend block {*}[comment "Each budget below counts from the clock edge instead, with the arrival of the\
        register nearest the mean added: the late arrival to a maximum input delay, the early one to a\
        minimum, and both subtracted at an output. The arrivals were measured at $::corner on\
        $::layout$driver, at these registers:"]
    foreach clock $names {
        lappend block "# $clock: [lindex [dict get $::arrivals $clock] 0]"
    }
    foreach clock $names {
        lassign [dict get $::arrivals $clock] pin early late
        lappend block [format "set %s_early %.1f" $clock $early]
        lappend block [format "set %s_late %.1f" $clock $late]
    }
    return $block
}

# Copy the constraints as the views read them: without the input driver, which the top brings,
# with the layout flow's own switches unset, and with numbers for the reference arrivals
set references {}
set restated 0
set driver ""
set result {}
set comments {}
set block ""
set pattern {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\M}
set dropped 0
foreach line $lines {
    if {$block ne ""} {
        if {$line eq "\}"} {
            set block ""
        } elseif {$block eq "keep"} {
            lappend result [regsub {^    } $line ""]
        } else {
            regexp {set_driving_cell -lib_cell (\S+)} $line -> driver
            if {[regexp $pattern $line]} {
                incr dropped
            }
        }
        continue
    }
    if {$line eq "if \{\[info exists ::views_abstract\]\} \{"} {
        set result [lrange $result 0 end-[llength $comments]]
        set block keep
        set comments {}
        continue
    }
    if {[regexp {^if \{!\[info exists ::(\w+)\]\} \{$} $line -> switch]} {
        set first [lsearch -glob $comments "*$switch*"]
        if {$first >= 0} {
            set result [lrange $result 0 end-[expr {[llength $comments] - $first}]]
        }
        if {$switch eq "views_without_driver"} {
            lappend result "# Leave the inputs undriven, since the top drives them with its own cells"
            set block drop
        } elseif {$switch eq "views_abstract"} {
            lappend result "# Leave scan_en free at the view's arcs, since the view has no inner pins"
            set block drop
        } else {
            set block keep
        }
        set comments {}
        continue
    }
    if {[string match "#*" $line]} {
        lappend comments $line
    } else {
        set comments {}
    }
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        lappend result {*}[arrival_block]
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        if {![dict exists $arrivals $clock]} {
            error "$arrivals_path has no arrival of $clock"
        }
        dict set references $variable $clock
        continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\[expr \{[^{}]+\}\]|\S+) (.+)$} $line -> indent kind variable limit value target]} {
        if {![dict exists $references $variable]} {
            error "$mode_name: $variable names no reference register: $line"
        }
        lappend result "$indent[restate $kind $variable $limit $value $target]"
        incr restated
        continue
    }
    lappend result $line
}

# Refuse anything that still needs the sign-off procedure or names a library
set text [join $result "\n"]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built set_driving_cell} {
    if {[string first $word $text] >= 0} {
        error "$mode_name: the hand-off constraints still contain $word"
    }
}
foreach variable [dict keys $references] {
    if {[regexp "\\\$$variable\\M" $text]} {
        error "$mode_name: the hand-off constraints still use \$$variable"
    }
}

# Check that every timing exception outside a dropped block is kept, with its written reason on the
# line above
set exceptions 0
set previous ""
foreach line $result {
    if {[regexp $pattern $line]} {
        if {![string match "#*" [string trim $previous]]} {
            error "$mode_name: an exception lost its reason: $line"
        }
        incr exceptions
    }
    set previous $line
}
if {$exceptions + $dropped != [llength [lsearch -all -regexp $lines $pattern]]} {
    error "$mode_name: [llength [lsearch -all -regexp $lines $pattern]] exceptions in the constraints, $exceptions kept and $dropped left out with their block"
}

# Write the file with its title and origin
set title [regsub {^# } [lindex $result 0] ""]
set channel [open $output w]
puts $channel "# $title at $corner, for the top level"
puts $channel [join [comment "Generated by make views ([info script]) from [join $sources { and }], with\
    the reference arrivals of $layout at $corner. Change the constraints, not this file."] "\n"]
puts $channel [join [lrange $result 1 end] "\n"]
close $channel
dict for {clock values} $arrivals {
    lassign $values pin early late
    puts [format "views_sdc: %s %s reference arrival early %.1f ps, late %.1f ps, at %s" $corner $clock $early $late $pin]
}
puts "views_sdc: wrote $output, $restated port delays restated, $exceptions exceptions kept with their reasons"
