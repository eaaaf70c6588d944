source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.2's signal reroute, in a scratch session from the drawn layout's DEF. The signal nets that
# the drawn trunk displaced (trunk_eco/draw_victims.txt) lose their wires; every other net is held:
# its wiring is drawn again as special wire, which the router leaves as it is and keeps its spacing
# from. The trunk nets' met4 and met5 shapes are held grown by the rule's spacing beyond the layer's,
# so that the rerouted wire keeps the rule's spacing from them. The rerouted nets' wiring is written
# as text (trunk_eco/victims_routed.txt), which the splice step writes into the drawn database; this
# session's database is not kept.
set eco_dir $build_dir/[expr {[info exists ::env(TRUNK_ECO)] ? $::env(TRUNK_ECO) : "trunk_eco"}]
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $grade_dir/lef/$master.lef
}
read_def $eco_dir/draw.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set victims {}
set channel [open $eco_dir/draw_victims.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line]} {
        dict set victims [lindex $line 0] 1
    }
}
close $channel
set trunk {}
set channel [open $eco_dir/draw_trunk.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line]} {
        dict set trunk $line 1
    }
}
close $channel
puts "[dict size $victims] signal nets to route again, [dict size $trunk] trunk nets held grown"

set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {met4 met5} {
    set layer [$tech findLayer $name]
    set grow($name) [expr {[[$trunk_rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
}

# HOLD
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $victims $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
                continue
            }
            set layer [$shape getTechLayer]
            set layer_name [$layer getName]
            set g [expr {[dict exists $trunk $name] && $layer_name in {met4 met5} ? $grow($layer_name) : 0}]
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $g}] [expr {[$shape yMin] - $g}] \
                [expr {[$shape xMax] + $g}] [expr {[$shape yMax] + $g}] NONE
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "$held nets held as special wire"

# ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route
detailed_route -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/victims_scratch_drc.rpt {*}[hook antenna_bridges]
write_nets_text $eco_dir/victims_routed.txt [lmap name [dict keys $victims] { $block findNet $name }]
