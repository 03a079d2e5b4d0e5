# ondatra_chest scan flip-flop swap

# Replace every flip-flop by its scan twin with the same clock edge and drive, under the same
# name and on the same nets, and hold its scan enable on scan_en. The twin has more pins, so
# it is a new instance. The scan input stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match $flow_spare_prefix* [$inst getName]]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            error "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}${flavor}]
    if {$twin eq "NULL"} {
        error "[$inst getName] is a $master_name, whose scan twin SDF${edge}x${drive}${flavor} is missing"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flip-flops swapped for their scan twins"
