source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

# From the in-place repair unless TRUNK_FROM names another stage database; TRUNK_TO names the result.
set reroute_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "trunk_eco/widen"}]
set reroute_to [expr {[info exists ::env(TRUNK_TO)] ? $::env(TRUNK_TO) : "reroute"}]
set ::clock_tree_built 1
open_stage $reroute_from func $corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set block [ord::get_db_block]
set eco_dir $build_dir/trunk_eco

# NETS OFF THE RULE
# Those trunk nets that the in-place repair left with wire off the rule, by the check's own test
set trunk [trunk_nets]
write_off_rule $trunk $eco_dir/${reroute_to}_before.txt
set names {}
set channel [open $eco_dir/${reroute_to}_before.txt]
while {[gets $channel line] >= 0} {
    lappend names [lindex $line 0]
}
close $channel
set names [lsort -unique $names]
set nets [lmap name $names { $block findNet $name }]
puts "[llength $nets] trunk nets with wire off the rule are routed again"

# ROUTE AGAIN
# The nets keep their rule, their met4 to met5 layers and their global routes; their wires go, and
# the router takes them first, letting other wires make way.
global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/${reroute_to}_drc.rpt {*}[hook first_nets $nets]

write_off_rule $trunk $eco_dir/${reroute_to}_off_rule.txt
save_stage trunk_eco/$reroute_to

# TIMING
read_extraction $eco_dir/spef_$reroute_to
eco_report
