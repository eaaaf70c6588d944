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

proc hook::first_nets {nets} {
    return [list -first_nets [lmap net $nets { $net getName }]]
}

proc hook::cts_gate_options {cluster_size} {
    return [list -clone_clock_gates -sink_clustering_size $cluster_size]
}

# Antenna faults on routed wires are mended with metal bridges alone, so that an ECO adds no diode.
proc hook::antenna_bridges {} {
    return [list -bridge_antennas]
}
