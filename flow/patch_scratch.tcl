source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.4's route of the changed nets, in a scratch session from the patched layout's DEF, as 1.2's
# scratch step routes its pushed nets (flow/trunk_scratch.tcl). The changed nets
# (patch_eco/draw_victims.txt) lose their wires; every other net is held as special wire, and the trunk
# nets' met4 and met5 shapes are held grown by the rule's spacing beyond the layer's. The routed nets'
# wiring is written as text (patch_eco/victims_routed.txt) for the splice step, and a net that the
# router left without wire is named in patch_eco/victims_unrouted.txt.
set eco_dir $build_dir/[expr {[info exists ::env(PATCH_ECO)] ? $::env(PATCH_ECO) : "patch_eco"}]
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
# A crowded spot may leave the global route over capacity; the detailed route and the splice's check judge it.
global_route -allow_congestion
detailed_route -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/victims_scratch_drc.rpt {*}[hook antenna_bridges]
set routed {}
set channel [open $eco_dir/victims_unrouted.txt w]
foreach name [dict keys $victims] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        puts $channel [list $name]
    } else {
        lappend routed $net
    }
}
close $channel
write_nets_text $eco_dir/victims_routed.txt $routed
