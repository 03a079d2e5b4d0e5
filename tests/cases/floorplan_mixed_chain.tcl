# Fault: scan inputs of a clk_core and a clk_reg flip-flop swapped, so two chains mix clocks

set expected_failure scan_chains
set core_flop NULL
set reg_flop NULL
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    if {$reg_flop eq "NULL" && [string match u_regs.* [$inst getName]]} {
        set reg_flop $inst
    } elseif {$core_flop eq "NULL" && [string match u_fit.* [$inst getName]]} {
        set core_flop $inst
    }
}
set core_net [[$core_flop findITerm SI] getNet]
set reg_net [[$reg_flop findITerm SI] getNet]
[$core_flop findITerm SI] disconnect
[$reg_flop findITerm SI] disconnect
[$core_flop findITerm SI] connect $reg_net
[$reg_flop findITerm SI] connect $core_net
