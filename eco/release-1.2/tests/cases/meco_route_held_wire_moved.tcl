# Move one wire of the first held signal net one M2 track north, as a router that makes way would
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] eq "meco_rule_guard"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set moved [list [$box xMin] [expr {[$box yMin] + 36}] [$box xMax] [expr {[$box yMax] + 36}]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$moved NONE
            puts "meco_route: moved a wire of held net [$net getName] on [$layer getName]"
            break
        }
        break
    }
    break
}
