source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

set finish_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "trunk_eco/reroute_widen"}]
set ::clock_tree_built 1
open_stage $finish_from func $corners
set trunk_dir $build_dir/trunk
file mkdir $trunk_dir

# ROUTER CHECK
detailed_route -check_only -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $trunk_dir/drc.rpt
write_off_rule [trunk_nets] $trunk_dir/off_rule.txt
save_stage 17_trunk

# PARASITICS AND TIMING
read_extraction $trunk_dir/spef
eco_report
foreach corner $corners {
    report_clock_skew -corner $corner -digits 3
}
