source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 13_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# DETAILED ROUTE
# Under the designed tree the trunk nets go first, so that they find rule tracks beside their pins
# before the signal nets take them.
set first {}
if {$clock_tree eq "designed"} {
    lassign [clock_nets] trunk_nets leaf_nets
    set first [hook first_nets $trunk_nets]
}
file mkdir $build_dir/reports
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/route_drc.rpt {*}$first

save_stage 14_route
