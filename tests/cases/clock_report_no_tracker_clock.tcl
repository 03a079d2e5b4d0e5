# Fault: the tracker port registers left without a clock

set expected_failure tracker_offset
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_fit\.(prior_port|trk_report)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] disconnect
    }
}
puts "fault: tracker port registers unclocked"
