# Fault: chain 3's last flip-flop drives its scan output's buffer straight, past the gate

set expected_failure scan_chains
set gate [$block findInst scan_out_gate_3]
set chain_net [[$gate findITerm A] getNet]
set gated_net [[$gate findITerm Y] getNet]
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $chain_net
    }
}
foreach bterm [$gated_net getBTerms] {
    $bterm disconnect
    $bterm connect $chain_net
}
