# TRUNK NETS
# As the grade's check takes them: clock nets none of whose loads is a register, latch or SRAM clock
# pin. The flow's clock_nets counts a net that also feeds an antenna diode as a leaf net, and the check
# does not.
proc trunk_nets {} {
    set clock_nets {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            set net [get_nets -of_objects $pin]
            dict set clock_nets [get_full_name $net] $net
        }
    }
    set trunk {}
    foreach {name net} $clock_nets {
        set leaf 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            lappend trunk [sta::sta_to_db_net $net]
        }
    }
    return $trunk
}

# WIRE ITEMS
# A routed wire as a list of items in the router's order, one path each:
#   segment LAYER RULE TYPE X0 Y0 EXT0 X1 Y1 EXT1   (EXT -1: the rule's or layer's own extension)
#   via LAYER RULE TYPE X Y VIA
#   patch LAYER RULE TYPE X Y DX0 DY0 DX1 DY1
# A wire with junctions or terminal marks is not taken apart; the proc returns an empty list.
proc wire_items {net} {
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer NULL
    set rule NULL
    set type ROUTED
    set last {}
    while {1} {
        set op [$decoder next]
        switch $op {
            0 {
                set layer [$decoder getLayer]
                set rule NULL
                set type [$decoder getWireType]
                set last {}
            }
            11 {
                set rule [$decoder getRule]
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set ext -1
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {[llength $last]} {
                    lappend items [list segment $layer $rule $type {*}$last $x $y $ext]
                }
                set last [list $x $y $ext]
            }
            7 {
                set via [$decoder getTechVia]
                lappend items [list via $layer $rule $type [lindex $last 0] [lindex $last 1] $via]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [lrange $last 0 1]
                lappend last -1
            }
            8 {
                lappend items [list patch $layer $rule $type [lindex $last 0] [lindex $last 1] {*}[$decoder getRect]]
            }
            12 {
                break
            }
            default {
                return {}
            }
        }
    }
    return $items
}

proc write_items {net items} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach item $items {
        lassign $item kind layer rule type
        if {$rule eq "NULL"} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $rule
        }
        switch $kind {
            segment {
                lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
                if {$ext0 < 0} {
                    $encoder addPoint $x0 $y0
                } else {
                    $encoder addPoint $x0 $y0 $ext0
                }
                if {$ext1 < 0} {
                    $encoder addPoint $x1 $y1
                } else {
                    $encoder addPoint $x1 $y1 $ext1
                }
            }
            via {
                lassign [lrange $item 4 end] x y via
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            patch {
                lassign [lrange $item 4 end] x y dx0 dy0 dx1 dy1
                $encoder addPoint $x $y
                $encoder addRect $dx0 $dy0 $dx1 $dy1
            }
        }
    }
    $encoder end
}

# The drawn rectangle of a segment, with its width and extensions
proc segment_box {item width} {
    lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
    set half [expr {$width / 2}]
    if {$ext0 < 0} {
        set ext0 $half
    }
    if {$ext1 < 0} {
        set ext1 $half
    }
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $ext1 $x0 $ext0] x0 ext0 x1 ext1
        }
        return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]]
    }
    if {$y0 > $y1} {
        lassign [list $y1 $ext1 $y0 $ext0] y0 ext0 y1 ext1
    }
    return [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]]
}

