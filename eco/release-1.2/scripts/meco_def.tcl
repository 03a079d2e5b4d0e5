# Metal-only ECO DEF edits

set usage "usage: meco_def.tcl strip DEF NET_LIST OUT_DEF
       meco_def.tcl hold DEF NET_LIST TECH_LEF SCRATCH_DEF
       meco_def.tcl splice DEF NET_LIST ROUTED_DEF OUT_DEF
       meco_def.tcl compare DEF NET_LIST OUT_DEF"

proc fail {message} {
    puts "meco_def: FAIL, $message"
    exit 1
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    fconfigure $channel -buffersize 1048576
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    return $lines
}

proc write_lines {path chunks} {
    set channel [open $path.new w]
    fconfigure $channel -buffersize 1048576 -translation lf
    foreach chunk $chunks {
        if {[llength $chunk]} {
            puts $channel [join $chunk \n]
        }
    }
    close $channel
    file rename -force $path.new $path
}

# Find the first and last line of a section, or -1 -1 where the DEF has none
proc section {lines name} {
    set first [lsearch -regexp $lines "^$name \[0-9\]+ ;"]
    if {$first < 0} {
        return {-1 -1}
    }
    set last [lsearch -exact -start $first $lines "END $name"]
    if {$last < 0} {
        fail "section $name has no end"
    }
    return [list $first $last]
}

# Net names match with or without the DEF's escapes
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc read_net_list {path} {
    set names [dict create]
    foreach line [read_lines $path] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            dict set names [plain_name $name] 0
        }
    }
    if {![dict size $names]} {
        fail "$path lists no net"
    }
    return $names
}

# Split the lines of a NETS or SPECIALNETS section into statements: name, first line, line
# after the header, line after the statement
proc statements {lines first last} {
    set found {}
    set index [expr {$first + 1}]
    while {$index < $last} {
        set line [lindex $lines $index]
        if {![regexp {^\s*- (\S+)} $line -> name]} {
            fail "line [expr {$index + 1}] starts no net: $line"
        }
        set start $index
        set wiring -1
        while {1} {
            if {$wiring < 0 && [regexp {^\s*(\+ ROUTED|\+ FIXED|\+ COVER|\+ RECT|\+ POLYGON|\+ VIA|NEW) } $line]} {
                set wiring $index
            }
            if {[regexp {;\s*$} $line]} {
                break
            }
            incr index
            if {$index >= $last} {
                fail "net $name has no end"
            }
            set line [lindex $lines $index]
        }
        incr index
        if {$wiring < 0} {
            set wiring $index
        }
        lappend found [list $name $start $wiring $index]
    }
    return $found
}

# Take the connections of a header as a sorted list
proc connections {header} {
    return [lsort [regexp -all -inline {\( \S+ \S+ \)} $header]]
}

# Check the list against the NETS section, and find each listed net's statement
proc listed_statements {lines nets_range names path} {
    set listed [dict create]
    foreach statement [statements $lines {*}$nets_range] {
        set name [plain_name [lindex $statement 0]]
        if {[dict exists $names $name]} {
            dict set listed $name $statement
        }
    }
    dict for {name count} $names {
        if {![dict exists $listed $name]} {
            fail "net $name of the list is not in the NETS of $path"
        }
    }
    return $listed
}

