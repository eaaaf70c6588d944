source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

set clear_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "trunk_eco/reroute_widen"}]
set clear_to [expr {[info exists ::env(TRUNK_TO)] ? $::env(TRUNK_TO) : "clear"}]
set ::clock_tree_built 1
open_stage $clear_from func $corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_dir $build_dir/trunk_eco

# SIGNAL WIRES IN THE RULE'S ROOM
# A signal net with met4 or met5 wire within the rule's spacing of a trunk wire at the rule's width,
# or of the rule-width rectangle of a trunk piece still at the default width, is routed again. On met5
# it is held below met5, since the trunk and the straps take that layer.
set trunk [trunk_nets]
set trunk_names [lmap net $trunk { $net getName }]
set trunk_rule [$block findNonDefaultRule clock_trunk]
index_block {met4 met5}
set crowding {}
set shape [odb::dbShape]
foreach net $trunk {
    set areas [pin_areas $net 2.0]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        if {$name ni {met4 met5}} continue
        if {[inside_areas [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $areas]} continue
        set layer_rule [$trunk_rule getLayerRule $layer]
        set grow [expr {max(0, ([$layer_rule getWidth] - min([$shape getDX], [$shape getDY])) / 2)}]
        foreach entry [index_conflicts $name [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] [$net getName] [$layer_rule getSpacing]] {
            set owner [lindex $entry 0]
            if {$owner in {VPWR VGND} || $owner in $trunk_names || [string match "obstruction of *" $owner] \
                || [string match "pin of *" $owner] || $owner eq "routing blockage"} continue
            dict set crowding $owner $name 1
        }
    }
}
set nets {}
set held {}
foreach owner [dict keys $crowding] {
    set net [$block findNet $owner]
    lappend nets $net
    if {[dict exists $crowding $owner met5]} {
        lappend held $net
    }
}
puts "[llength $nets] signal nets in the rule's room are routed again, [llength $held] of them below met5"
hook net_layers $held met1-met4

# ROUTE AGAIN
global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/${clear_to}_drc.rpt {*}[hook antenna_bridges]

write_off_rule $trunk $eco_dir/${clear_to}_off_rule.txt
save_stage trunk_eco/$clear_to
