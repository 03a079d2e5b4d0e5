# Fault: the westmost VDD strap on M9 drawn half as wide and ending at the top of the SRAM row
# Expected error: not 1.200 um wide over the core

set block [ord::get_db_block]
set net [$block findNet VDD]
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box xMin] $box $swire]
        }
    }
}
lassign [lindex [lsort -integer -index 0 $straps] 0] x_min box swire
set layer [$box getTechLayer]
set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
set y_min [$box yMin]
odb::dbSBox_destroy $box
odb::dbSBox_create $swire $layer [expr {$x_centre - 300}] $y_min [expr {$x_centre + 300}] 89950 STRIPE
