# Fault: a cell moved against the east edge of an SRAM

set expected_failure keepout
foreach inst [$block getInsts] {
    if {[string match *grid*1*u_macro [$inst getName]]} {
        set macro_box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        $inst setLocation [$macro_box xMax] [expr {[$macro_box yMin] + 2700}]
        break
    }
}
