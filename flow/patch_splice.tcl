source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.4's splice step: the patched database (PATCH_ECO names its folder, patch_eco or
# patch_trim) gets the wiring that the scratch step routed for the changed nets, then the router's
# check and the antenna check, which must both be clean.
set ::clock_tree_built 1
set eco_name [expr {[info exists ::env(PATCH_ECO)] ? $::env(PATCH_ECO) : "patch_eco"}]
open_stage $eco_name/placed func $corners
set block [ord::get_db_block]
set eco_dir $build_dir/$eco_name
set report [open $eco_dir/spliced.txt w]

set routed [read_nets_text $eco_dir/victims_routed.txt]
set victims {}
set channel [open $eco_dir/draw_victims.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line]} {
        lappend victims [lindex $line 0]
    }
}
close $channel

# SPLICE
set missing {}
foreach name $victims {
    set net [$block findNet $name]
    if {![dict exists $routed $name] || ![llength [dict get $routed $name]]} {
        lappend missing $name
        continue
    }
    if {[$net getWire] eq "NULL"} {
        odb::dbWire_create $net
    }
    write_items $net [lmap text [dict get $routed $name] { text_item $text }]
}
puts $report "[expr {[llength $victims] - [llength $missing]}] of [llength $victims] changed nets routed again"
foreach name $missing {
    puts $report "not routed by the scratch step: $name"
}

# CHECKS
detailed_route -check_only -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/spliced_drc.rpt
set markers 0
set channel [open $eco_dir/spliced_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $channel
puts $report "router check: $markers markers"
set antennas [check_antennas]
puts $report "antenna check: $antennas nets"
close $report
puts "[llength $missing] changed nets left unrouted, $markers router markers, $antennas antenna nets"
if {[llength $missing] || $markers || $antennas} {
    error "the spliced layout is not clean, see $eco_dir/spliced.txt"
}
save_stage $eco_name/spliced
