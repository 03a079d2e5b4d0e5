# Base-layer digest of a DEF

package require sha256

set usage "usage: base_digest.tcl write DEF DIGEST \[-list LIST\] \[-note TEXT\]...
       base_digest.tcl check DEF DIGEST \[-list LIST\]"

proc fail {message} {
    puts "base_digest: FAIL, $message"
    exit 1
}

# List every component as name, master, orientation and origin, sorted
proc component_list {def_path} {
    if {![file readable $def_path]} {
        fail "cannot read $def_path"
    }
    puts "base_digest: reading the components of $def_path"
    set channel [open $def_path r]
    fconfigure $channel -buffersize 1048576
    set declared -1
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
            break
        }
    }
    if {$declared < 0} {
        close $channel
        fail "$def_path has no COMPONENTS section"
    }
    set components {}
    set statement ""
    set ended 0
    while {[gets $channel line] >= 0} {
        if {$line eq "END COMPONENTS"} {
            set ended 1
            break
        }
        append statement " " $line
        if {![regexp {;\s*$} $line]} {
            continue
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            close $channel
            fail "component not understood: [string trim $statement]"
        }
        if {[regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $statement -> x y orientation]} {
            lappend components "$name $master $orientation $x $y"
        } elseif {[regexp {\+\s+UNPLACED} $statement]} {
            lappend components "$name $master unplaced"
        } else {
            close $channel
            fail "component $name has no placement"
        }
        set statement ""
    }
    close $channel
    if {!$ended} {
        fail "the COMPONENTS section of $def_path has no end"
    }
    if {[llength $components] != $declared} {
        fail "$def_path declares $declared components and lists [llength $components]"
    }
    puts "base_digest: [llength $components] components read"
    return [lsort $components]
}

proc list_hash {components} {
    puts "base_digest: hashing the sorted list"
    return [sha2::sha256 -hex -- "[join $components \n]\n"]
}

proc read_digest {path} {
    if {![file readable $path]} {
        fail "cannot read the digest $path"
    }
    set digest [dict create notes {}]
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^components ([0-9]+)$} $line -> count]} {
            dict set digest components $count
        } elseif {[regexp {^sha256 ([0-9a-f]{64})$} $line -> hash]} {
            dict set digest sha256 $hash
        } elseif {[regexp {^note (.*)$} $line -> note]} {
            dict lappend digest notes $note
        }
    }
    close $channel
    if {![dict exists $digest components] || ![dict exists $digest sha256]} {
        fail "the digest $path has no components or sha256 line"
    }
    return $digest
}

# Find the first component, by name, that differs between two sorted lists
proc first_difference {reference components} {
    set expected [dict create]
    foreach line $reference {
        dict set expected [lindex [split $line] 0] $line
    }
    set found [dict create]
    foreach line $components {
        dict set found [lindex [split $line] 0] $line
    }
    foreach name [lsort [dict keys [dict merge $expected $found]]] {
        set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : "none"}]
        set have [expr {[dict exists $found $name] ? [dict get $found $name] : "none"}]
        if {$want ne $have} {
            return "component $name: reference '$want', DEF '$have'"
        }
    }
    return ""
}

# Options
set command [lindex $argv 0]
if {$command ni {write check} || [llength $argv] < 3} {
    puts stderr $usage
    exit 2
}
lassign [lrange $argv 1 2] def_path digest_path
set list_path ""
set notes {}
foreach {option value} [lrange $argv 3 end] {
    switch -- $option {
        -list {
            set list_path $value
        }
        -note {
            if {$command ne "write"} {
                puts stderr $usage
                exit 2
            }
            lappend notes $value
        }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
if {[llength [lrange $argv 3 end]] % 2} {
    puts stderr $usage
    exit 2
}

set components [component_list $def_path]
set hash [list_hash $components]

switch -- $command {
    write {
        # Write the digest, and the list beside it where asked
        set channel [open $digest_path w]
        puts $channel "components [llength $components]"
        puts $channel "sha256 $hash"
        foreach note $notes {
            puts $channel "note $note"
        }
        close $channel
        if {$list_path ne ""} {
            set channel [open $list_path w]
            puts $channel [join $components \n]
            close $channel
            puts "base_digest: list written to $list_path"
        }
        puts "base_digest: [llength $components] components, sha256 $hash, written to $digest_path"
    }
    check {
        # Compare with the digest, and name the first difference where the list is at hand
        set digest [read_digest $digest_path]
        foreach note [dict get $digest notes] {
            puts "base_digest: reference $note"
        }
        if {[llength $components] == [dict get $digest components] && $hash eq [dict get $digest sha256]} {
            puts "base_digest: PASS, [llength $components] components, sha256 $hash as in $digest_path"
            exit 0
        }
        puts "base_digest: reference [dict get $digest components] components, sha256 [dict get $digest sha256]"
        puts "base_digest: DEF [llength $components] components, sha256 $hash"
        if {$list_path ne "" && [file readable $list_path]} {
            set channel [open $list_path r]
            set reference [split [string trimright [read $channel] \n] \n]
            close $channel
            if {[list_hash $reference] ne [dict get $digest sha256]} {
                fail "the base layers differ from $digest_path, and $list_path is not the list of that digest"
            }
            fail "the base layers differ from $digest_path, first at [first_difference $reference $components]"
        }
        fail "the base layers differ from $digest_path"
    }
}
