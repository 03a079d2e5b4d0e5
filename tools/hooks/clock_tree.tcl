# Clock tree build

# Bound the skew and aim at the slew, since the tree builder otherwise spends skew on timing
clock_tree_synthesis -buf_list $flow_cts_buffers -root_buf $flow_cts_root_buffer \
    -sink_clustering_size $flow_cts_cluster_size -sink_clustering_max_diameter $flow_cts_cluster_diameter \
    -max_slew $flow_cts_slew_aim -max_skew $flow_cts_max_skew -apply_ndr none
