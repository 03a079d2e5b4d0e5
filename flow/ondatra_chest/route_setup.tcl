# ondatra_chest routing settings

# Global route: share of the tracks held back on each layer, heaviest where the cells' pins are. M2
# and M4 hold back 0.45 and 0.2, because detailed routing filled up to 105% of the capacity that 0.5
# and 0.25 left there without a violation (run signoff-5).
set flow_route_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.25 M6 0.2 M7 0.2}
set flow_congestion_iterations 100

# Clock buffers from the weakest to the strongest, upsized where a clock net on the global routes
# is slower than five sixths of the 60 ps clock slew limit
set flow_clock_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set flow_route_clock_slew_aim 50

# Setup repair on global routes
set flow_route_setup_margin 25
set flow_route_recovery_margin 35

# Fill every row, with decaps where they fit, in the threshold voltage of the neighbouring cells
set flow_fill_masters {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend flow_fill_masters ${cell}_ASAP7_75t_$flavor
    }
}

# Repair of the hold left on the extracted wires, with the margin of the kit update ECO
set flow_final_hold_margin 5
