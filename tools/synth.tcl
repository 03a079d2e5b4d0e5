# ondatra_chest synthesis script

# Threads
set_thread_count $::env(THREADS)

# Libraries, macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the dont-use list that scripts/dont_use.tcl derived from the kit
set channel [open $::env(DONT_USE_FILE) r]
set barred {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend barred [lindex [split $line \t] 0]
    }
}
close $channel
set_dont_use -quiet $barred

# Sources
read_slang -top $::env(TOP) {*}$::env(RTL_FILES)

# Keep every register as written, in its own polarity, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates that the RTL instantiates, also those that are always enabled
set clock_gates [get_cells -filter "ref_name =~ ICGx*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] instantiated clock gates kept"

# Price the SLVT cells' leakage at a fifth of their area, so that the mapping takes them only where
# a path needs them. At the default price the 1.25 GHz constraints gave 29.1% SLVT, over the 28% limit.
set_layout_estimate -figures {leak_price 0.2}

# Map, with the inner stages for the equivalence check
synthesize -stages $::env(SYNTH_DIR)/stages

# Reports
report_results > $::env(SYNTH_DIR)/results.rpt
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.rpt
report_checks -path_count 10 > $::env(SYNTH_DIR)/paths.rpt

# Count cells and area by threshold voltage
set total 0
set area 0.0
array set by_flavor {L 0 R 0 SL 0 macro 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        incr by_flavor($flavor)
    } else {
        incr by_flavor(macro)
    }
}
set channel [open $::env(SYNTH_DIR)/area.rpt w]
puts $channel [format "cells %d" $total]
puts $channel [format "area_um2 %.2f" $area]
foreach flavor {L R SL macro} {
    puts $channel [format "cells_%s %d %.1f%%" $flavor $by_flavor($flavor) [expr {100.0 * $by_flavor($flavor) / $total}]]
}
close $channel
puts "synth: $total cells, [format %.1f $area] um2, SLVT [format %.1f [expr {100.0 * $by_flavor(SL) / $total}]]%"

# Netlist and register record
write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
write_register_record $::env(SYNTH_DIR)/registers.tsv
