# ondatra_chest layout settings

# Floorplan. The core is fixed at the size that 52% and 1.45:1 gave release 1.1's frozen netlist, and
# later netlists keep that outline within a point of the utilization.
set flow_utilization 0.52
set flow_core_size {248.08 168.21}
set flow_core_margin 4.32
set flow_row_height 0.27
set flow_site asap7sc7p5t
set flow_site_width 0.054

# SRAM row, west to east along the south core edge, in pin-facing pairs
set flow_macro_master fakeram_256x128
set flow_macro_order {pilot 0 pilot 1 pilot 2 pilot 3 pilot 4 pilot 5 pilot 6 pilot 7 grid 0 grid 1}
set flow_macro_channel 10.0
set flow_macro_halo 1.08

# Well taps
set flow_tap_master TAPCELL_ASAP7_75t_L
set flow_tap_distance 20
set flow_tap_rule 30

# Pins by name prefix and die edge
set flow_pin_edges {in_ left out_ right trk_ top clk_core top reg_ bottom scan_ bottom clk_reg bottom rst_ bottom}
set flow_pin_layer_horizontal M4
set flow_pin_layer_vertical M5
set flow_clock_pin clk_core

# Tracker outputs on a stretch of the north edge centred on the clock pin, their registers in the rows
# below them, so that the tracker branch, which starts at the clock pin, stays short
set flow_tracker_output_prefix trk_report_
set flow_tracker_pin_span 24.0
set flow_tracker_register_depth 2.0

# Power grid
set flow_rail_layers {M1 M2}
set flow_rail_width 0.018
set flow_strap_layers {M8 M9}
set flow_strap_width 1.2
set flow_strap_spacing 1.0
set flow_strap_pitch 10.8
set flow_strap_clearance 2.0
set flow_macro_strap_layer M5
set flow_macro_strap_width 0.12
set flow_macro_strap_pitch 3.36

# Spare cells: clusters on a grid over the rows above the SRAMs, one more beside the register
# block and one beside the control unit, at those units' centres in release 1.1's placement
set flow_spare_prefix spare_
set flow_spare_pitch 25.0
set flow_spare_cluster_width 5.0
set flow_spare_flop SDFHx1_ASAP7_75t_L
set flow_spare_flops 2
set flow_spare_tie TIELOx1_ASAP7_75t_L
set flow_spare_gates {INVx1 3 BUFx2 2 NAND2x1 2 NOR2x1 2 AO22x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 2}
set flow_spare_flavors {L R}
set flow_spare_unit_sites {regs {224.2 118.1} control {225.2 124.3}}

# Routing
set flow_signal_layers {M2 M7}
set flow_clock_layers {M5 M7}
set flow_supply_layers {M8 M9}

# Placement, spread enough that the logic above the SRAM row leaves room for its wires
set flow_place_density 0.55
set flow_place_setup_margin 25

# SLVT recovery after each setup repair: the slack that a swap back to LVT must leave, above the
# repair's 25 ps, for what the clock tree's skew and the routes take from a path later
set flow_place_recovery_margin 50

# Scan
set flow_scan_chains 16
set flow_scan_reg_chain 15
set flow_scan_sync_pattern {sync_first|sync_second|u_sync}
set flow_scan_out_gate AND2x2_ASAP7_75t_R
