namespace eval hook {}

# CLOCK TREE
proc hook::cts_options {max_skew leaf_slew} {
    return [list -max_skew $max_skew -max_slew $leaf_slew -load_ratio $::clock_load_ratio]
}

# ROUTING
proc hook::net_layers {nets layers} {
    if {[llength $nets]} {
        set_net_routing -layers $layers [lmap net $nets { $net getName }]
    }
}