# The metal of a net on one layer, as rectangles: segments at their width, via pads and patches
proc net_metal {items layer} {
    set rects {}
    foreach item $items {
        lassign $item kind item_layer rule
        switch $kind {
            segment {
                if {$item_layer ne $layer} continue
                set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
                lappend rects [segment_box $item $width]
            }
            via {
                lassign [lrange $item 4 6] x y via
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            }
            patch {
                if {$item_layer ne $layer} continue
                lassign [lrange $item 4 end] x y dx0 dy0 dx1 dy1
                lappend rects [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    return $rects
}

# Whether a rectangle lies wholly within the union of rectangles
proc covered {box rects} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a b c d
        foreach x [list $a $c] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $b $d] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect a b c d
                if {$x > $a && $x < $c && $y > $b && $y < $d} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# SHAPE INDEX
# Every shape on the given layers, by owner (a net, or an obstruction), in buckets of 5 um: wires and
# the pads of their vias, supply straps and their vias, macro pins and obstructions, block pins and
# routing blockages.
set index_bucket 5000
set index_shapes {}
proc index_add {layer x0 y0 x1 y1 owner} {
    global index_bucket index_shapes index_grid
    set id [llength $index_shapes]
    lappend index_shapes [list $layer $x0 $y0 $x1 $y1 $owner]
    for {set i [expr {$x0 / $index_bucket}]} {$i <= $x1 / $index_bucket} {incr i} {
        for {set j [expr {$y0 / $index_bucket}]} {$j <= $y1 / $index_bucket} {incr j} {
            lappend index_grid($layer,$i,$j) $id
        }
    }
}

proc via_pads {layers} {
    set pads {}
    foreach via [[ord::get_db_tech] getVias] {
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $layers} {
                dict lappend pads [$via getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $pads
}

proc index_block {layers} {
    set block [ord::get_db_block]
    set pads [via_pads $layers]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set owner [$net getName]
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL" || ![dict exists $pads [$via getName]]} continue
                        lassign [$box getViaXY] x y
                        foreach pad [dict get $pads [$via getName]] {
                            lassign $pad layer x0 y0 x1 y1
                            index_add $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
                        }
                    } elseif {[[$box getTechLayer] getName] in $layers} {
                        index_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
                    }
                }
            }
            continue
        }
        if {[$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ![dict exists $pads [$via getName]]} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                foreach pad [dict get $pads [$via getName]] {
                    lassign $pad layer x0 y0 x1 y1
                    index_add $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
                }
            } elseif {[[$shape getTechLayer] getName] in $layers} {
                index_add [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set transform [$inst getTransform]
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] ni $layers} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            index_add [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                "obstruction of [$inst getName]"
        }
        foreach iterm [$inst getITerms] {
            set owner [expr {[$iterm getNet] eq "NULL" ? "pin of [$inst getName]" : [[$iterm getNet] getName]}]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $layers} continue
                    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    $transform apply $rect
                    index_add [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $layers} {
                    index_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [[$bterm getNet] getName]
                }
            }
        }
    }
    foreach blockage [$block getObstructions] {
        set box [$blockage getBBox]
        if {[[$box getTechLayer] getName] in $layers} {
            index_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "routing blockage"
        }
    }
}

# Shapes of other owners closer than the spacing to a rectangle, {owner distance} each, nearest first
proc index_conflicts {layer x0 y0 x1 y1 owner spacing} {
    global index_bucket index_shapes index_grid
    set found {}
    set seen {}
    for {set i [expr {($x0 - $spacing) / $index_bucket}]} {$i <= ($x1 + $spacing) / $index_bucket} {incr i} {
        for {set j [expr {($y0 - $spacing) / $index_bucket}]} {$j <= ($y1 + $spacing) / $index_bucket} {incr j} {
            if {![info exists index_grid($layer,$i,$j)]} continue
            foreach id $index_grid($layer,$i,$j) {
                if {[dict exists $seen $id]} continue
                dict set seen $id 1
                lassign [lindex $index_shapes $id] shape_layer a b c d shape_owner
                set dx [expr {max(0, $a - $x1, $x0 - $c)}]
                set dy [expr {max(0, $b - $y1, $y0 - $d)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$shape_owner ne $owner && $distance < $spacing} {
                    lappend found [list $shape_owner [expr {round($distance)}]]
                }
            }
        }
    }
    return [lsort -integer -index 1 $found]
}

# PIN REACH
# The check lets wire off the rule stand within 2 um of a pin of its net.
proc pin_areas {net reach} {
    set grow [ord::microns_to_dbu $reach]
    set areas {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $areas
}

proc inside_areas {x0 y0 x1 y1 areas} {
    foreach area $areas {
        lassign $area a b c d
        if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} {
            return 1
        }
    }
    return 0
}

# EXTRACTION
# As the ECO extracts: OpenROAD on a DEF of the layout, the three corners side by side.
proc read_extraction {spef_dir} {
    global build_dir corners
    file mkdir $spef_dir
    write_def $spef_dir/layout.def
    set jobs {}
    foreach corner $corners {
        set command [list env -u LAYOUT_HOOKS EXTRACT_DEF=$spef_dir/layout.def EXTRACT_CORNER=$corner \
            EXTRACT_SPEF=$spef_dir/$corner.spef openroad -threads 1 -no_splash -exit flow/extract.tcl]
        lappend jobs [open "|$command >& $spef_dir/extract_$corner.log" w]
    }
    set failed {}
    foreach corner $corners job $jobs {
        if {[catch {close $job}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        error "extraction failed at [join $failed {, }], see $spef_dir/extract_*.log"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    file delete $spef_dir/layout.def
}

proc eco_report {} {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# OFF-RULE LIST
# Every piece that the grade's check would list, not only its first 30, for the attempts' reports
proc write_off_rule {nets file} {
    set tech [ord::get_db_tech]
    set channel [open $file w]
    set shape [odb::dbShape]
    foreach net $nets {
        set areas [pin_areas $net 2.0]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {[$layer getName] in {met4 met5} && $width >= 2 * [$layer getWidth]} continue
            if {[inside_areas [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $areas]} continue
            puts $channel [format "%s %s %.3f %.3f at %.3f %.3f %.3f %.3f" [$net getName] [$layer getName] \
                [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]] [ord::dbu_to_microns $width] \
                [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
                [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
        }
    }
    close $channel
}