# Read from the technology LEF, in DEF units, each routing layer's default width and the
# spacing that its table asks by wire width, and each fixed via's metal rectangles
proc tech_rules {tech_lef units} {
    set widths [dict create]
    set spacings [dict create]
    set vias [dict create]
    set layer ""
    set via ""
    set via_layer ""
    set routing 0
    set table 0
    foreach line [read_lines $tech_lef] {
        set line [regsub {#.*$} $line {}]
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set routing 0
            set table 0
        } elseif {[regexp -nocase {^\s*VIA\s+(\S+)(\s+DEFAULT)?\s*$} $line -> name]} {
            set via $name
            set via_layer ""
        } elseif {$via ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set via_layer $name
        } elseif {$via ne "" && $via_layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> left bottom right top]} {
            dict lappend vias $via [list $via_layer {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $units)}}]]
        } elseif {$via ne "" && [regexp "^\\s*END\\s+$via\\s*\$" $line]} {
            set via ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
            set routing 1
        } elseif {$routing && [regexp {^\s*SPACINGTABLE\s*$} $line]} {
            set table 1
        } elseif {$routing && $table && [regexp {^\s*WIDTH\s+([0-9.]+)\s+([0-9.]+)} $line -> width spacing]} {
            dict lappend spacings $layer [list [expr {round($width * $units)}] [expr {round($spacing * $units)}]]
            if {[string match *\;* $line]} {
                set table 0
            }
        } elseif {$routing && !$table && ![dict exists $widths $layer] && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
            dict set widths $layer [expr {round($width * $units)}]
        } elseif {$routing && !$table && ![dict exists $spacings $layer] && [regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> spacing]} {
            dict set spacings $layer [list [list 0 [expr {round($spacing * $units)}]]]
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    if {![dict size $widths]} {
        fail "no routing layer width in $tech_lef"
    }
    return [dict create widths $widths spacings $spacings vias $vias]
}

# Find the spacing that a layer's table asks next to a shape of the given width
proc table_spacing {rules layer width} {
    set spacing 0
    if {[dict exists $rules spacings $layer]} {
        foreach row [dict get $rules spacings $layer] {
            lassign $row row_width row_spacing
            if {$row_width == 0 || $width > $row_width} {
                set spacing $row_spacing
            }
        }
    }
    return $spacing
}

# Ring a shape of a net under a non-default rule with guard strips, as wide as the rule's spacing
# exceeds what the layer's table asks, so that the router keeps the rule's spacing from it
proc guard_ring {rules rule_spacings rule layer left bottom right top} {
    if {![dict exists $rule_spacings $rule $layer]} {
        return {}
    }
    set width [expr {min($right - $left, $top - $bottom)}]
    set guard [expr {[dict get $rule_spacings $rule $layer] - [table_spacing $rules $layer $width]}]
    if {$guard <= 0} {
        return {}
    }
    set outer_left [expr {$left - $guard}]
    set outer_bottom [expr {$bottom - $guard}]
    set outer_right [expr {$right + $guard}]
    set outer_top [expr {$top + $guard}]
    return [list \
        "+ RECT $layer ( $outer_left $outer_bottom ) ( $outer_right $bottom )" \
        "+ RECT $layer ( $outer_left $top ) ( $outer_right $outer_top )" \
        "+ RECT $layer ( $outer_left $bottom ) ( $left $top )" \
        "+ RECT $layer ( $right $bottom ) ( $outer_right $top )"]
}

# Read the layer widths and spacings of each non-default rule
proc rule_layers {lines} {
    set widths [dict create]
    set spacings [dict create]
    lassign [section $lines NONDEFAULTRULES] first last
    if {$first >= 0} {
        set rule ""
        foreach line [lrange $lines $first $last] {
            if {[regexp {^\s*- (\S+)} $line -> name]} {
                set rule $name
            } elseif {[regexp {\+ LAYER (\S+) WIDTH ([0-9]+)(?: SPACING ([0-9]+))?} $line -> layer width spacing]} {
                dict set widths $rule $layer $width
                if {$spacing ne ""} {
                    dict set spacings $rule $layer $spacing
                }
            }
        }
    }
    return [list $widths $spacings]
}

# Split a line of regular wiring into its layer, taper flag, first point and extension, and
# what follows the point: a second point, a rectangle about it or a via
proc point_words {name line words} {
    if {[lindex $words 0] ne "("} {
        fail "net $name has wiring that is not understood: $line"
    }
    set close [lsearch -exact $words ")"]
    if {$close < 3 || $close > 4} {
        fail "net $name has wiring that is not understood: $line"
    }
    lassign [lrange $words 1 [expr {$close - 1}]] x y ext
    foreach value [list $x $y $ext] {
        if {$value ne "*" && $value ne "" && ![string is integer -strict $value]} {
            fail "net $name has wiring that is not understood: $line"
        }
    }
    return [list $x $y $ext [lrange $words [expr {$close + 1}] end]]
}

