# ondatra_chest scan shift mode

# Clocks
set core_period 10000
set reg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Clock margins, ports, scan and crossings
source [file join [file dirname [info script]] ondatra_chest_common.sdc]

# Scan enable
# Time scan_en against clk_core with its port budget, and leave its paths into clk_reg untimed. Against
# clk_reg it would be a crossing, whose 800 ps bound the port budget alone exceeds, and the tester holds
# it steady through the shift.

# The hand-off constraints set ::views_abstract and leave these pins out, since a view has none of
# them and keeps the enable's arcs as they were written
if {![info exists ::views_abstract]} {
    set register_port_registers [all_registers -clock clk_reg -edge_triggered]
    set register_port_gates {}
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
        set gate_clocks [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
        if {"clk_reg" in [lmap clock $gate_clocks {get_name $clock}]} {
            lappend register_port_gates $gate
        }
    }

    # Leave chain 15's scan enables untimed. Held at 1 by case analysis, they would turn chain 15 into a
    # constant shift register in the crossing analysis, which takes scan_in as 0, and hide the
    # register port's side of every crossing.
    set_disable_timing -from CLK -to SE $register_port_registers

    # Hold chain 15's scan output gate at 1
    set_case_analysis 1 [get_pins {scan_out_gate_15/B}]

    # Hold the register port's clock gates' SE pins at 0, not 1. With SE at 1 the timer passes no
    # rising edge through a gate, and with it at 0 the free functional enable keeps the gate's clock
    # arc, which does not depend on the enable.
    set_case_analysis 0 [get_pins -of_objects $register_port_gates -filter "name == SE"]
}

# The hand-off constraints keep this block instead
if {[info exists ::views_abstract]} {
    # Cut the view's arcs from scan_en into the registers and scan output of clk_reg, which the layout
    # leaves untimed above
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_reg]
}

# Functional inputs and the ingress and egress outputs on clk_core
set functional_inputs [get_ports -filter "direction == input" {in_* out_* trk_*}]
set functional_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs

# Tracker outputs on clk_core
# Refer these delays to the clock at the port, as in the functional mode, because the outputs'
# budget counts from the clock pin in both modes
set tracker_outputs [get_ports -filter "direction == output" trk_*]
set_output_delay -clock clk_core -max [expr {0.4 * $core_period}] $tracker_outputs
set_output_delay -clock clk_core -min 0 $tracker_outputs
