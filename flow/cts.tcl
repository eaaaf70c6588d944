source flow/settings.tcl
source flow/stage.tcl

open_stage 9_placed
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# CLOCK TREES
# The tree is sized without the trunk rule, which adds load to every net above the leaves once it is
# put on, so the tree is built to a tighter clock slew than the constraints' and only with the
# largest clock cells above the leaves.
set_max_transition -clock_path $clock_build_slew [all_clocks]
# Repair with the trunk rule in place can stop on a clock net in the global router's estimate
# (GRT-0183), so the rule is put on at global routing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -sink_clustering_buffer $clock_leaf_buffers \
    {*}[hook cts_options $clock_max_skew $clock_leaf_slew]
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
report_cts
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 10_cts
