# Spare cell census of a layout

foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS FLOW_DIR SPARE_DEF SPARE_LIST SPARE_STAGE} {
    if {![info exists ::env($variable)]} {
        puts "spare_census: FAIL, $variable is not set"
        exit 1
    }
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spares.tcl

# Kit views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $::env(SPARE_DEF)} message]} {
    puts "spare_census: FAIL, $::env(SPARE_DEF) cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]

# Apply a known fault, to show that the census finds it
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
    puts "spare_census: applying the fault of $::env(SPARE_FAULT)"
    source $::env(SPARE_FAULT)
}

# Spares that a metal-only change connected
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED) r]
    foreach line [split [read $channel] \n] {
        if {[llength $line]} {
            lappend used [lindex $line 0]
        }
    }
    close $channel
}

# Census, then cells, area and utilization with and without the spares
if {[catch {spare_census $block $::env(SPARE_LIST) $::env(SPARE_STAGE) $used} message]} {
    puts "spare_census: FAIL, $message"
    exit 1
}
set core [$block getCoreArea]
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set spare_cells 0
set spare_area 0.0
set design_cells 0
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_spare $inst]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    } else {
        incr design_cells
        set design_area [expr {$design_area + $area}]
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "spare_census: %s: %d design cells, %.1f um2, %.1f%% of the rows" $::env(SPARE_STAGE) \
    $design_cells [expr {$design_area / $dbu2}] [expr {100.0 * $design_area / $free_area}]]
puts [format "spare_census: %s: %d spare cells, %.1f um2, %.2f%% of the design cells" $::env(SPARE_STAGE) \
    $spare_cells [expr {$spare_area / $dbu2}] [expr {100.0 * $spare_cells / $design_cells}]]
puts [format "spare_census: %s: with the spares %d cells, %.1f um2, %.1f%% of the rows" $::env(SPARE_STAGE) \
    [expr {$design_cells + $spare_cells}] [expr {($design_area + $spare_area) / $dbu2}] \
    [expr {100.0 * ($design_area + $spare_area) / $free_area}]]
puts "spare_census: PASS"
