# ondatra_chest 1.25 GHz grade

# Clocks
set core_period 800
set reg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Scan enable
# The layout flow sets flow_scan_en_free to leave the enable free, so that it gets a buffer
# tree and the shift paths get hold repair
if {![info exists ::flow_scan_en_free]} {
    # Hold scan_en low, so that every flip-flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}

# Clock margins, ports, scan and crossings
source [file join [file dirname [info script]] ondatra_chest_common.sdc]

# Ingress on clk_core, 45% of the period
set ingress_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress on clk_core, 50% of the period
set egress_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Tracker inputs on clk_core, 65% of the period from the mean register arrival
set tracker_inputs [get_ports -filter "direction == input" trk_*]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $tracker_inputs
set_input_delay {*}$core_outside -min 0 $tracker_inputs

# Tracker outputs on clk_core, 65% of the period
# Refer these delays to the clock at the port, as in the functional mode, because the outputs'
# budget counts from the clock pin
set tracker_outputs [get_ports -filter "direction == output" trk_*]
set_output_delay -clock clk_core -max [expr {0.65 * $core_period}] $tracker_outputs
set_output_delay -clock clk_core -min 0 $tracker_outputs
