source flow/settings.tcl
source flow/stage.tcl

open_stage 9_placed
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# CLOCK TREES
# The tool's tree, priced with the rule's wire, with the clock gates copied down to the leaf level.
set_wire_rc -clock -h_resistance $rule_h_resistance -h_capacitance $rule_h_capacitance \
    -v_resistance $rule_v_resistance -v_capacitance $rule_v_capacitance
set_max_transition -clock_path $clock_build_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -sink_clustering_buffer $clock_leaf_buffers \
    {*}[hook cts_options $clock_max_skew $clock_leaf_slew] {*}[hook cts_gate_options $leaf_registers]
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_stage_constraints
set_wire_rc -clock -h_resistance $rule_h_resistance -h_capacitance $rule_h_capacitance \
    -v_resistance $rule_v_resistance -v_capacitance $rule_v_capacitance
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 10_cts
