source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.3's move step, the first of its mending stage. It starts from 1.2's routed database and
# makes the placement and wire changes that flow/trunk_mend_settings.tcl lists, before the drawing:
# - each cell move, with the fill cells beside it moved the other way by the cell's width, so that the
#   row stays filled; the placement is then checked;
# - each met5 line end pulled back: the via4 drop moved to another track, and the met3 below it
#   lengthened or shortened to meet it.
# The moved cells' signal and clock-leaf nets are listed in moved_nets.txt, for the scratch session to
# route again; their trunk pins are drawn again by flow/trunk_draw.tcl.
set move_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "18_draw"}]
set eco_name [expr {[info exists ::env(TRUNK_ECO)] ? $::env(TRUNK_ECO) : "mend_eco"}]
set ::clock_tree_built 1
open_stage $move_from func
set block [ord::get_db_block]
set eco_dir $build_dir/$eco_name
file mkdir $eco_dir
source [expr {[info exists ::env(DRAW_SETTINGS)] ? $::env(DRAW_SETTINGS) : "flow/trunk_mend_settings.tcl"}]
set trunk_names [lmap net [trunk_nets] { $net getName }]
set report [open $eco_dir/moved.txt w]

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# CELL MOVES
# Each entry places a cell and the fill cells that make room for it at their new origins; a cell's row
# orientation follows its new row. No other cell moves, and the placement check must pass after all.
set moved_nets {}
proc place_at {inst where} {
    lassign $where x y orient
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus $status
}
foreach move $mend_moves {
    lassign $move cell where fills
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "move: no cell $cell"
    }
    foreach {name fill_where} $fills {
        set fill [$block findInst $name]
        if {$fill eq "NULL" || ![string match sky130_fd_sc_hd__fill_* [[$fill getMaster] getName]]} {
            error "move of $cell: $name is not a fill cell"
        }
        lassign [$fill getLocation] x y
        place_at $fill $fill_where
        lassign [$fill getLocation] new_x new_y
        puts $report [format "fill cell %s moved by %.3f um (%.2f, %.2f um), to make room for %s" $name \
            [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]] [ord::dbu_to_microns [expr {$new_x - $x}]] \
            [ord::dbu_to_microns [expr {$new_y - $y}]] $cell]
    }
    lassign [$inst getLocation] x y
    place_at $inst $where
    lassign [$inst getLocation] new_x new_y
    puts $report [format "cell %s moved by %.3f um (%.2f, %.2f um), from (%.3f %.3f) to (%.3f %.3f) %s" $cell \
        [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]] [ord::dbu_to_microns [expr {$new_x - $x}]] \
        [ord::dbu_to_microns [expr {$new_y - $y}]] [um $x] [um $y] [um $new_x] [um $new_y] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $trunk_names} continue
        dict set moved_nets [$net getName] $cell
    }
}
# Nets whose wire stands within a layer's spacing of the moved cells' own metal (pins and obstructions
# on li1 and met1) are routed again too, as are the nets within the rule's spacing of a moved drop
# (below). keep_out holds {layer x0 y0 x1 y1 spacing cause}.
set keep_out {}
foreach move $mend_moves {
    set inst [$block findInst [lindex $move 0]]
    set transform [$inst getTransform]
    set shapes {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        lappend shapes $obstruction
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach part $shapes {
        if {[$part getTechLayer] eq "NULL"} continue
        set name [[$part getTechLayer] getName]
        if {$name ni {li1 met1}} continue
        set rect [odb::Rect [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        $transform apply $rect
        lappend keep_out [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
            [[$part getTechLayer] getSpacing] [$inst getName]]
    }
}
# check_placement stops the session with an error where the placement is not legal
check_placement -verbose
puts $report "placement check: legal"

# MET5 LINE ENDS
foreach mend $mend_line_ends {
    lassign $mend name old_x new_x low_y high_y
    set net [$block findNet $name]
    set old_x [ord::microns_to_dbu $old_x]
    set new_x [ord::microns_to_dbu $new_x]
    set low_y [ord::microns_to_dbu $low_y]
    set high_y [ord::microns_to_dbu $high_y]
    set items {}
    set moved 0
    foreach item [wire_items $net] {
        lassign $item kind
        if {$kind eq "segment"} {
            lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
            if {$x0 == $old_x && $y0 >= $low_y && $y0 <= $high_y} {
                lset item 4 $new_x
                incr moved
            }
            if {$x1 == $old_x && $y1 >= $low_y && $y1 <= $high_y} {
                lset item 7 $new_x
                incr moved
            }
        } elseif {$kind eq "via"} {
            lassign [lrange $item 4 5] x y
            if {$x == $old_x && $y >= $low_y && $y <= $high_y} {
                lset item 4 $new_x
                incr moved
            }
        }
        lappend items $item
    }
    write_items $net $items
    puts $report "line end of $name: the drop at x [um $old_x] um moved to x [um $new_x] um, $moved points moved"
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    foreach item $items {
        lassign $item kind item_layer
        if {$kind eq "segment" && [$item_layer getName] in {met4 met5} && ([lindex $item 4] == $new_x || [lindex $item 7] == $new_x)} {
            set rule [$trunk_rule getLayerRule $item_layer]
            lappend keep_out [list [$item_layer getName] {*}[segment_box $item [$rule getWidth]] [$rule getSpacing] $name]
        }
        if {$kind eq "via" && [lindex $item 4] == $new_x} {
            foreach box [[lindex $item 6] getBoxes] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni {met4 met5}} continue
                lappend keep_out [list [[$box getTechLayer] getName] [expr {$new_x + [$box xMin]}] \
                    [expr {[lindex $item 5] + [$box yMin]}] [expr {$new_x + [$box xMax]}] [expr {[lindex $item 5] + [$box yMax]}] \
                    [[$box getTechLayer] getSpacing] $name]
            }
        }
    }
}

# each cause's box, grown by 4 um, for a quick test
set cause_boxes {}
foreach out $keep_out {
    lassign $out - x0 y0 x1 y1 - cause
    if {[dict exists $cause_boxes $cause]} {
        lassign [dict get $cause_boxes $cause] a b c d
        dict set cause_boxes $cause [list [expr {min($a, $x0 - 4000)}] [expr {min($b, $y0 - 4000)}] \
            [expr {max($c, $x1 + 4000)}] [expr {max($d, $y1 + 4000)}]]
    } else {
        dict set cause_boxes $cause [list [expr {$x0 - 4000}] [expr {$y0 - 4000}] [expr {$x1 + 4000}] [expr {$y1 + 4000}]]
    }
}
proc near_causes {x0 y0 x1 y1} {
    set near {}
    dict for {cause box} $::cause_boxes {
        lassign $box a b c d
        if {$x1 >= $a && $x0 <= $c && $y1 >= $b && $y0 <= $d} {
            lappend near $cause
        }
    }
    return $near
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $trunk_names} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set rects {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            set rects [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        if {![llength [near_causes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} continue
        foreach rect $rects {
            lassign $rect name a b c d
            foreach out $keep_out {
                lassign $out out_name x0 y0 x1 y1 spacing cause
                if {$out_name ne $name} continue
                if {hypot(max(0, $a - $x1, $x0 - $c), max(0, $b - $y1, $y0 - $d)) < $spacing} {
                    dict set moved_nets [$net getName] $cause
                }
            }
        }
    }
}
set channel [open $eco_dir/moved_nets.txt w]
dict for {name cause} $moved_nets {
    puts $channel [list $name $cause]
    puts $report "net to route again: $name, for $cause"
}
close $channel

close $report
save_stage $eco_name/moved
