# Fault: an ingress pin moved to the east edge

set expected_failure pin_edges
set bterm [$block findBTerm in_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus PLACED
