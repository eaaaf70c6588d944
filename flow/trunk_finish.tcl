source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

set finish_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "trunk_eco/reroute_widen"}]
# TRUNK_STAGE and TRUNK_DIR name the database and the folder written, 1.1's by default.
set finish_stage [expr {[info exists ::env(TRUNK_STAGE)] ? $::env(TRUNK_STAGE) : "17_trunk"}]
set ::clock_tree_built 1
open_stage $finish_from func $corners
set trunk_dir [expr {[info exists ::env(TRUNK_DIR)] ? $::env(TRUNK_DIR) : "$build_dir/trunk"}]
file mkdir $trunk_dir

# ROUTER CHECK
detailed_route -check_only -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $trunk_dir/drc.rpt
write_off_rule [trunk_nets] $trunk_dir/off_rule.txt
save_stage $finish_stage

# PARASITICS AND TIMING
read_extraction $trunk_dir/spef
eco_report
foreach corner $corners {
    report_clock_skew -corner $corner -digits 3
}
