# ondatra_chest constraints for every mode

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%, because it has a typical view only
# Its setup and hold times both grow by the late and early check derates, since a larger hold
# time is the pessimistic direction.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Clock slew
# Hold every clock pin and clock buffer to the 60 ps clock-pin slew limit, at every corner
set_max_transition 60 -clock_path [all_clocks]

# Drivers and loads
# The hand-off timing views set ::views_without_driver, because a top adds its own driver and
# a driver here would be counted into every arc of the views
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Register port on clk_reg
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan chains 0 to 14 and the enable on clk_core
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan chain 15 on clk_reg
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Resets
set resets [get_ports {rst_core_n rst_reg_n}]

# Give the raw resets an arrival, so that the bound below applies to them. The clock only
# serves as a reference, since the resets are asynchronous.
set_input_delay 0 -clock clk_core $resets

# Bound the raw resets to one core period of the 1.25 GHz grade in every mode, because each
# enters a synchronizer in both domains
set_max_delay 800 -ignore_clock_latency -from $resets

# Leave hold unchecked on the raw resets, which are asynchronous inputs
set_false_path -hold -from $resets

# Crossings from clk_core to clk_reg
# Bound each crossing to one core period of the 1.25 GHz grade in every mode, because it enters
# a synchronizer or is held data that a synchronized toggle qualifies
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Leave hold unchecked between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Crossings from clk_reg to clk_core
# Bound each crossing to one core period of the 1.25 GHz grade, for the same reason
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Leave hold unchecked between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
