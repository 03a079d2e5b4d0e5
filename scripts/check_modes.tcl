# Constraints of one mode on a layout

set mode $::env(MODES_MODE)
set corner $::env(MODES_CORNER)
set label "$::env(MODES_LAYOUT) $mode $corner"
puts "check_modes: $label with [file tail $::env(MODES_SDC)]"

# Read the corner's libraries and the layout
define_corners $corner
foreach liberty $::env(MODES_LIBS) {
    read_liberty -corner $corner $liberty
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(MODES_DEF)

# Time a routed layout on its parasitics, with the port budgets against the built tree
set routed [expr {$::env(MODES_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(MODES_SPEF)
    set ::clock_tree_built 1
}
read_sdc $::env(MODES_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# Time the design once, so that the library warnings stay out of the report
report_tns
set report $::env(MODES_DIR)/${mode}_$corner.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report

# Count the pins under each heading of the report, passing over the spare flip-flops, whose clock
# pins are tied low on purpose
set channel [open $report r]
set lines [split [string trim [read $channel]] \n]
close $channel
set gaps 0
set spares 0
set heading ""
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        set heading $line
        continue
    }
    set pin [string trim $line]
    if {[string match spare_* $pin]} {
        incr spares
        continue
    }
    if {$gaps < 10} {
        puts "check_modes: $label $heading $pin"
    }
    incr gaps
}

# Report the mode's worst slacks at this corner
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "check_modes: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]

if {$gaps} {
    puts "check_modes: $label $gaps pins unconstrained or unclocked FAIL (see $report)"
    exit 1
}
puts "check_modes: $label every endpoint constrained and every register clocked, $spares spare pins passed over, PASS"
