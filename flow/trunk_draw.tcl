source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.2's drawing stage. It starts from 1.1's routed database and hands no trunk net to the
# router: the pieces of trunk wire that the grade's check refuses are taken out, and the parts of the
# net that they joined are joined again by rule wire on met4 and met5 and by via stacks at the pins,
# which this script finds on a grid of the layers' tracks. Signal nets, supply straps and cells are
# not touched.
# Version 1.3's mending stage runs the same script from its own database (TRUNK_FROM, TRUNK_ECO) with
# the settings of flow/trunk_mend_settings.tcl (DRAW_SETTINGS): pins whose access is drawn again from
# the pin's own shape, and per-net path limits. Without DRAW_SETTINGS the script draws as for 1.2.
set draw_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "17_trunk"}]
set draw_to [expr {[info exists ::env(TRUNK_TO)] ? $::env(TRUNK_TO) : "draw"}]
set eco_name [expr {[info exists ::env(TRUNK_ECO)] ? $::env(TRUNK_ECO) : "trunk_eco"}]
set ::clock_tree_built 1
open_stage $draw_from func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_dir $build_dir/$eco_name
file mkdir $eco_dir

# Pins to draw again (their names without the database's escapes) and per-net path limits in um
set mend_mode [info exists ::env(DRAW_SETTINGS)]
set rebuild_pins {}
set net_path_limits {}
set take_out {}
if {[info exists ::env(DRAW_SETTINGS)]} {
    source $::env(DRAW_SETTINGS)
    foreach pin $mend_rebuild_pins {
        dict set rebuild_pins $pin 1
    }
    set net_path_limits $mend_path_limits
    if {[info exists mend_take_out]} {
        set take_out $mend_take_out
    }
}
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
set layers {met1 met2 met3 met4 met5}
foreach name $layers {
    set layer($name) [$tech findLayer $name]
    set drc_spacing($name) [$layer($name) getSpacing]
}
foreach name {met4 met5} {
    set layer_rule($name) [$trunk_rule getLayerRule $layer($name)]
    set rule_width($name) [$layer_rule($name) getWidth]
    set rule_spacing($name) [$layer_rule($name) getSpacing]
}
# The router's vias, each named by its bottom layer
set via_above(li1) [$tech findVia L1M1_PR]
set via_above(met1) [$tech findVia M1M2_PR]
set via_above(met2) [$tech findVia M2M3_PR]
set via_above(met3) [$tech findVia M3M4_PR]
set via_above(met4) [$tech findVia M4M5_PR]
set pin_reach [ord::microns_to_dbu 2.0]

# SHAPE INDEX
# As the grade's check sees the layout, on met1 to met5, with shapes that can be taken out again: wires
# and their via pads, supply straps and their vias, cell pins and obstructions, block pins and routing
# blockages. met1 to met3 are indexed only near the pins of the nets that this stage redraws.
set bucket 5000
set shape_count 0
proc ix_add {name x0 y0 x1 y1 owner} {
    global bucket shape_count shape grid owned
    set id [incr shape_count]
    set shape($id) [list $name $x0 $y0 $x1 $y1 $owner]
    lappend owned($owner) $id
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            lappend grid($name,$i,$j) $id
        }
    }
    return $id
}

proc ix_drop_owner {owner} {
    global shape owned
    if {![info exists owned($owner)]} return
    foreach id $owned($owner) {
        unset -nocomplain shape($id)
    }
    unset owned($owner)
}

# Whether a rectangle on a layer may stand: no shape of another owner within the spacing, and no shape
# of the owner itself closer than the layer's own spacing without touching it.
# Returns 1 where the rectangle may stand, 0 where it may not, and 2 where only wire of signal nets that
# may be routed again (movable) stands in the way on met2 to met5. On 0, last_block names the layer and
# the owner that stood in the way, for the report of a stack that cannot stand.
proc ix_free {name x0 y0 x1 y1 owner spacing} {
    global bucket shape grid drc_spacing
    set result 1
    set reach [expr {max($spacing, $drc_spacing($name))}]
    for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
        for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
            if {![info exists grid($name,$i,$j)]} continue
            foreach id $grid($name,$i,$j) {
                if {![info exists shape($id)]} continue
                lassign $shape($id) - a b c d shape_owner
                set dx [expr {max(0, $a - $x1, $x0 - $c)}]
                set dy [expr {max(0, $b - $y1, $y0 - $d)}]
                if {$shape_owner eq $owner} {
                    # in version 1.3's grid search, a notch against the net's own met4 or met5 is left
                    # to the path's self-check, which sees the whole path and its jogs
                    if {$::search_mode && $::mend_mode && $name in {met4 met5}} continue
                    if {($dx > 0 || $dy > 0) && hypot($dx, $dy) < $drc_spacing($name)} {
                        set ::last_block "$name own wire"
                        return 0
                    }
                } elseif {hypot($dx, $dy) < $spacing || ($::mend_mode && $name in {met4 met5} && \
                        [dict exists $::trunk_rule_wire $shape_owner] && min($c - $a, $d - $b) >= 2 * [$::layer($name) getWidth] && \
                        hypot($dx, $dy) < $::rule_spacing($name))} {
                    if {($name ni {met2 met3 met4 met5} && !($::pin_push && $name eq "met1")) || \
                            ![dict exists $::movable $shape_owner]} {
                        set ::last_block "$name $shape_owner"
                        return 0
                    }
                    set result 2
                }
            }
        }
    }
    return $result
}

# The movable nets whose shapes lie closer to a rectangle than the spacing
proc ix_movable_owners {name x0 y0 x1 y1 owner spacing} {
    global bucket shape grid
    set found {}
    for {set i [expr {($x0 - $spacing) / $bucket}]} {$i <= ($x1 + $spacing) / $bucket} {incr i} {
        for {set j [expr {($y0 - $spacing) / $bucket}]} {$j <= ($y1 + $spacing) / $bucket} {incr j} {
            if {![info exists grid($name,$i,$j)]} continue
            foreach id $grid($name,$i,$j) {
                if {![info exists shape($id)]} continue
                lassign $shape($id) - a b c d shape_owner
                if {$shape_owner eq $owner || ![dict exists $::movable $shape_owner]} continue
                if {hypot(max(0, $a - $x1, $x0 - $c), max(0, $b - $y1, $y0 - $d)) < $spacing} {
                    dict set found $shape_owner 1
                }
            }
        }
    }
    return [dict keys $found]
}

proc item_rects {item} {
    set rects {}
    lassign $item kind item_layer rule
    switch $kind {
        segment {
            set width [expr {$rule eq "NULL" ? [$item_layer getWidth] : [$rule getWidth]}]
            lappend rects [list [$item_layer getName] {*}[segment_box $item $width]]
        }
        via {
            lassign [lrange $item 4 6] x y via
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
        patch {
            lassign [lrange $item 4 end] x y dx0 dy0 dx1 dy1
            lappend rects [list [$item_layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
                [expr {$y + $dy1}]]
        }
    }
    return $rects
}

# OFF THE RULE
# A piece is off the rule, as the check takes it, when it is not met4 or met5 at twice the layer's
# width and does not lie within 2 um of a pin of its net. A rule piece is crowded when a shape of
# another net lies within the rule's spacing.
proc off_rule {rect areas} {
    global layer
    lassign $rect name x0 y0 x1 y1
    if {$name in {met4 met5} && min($x1 - $x0, $y1 - $y0) >= 2 * [$layer($name) getWidth]} {
        return 0
    }
    if {$name ni {met1 met2 met3 met4 met5}} {
        return 0
    }
    return [expr {![inside_areas $x0 $y0 $x1 $y1 $areas]}]
}

set trunk [trunk_nets]
set trunk_names [lmap net $trunk { $net getName }]
# In version 1.3 a trunk net's rule wire keeps the rule's spacing from new wire of another net, even
# where the new wire lies within 2 um of its own pin, as the trunk check measures from the rule wire.
set trunk_rule_wire {}
foreach name $trunk_names {
    dict set trunk_rule_wire $name 1
}

# MOVABLE NETS
# Nets that the drawing may push aside on met2 to met5, to be routed again by the scratch step with the
# trunk held: not special, not a trunk net, not a net with a block pin. The clock's leaf nets (from a
# leaf buffer or clock gate to its registers) are movable; their wire is short, and the clock-tree
# check reads skew and insertion on the result.
# The timing guard of the splice step may hold back trunk nets from drawing and signal nets from being
# pushed, in draw_exclude.txt ("trunk NAME" or "signal NAME" a line), for the next round of the stage.
set excluded_trunk {}
set excluded_signal {}
if {[file exists $eco_dir/draw_exclude.txt]} {
    set channel [open $eco_dir/draw_exclude.txt]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(trunk|signal) (\S+)} $line -> kind name]} {
            dict set excluded_$kind $name 1
        }
    }
    close $channel
}
puts "held back by the timing guard: [dict size $excluded_trunk] trunk nets, [dict size $excluded_signal] signal nets"

