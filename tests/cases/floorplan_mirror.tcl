# Fault: first SRAM of the row unmirrored

set expected_failure macro_orientation
foreach inst [$block getInsts] {
    if {[string match *pilot*0*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
