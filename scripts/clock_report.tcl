# Clock tree report

# Sections that every corner of the mode must report
set corners {SS TT FF}
set sections {insertion port_skew sram_offset tracker_offset slew}
set mode $::env(CLOCK_REPORT_MODE)
set out_dir $::env(CLOCK_REPORT_DIR)

# Report each section, and count the failures
set failures 0
set reported {}
proc section {name corner ok detail} {
    global failures reported mode
    dict set reported $corner $name 1
    puts [format "clock_report: %s %s %s %s (%s)" $mode $corner $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

# Kit views at each corner, the routed layout and its parasitics
define_corners {*}$corners
foreach corner $corners {
    foreach liberty $::env(CLOCK_REPORT_LIBS_$corner) {
        read_liberty -corner $corner $liberty
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CLOCK_REPORT_DEF)
set block [ord::get_db_block]

# Apply a known fault, to show that the report finds it
if {[info exists ::env(CLOCK_REPORT_FAULT)] && $::env(CLOCK_REPORT_FAULT) ne ""} {
    puts "clock_report: applying the fault of $::env(CLOCK_REPORT_FAULT)"
    source $::env(CLOCK_REPORT_FAULT)
}
read_spef $::env(CLOCK_REPORT_SPEF)

# Record the clock-path slew limit that the constraints set, if they set one
set clock_slew_limit ""
rename set_max_transition set_max_transition_of_sdc
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set ::clock_slew_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    set_max_transition_of_sdc {*}$args
}

# Constraints of the mode, with the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

if {$clock_slew_limit eq ""} {
    puts "clock_report: $mode sets no clock-path slew limit"
} else {
    puts "clock_report: $mode limits the clock-path slew to $clock_slew_limit ps"
}

# Find the port registers of each clock, the tracker port registers and the SRAMs
source $::env(FLOW_DIR)/clock_branches.tcl
set core_ports [concat [registers_of_ports {in_ out_}] [registers_of_ports {trk_} INPUT]]
set reg_ports [registers_of_ports {reg_}]
set tracker_insts [registers_of_ports {trk_} OUTPUT]
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_insts $inst
    }
}
set macro_clock_pins [lmap inst $sram_insts {get_full_name [get_pins [$inst getName]/clk]}]
puts "clock_report: $mode [llength $core_ports] clk_core and [llength $reg_ports] clk_reg port registers, [llength $tracker_insts] tracker port registers, [llength $sram_insts] SRAMs"

# Collect the pins of the clock network: ports, buffers, gates and clock pins
set clock_pins [get_ports {clk_core clk_reg}]
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
puts "clock_report: $mode [llength $clock_pins] pins in the clock network"

foreach corner $corners {
    # Insertion, as the mean register arrival, and the port registers' spread around it
    foreach {clock registers} [list clk_core $core_ports clk_reg $reg_ports] {
        if {[catch {
            set mean [mean_clock_arrival $clock $corner]
            lassign [arrival_spread $registers CLK $corner] port_mean port_low port_high
        } message]} {
            puts "clock_report: $mode $corner $clock: $message"
            continue
        }
        puts [format "clock_report: %s %s %s insertion %.1f ps" $mode $corner $clock $mean]
        set skew [expr {max($port_high - $mean, $mean - $port_low)}]
        section port_skew_$clock $corner 1 [format "%d port registers from %+.1f to %+.1f ps of the mean, %.1f ps at most" \
            [llength $registers] [expr {$port_low - $mean}] [expr {$port_high - $mean}] $skew]
        if {$clock eq "clk_core"} {
            section insertion $corner 1 [format "%.1f ps" $mean]
            set core_mean $mean
        }
    }
    if {[dict exists $reported $corner port_skew_clk_core] && [dict exists $reported $corner port_skew_clk_reg]} {
        dict set reported $corner port_skew 1
    }

    # SRAM clock pins and tracker port registers ahead of the mean register arrival
    foreach {name insts pin} [list sram_offset $sram_insts clk tracker_offset $tracker_insts CLK] {
        if {![info exists core_mean] || ![llength $insts] || [catch {arrival_spread $insts $pin $corner} spread]} {
            continue
        }
        lassign $spread mean low high
        section $name $corner 1 [format "%.1f ps ahead of the mean, %d pins from %.1f to %.1f ps" \
            [expr {$core_mean - $mean}] [llength $insts] $low $high]
    }
    unset -nocomplain core_mean

    # SRAM clock gates: the arrival at their clock pins, ahead of the macro pins by their delay
    if {[llength $sram_insts] && ![catch {arrival_spread [lmap inst $sram_insts {sram_clock_gate $inst}] CLK $corner} spread]} {
        lassign $spread mean low high
        puts [format "clock_report: %s %s SRAM clock gates' clock pins from %.1f to %.1f ps" $mode $corner $low $high]
    }

    # Slew at every pin of the clock network, held to the constraints' clock-path limit
    set worst 0.0
    set worst_pin ""
    set over 0
    set macro_worst 0.0
    set channel [open $out_dir/slew_${mode}_$corner.tsv w]
    foreach pin $clock_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 2 $pin]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
            continue
        }
        set slew [expr {max($rise_max, $fall_max)}]
        puts $channel [format "%s\t%.2f" [get_full_name $pin] $slew]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
            incr over
        }
        if {[get_full_name $pin] in $macro_clock_pins && $slew > $macro_worst} {
            set macro_worst $slew
        }
    }
    close $channel
    puts [format "clock_report: %s %s SRAM clock pins' slew %.1f ps at most" $mode $corner $macro_worst]
    if {$worst_pin ne ""} {
        set limit [expr {$clock_slew_limit eq "" ? "none" : "$clock_slew_limit ps"}]
        section slew $corner [expr {$over == 0}] [format "worst %.1f ps at %s, %d pins over the limit (%s)" \
            $worst $worst_pin $over $limit]
    }
}

# Stop on a section that no corner could report
foreach corner $corners {
    foreach name $sections {
        if {![dict exists $reported $corner $name]} {
            puts "clock_report: $mode $corner $name FAIL (missing)"
            incr failures
        }
    }
}
if {$failures} {
    puts "clock_report: $mode FAIL ($failures)"
    exit 1
}
puts "clock_report: $mode PASS"
