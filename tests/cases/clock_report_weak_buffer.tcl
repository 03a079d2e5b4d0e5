# Fault: a leaf buffer of the core clock too weak for its registers

set expected_failure slew
set leaf ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && ($leaf eq "" || [$inst getName] < [$leaf getName])} {
        set leaf $inst
    }
}
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "fault: [$leaf getName] is now a BUFx2"
