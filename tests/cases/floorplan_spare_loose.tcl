# Fault: one spare cell left free to move

set expected_failure spares
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        break
    }
}
