# ondatra_chest clock tree settings

# Clock tree: LVT buffers and 80% of the 60 ps clock slew limit. A skew bound of 40 ps in place of 20
# took the insertion at SS from 271.5 to 254.4 ps after the tree, with the port registers still within
# 10 ps of the mean, since the tree builder no longer pads every branch to the slowest.
set flow_clock_estimate_layer M5
set flow_cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set flow_cts_root_buffer BUFx24_ASAP7_75t_L
set flow_clock_port_buffer BUFx12f_ASAP7_75t_L
set flow_cts_cluster_size 24
set flow_cts_cluster_diameter 40
set flow_cts_slew_aim 48
set flow_cts_max_skew 40

# Trunk rule: twice the spacing on M5 to M7, and on M5 and M7 the first width above the least in
# the layer's width table, since the tables hold no double width. M6 keeps its least width, because
# wide M6 jogs at the root broke the layer's on-grid and rectangle rules.
set flow_trunk_widths {M5 0.12 M7 0.16}
set flow_trunk_spacing *2

# Early branches. The SRAM clock pins arrive about 100 ps ahead of the mean register arrival at SS,
# through the macros' clock gates, each pair of which shares a buffer in its channel under one driver.
# The gates' delay takes the place of the buffer level that the branch had without them. The
# registers of the tracker outputs hang on the clock port's buffer under buffers of 20 at most.
set flow_early_offset 100
set flow_branch_driver BUFx16f_ASAP7_75t_L
set flow_branch_buffer BUFx12f_ASAP7_75t_L
set flow_branch_drivers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set flow_branch_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set flow_sram_groups {2}
set flow_tracker_groups {20}
set flow_branch_delay 60
set flow_branch_wire_delay 0.2

# Repair after the tree
set flow_cts_setup_margin 25
set flow_cts_recovery_margin 40
set flow_hold_margin 5
