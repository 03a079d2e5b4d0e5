# Unit census table

# Read the cell usage by module and print cells, flip-flops and area by unit beside the
# requirement's estimates. Fails on a module or unit that the usage report lacks.
set usage [lindex $argv 0]
set units {
    {"ingress and LS" {ondatra_ingress ondatra_ls} 4000}
    {"drift fit" {ondatra_fit} 15000}
    {"grid build" {ondatra_grid} 4000}
    {"equalizer" {ondatra_equalizer} 24000}
    {"egress and control" {ondatra_egress ondatra_control ondatra_regs} 4000}
    {"top and wrappers" {ondatra_chest} 0}
}

# Parse the report
set channel [open $usage r]
set module ""
foreach line [split [read $channel] \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        set module [string map {" " _} $module]
        set flops($module) 0
        set macros($module) 0
        set macro_area($module) 0.0
        continue
    }
    if {$module eq ""} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        set cells($module) $count
        set areas($module) $area
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count master]} {
        if {[regexp {^(S?DFF|SDF|DHL|DLL)} $master]} {
            incr flops($module) $count
        } elseif {[regexp {^fakeram} $master]} {
            incr macros($module) $count
            regexp {^\s+\d+\s+([\d.]+)} $line -> area
            set macro_area($module) [expr {$macro_area($module) + $area}]
        }
    }
}
close $channel

# Print by unit
puts [format "%-20s %8s %8s %8s %10s %9s" unit cells flops other "area_um2" estimate]
set total_cells 0
set total_flops 0
foreach unit $units {
    lassign $unit name modules estimate
    set unit_cells 0
    set unit_flops 0
    set unit_area 0.0
    foreach module $modules {
        if {![info exists cells($module)]} {
            puts stderr "census: module $module missing from $usage"
            exit 1
        }
        # Count standard cells alone, since the top holds the macros
        incr unit_cells [expr {$cells($module) - $macros($module)}]
        incr unit_flops $flops($module)
        set unit_area [expr {$unit_area + $areas($module) - $macro_area($module)}]
    }
    incr total_cells $unit_cells
    incr total_flops $unit_flops
    puts [format "%-20s %8d %8d %8d %10.1f %9s" $name $unit_cells $unit_flops \
        [expr {$unit_cells - $unit_flops}] $unit_area [expr {$estimate ? $estimate : "-"}]]
}
if {![info exists cells(design_hierarchy)]} {
    puts stderr "census: design total missing from $usage"
    exit 1
}
set standard_cells [expr {$cells(design_hierarchy) - $macros(design_hierarchy)}]
if {$total_cells != $standard_cells} {
    puts stderr "census: units add up to $total_cells cells, the design has $standard_cells"
    exit 1
}
puts [format "%-20s %8d %8d %8d %10.1f %9d" total $total_cells $total_flops \
    [expr {$total_cells - $total_flops}] \
    [expr {$areas(design_hierarchy) - $macro_area(design_hierarchy)}] 51000]
puts [format "macros %d, %.1f um2" $macros(design_hierarchy) $macro_area(design_hierarchy)]
