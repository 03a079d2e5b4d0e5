# Dont-use list from the installed kit

# Usage: tclsh scripts/dont_use.tcl PLATFORM_CONFIG OUT_FILE LIBERTY...
# Writes one line per barred cell: name, tab, class.
if {[llength $argv] < 3} {
    puts stderr "usage: dont_use.tcl PLATFORM_CONFIG OUT_FILE LIBERTY..."
    exit 2
}
set config_file [lindex $argv 0]
set out_file [lindex $argv 1]
set liberty_files [lrange $argv 2 end]

# Read a Liberty file, packed or plain
proc read_liberty_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

# Collect name, input count, outputs and sequential kind of every cell
proc scan_cells {text} {
    set cells {}
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i}]] first
        lassign [lindex $starts [expr {2 * $i + 1}]] name_first name_last
        set name [string range $text $name_first $name_last]
        if {$i + 1 < $count} {
            set last [lindex [lindex $starts [expr {2 * $i + 2}]] 0]
        } else {
            set last [string length $text]
        }
        set body [string range $text $first $last]
        set inputs 0
        set outputs {}
        foreach {match pin direction} [regexp -all -inline {\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?} $body] {
            if {$direction eq "input"} {
                incr inputs
            } elseif {$direction eq "output"} {
                lappend outputs $pin
            }
        }
        set kind logic
        if {[regexp {\n\s*ff\s*\(} $body]} {
            set kind flop
        } elseif {[regexp {\n\s*latch\s*\(} $body]} {
            set kind latch
        } elseif {[regexp {clock_gating_integrated_cell} $body]} {
            set kind clock_gate
        }
        set edge rise
        if {[regexp {clocked_on\s*:\s*"\s*!} $body]} {
            set edge fall
        }
        set async [regexp {\n\s*(clear|preset)\s*:} $body]
        set scan [regexp {\n\s*next_state\s*:[^;]*SE} $body]
        dict set cells $name [dict create inputs $inputs outputs [lsort $outputs] kind $kind edge $edge async $async scan $scan]
    }
    return $cells
}

# Read every library
set cells {}
foreach path $liberty_files {
    puts "dont_use: reading [file tail $path]"
    set cells [dict merge $cells [scan_cells [read_liberty_text $path]]]
}
if {[dict size $cells] == 0} {
    puts stderr "dont_use: no cells found in the libraries"
    exit 1
}

# Read the platform's own bars
set channel [open $config_file r]
set config [read $channel]
close $channel
set platform_patterns {}
foreach {match words} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $config] {
    lappend platform_patterns {*}$words
}
if {![llength $platform_patterns]} {
    puts stderr "dont_use: no DONT_USE_CELLS in $config_file"
    exit 1
}

# Replace the platform's blanket xp bar by the exact xp33 and xp67 class.
# The xp5 and xp25 cells stay legal through the kit update.
set replaced {*xp*_ASAP7*}
if {$replaced ni $platform_patterns} {
    puts stderr "dont_use: the platform no longer bars $replaced; review this script"
    exit 1
}
set platform_patterns [lsearch -all -inline -exact -not $platform_patterns $replaced]

# Find the scan flip-flops and their output and clock signatures
set scan_signatures {}
dict for {name info} $cells {
    if {[dict get $info kind] eq "flop" && [dict get $info scan]} {
        dict set scan_signatures [list [dict get $info edge] [dict get $info outputs]] 1
    }
}
if {![dict size $scan_signatures]} {
    puts stderr "dont_use: no scan flip-flops found"
    exit 1
}

# Classify every cell
set barred {}
dict for {name info} $cells {
    set classes {}
    if {[regexp {xp(33|67)_} $name]} {
        lappend classes xp33_xp67
    }
    if {[string match *_SL $name] && [regexp {^(AOI?|OAI?)[0-9]|^[AO][0-9]+[AO][0-9]} $name] && [dict get $info inputs] >= 5} {
        lappend classes slvt_and_or_5_inputs
    }
    set kind [dict get $info kind]
    if {$kind eq "latch" || ($kind eq "flop" && ![dict get $info scan] &&
        ([dict get $info async] || ![dict exists $scan_signatures [list [dict get $info edge] [dict get $info outputs]]]))} {
        lappend classes no_scan_twin
    }
    foreach pattern $platform_patterns {
        if {[string match $pattern $name]} {
            lappend classes "platform:$pattern"
        }
    }
    if {[llength $classes]} {
        dict set barred $name [join $classes ,]
    }
}

# Write the list and a summary by class
set channel [open $out_file w]
foreach name [lsort [dict keys $barred]] {
    puts $channel "$name\t[dict get $barred $name]"
}
close $channel
set totals {}
dict for {name classes} $barred {
    foreach class [split $classes ,] {
        dict incr totals $class
    }
}
dict for {class total} $totals {
    puts [format "dont_use: %-28s %4d cells" $class $total]
}
puts "dont_use: [dict size $barred] of [dict size $cells] cells barred, written to $out_file"