# A net whose setup slack at the slow corner, on 1.1's extraction (DRAW_SLACK_SPEF for a later
# stage's own), is under push_slack is held too: its wire is not lengthened by a detour.
set push_slack 0.15
read_spef [expr {[info exists ::env(DRAW_SLACK_SPEF)] ? $::env(DRAW_SLACK_SPEF) : "$build_dir/trunk/spef/ss_100C_1v60.spef"}]
set movable {}
set held_by_slack 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
    if {$name in $trunk_names || [dict exists $excluded_signal $name]} continue
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst < $push_slack} {
        incr held_by_slack
        continue
    }
    dict set movable $name 1
}
puts "[dict size $movable] movable nets, $held_by_slack held for their setup slack"

# The nets to redraw, with their pieces off the rule
set redraw {}
foreach net $trunk {
    set items [wire_items $net]
    if {![llength $items]} {
        puts "[$net getName]: wire not taken apart, left as it is"
        continue
    }
    set areas [pin_areas $net 2.0]
    foreach item $items {
        if {[lindex $item 0] eq "via"} continue
        if {[off_rule [lindex [item_rects $item] 0] $areas]} {
            dict set redraw [$net getName] 1
            break
        }
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $rebuild_pins [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
            dict set redraw [$net getName] 1
        }
    }
}

