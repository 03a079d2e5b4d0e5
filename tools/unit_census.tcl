# ondatra_chest cell census by unit

set_thread_count $::env(THREADS)

# Libraries and dont-use list, as for the block
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set channel [open $::env(DONT_USE_FILE) r]
set barred {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend barred [lindex [split $line \t] 0]
    }
}
close $channel
set_dont_use -quiet $barred

# Keep each unit where it stands, built with the whole design's timing
set units {ondatra_ingress ondatra_ls ondatra_fit ondatra_grid ondatra_equalizer ondatra_egress ondatra_control ondatra_regs}
set_keep_hierarchy -in_place {*}$units
read_slang -top $::env(TOP) {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
synthesize

# Count cells by module
report_cell_usage > $::env(CENSUS_DIR)/usage.rpt
report_cell_usage -flat > $::env(CENSUS_DIR)/usage_flat.rpt
puts "census: usage by module in $::env(CENSUS_DIR)/usage.rpt"
