source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 11_cts_repair shift
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# SCAN ENABLE AND TEST MODE
# Only the shift mode times scan_en, so its tree is held to the slew and load limits here. Setup in
# this mode is not repaired: at 25 MHz it has room everywhere. test_mode is held by case analysis in
# both modes, so no repair looks at its nets, while sign-off checks their slew all the same (1.7 ns
# over 2.6 mm from one buf_8); it is freed for this repair alone.
unset_case_analysis [get_ports test_mode]
# The routed wires come out slower than the placement estimate, so the repair keeps a margin on slew.
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

save_stage 12_shift_repair