# Windows around the pins of those nets, for the index below met4
set windows {}
set window_grow [ord::microns_to_dbu 6.0]
foreach net $trunk {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $window_grow}] [expr {[$box yMin] - $window_grow}] \
            [expr {[$box xMax] + $window_grow}] [expr {[$box yMax] + $window_grow}]]
    }
}
set window_bucket 20000
foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set i [expr {$x0 / $window_bucket}]} {$i <= $x1 / $window_bucket} {incr i} {
        for {set j [expr {$y0 / $window_bucket}]} {$j <= $y1 / $window_bucket} {incr j} {
            lappend window_grid($i,$j) $window
        }
    }
}
proc in_window {x0 y0 x1 y1} {
    global window_bucket window_grid
    for {set i [expr {$x0 / $window_bucket}]} {$i <= $x1 / $window_bucket} {incr i} {
        for {set j [expr {$y0 / $window_bucket}]} {$j <= $y1 / $window_bucket} {incr j} {
            if {![info exists window_grid($i,$j)]} continue
            foreach window $window_grid($i,$j) {
                lassign $window a b c d
                if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc index_rect {name x0 y0 x1 y1 owner} {
    if {$name ni {met1 met2 met3 met4 met5}} return
    if {$name in {met1 met2 met3} && ![in_window $x0 $y0 $x1 $y1]} return
    ix_add $name $x0 $y0 $x1 $y1 $owner
}

set shape_item [odb::dbShape]
foreach net [$block getNets] {
    set owner [$net getName]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getTechVia]
                    set boxes [expr {$via eq "NULL" ? [[$box getBlockVia] getBBox] : ""}]
                    if {$via ne "NULL"} {
                        foreach part [$via getBoxes] {
                            if {[$part getTechLayer] eq "NULL"} continue
                            index_rect [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $owner
                        }
                    } else {
                        foreach part [[$box getBlockVia] getBoxes] {
                            if {[$part getTechLayer] eq "NULL"} continue
                            index_rect [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $owner
                        }
                    }
                } else {
                    index_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
                }
            }
        }
        continue
    }
    if {[$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape_item]} {
        if {[$shape_item isVia]} {
            set via [$shape_item getTechVia]
            if {$via eq "NULL"} continue
            set x [expr {([$shape_item xMin] + [$shape_item xMax]) / 2}]
            set y [expr {([$shape_item yMin] + [$shape_item yMax]) / 2}]
            foreach rect [item_rects [list via NULL NULL NULL $x $y $via]] {
                index_rect {*}$rect $owner
            }
        } else {
            index_rect [[$shape_item getTechLayer] getName] [$shape_item xMin] [$shape_item yMin] [$shape_item xMax] \
                [$shape_item yMax] $owner
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set block_master [[$inst getMaster] isBlock]
    if {!$block_master && ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq "NULL"} continue
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        index_rect [[$obstruction getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
            "obstruction of [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? "pin of [$inst getName]" : [[$iterm getNet] getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach part [$mpin getGeometry] {
                if {[$part getTechLayer] eq "NULL"} continue
                set rect [odb::Rect [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                $transform apply $rect
                index_rect [[$part getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            index_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]
        }
    }
}
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    index_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "routing blockage"
}
puts "[dict size $redraw] trunk nets to redraw, $shape_count shapes indexed"

# Crowded rule pieces: those within the rule's spacing of a shape of another net that is not movable.
# A crowded piece longer than 50 um is left as it is. The first full drawing, with no such limit, drew
# the 334 um met5 run at the top of the symbol tree (clock_trunk_repeater1_net) again; every clock
# stage below it was 15 to 21 ps slower at the slow corner, and setup fell by 0.088 ns in all. That
# loss had other causes too: the drawing's detours on lower trunk nets (25 to 27 fF on
# clock_trunk_repeater3_net and clock_sb_repeater1_net) and two slower cells on the data path whose
# nets were routed again longer (runs/22).
set crowded_limit 50000
proc crowded {rect net_name areas} {
    global bucket shape grid rule_spacing trunk_names crowded_limit
    lassign $rect name x0 y0 x1 y1
    if {$name ni {met4 met5} || [inside_areas $x0 $y0 $x1 $y1 $areas]} {
        return 0
    }
    if {max($x1 - $x0, $y1 - $y0) > $crowded_limit} {
        return 0
    }
    set reach $rule_spacing($name)
    for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
        for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
            if {![info exists grid($name,$i,$j)]} continue
            foreach id $grid($name,$i,$j) {
                if {![info exists shape($id)]} continue
                lassign $shape($id) - a b c d owner
                if {$owner eq $net_name || [dict exists $::movable $owner]} continue
                if {hypot(max(0, $a - $x1, $x0 - $c), max(0, $b - $y1, $y0 - $d)) < $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach net $trunk {
    if {[dict exists $redraw [$net getName]]} continue
    set areas [pin_areas $net 2.0]
    foreach item [wire_items $net] {
        if {[lindex $item 0] ne "segment"} continue
        if {[crowded [lindex [item_rects $item] 0] [$net getName] $areas]} {
            dict set redraw [$net getName] 1
            break
        }
    }
}
puts "[dict size $redraw] trunk nets to redraw with the crowded ones"

# CONNECTIVITY
# As the router's check joins wire: at the points of its paths. A segment has its two ends, a via a
# point on each of its layers and a notch fill its one point; two items meet where they share a point
# on a layer, or where a point of one lies on a segment of the other; a notch fill meets what lies at its
# point, but joins nothing. An item meets a pin where one of its points lies in a shape of the pin on
# that layer.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        set rects {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach part [$mpin getGeometry] {
                if {[$part getTechLayer] eq "NULL"} continue
                set rect [odb::Rect [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                $transform apply $rect
                lappend rects [list [[$part getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        set box [$iterm getBBox]
        set driver [expr {[$iterm getIoType] eq "OUTPUT"}]
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $rects $driver \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach bterm [$net getBTerms] {
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] $rects 1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $pins
}

proc rects_touch {first second} {
    foreach a $first {
        lassign $a la ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b lb bx0 by0 bx1 by1
            if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

proc item_points {item} {
    lassign $item kind item_layer
    switch $kind {
        segment {
            lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
            set name [$item_layer getName]
            return [list [list $name $x0 $y0] [list $name $x1 $y1]]
        }
        via {
            lassign [lrange $item 4 6] x y via
            return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
        }
        patch {
            lassign [lrange $item 4 5] x y
            return [list [list [$item_layer getName] $x $y]]
        }
    }
}

proc on_segment {point item} {
    lassign $point name x y
    lassign $item kind item_layer
    if {$kind ne "segment" || [$item_layer getName] ne $name} {
        return 0
    }
    lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
    return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

# For each item, for each of its points, what meets it there: {item position} or {pin index}
proc point_links {items pins} {
    set count [llength $items]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [item_points [lindex $items $i]]
    }
    set links {}
    for {set i 0} {$i < $count} {incr i} {
        set item_links {}
        foreach point [lindex $points $i] {
            set here {}
            for {set j 0} {$j < $count} {incr j} {
                # a notch fill joins nothing: the router's check counts no connection through it
                if {$j == $i || [lindex $items $j 0] eq "patch"} continue
                if {$point in [lindex $points $j] || [on_segment $point [lindex $items $j]]} {
                    lappend here [list item $j]
                    continue
                }
                foreach other [lindex $points $j] {
                    if {[on_segment $other [lindex $items $i]] && $other eq $point} {
                        lappend here [list item $j]
                        break
                    }
                }
            }
            lassign $point name x y
            for {set p 0} {$p < [llength $pins]} {incr p} {
                foreach rect [lindex $pins $p 1] {
                    lassign $rect pin_layer a b c d
                    if {$pin_layer eq $name && $x >= $a && $x <= $c && $y >= $b && $y <= $d} {
                        lappend here [list pin $p]
                        break
                    }
                }
            }
            lappend item_links $here
        }
        # a segment also meets the items whose points lie along it
        if {[lindex $items $i 0] eq "segment"} {
            set along {}
            for {set j 0} {$j < $count} {incr j} {
                if {$j == $i || [lindex $items $j 0] eq "patch"} continue
                foreach other [lindex $points $j] {
                    if {[on_segment $other [lindex $items $i]]} {
                        lappend along [list item $j]
                        break
                    }
                }
            }
            lappend item_links $along
        }
        lappend links $item_links
    }
    return $links
}

proc uf_find {name} {
    upvar parent parent
    while {$parent($name) ne $name} {
        set parent($name) $parent($parent($name))
        set name $parent($name)
    }
    return $name
}

# The parts of a net: {item positions} {pin indices} each
proc net_parts {items pins} {
    set links [point_links $items $pins]
    for {set i 0} {$i < [llength $items]} {incr i} {
        set parent(i$i) i$i
    }
    for {set p 0} {$p < [llength $pins]} {incr p} {
        set parent(p$p) p$p
    }
    for {set i 0} {$i < [llength $items]} {incr i} {
        foreach here [lindex $links $i] {
            foreach link $here {
                lassign $link kind index
                set other [expr {$kind eq "item" ? "i$index" : "p$index"}]
                set ra [uf_find i$i]
                set rb [uf_find $other]
                if {$ra ne $rb} {
                    set parent($ra) $rb
                }
            }
        }
    }
    set parts {}
    foreach name [array names parent] {
        set root [uf_find $name]
        dict lappend parts $root $name
    }
    set result {}
    dict for {root members} $parts {
        set item_list {}
        set pin_list {}
        foreach member [lsort -dictionary $members] {
            if {[string index $member 0] eq "i"} {
                lappend item_list [string range $member 1 end]
            } else {
                lappend pin_list [string range $member 1 end]
            }
        }
        lappend result [list [lsort -integer $item_list] [lsort -integer $pin_list]]
    }
    return $result
}

# Items with an end that meets nothing (not counting the run along a segment) end nowhere: they go,
# until none is left, except those that ended so in 1.1's wiring too (kept).
proc prune {items pins kept} {
    while {1} {
        set links [point_links $items $pins]
        set removed {}
        for {set i 0} {$i < [llength $items]} {incr i} {
            set item [lindex $items $i]
            if {[dict exists $kept $item]} continue
            set ends [lindex $links $i]
            if {[lindex $item 0] eq "segment"} {
                set ends [lrange $ends 0 1]
            }
            foreach here $ends {
                if {![llength $here]} {
                    lappend removed $i
                    break
                }
            }
        }
        if {![llength $removed]} break
        foreach i [lsort -integer -decreasing $removed] {
            set items [lreplace $items $i $i]
        }
    }
    return $items
}

proc dead_ends {items pins} {
    set links [point_links $items $pins]
    set ends {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        set here_list [lindex $links $i]
        if {[lindex $items $i 0] eq "segment"} {
            set here_list [lrange $here_list 0 1]
        }
        foreach here $here_list {
            if {![llength $here]} {
                dict set ends [lindex $items $i] 1
                break
            }
        }
    }
    return $ends
}

# HEAP
proc heap_push {name cost value} {
    upvar $name heap
    lappend heap [list $cost $value]
    set i [expr {[llength $heap] - 1}]
    while {$i > 0} {
        set p [expr {($i - 1) / 2}]
        if {[lindex $heap $p 0] <= $cost} break
        set swap [lindex $heap $p]
        lset heap $p [lindex $heap $i]
        lset heap $i $swap
        set i $p
    }
}

proc heap_pop {name} {
    upvar $name heap
    set top [lindex $heap 0]
    set last [lindex $heap end]
    set heap [lreplace $heap end end]
    set n [llength $heap]
    if {$n} {
        lset heap 0 $last
        set i 0
        while {1} {
            set l [expr {2 * $i + 1}]
            set r [expr {$l + 1}]
            set m $i
            if {$l < $n && [lindex $heap $l 0] < [lindex $heap $m 0]} {
                set m $l
            }
            if {$r < $n && [lindex $heap $r 0] < [lindex $heap $m 0]} {
                set m $r
            }
            if {$m == $i} break
            set swap [lindex $heap $m]
            lset heap $m [lindex $heap $i]
            lset heap $i $swap
            set i $m
        }
    }
    return $top
}

# ANCHORS
# Where a part of a net can be joined: along its met4 and met5 segments and at its via4s (on the rule's
# layers), and at a point of its wire below met4 from which a stack of vias up to met4 keeps all its
# pads within 2 um of a pin of the part (stack).
proc via_pads {via x y} {
    return [item_rects [list via NULL NULL NULL $x $y $via]]
}

proc stack_vias {name} {
    global via_above
    set order {li1 met1 met2 met3}
    return [lmap lower [lrange $order [lsearch $order $name] end] { set via_above($lower) }]
}

proc spacing_at {name rect areas} {
    global rule_spacing drc_spacing
    lassign $rect x0 y0 x1 y1
    if {$name in {met4 met5} && ![inside_areas $x0 $y0 $x1 $y1 $areas]} {
        return $rule_spacing($name)
    }
    return $drc_spacing($name)
}

# The least distance between the centres of two cuts on a cut layer: the cut and its spacing, rounded up
set cut_pitch {mcon 380 via 340 via2 420 via3 420 via4 1700}

proc via_cut {via} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "CUT"} {
            return [[$box getTechLayer] getName]
        }
    }
    return ""
}

# The vias and fill that a stack at a point of the given layer adds, or {} where it cannot stand: a cut
# of the net's own closer to a new cut than the cut layer's pitch, a pad beyond 2 um of the part's pins or too close to
# another net. A stack through met3 gets a met3 fill of 0.8 by 0.33 um for the layer's least area.
proc stack_items {items name x y pin_areas net_name areas type} {
    global layer
    set added {}
    set pads {}
    set through_met3 0
    foreach via [stack_vias $name] {
        set cut [via_cut $via]
        set exists 0
        foreach item $items {
            if {[lindex $item 0] ne "via"} continue
            lassign [lrange $item 4 6] vx vy other
            if {[via_cut $other] ne $cut} continue
            if {$vx == $x && $vy == $y} {
                set exists 1
                break
            }
            if {hypot($vx - $x, $vy - $y) < [dict get $::cut_pitch $cut]} {
                incr ::refusal(cut)
                return {}
            }
        }
        if {$exists} continue
        lappend added [list via [$via getBottomLayer] NULL $type $x $y $via]
        lappend pads {*}[via_pads $via $x $y]
        if {[[$via getBottomLayer] getName] in {met2 met3}} {
            set through_met3 1
        }
    }
    foreach pad $pads {
        lassign $pad pad_layer a b c d
        if {$pad_layer ni {met1 met2 met3 met4}} continue
        if {![inside_areas $a $b $c $d $pin_areas]} {
            incr ::refusal(reach)
            return {}
        }
        if {![ix_free $pad_layer $a $b $c $d $net_name [spacing_at $pad_layer [list $a $b $c $d] $areas]]} {
            incr ::refusal($pad_layer)
            dict incr ::blockers $::last_block
            return {}
        }
    }
    if {$through_met3} {
        set fill {}
        foreach box {{-400 -165 400 165} {-165 -400 165 400}} {
            lassign $box dx0 dy0 dx1 dy1
            set rect [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            if {[inside_areas {*}$rect $pin_areas] && [ix_free met3 {*}$rect $net_name [spacing_at met3 $rect $areas]]} {
                set fill [list patch $layer(met3) NULL $type $x $y $dx0 $dy0 $dx1 $dy1]
                break
            }
        }
        if {![llength $fill]} {
            incr ::refusal(fill)
            return {}
        }
        lappend added $fill
    }
    if {![llength $added]} {
        return {}
    }
    return $added
}

proc part_anchors {items positions pin_areas net_name areas type} {
    set anchors {}
    foreach position $positions {
        set item [lindex $items $position]
        lassign $item kind item_layer rule
        if {$kind eq "segment"} {
            lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
            set name [$item_layer getName]
            if {$name in {met4 met5}} {
                lappend anchors [list line $name $x0 $y0 $x1 $y1 $position]
                continue
            }
            set points [list [list $x0 $y0] [list $x1 $y1]]
        } elseif {$kind eq "via"} {
            lassign [lrange $item 4 6] x y via
            set top [[$via getTopLayer] getName]
            if {$top eq "met5"} {
                lappend anchors [list point met4 $x $y] [list point met5 $x $y]
                continue
            }
            if {$top eq "met4"} {
                lappend anchors [list point met4 $x $y]
                continue
            }
            set name $top
            set points [list [list $x $y]]
        } else {
            continue
        }
        foreach point $points {
            lassign $point x y
            set added [stack_items $items $name $x $y $pin_areas $net_name $areas $type]
            if {[llength $added]} {
                lappend anchors [list stack $name $x $y $added]
            }
        }
    }
    return $anchors
}

# A pin whose access is drawn again (version 1.3) is joined by a new stack of vias on its own shape:
# from its met1 where it has met1, else from its li1, where the mcon's li1 pad lies wholly within the
# shape and the new cut keeps the cut pitch from the pin's own mcon cuts. Stacks stand at each met4
# track over the shape and at its middle, as stack_items allows them.
set pin_push 0
proc pin_anchors {pin items net_name areas type} {
    global via_above
    # a new stack's met1 pad may push a movable net's met1 aside, which the scratch step routes again
    set ::pin_push 1
    set pad {}
    foreach box [$via_above(li1) getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
            set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign [lindex $pin 3] a b c d
    set reach [list [list [expr {$a - 2000}] [expr {$b - 2000}] [expr {$c + 2000}] [expr {$d + 2000}]]]
    set from [expr {[lsearch -index 0 [lindex $pin 1] met1] >= 0 ? "met1" : "li1"}]
    set pin_cuts {}
    foreach rect [lindex $pin 1] {
        if {[lindex $rect 0] eq "mcon"} {
            lassign $rect - x0 y0 x1 y1
            lappend pin_cuts [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    set anchors {}
    foreach rect [lindex $pin 1] {
        lassign $rect name x0 y0 x1 y1
        if {$name ne $from} continue
        if {$from eq "li1"} {
            lassign $pad px0 py0 px1 py1
        } else {
            lassign {0 0 0 0} px0 py0 px1 py1
        }
        set low_x [expr {$x0 - $px0}]
        set high_x [expr {$x1 - $px1}]
        set low_y [expr {$y0 - $py0}]
        set high_y [expr {$y1 - $py1}]
        if {$low_x > $high_x || $low_y > $high_y} continue
        # on a shape under 1 um, every 50 nm across and 100 nm along; on a longer one, its middle and
        # the met4 tracks over it
        set xs [list [expr {($low_x + $high_x) / 2 / 5 * 5}]]
        set ys [list [expr {($low_y + $high_y) / 2 / 5 * 5}]]
        foreach axis {x y} step {50 100} {
            if {[set high_$axis] - [set low_$axis] < 1000} {
                for {set v [set low_$axis]} {$v <= [set high_$axis]} {incr v $step} {
                    lappend ${axis}s $v
                }
            }
        }
        foreach x $::met4_tracks {
            if {$x >= $low_x && $x <= $high_x} {
                lappend xs $x
            }
        }
        # on the 5 nm grid, within the shape
        foreach axis {x y} {
            set ${axis}s [lmap v [set ${axis}s] {
                set v [expr {($v + 4) / 5 * 5}]
                expr {$v <= [set high_$axis] ? $v : [continue]}
            }]
        }
        foreach x [lsort -integer -unique $xs] {
            foreach y [lsort -integer -unique $ys] {
                set clear 1
                foreach cut $pin_cuts {
                    lassign $cut cx cy
                    if {$from eq "li1" && hypot($cx - $x, $cy - $y) < [dict get $::cut_pitch mcon]} {
                        set clear 0
                    }
                }
                if {!$clear} continue
                set added [stack_items $items $from $x $y $reach $net_name $areas $type]
                if {[llength $added]} {
                    lappend anchors [list stack $from $x $y $added]
                }
                lappend anchors {*}[jog_anchors $from $x $y $items $reach $net_name $areas $type]
            }
        }
    }
    set ::pin_push 0
    return $anchors
}

# Where a strap or another net holds the met4 above a pin, the new stack can stop at met3 and run on
# met3 to a via3 elsewhere within 2 um of the pin, as a router's access does: at each met4 track there,
# and at and beside the x of each of the net's met4 segments there, so that the via3 lands on one.
proc jog_anchors {from x y items reach net_name areas type} {
    global via_above layer
    lassign [lindex $reach 0] rx0 ry0 rx1 ry1
    set targets {}
    foreach track $::met4_tracks {
        if {$track > $rx0 && $track < $rx1 && abs($track - $x) <= 4000} {
            lappend targets $track
        }
    }
    foreach item $items {
        lassign $item kind item_layer
        if {$kind ne "segment" || [$item_layer getName] ne "met4"} continue
        lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
        if {$x0 != $x1 || abs($x0 - $x) > 4000} continue
        for {set dx -250} {$dx <= 250} {incr dx 50} {
            lappend targets [expr {$x0 + $dx}]
        }
    }
    set order {li1 met1 met2}
    set low_vias [lmap lower [lrange $order [lsearch $order $from] end] { set via_above($lower) }]
    set anchors {}
    foreach target [lsort -integer -unique $targets] {
        # at least 0.7 um apart: the vias' met3 pads stand 10 nm beyond the met3 wire on each side,
        # and two such pads closer than the layer's spacing make a notch
        if {abs($target - $x) < 700} continue
        set added {}
        foreach via $low_vias {
            lappend added [list via [$via getBottomLayer] NULL $type $x $y $via]
        }
        lappend added [list segment $layer(met3) NULL $type $x $y -1 $target $y -1]
        lappend added [list via $layer(met3) NULL $type $target $y $via_above(met3)]
        set fits 1
        foreach item $added {
            if {[lindex $item 0] eq "via"} {
                lassign [lrange $item 4 6] vx vy via
                set cut [via_cut $via]
                foreach other $items {
                    if {[lindex $other 0] ne "via" || [via_cut [lindex $other 6]] ne $cut} continue
                    lassign [lrange $other 4 5] ox oy
                    if {hypot($ox - $vx, $oy - $vy) < [dict get $::cut_pitch $cut]} {
                        set fits 0
                    }
                }
            }
            foreach rect [item_rects $item] {
                lassign $rect name a b c d
                if {$name ni {met1 met2 met3 met4}} continue
                if {![inside_areas $a $b $c $d $reach] || ![ix_free $name $a $b $c $d $net_name [spacing_at $name [list $a $b $c $d] $areas]]} {
                    set fits 0
                }
            }
            if {!$fits} break
        }
        if {$fits} {
            lappend anchors [list stack $from $target $y $added]
        }
    }
    return $anchors
}

# GRID SEARCH
# Rule wire on the tracks of met4 (upright) and met5 (across) in a window, and across or upright at
# twice the cost; a via4 costs 4 um and a stack of vias at a pin 2 um. Each rectangle is drawn at the
# rule's width with its ends extended by half of it, and must keep the rule's spacing from every shape
# of another net, or the layer's spacing where it lies within 2 um of a pin of the net.
set die [$block getDieArea]
set die_limits [list [expr {[$die xMin] + 2000}] [expr {[$die yMin] + 2000}] [expr {[$die xMax] - 2000}] \
    [expr {[$die yMax] - 2000}]]
set met4_tracks [[$block findTrackGrid $layer(met4)] getGridX]
# A step that pushes signal wire aside costs 8 um more, so that the path takes free room where it can.
set push_cost 8000
# The longest path drawn for one join, 150 um. Unbounded, the search took detours that added 25 to 27
# fF to clock_trunk_repeater3_net and clock_sb_repeater1_net and 20 ps to each stage's delay at the
# slow corner, and setup fell from +0.081 to +0.024 ns (runs/22); the splice step's timing guard
# holds back what still costs too much.
set path_limit 150000
set long_path 0
set met5_tracks [[$block findTrackGrid $layer(met5)] getGridY]

proc grid_values {tracks low high extra} {
    set values {}
    foreach value $tracks {
        if {$value >= $low && $value <= $high} {
            lappend values $value
        }
    }
    foreach value $extra {
        if {$value >= $low && $value <= $high} {
            lappend values $value
        }
    }
    return [lsort -integer -unique $values]
}

proc edge_free {name x0 y0 x1 y1 net_name areas} {
    global rule_width edge_cache
    set key "$name,$x0,$y0,$x1,$y1"
    if {[info exists edge_cache($key)]} {
        return $edge_cache($key)
    }
    set half [expr {$rule_width($name) / 2}]
    set rect [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] \
        [expr {max($y0, $y1) + $half}]]
    set edge_cache($key) [ix_free $name {*}$rect $net_name [spacing_at $name $rect $areas]]
    return $edge_cache($key)
}

proc via4_free {x y net_name areas} {
    global via_above edge_cache
    set key "via,$x,$y"
    if {[info exists edge_cache($key)]} {
        return $edge_cache($key)
    }
    set free 1
    foreach point $::own_via4 {
        lassign $point vx vy
        if {($vx != $x || $vy != $y) && hypot($vx - $x, $vy - $y) < [dict get $::cut_pitch via4]} {
            set edge_cache($key) 0
            return 0
        }
    }
    foreach pad [via_pads $via_above(met4) $x $y] {
        lassign $pad name a b c d
        if {$name ni {met4 met5}} continue
        set pad_free [ix_free $name $a $b $c $d $net_name [spacing_at $name [list $a $b $c $d] $areas]]
        if {!$pad_free} {
            set free 0
            break
        }
        if {$pad_free == 2} {
            set free 2
        }
    }
    set edge_cache($key) $free
    return $free
}

# Nodes of the anchors within the grid, as {layer i j} => {kind data}
proc anchor_nodes {anchors xs ys} {
    set nodes {}
    foreach anchor $anchors {
        lassign $anchor kind name
        if {$kind eq "line"} {
            lassign [lrange $anchor 2 end] x0 y0 x1 y1 position
            if {$x0 == $x1} {
                set i [lsearch -exact -integer $xs $x0]
                if {$i < 0} continue
                for {set j 0} {$j < [llength $ys]} {incr j} {
                    set y [lindex $ys $j]
                    if {$y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                        dict set nodes [list $name $i $j] [list line $position]
                    }
                }
            } else {
                set j [lsearch -exact -integer $ys $y0]
                if {$j < 0} continue
                for {set i 0} {$i < [llength $xs]} {incr i} {
                    set x [lindex $xs $i]
                    if {$x >= min($x0, $x1) && $x <= max($x0, $x1)} {
                        dict set nodes [list $name $i $j] [list line $position]
                    }
                }
            }
        } else {
            lassign [lrange $anchor 2 3] x y
            set i [lsearch -exact -integer $xs $x]
            set j [lsearch -exact -integer $ys $y]
            if {$i < 0 || $j < 0} continue
            if {$kind eq "stack"} {
                dict set nodes [list met4 $i $j] [list stack $name [lindex $anchor 4]]
            } elseif {![dict exists $nodes [list $name $i $j]]} {
                dict set nodes [list $name $i $j] [list point]
            }
        }
    }
    return $nodes
}

proc anchor_values {anchors axis} {
    set values {}
    foreach anchor $anchors {
        lassign $anchor kind name
        if {$kind eq "line"} {
            lassign [lrange $anchor 2 5] x0 y0 x1 y1
            if {$axis eq "x"} {
                lappend values $x0 $x1
            } else {
                lappend values $y0 $y1
            }
        } else {
            lappend values [lindex $anchor [expr {$axis eq "x" ? 2 : 3}]]
        }
    }
    return $values
}

set search_mode 0
proc search {net_name sources targets window areas} {
    set ::search_mode 1
    set result [grid_search $net_name $sources $targets $window $areas]
    set ::search_mode 0
    return $result
}

proc grid_search {net_name sources targets window areas} {
    global met4_tracks met5_tracks edge_cache
    array unset edge_cache
    global die_limits
    lassign $window wx0 wy0 wx1 wy1
    lassign $die_limits dx0 dy0 dx1 dy1
    set wx0 [expr {max($wx0, $dx0)}]
    set wy0 [expr {max($wy0, $dy0)}]
    set wx1 [expr {min($wx1, $dx1)}]
    set wy1 [expr {min($wy1, $dy1)}]
    set xs [grid_values $met4_tracks $wx0 $wx1 [concat [anchor_values $sources x] [anchor_values $targets x]]]
    set ys [grid_values $met5_tracks $wy0 $wy1 [concat [anchor_values $sources y] [anchor_values $targets y]]]
    set source_nodes [anchor_nodes $sources $xs $ys]
    set target_nodes [anchor_nodes $targets $xs $ys]
    if {![dict size $source_nodes] || ![dict size $target_nodes]} {
        return {}
    }
    set heap {}
    dict for {node info} $source_nodes {
        set cost [expr {[lindex $info 0] eq "stack" ? 2000 : 0}]
        set dist($node) $cost
        heap_push heap $cost $node
    }
    set found ""
    set x_count [llength $xs]
    set y_count [llength $ys]
    while {[llength $heap]} {
        lassign [heap_pop heap] cost node
        if {$cost > $dist($node)} continue
        if {[dict exists $target_nodes $node]} {
            set found $node
            break
        }
        lassign $node name i j
        set x [lindex $xs $i]
        set y [lindex $ys $j]
        set moves {}
        foreach {di dj} {0 1 0 -1 1 0 -1 0} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni < 0 || $nj < 0 || $ni >= $x_count || $nj >= $y_count} continue
            set nx [lindex $xs $ni]
            set ny [lindex $ys $nj]
            set length [expr {abs($nx - $x) + abs($ny - $y)}]
            set preferred [expr {($name eq "met4") == ($di == 0)}]
            set step [expr {$preferred ? $length : 3 * $length}]
            if {[dict exists $::banned "$nx,$ny"]} continue
            set free [edge_free $name $x $y $nx $ny $net_name $areas]
            if {!$free} continue
            if {$free == 2} {
                set step [expr {$step + $::push_cost}]
            }
            lappend moves [list $name $ni $nj] $step
        }
        set free [expr {[dict exists $::banned "$x,$y"] ? 0 : [via4_free $x $y $net_name $areas]}]
        if {$free} {
            lappend moves [list [expr {$name eq "met4" ? "met5" : "met4"}] $i $j] \
                [expr {$free == 2 ? 4000 + $::push_cost : 4000}]
        }
        foreach {next step} $moves {
            set total [expr {$cost + $step}]
            if {![info exists dist($next)] || $total < $dist($next)} {
                set dist($next) $total
                set previous($next) $node
                heap_push heap $total $next
            }
        }
    }
    if {$found eq ""} {
        return {}
    }
    set path [list $found]
    set node $found
    while {[info exists previous($node)]} {
        set node $previous($node)
        set path [linsert $path 0 $node]
    }
    set points [lmap node $path { list [lindex $node 0] [lindex $xs [lindex $node 1]] [lindex $ys [lindex $node 2]] }]
    return [list $points [dict get $source_nodes [lindex $path 0]] [dict get $target_nodes $found]]
}

# DRAWING
# A found path as items: rule segments on met4 and met5, a via4 at each change of layer, a stack of
# vias where it starts or ends at a pin, and the segment that it starts or ends on split there, so that
# the wires meet at a point of each.
proc split_at {items position x y} {
    set item [lindex $items $position]
    lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
    if {($x == $x0 && $y == $y0) || ($x == $x1 && $y == $y1)} {
        return $items
    }
    set first [lreplace $item 7 9 $x $y -1]
    set second [lreplace $item 4 6 $x $y -1]
    return [lreplace $items $position $position $first $second]
}

proc path_items {points source target type areas} {
    global layer layer_rule rule_width
    set added {}
    if {[lindex $source 0] eq "stack"} {
        lappend added {*}[lindex $source 2]
    }
    # Runs of edges on one layer in one direction become segments; a run also ends where its edges pass
    # from within 2 um of a pin (kept at the layer's spacing) to beyond it (kept at the rule's), so that
    # each segment keeps the spacing that the check asks of it.
    set run {}
    set run_key {}
    for {set k 0} {$k < [llength $points]} {incr k} {
        set point [lindex $points $k]
        if {$k == 0} {
            set run [list $point]
            continue
        }
        lassign [lindex $points $k-1] last_name last_x last_y
        lassign $point name x y
        if {$name ne $last_name} {
            if {[llength $run] > 1} {
                lappend added [run_segment $run $type]
            }
            lappend added [list via $layer(met4) NULL $type $x $y $::via_above(met4)]
            set run [list $point]
            set run_key {}
            continue
        }
        set half [expr {$rule_width($name) / 2}]
        set rect [list [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
            [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
        set key [list [expr {$x == $last_x}] [inside_areas {*}$rect $areas]]
        if {[llength $run_key] && $key ne $run_key} {
            lappend added [run_segment $run $type]
            set run [list [lindex $points $k-1]]
        }
        set run_key $key
        lappend run $point
    }
    if {[llength $run] > 1} {
        lappend added [run_segment $run $type]
    }
    if {[lindex $target 0] eq "stack"} {
        lappend added {*}[lindex $target 2]
    }
    return $added
}

proc run_segment {run type} {
    global layer layer_rule
    lassign [lindex $run 0] name x0 y0
    lassign [lindex $run end] name x1 y1
    return [list segment $layer($name) $layer_rule($name) $type $x0 $y0 -1 $x1 $y1 -1]
}

# SELF-CHECK
# In version 1.3 (notch_cover), two rectangles closer than the spacing are no fault where a third one
# of the same layer covers the whole gap between them: two rule runs on neighbouring met5 tracks,
# 0.2 um apart, joined by the jog between them, make one shape without a notch. 1.2's drawing did not
# see this and searched again around such a jog.
set notch_cover [expr {[info exists mend_notch_cover] ? $mend_notch_cover : 0}]
proc gap_covered {first second rects} {
    lassign $first name ax0 ay0 ax1 ay1
    lassign $second - bx0 by0 bx1 by1
    set gx0 [expr {min(max($ax0, $bx0), min($ax1, $bx1))}]
    set gx1 [expr {max(max($ax0, $bx0), min($ax1, $bx1))}]
    set gy0 [expr {min(max($ay0, $by0), min($ay1, $by1))}]
    set gy1 [expr {max(max($ay0, $by0), min($ay1, $by1))}]
    foreach rect $rects {
        lassign $rect layer cx0 cy0 cx1 cy1
        if {$layer eq $name && $cx0 <= $gx0 && $cy0 <= $gy0 && $cx1 >= $gx1 && $cy1 >= $gy1} {
            return 1
        }
    }
    return 0
}
# A found path can come closer to itself, or to the rest of its net, than the layer's spacing without
# touching (a notch between a via pad and a wire two tracks over, two via4 cuts closer than their
# pitch), which the grid search does not see. Returns the points of the path within 1 um of such a
# fault, or an empty list.
proc self_faults {added kept points} {
    global drc_spacing cut_pitch
    set new_rects {}
    foreach item $added {
        foreach rect [item_rects $item] {
            if {[lindex $rect 0] in {met4 met5}} {
                lappend new_rects $rect
            }
        }
    }
    set old_rects {}
    foreach item $kept {
        foreach rect [item_rects $item] {
            if {[lindex $rect 0] in {met4 met5}} {
                lappend old_rects $rect
            }
        }
    }
    set faults {}
    set all [concat $new_rects $old_rects]
    for {set a 0} {$a < [llength $new_rects]} {incr a} {
        lassign [lindex $new_rects $a] la ax0 ay0 ax1 ay1
        for {set b 0} {$b < [llength $all]} {incr b} {
            if {$b == $a} continue
            lassign [lindex $all $b] lb bx0 by0 bx1 by1
            if {$la ne $lb} continue
            set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
            set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
            if {($dx > 0 || $dy > 0) && hypot($dx, $dy) < $drc_spacing($la)} {
                if {$::notch_cover && [gap_covered [lindex $new_rects $a] [lindex $all $b] $all]} continue
                lappend faults [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] \
                    [expr {max($ay1, $by1)}]]
            }
        }
    }
    set cuts {}
    foreach item [concat $added $kept] {
        if {[lindex $item 0] eq "via" && [via_cut [lindex $item 6]] eq "via4"} {
            lappend cuts [lrange $item 4 5]
        }
    }
    foreach item $added {
        if {[lindex $item 0] ne "via" || [via_cut [lindex $item 6]] ne "via4"} continue
        lassign [lrange $item 4 5] x y
        foreach cut $cuts {
            lassign $cut cx cy
            if {($cx != $x || $cy != $y) && hypot($cx - $x, $cy - $y) < [dict get $cut_pitch via4]} {
                lappend faults [list [expr {min($x, $cx)}] [expr {min($y, $cy)}] [expr {max($x, $cx)}] [expr {max($y, $cy)}]]
            }
        }
    }
    set near {}
    foreach point [lrange $points 1 end-1] {
        lassign $point name x y
        foreach fault $faults {
            lassign $fault a b c d
            if {$x >= $a - 1000 && $x <= $c + 1000 && $y >= $b - 1000 && $y <= $d + 1000} {
                lappend near "$x,$y"
                break
            }
        }
    }
    if {[llength $faults] && ![llength $near]} {
        # a fault at the path's ends: ban its second and last but one points
        foreach point [list [lindex $points 1] [lindex $points end-1]] {
            if {[llength $point]} {
                lappend near "[lindex $point 1],[lindex $point 2]"
            }
        }
        if {![llength $near]} {
            return {unplaceable}
        }
    }
    return $near
}

proc index_items {net_name items} {
    ix_drop_owner $net_name
    foreach item $items {
        foreach rect [item_rects $item] {
            index_rect {*}$rect $net_name
        }
    }
}

proc bbox_grow {rects grow} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach rect $rects {
        lassign [lrange $rect end-3 end] a b c d
        set x0 [expr {min($x0, $a)}]
        set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]
        set y1 [expr {max($y1, $d)}]
    }
    return [list [expr {int($x0 - $grow)}] [expr {int($y0 - $grow)}] [expr {int($x1 + $grow)}] [expr {int($y1 + $grow)}]]
}

# Rectangles in groups whose members lie within the distance of another member
proc piece_groups {rects distance} {
    set groups {}
    foreach rect $rects {
        lassign $rect - x0 y0 x1 y1
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach other $group {
                lassign $other - a b c d
                if {hypot(max(0, $a - $x1, $x0 - $c), max(0, $b - $y1, $y0 - $d)) <= $distance} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        lappend joined $rect
        set groups [concat $rest [list $joined]]
    }
    return $groups
}

# The pieces of a net that the check refuses, as rectangles
proc bad_pieces {net} {
    set name [$net getName]
    set areas [pin_areas $net 2.0]
    set bad {}
    foreach item [wire_items $net] {
        set rect [lindex [item_rects $item] 0]
        if {[lindex $item 0] ne "via" && ([off_rule $rect $areas] || \
                ([lindex $item 0] eq "segment" && [crowded $rect $name $areas]))} {
            lappend bad $rect
        }
    }
    return $bad
}

# With ONLY, a list of such rectangles, only those pieces are taken out.
proc redraw_net {net {only {}}} {
    global redraw_log
    set name [$net getName]
    set original [wire_items $net]
    set pins [net_pins $net]
    set areas [pin_areas $net 2.0]
    set type [lindex $original 0 3]
    set keep {}
    set bad_rects {}
    foreach item $original {
        set rect [lindex [item_rects $item] 0]
        if {[lindex $item 0] ne "via" && ([off_rule $rect $areas] || \
                ([lindex $item 0] eq "segment" && [crowded $rect $name $areas])) && \
                (![llength $only] || $rect in $only)} {
            lappend bad_rects $rect
        } else {
            lappend keep $item
        }
    }
    # Wire that the settings name (mend_take_out: a net and boxes in um) goes with the pieces: each
    # item of the net that lies wholly within one of the boxes.
    if {[dict exists $::take_out $name]} {
        set boxes [lmap box [dict get $::take_out $name] { lmap v $box { expr {round($v * 1000)} } }]
        set named {}
        foreach item $keep {
            set inside 1
            foreach rect [item_rects $item] {
                if {![inside_areas {*}[lrange $rect 1 4] $boxes]} {
                    set inside 0
                }
            }
            if {$inside} {
                dict set named $item 1
                lappend bad_rects [lindex [item_rects $item] 0]
            }
        }
        set keep [lmap item $keep { expr {[dict exists $named $item] ? [continue] : $item} }]
    }
    # A pin to draw again loses its access: each group of the net's items below met4 (wire, fill and
    # vias up to met4), joined below met4, that meets no pin but the pins drawn again and lies within
    # 3 um of one of them, so that a moved cell's old access goes too.
    set rebuild_index {}
    for {set p 0} {$p < [llength $pins]} {incr p} {
        if {[dict exists $::rebuild_pins [plain_name [lindex $pins $p 0]]]} {
            lappend rebuild_index $p
        }
    }
    if {[llength $rebuild_index]} {
        set low {}
        foreach item $keep {
            lassign $item kind item_layer
            if {$kind eq "via"} {
                set top [[[lindex $item 6] getTopLayer] getName]
            } else {
                set top [$item_layer getName]
            }
            if {$top in {met1 met2 met3 met4} && !($kind ne "via" && $top eq "met4")} {
                lappend low $item
            }
        }
        set near_areas {}
        foreach p $rebuild_index {
            lassign [lindex $pins $p 3] a b c d
            lappend near_areas [list [expr {$a - 3000}] [expr {$b - 3000}] [expr {$c + 3000}] [expr {$d + 3000}]]
        }
        set dropped {}
        foreach part [net_parts $low $pins] {
            lassign $part positions part_pins
            set other_pin 0
            foreach p $part_pins {
                if {$p ni $rebuild_index} {
                    set other_pin 1
                }
            }
            if {$other_pin} continue
            set near 0
            foreach position $positions {
                foreach rect [item_rects [lindex $low $position]] {
                    if {[inside_areas {*}[lrange $rect 1 4] $near_areas]} {
                        set near 1
                    }
                }
            }
            if {!$near} continue
            foreach position $positions {
                dict set dropped [lindex $low $position] 1
                lappend bad_rects [lindex [item_rects [lindex $low $position]] 0]
            }
        }
        set keep [lmap item $keep { expr {[dict exists $dropped $item] ? [continue] : $item} }]
        # the wire within 12 um of the pin that led only to the old access goes before the search, so
        # that it neither holds the new stack's room nor stays as a stub
        set stub_areas {}
        foreach p $rebuild_index {
            lassign [lindex $pins $p 3] a b c d
            lappend stub_areas [list [expr {$a - 12000}] [expr {$b - 12000}] [expr {$c + 12000}] [expr {$d + 12000}]]
        }
        set far {}
        foreach item $keep {
            foreach rect [item_rects $item] {
                if {![inside_areas {*}[lrange $rect 1 4] $stub_areas]} {
                    dict set far $item 1
                }
            }
        }
        set keep [prune $keep $pins [dict merge [dead_ends $original $pins] $far]]
    }
    if {![llength $bad_rects]} {
        return "nothing off the rule"
    }
    # parts without a pin go; loose ends go once the parts are joined
    set ended [dead_ends $original $pins]
    set parts [net_parts $keep $pins]
    set orphan {}
    foreach part $parts {
        if {![llength [lindex $part 1]]} {
            lappend orphan {*}[lindex $part 0]
        }
    }
    set kept {}
    for {set i 0} {$i < [llength $keep]} {incr i} {
        if {$i ni $orphan} {
            lappend kept [lindex $keep $i]
        }
    }
    set keep $kept
    index_items $name $keep
    set joins 0
    while {1} {
        set parts [net_parts $keep $pins]
        if {[llength $parts] == 1} break
        set root {}
        foreach part $parts {
            foreach pin [lindex $part 1] {
                if {[lindex $pins $pin 2]} {
                    set root $part
                }
            }
        }
        if {![llength $root]} {
            set root [lindex $parts 0]
        }
        set part [lindex [lmap part $parts { expr {$part eq $root ? [continue] : $part} }] 0]
        set part_areas {}
        set part_boxes {}
        foreach pin [lindex $part 1] {
            lassign [lindex $pins $pin 3] a b c d
            lappend part_boxes [list $a $b $c $d]
            lappend part_areas [list [expr {$a - 2000}] [expr {$b - 2000}] [expr {$c + 2000}] [expr {$d + 2000}]]
        }
        set root_areas {}
        foreach pin [lindex $root 1] {
            lassign [lindex $pins $pin 3] a b c d
            lappend root_areas [list [expr {$a - 2000}] [expr {$b - 2000}] [expr {$c + 2000}] [expr {$d + 2000}]]
        }
        set other_items {}
        set other_areas {}
        foreach other $parts {
            if {$other eq $part} continue
            lappend other_items {*}[lindex $other 0]
            foreach pin [lindex $other 1] {
                lassign [lindex $pins $pin 3] a b c d
                lappend other_areas [list [expr {$a - 2000}] [expr {$b - 2000}] [expr {$c + 2000}] [expr {$d + 2000}]]
            }
        }
        array unset ::refusal
        set ::blockers {}
        set ::own_via4 {}
        foreach item $keep {
            if {[lindex $item 0] eq "via" && [via_cut [lindex $item 6]] eq "via4"} {
                lappend ::own_via4 [lrange $item 4 5]
            }
        }
        set sources [part_anchors $keep [lindex $part 0] $part_areas $name $areas $type]
        set targets [part_anchors $keep $other_items $other_areas $name $areas $type]
        foreach p $rebuild_index {
            set anchors [pin_anchors [lindex $pins $p] $keep $name $areas $type]
            if {$p in [lindex $part 1]} {
                lappend sources {*}$anchors
            } else {
                lappend targets {*}$anchors
            }
        }
        set result {}
        set ::banned {}
        foreach grow {12000 30000 80000} {
            set window [bbox_grow [concat $bad_rects $part_boxes] $grow]
            for {set try 0} {$try < 6} {incr try} {
                set result [search $name $sources $targets $window $areas]
                if {![llength $result]} break
                lassign $result points source target
                # a detour loads the tree: a path longer than path_limit is refused
                set length 0
                for {set k 1} {$k < [llength $points]} {incr k} {
                    set length [expr {$length + abs([lindex $points $k 1] - [lindex $points $k-1 1]) + \
                        abs([lindex $points $k 2] - [lindex $points $k-1 2])}]
                }
                if {$length > [dict get [dict merge [list $name [expr {$::path_limit / 1000.0}]] $::net_path_limits] $name] * 1000} {
                    set result {}
                    set ::long_path $length
                    break
                }
                set near [self_faults [path_items $points $source $target $type $areas] $keep $points]
                if {![llength $near]} break
                if {$near eq "unplaceable"} {
                    set result {}
                    break
                }
                foreach position $near {
                    dict set ::banned $position 1
                }
                set result {}
            }
            if {[llength $result]} break
        }
        if {![llength $result]} {
            index_items $name $original
            set pin_names [lmap pin [lindex $part 1] { lindex $pins $pin 0 }]
            set refusals [join [lmap {k v} [array get ::refusal] { string cat "$k $v" }] {, }]
            set held [join [lmap {k v} $::blockers { string cat "$k ($v)" }] {, }]
            array unset ::refusal
            if {$::long_path} {
                set pin_names [lmap pin [lindex $part 1] { lindex $pins $pin 0 }]
                set detour [format %.1f [ord::dbu_to_microns $::long_path]]
                set ::long_path 0
                return "not drawn: the shortest rule path from the part with [join $pin_names {, }] is $detour um long, over the limit"
            }
            return "not drawn: no rule path from the part with [join $pin_names {, }]\
                ([llength $sources] anchors) to the rest of the net ([llength $targets] anchors); stacks refused: $refusals;\
                stack pads held by: $held"
        }
        lassign $result points source target
        set added [path_items $points $source $target $type $areas]
        lappend ::drawn_paths($name) [join [lmap point $points { format "%s(%.3f %.3f)" [lindex $point 0] \
            [ord::dbu_to_microns [lindex $point 1]] [ord::dbu_to_microns [lindex $point 2]] }] " "]
        # split the segments that the path starts and ends on, the later position first
        set splits {}
        foreach info [list $source $target] point [list [lindex $points 0] [lindex $points end]] {
            if {[lindex $info 0] eq "line"} {
                lappend splits [list [lindex $info 1] [lindex $point 1] [lindex $point 2]]
            }
        }
        foreach split [lsort -integer -decreasing -index 0 $splits] {
            set keep [split_at $keep {*}$split]
        }
        lappend keep {*}$added
        foreach item $added {
            foreach rect [item_rects $item] {
                index_rect {*}$rect $name
            }
        }
        incr joins
        if {$joins > 20} {
            index_items $name $original
            return "not drawn: more than 20 joins"
        }
    }
    set keep [prune $keep $pins $ended]
    # A via stack whose met3 wire was taken out can keep too little met3 for the layer's least area
    # (0.24 um2): where the met3 that touches its pads lost wire and spans less than 0.3 um2, it gets the
    # stacks' met3 fill, or the net keeps 1.1's wiring.
    set links [point_links $keep $pins]
    set filled {}
    set removed_met3 {}
    foreach item $original {
        if {$item in $keep} continue
        foreach rect [item_rects $item] {
            if {[lindex $rect 0] eq "met3"} {
                lappend removed_met3 $rect
            }
        }
    }
    for {set i 0} {$i < [llength $keep]} {incr i} {
        set item [lindex $keep $i]
        if {[lindex $item 0] ne "via"} continue
        set points [item_points $item]
        set k [lsearch -index 0 $points met3]
        if {$k < 0} continue
        lassign [lindex $points $k] - x y
        if {[dict exists $filled "$x,$y"]} continue
        # the met3 metal that touches the stack's pads, and its extent
        set cluster [lmap rect [item_rects $item] { expr {[lindex $rect 0] eq "met3" ? $rect : [continue]} }]
        set grown 1
        while {$grown} {
            set grown 0
            foreach other $keep {
                foreach rect [item_rects $other] {
                    if {[lindex $rect 0] ne "met3" || $rect in $cluster} continue
                    if {[rects_touch [list $rect] $cluster]} {
                        lappend cluster $rect
                        set grown 1
                    }
                }
            }
        }
        if {![rects_touch $cluster $removed_met3]} continue
        lassign [bbox_grow $cluster 0] cx0 cy0 cx1 cy1
        if {($cx1 - $cx0) * double($cy1 - $cy0) >= 0.3e6} continue
        set fill {}
        foreach box {{-400 -165 400 165} {-165 -400 165 400}} {
            lassign $box dx0 dy0 dx1 dy1
            set rect [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            if {[inside_areas {*}$rect $areas] && [ix_free met3 {*}$rect $name [spacing_at met3 $rect $areas]]} {
                set fill [list patch $::layer(met3) NULL $type $x $y $dx0 $dy0 $dx1 $dy1]
                break
            }
        }
        if {![llength $fill]} {
            index_items $name $original
            return "not drawn: no room for the met3 fill of the via stack at\
                ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
        }
        lappend keep $fill
        dict set filled "$x,$y" 1
    }
    index_items $name $keep
    write_items $net $keep
    set pushed {}
    foreach item $keep {
        if {$item in $original} continue
        foreach rect [item_rects $item] {
            lassign $rect rect_layer a b c d
            if {$rect_layer ni {met2 met3 met4 met5} && !($::mend_mode && $rect_layer eq "met1")} continue
            foreach owner [ix_movable_owners $rect_layer $a $b $c $d $name [spacing_at $rect_layer [list $a $b $c $d] $areas]] {
                dict set ::victims $owner $name 1
                dict set pushed $owner 1
            }
        }
    }
    return "drawn: [dict size $pushed] signal nets pushed aside, [llength $bad_rects] pieces out, $joins joins, [llength $original] items before, [llength $keep] after"
}

# REDRAW
# In passes: each pass draws every net in turn, then runs the router's check. Markers that name a drawn
# trunk net and no movable signal net are faults of the drawing itself; markers between drawn trunk
# wire and pushed signal wire are expected here, and the scratch step removes them. A net with a fault
# of its own is left out of the next pass, which starts again from 1.1's wiring, so that no other net
# keeps a path drawn around its wiring; the last pass ends with no such marker.
set report [open $eco_dir/${draw_to}_nets.txt w]
set moved_victims {}
if {$mend_mode && [file exists $eco_dir/moved_nets.txt]} {
    set channel [open $eco_dir/moved_nets.txt]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 2} {
            dict set moved_victims [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
}
set own_via4 {}
set banned {}
set blockers {}
set last_block {}
if {[info exists ::env(DRAW_ONLY)]} {
    set redraw [dict filter $redraw key {*}$::env(DRAW_ONLY)]
}
foreach name [dict keys $redraw] {
    set before($name) [wire_items [$block findNet $name]]
}
set left_out {}
set last_pass [expr {[info exists ::env(DRAW_PASSES)] ? $::env(DRAW_PASSES) : 6}]
for {set pass 1} {$pass <= $last_pass} {incr pass} {
    set drawn {}
    set victims {}
    array unset drawn_paths
    foreach name [dict keys $redraw] {
        set net [$block findNet $name]
        if {[dict exists $left_out $name]} {
            set status "not drawn: [dict get $left_out $name]"
        } elseif {[dict exists $excluded_trunk $name]} {
            set status "not drawn: held back by the splice step's timing guard"
        } else {
            set status [redraw_net $net]
            # A net that cannot be drawn whole is drawn piece by piece: its pieces off the rule in
            # groups that lie within 5 um of each other, each group taken out and joined on its own.
            if {![string match "drawn*" $status]} {
                set groups [piece_groups [bad_pieces $net] 5000]
                if {[llength $groups] > 1} {
                    set parts_drawn 0
                    foreach group $groups {
                        set part_status [redraw_net $net $group]
                        if {[string match "drawn*" $part_status]} {
                            incr parts_drawn
                        }
                        lappend group_status $part_status
                    }
                    if {$parts_drawn} {
                        set status "drawn in part: $parts_drawn of [llength $groups] groups of pieces; [join $group_status {; }]"
                    }
                    unset group_status
                }
            }
        }
        if {$pass == 1 || [string match "drawn*" $status] || [dict exists $left_out $name]} {
            puts $report "pass $pass, $name: $status"
        }
        if {[info exists drawn_paths($name)]} {
            foreach path $drawn_paths($name) {
                puts $report "    path: $path"
            }
        }
        if {[string match "drawn*" $status]} {
            lappend drawn $name
        }
    }

    set rpt $eco_dir/${draw_to}_drc_$pass.rpt
    detailed_route -check_only -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $rpt
    set named {}
    set channel [open $rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> kind]} continue
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        # the names as the database holds them, escaped brackets included
        set sources [lmap source [regexp -all -inline {\S+} $sources] { regsub {^net:} $source "" }]
        set pushed 0
        foreach source $sources {
            if {[dict exists $movable $source] || [dict exists $moved_victims $source]} {
                set pushed 1
            }
        }
        if {$pushed} continue
        foreach source $sources {
            if {$source in $drawn} {
                lappend named $source
            }
        }
    }
    close $channel
    set named [lsort -unique $named]
    puts $report "router check, pass $pass: [llength $drawn] nets drawn, named without a pushed signal net:\
        [join $named {, }]"
    puts "router check, pass $pass: [llength $drawn] nets drawn, named without a pushed signal net: [join $named {, }]"
    if {![llength $named]} break
    foreach name $named {
        dict set left_out $name "a router marker of its own in pass $pass"
    }
    # back to 1.1's wiring for the next pass
    foreach name $drawn {
        set net [$block findNet $name]
        write_items $net $before($name)
        index_items $name $before($name)
    }
    if {$pass == $last_pass} {
        set drawn {}
        set victims {}
        puts $report "no pass without a marker of the drawing's own: 1.1's wiring throughout"
    }
}

# HAND-OVER
# The scratch step routes the pushed signal nets again with the trunk held, and the splice step writes
# their wiring back, runs the router's check and gives 1.1's wiring back where it fails.
# In version 1.3, the nets that the move step lists (moved_nets.txt: the net, then the moved cell or
# line end that displaced it) are routed again so too.
dict for {name cause} $moved_victims {
    dict set victims $name $cause 1
}
close $report
puts "[llength $drawn] of [dict size $redraw] nets drawn, [dict size $victims] signal nets pushed aside"
set channel [open $eco_dir/${draw_to}_victims.txt w]
dict for {victim pushers} $victims {
    puts $channel [list $victim {*}[dict keys $pushers]]
}
close $channel
set channel [open $eco_dir/${draw_to}_trunk.txt w]
foreach name $trunk_names {
    puts $channel $name
}
close $channel
set channel [open $eco_dir/${draw_to}_before.txt w]
foreach name $drawn {
    puts $channel $name
    foreach item $before($name) {
        puts $channel [item_text $item]
    }
    puts $channel ""
}
close $channel

write_off_rule $trunk $eco_dir/${draw_to}_off_rule.txt
save_stage $eco_name/$draw_to
