# Fault: SRAM row moved against the west core edge

set expected_failure row_ends
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set row_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set shift [expr {$row_west - [[$block getCoreArea] xMin]}]
foreach inst $macros {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    $inst setPlacementStatus FIRM
}
