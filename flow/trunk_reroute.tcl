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
set off_rule {}
set channel [open $eco_dir/${reroute_to}_before.txt]
while {[gets $channel line] >= 0} {
    lappend names [lindex $line 0]
    lappend off_rule $line
}
close $channel
set names [lsort -unique $names]
set nets [lmap name $names { $block findNet $name }]
puts "[llength $nets] trunk nets with wire off the rule are routed again"

# NEIGHBOURS
# With TRUNK_NEIGHBOURS set, the signal nets whose met4 or met5 wire lies within the rule's spacing of
# a piece off the rule, widened to the rule, or on a met4 rule track within reach of the pin that a
# piece below met4 serves, are routed again too, after the trunk nets.
set neighbours {}
if {[info exists ::env(TRUNK_NEIGHBOURS)]} {
    set trunk_names [lmap net $trunk { $net getName }]
    set ndr [$block findNonDefaultRule clock_trunk]
    index_block {met4 met5}
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer met4]] getGridX]
    foreach line $off_rule {
        lassign $line name layer length width at x0 y0 x1 y1
        lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
        set boxes {}
        if {$layer in {met4 met5}} {
            set layer_rule [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer]]
            set grow [expr {([$layer_rule getWidth] - min($x1 - $x0, $y1 - $y0)) / 2}]
            lappend boxes [list $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] \
                [$layer_rule getSpacing]]
        } else {
            set reach [ord::microns_to_dbu 2.0]
            foreach x $tracks {
                if {$x < $x0 - $reach || $x > $x1 + $reach} continue
                lappend boxes [list met4 [expr {$x - 300}] [expr {$y0 - 5000}] [expr {$x + 300}] [expr {$y1 + 5000}] 600]
            }
        }
        foreach box $boxes {
            lassign $box box_layer a b c d spacing
            foreach entry [index_conflicts $box_layer $a $b $c $d $name $spacing] {
                set owner [lindex $entry 0]
                if {$owner in {VPWR VGND} || $owner in $trunk_names || [string match "obstruction of *" $owner] \
                    || [string match "pin of *" $owner] || $owner eq "routing blockage"} continue
                dict set neighbours $owner 1
            }
        }
    }
    set neighbours [lmap name [dict keys $neighbours] { $block findNet $name }]
    puts "[llength $neighbours] signal nets beside them are routed again after them"
}

# ROUTE AGAIN
# The nets keep their rule, their met4 to met5 layers and their global routes; their wires go, and
# the router takes them first, letting other wires make way.
global_route -start_incremental
foreach net [concat $nets $neighbours] {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/${reroute_to}_drc.rpt {*}[hook first_nets $nets] {*}[hook antenna_bridges]

write_off_rule $trunk $eco_dir/${reroute_to}_off_rule.txt
save_stage trunk_eco/$reroute_to

# TIMING
# The released ECO extracts once, at its last step, and leaves TRUNK_TIMING at 0 for the steps before.
if {![info exists ::env(TRUNK_TIMING)] || $::env(TRUNK_TIMING)} {
    read_extraction $eco_dir/spef_$reroute_to
    eco_report
}
