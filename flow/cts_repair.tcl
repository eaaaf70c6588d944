source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 10_cts func $corners
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# PORT BUDGETS
# The port delays count from the mean arrival of the tree that now stands, so the constraints are
# read again with the clocks propagated.
read_stage_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_design_area

save_stage 11_cts_repair
