source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 12_shift_repair func $corners
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# CLOCK NETS
# Every net above the leaf buffers, the port net included, takes the trunk rule; leaf nets stay on
# the lower layers with the default rule. Holding the trunk nets to met4 and met5 by net as well put
# the slowest register 1.2 ns later and the skew at 1.1 ns: the rule's width on met5 doubles the
# load of a span that the tree was sized without.
source $grade_dir/clock_ndr.tcl
lassign [clock_nets] trunk_nets leaf_nets
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
if {$clock_tree eq "designed"} {
    hook net_layers $trunk_nets $clock_trunk_layers
}
hook net_layers $leaf_nets $clock_leaf_layers
puts "[llength $trunk_nets] clock trunk nets, [llength $leaf_nets] clock leaf nets"

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental

# TRUNK SPANS
# The tree was sized without the trunk rule, and a long span can break the clock slew limit once the
# rule widens it; such a span to a single load gets a clock buffer halfway along. Split so, spans to
# several loads came out longer and slower than before.
proc center_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found iterm_x iterm_y
        set x [expr {$x + $iterm_x}]
        set y [expr {$y + $iterm_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set split 0
foreach net $trunk_nets {
    set load_pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set worst 0.0
    foreach pin $load_pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $clock_split_slew || [llength $load_pins] != 1} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $drivers]} {
        set from [center_of $drivers]
    } else {
        set from [lrange [[$net get1stBTerm] getFirstPinLocation] 1 2]
    }
    set to [center_of $loads]
    set x [ord::dbu_to_microns [expr {round(([lindex $from 0] + [lindex $to 0]) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(([lindex $from 1] + [lindex $to 1]) / 2)}]]
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -location [list $x $y] \
        -buffer_name trunk_split -net_name trunk_split_net
    set new_net [[lindex $loads 0] getNet]
    assign_ndr -ndr clock_trunk -net [$new_net getName]
    puts [format "%s: %.3f ns, split at (%.1f, %.1f)" [$net getName] $worst $x $y]
    incr split
}
puts "$split trunk spans split"
if {$split} {
    detailed_placement
    estimate_parasitics -global_routing
}

# REPAIR
# Long nets that the placement estimate priced too cheaply show here first.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# The SRAM LEF copies carry a gate area on their inputs, so nets into them are counted too.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_design_area

save_stage 13_global_route