proc wiring_words {name line} {
    set words [string map {; {}} $line]
    if {[lindex $words 0] eq "NEW"} {
        set words [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "+" && [lindex $words 1] eq "ROUTED"} {
        set words [lrange $words 2 end]
    } else {
        fail "net $name has wiring that is not understood: $line"
    }
    set layer [lindex $words 0]
    set taper [expr {[lindex $words 1] eq "TAPER"}]
    lassign [point_words $name $line [lrange $words [expr {1 + $taper}] end]] x y ext rest
    if {$x eq "*" || $y eq "*"} {
        fail "net $name has wiring that is not understood: $line"
    }
    if {[lindex $rest 0] eq "("} {
        lassign [point_words $name $line $rest] x2 y2 ext2 tail
        if {[llength $tail]} {
            fail "net $name has a path of more than two points: $line"
        }
        return [list $layer $taper $x $y $ext path [list $x2 $y2 $ext2]]
    }
    if {[lindex $rest 0] eq "RECT" && [llength $rest] == 7 && [lindex $rest 1] eq "(" && [lindex $rest 6] eq ")"} {
        set box [lrange $rest 2 5]
        foreach value $box {
            if {![string is integer -strict $value]} {
                fail "net $name has wiring that is not understood: $line"
            }
        }
        return [list $layer $taper $x $y $ext rect $box]
    }
    if {[llength $rest] == 1} {
        return [list $layer $taper $x $y $ext via [lindex $rest 0]]
    }
    fail "net $name has wiring that is not understood: $line"
}

# Rewrite a regular net's statement as a special net, each wire as a rectangle of its own
# width and extension and each via at its point, and return it with the guard strips of the
# shapes that a non-default rule spaces
proc special_statement {lines statement rules rule_widths rule_spacings} {
    lassign $statement name start wiring end
    set header [join [lrange $lines $start [expr {$wiring - 1}]] \n]
    set rule ""
    regexp {\+ NONDEFAULTRULE (\S+)} $header -> rule
    regsub { \+ NONDEFAULTRULE \S+} $header {} header
    if {[regexp {\+ (ROUTED|FIXED|COVER|NOSHIELD|SOURCE|WEIGHT|PATTERN|ESTCAP|SHIELDNET|VPIN|SUBNET|XTALK|FREQUENCY|ORIGINAL|PROPERTY)} $header -> key]} {
        fail "net $name carries + $key, which the special net cannot keep"
    }
    regsub {\s*;\s*$} $header {} header
    set rects {}
    set vias {}
    set guards {}
    foreach line [lrange $lines $wiring [expr {$end - 1}]] {
        lassign [wiring_words $name $line] layer taper x1 y1 ext1 kind rest
        set ruled [expr {!$taper && $rule ne ""}]
        if {$ruled && [dict exists $rule_widths $rule $layer]} {
            set width [dict get $rule_widths $rule $layer]
        } elseif {[dict exists $rules widths $layer]} {
            set width [dict get $rules widths $layer]
        } else {
            fail "net $name is wired on $layer, which has no width"
        }
        set half [expr {$width / 2}]
        set shapes {}
        switch -- $kind {
            path {
                lassign $rest x2 y2 ext2
                if {$x2 eq "*"} {
                    set x2 $x1
                }
                if {$y2 eq "*"} {
                    set y2 $y1
                }
                if {$ext1 eq ""} {
                    set ext1 $half
                }
                if {$ext2 eq ""} {
                    set ext2 $half
                }
                if {$x1 > $x2 || $y1 > $y2} {
                    lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
                }
                if {$y1 == $y2 && $x1 != $x2} {
                    set shape [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
                } elseif {$x1 == $x2 && $y1 != $y2} {
                    set shape [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
                } else {
                    fail "net $name has a wire that is neither horizontal nor vertical: $line"
                }
                lappend rects $shape
                lappend shapes $shape
            }
            rect {
                lassign $rest left bottom right top
                set shape [list $layer [expr {$x1 + $left}] [expr {$y1 + $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
                lappend rects $shape
                lappend shapes $shape
            }
            via {
                set via $rest
                lappend vias "$layer 0 ( $x1 $y1 ) $via"
                if {$ruled && [dict exists $rule_spacings $rule]} {
                    if {![dict exists $rules vias $via]} {
                        fail "net $name under rule $rule uses via $via, whose shape the technology LEF does not give"
                    }
                    foreach metal [dict get $rules vias $via] {
                        lassign $metal via_layer left bottom right top
                        lappend shapes [list $via_layer [expr {$x1 + $left}] [expr {$y1 + $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
                    }
                }
            }
        }
        if {$ruled} {
            foreach shape $shapes {
                lappend guards {*}[guard_ring $rules $rule_spacings $rule {*}$shape]
            }
        }
    }
    set result [list $header]
    foreach rect $rects {
        lassign $rect layer left bottom right top
        lappend result "      + RECT $layer ( $left $bottom ) ( $right $top )"
    }
    if {[llength $vias]} {
        lappend result "      + ROUTED [lindex $vias 0]"
        foreach via [lrange $vias 1 end] {
            lappend result "      NEW $via"
        }
    }
    lset result end "[lindex $result end] ;"
    return [list $result $guards]
}

# Parse the via definitions of a DEF by name
proc via_definitions {lines} {
    set definitions [dict create]
    lassign [section $lines VIAS] first last
    if {$first < 0} {
        return $definitions
    }
    set name ""
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
        if {[regexp {^\s*- (\S+)} $line -> via]} {
            set name $via
            dict set definitions $name {}
        }
        dict lappend definitions $name $line
    }
    return $definitions
}

# Compare a DEF with its original outside the listed nets' statements and the new vias, and
# return the count of statements compared
proc compare_held {original_lines out_lines names} {
    lassign [section $original_lines NETS] nets_first nets_last
    lassign [section $out_lines NETS] out_first out_last
    lassign [section $original_lines VIAS] vias_first vias_last
    lassign [section $out_lines VIAS] out_vias_first out_vias_last
    if {$nets_first < 0 || $out_first < 0} {
        fail "a DEF to compare has no NETS"
    }

    # Lines ahead of the nets, the via section apart
    set before [lrange $original_lines 0 [expr {$nets_first - 1}]]
    set out_before [lrange $out_lines 0 [expr {$out_first - 1}]]
    if {$vias_first >= 0} {
        set original_vias [via_definitions $original_lines]
        set out_vias [via_definitions $out_lines]
        dict for {via definition} $original_vias {
            if {![dict exists $out_vias $via] || [dict get $out_vias $via] ne $definition} {
                fail "via $via changed"
            }
        }
        set before [lreplace $before $vias_first $vias_last]
        set out_before [lreplace $out_before $out_vias_first $out_vias_last]
    }
    if {$before ne $out_before} {
        for {set index 0} {$index < [llength $before]} {incr index} {
            if {[lindex $before $index] ne [lindex $out_before $index]} {
                break
            }
        }
        fail "the sections ahead of NETS differ, first at: [string range [lindex $before $index] 0 120]"
    }

    # Every net statement but the listed nets', and the lines after the nets
    set original_statements [statements $original_lines $nets_first $nets_last]
    set out_statements [statements $out_lines $out_first $out_last]
    if {[llength $original_statements] != [llength $out_statements]} {
        fail "the NETS count changed from [llength $original_statements] to [llength $out_statements]"
    }
    set compared 0
    foreach original $original_statements out $out_statements {
        lassign $original name start wiring end
        lassign $out out_name out_start out_wiring out_end
        if {$name ne $out_name} {
            fail "net $out_name stands where $name stood"
        }
        if {[dict exists $names [plain_name $name]]} {
            if {[connections [join [lrange $original_lines $start [expr {$wiring - 1}]]]] ne
                [connections [join [lrange $out_lines $out_start [expr {$out_wiring - 1}]]]]} {
                fail "the connections of listed net $name changed"
            }
            continue
        }
        if {[lrange $original_lines $start [expr {$end - 1}]] ne [lrange $out_lines $out_start [expr {$out_end - 1}]]} {
            fail "the wiring of net $name changed"
        }
        incr compared
    }
    if {[lrange $original_lines $nets_last end] ne [lrange $out_lines $out_last end]} {
        fail "the lines after NETS differ"
    }
    return $compared
}

set command [lindex $argv 0]
set arguments [lrange $argv 1 end]
set started [clock milliseconds]
proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

switch -- $command {
    strip {
        if {[llength $arguments] != 3} {
            puts stderr $usage
            exit 2
        }
        lassign $arguments def_path list_path out_path

        # Take the wiring off the listed nets
        set names [read_net_list $list_path]
        puts "meco_def: reading $def_path"
        set lines [read_lines $def_path]
        set nets_range [section $lines NETS]
        set listed [listed_statements $lines $nets_range $names $def_path]
        set removed 0
        foreach statement [lsort -integer -decreasing -index 1 [dict values $listed]] {
            lassign $statement name start wiring end
            if {$wiring < $end} {
                set header [lrange $lines $start [expr {$wiring - 1}]]
                lset header end "[lindex $header end] ;"
                incr removed [expr {$end - $wiring}]
                set lines [lreplace $lines $start [expr {$end - 1}] {*}$header]
            }
        }
        write_lines $out_path [list $lines]
        puts "meco_def: [dict size $listed] nets stripped of $removed wiring lines into $out_path ([elapsed])"
    }
    hold {
        if {[llength $arguments] != 4} {
            puts stderr $usage
            exit 2
        }
        lassign $arguments def_path list_path tech_lef scratch_path

        # Read the DEF, its units and rules, and the layer widths
        set names [read_net_list $list_path]
        puts "meco_def: reading $def_path"
        set lines [read_lines $def_path]
        set units 0
        regexp {UNITS DISTANCE MICRONS ([0-9]+)} [lindex $lines [lsearch -glob $lines {UNITS DISTANCE MICRONS *}]] -> units
        if {!$units} {
            fail "$def_path gives no UNITS DISTANCE MICRONS"
        }
        set rules [tech_rules $tech_lef $units]
        lassign [rule_layers $lines] rule_widths rule_spacings
        lassign [section $lines SPECIALNETS] special_first special_last
        set nets_range [section $lines NETS]
        lassign $nets_range nets_first nets_last
        if {$special_first < 0 || $nets_first < 0 || $special_last > $nets_first} {
            fail "$def_path needs SPECIALNETS ahead of NETS"
        }
        set listed [listed_statements $lines $nets_range $names $def_path]
        dict for {name statement} $listed {
            lassign $statement name start wiring end
            if {$wiring < $end} {
                fail "listed net $name is wired already"
            }
        }

        # Hold every net off the list as a special net with its own wires, and keep the listed
        # nets, unrouted, as the only regular nets
        set special {}
        set regular {}
        set guards {}
        set held 0
        foreach statement [statements $lines $nets_first $nets_last] {
            lassign $statement name start wiring end
            if {[dict exists $names [plain_name $name]]} {
                lappend regular {*}[lrange $lines $start [expr {$end - 1}]]
            } else {
                lassign [special_statement $lines $statement $rules $rule_widths $rule_spacings] held_lines held_guards
                lappend special {*}$held_lines
                lappend guards {*}$held_guards
                incr held
            }
        }
        regexp {^SPECIALNETS ([0-9]+) ;} [lindex $lines $special_first] -> special_count
        set added $held

        # Put the guard strips on a net of their own, which no pin joins. A special net carries no
        # rule, so without them the router keeps only the layer's spacing from a clock trunk.
        if {[llength $guards]} {
            if {[lsearch -regexp [lrange $lines $special_first $nets_last] {^\s*- meco_rule_guard\s}] >= 0} {
                fail "$def_path has a net named meco_rule_guard already"
            }
            lappend special "    - meco_rule_guard + USE SIGNAL"
            foreach guard $guards {
                lappend special "      $guard"
            }
            lset special end "[lindex $special end] ;"
            incr added
            puts "meco_def: [llength $guards] guard strips keep the non-default rules' spacing"
        }
        write_lines $scratch_path [list \
            [lrange $lines 0 [expr {$special_first - 1}]] \
            [list "SPECIALNETS [expr {$special_count + $added}] ;"] \
            [lrange $lines [expr {$special_first + 1}] [expr {$special_last - 1}]] \
            $special \
            [lrange $lines $special_last [expr {$nets_first - 1}]] \
            [list "NETS [dict size $listed] ;"] \
            $regular \
            [lrange $lines $nets_last end]]
        puts "meco_def: $held nets held as special nets and [dict size $listed] nets left to route in $scratch_path ([elapsed])"
    }
    splice {
        if {[llength $arguments] != 4} {
            puts stderr $usage
            exit 2
        }
        lassign $arguments def_path list_path routed_path out_path

        # Take the listed nets' wiring from the routed DEF
        set names [read_net_list $list_path]
        puts "meco_def: reading $def_path and $routed_path"
        set lines [read_lines $def_path]
        set routed_lines [read_lines $routed_path]
        set nets_range [section $lines NETS]
        set listed [listed_statements $lines $nets_range $names $def_path]
        set routed [listed_statements $routed_lines [section $routed_lines NETS] $names $routed_path]
        set wiring_lines 0
        set used_vias [dict create]
        set patches [dict create]
        dict for {name statement} $listed {
            lassign $statement name start wiring end
            lassign [dict get $routed $name] routed_name routed_start routed_wiring routed_end
            if {$wiring < $end} {
                fail "listed net $name is wired already in $def_path"
            }
            if {$routed_wiring >= $routed_end} {
                fail "net $name has no wiring in $routed_path"
            }
            set header [lrange $lines $start [expr {$wiring - 1}]]
            if {[connections [join $header]] ne [connections [join [lrange $routed_lines $routed_start [expr {$routed_wiring - 1}]]]]} {
                fail "the router changed the connections of net $name"
            }
            set wires [lrange $routed_lines $routed_wiring [expr {$routed_end - 1}]]
            foreach line $wires {
                if {[regexp {\)\s+([^\s()*;]+)\s*;?\s*$} $line -> via] && $via ne "RECT"} {
                    dict set used_vias $via 1
                }
            }
            regsub {\s*;\s*$} [lindex $header end] {} last_header
            lset header end $last_header
            dict set patches $start [list $end [concat $header $wires]]
            incr wiring_lines [llength $wires]
        }

        # Add the vias that the routed DEF defines and the original lacks
        set original_vias [via_definitions $lines]
        set routed_vias [via_definitions $routed_lines]
        set new_vias {}
        foreach via [dict keys $used_vias] {
            if {[dict exists $routed_vias $via]} {
                if {![dict exists $original_vias $via]} {
                    lappend new_vias {*}[dict get $routed_vias $via]
                } elseif {[dict get $original_vias $via] ne [dict get $routed_vias $via]} {
                    fail "via $via differs between $def_path and $routed_path"
                }
            }
        }

        # Write the original with the new wiring, from the last net up, so that line numbers hold
        set out_lines $lines
        foreach start [lsort -integer -decreasing [dict keys $patches]] {
            lassign [dict get $patches $start] end statement
            set out_lines [lreplace $out_lines $start [expr {$end - 1}] {*}$statement]
        }
        if {[llength $new_vias]} {
            lassign [section $out_lines VIAS] vias_first vias_last
            if {$vias_first < 0} {
                fail "$def_path has no VIAS for the router's [llength $new_vias] via lines"
            }
            regexp {^VIAS ([0-9]+) ;} [lindex $out_lines $vias_first] -> via_count
            set added [llength [lsearch -all -regexp $new_vias {^\s*- }]]
            set out_lines [lreplace $out_lines $vias_last $vias_last {*}$new_vias "END VIAS"]
            lset out_lines $vias_first "VIAS [expr {$via_count + $added}] ;"
            puts "meco_def: $added vias of the router added"
        }
        write_lines $out_path [list $out_lines]
        puts "meco_def: [dict size $patches] nets spliced with $wiring_lines wiring lines into $out_path ([elapsed])"

        # Check the written DEF against the original
        set compared [compare_held $lines [read_lines $out_path] $names]
        puts "meco_def: $compared other nets byte for byte as in $def_path ([elapsed])"
    }
    compare {
        if {[llength $arguments] != 3} {
            puts stderr $usage
            exit 2
        }
        lassign $arguments def_path list_path out_path

        # Check that only the listed nets' wiring differs
        set names [read_net_list $list_path]
        puts "meco_def: comparing $out_path with $def_path"
        set compared [compare_held [read_lines $def_path] [read_lines $out_path] $names]
        puts "meco_def: $compared other nets byte for byte as in $def_path ([elapsed])"
    }
    default {
        puts stderr $usage
        exit 2
    }
}
