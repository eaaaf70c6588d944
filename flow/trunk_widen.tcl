source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

# From the ECO's layout unless TRUNK_FROM names another stage database; TRUNK_TO names the result.
set widen_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "16_eco"}]
set widen_to [expr {[info exists ::env(TRUNK_TO)] ? $::env(TRUNK_TO) : "widen"}]
set ::clock_tree_built 1
open_stage $widen_from func $corners
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_dir $build_dir/trunk_eco
file mkdir $eco_dir

set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_layers {met4 met5}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set layer_rule($name) [$trunk_rule getLayerRule $layer]
    set rule_width($name) [$layer_rule($name) getWidth]
    set rule_spacing($name) [$layer_rule($name) getSpacing]
}
set pin_reach 2.0

set trunk [trunk_nets]
index_block $trunk_layers
puts "[llength $trunk] trunk nets, [llength $index_shapes] shapes on [join $trunk_layers { and }]"

# MET5 JOGS
# Two met5 runs of a net on neighbouring tracks, joined by a short met4 jog and two via4 and nothing
# else, one of them at the default width, cannot both take the rule: 3.2 um wide on tracks 3.4 um
# apart they leave a gap of 0.2 um. The jog is drawn on met5 instead, as a rule segment across from
# one run's end to the other's, and the met4 piece and its vias go; a bridge beside the via stack
# would close a ring of wire. The router draws such jogs itself where it has room.
proc items_at {items layer x y} {
    set found {}
    for {set position 0} {$position < [llength $items]} {incr position} {
        set item [lindex $items $position]
        lassign $item kind item_layer
        if {$kind eq "via"} {
            lassign [lrange $item 4 6] via_x via_y via
            if {$via_x == $x && $via_y == $y && $layer in [list [$via getBottomLayer] [$via getTopLayer]]} {
                lappend found $position
            }
        } elseif {$kind eq "segment" && $item_layer eq $layer} {
            lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
            if {($x0 == $x && $y0 == $y) || ($x1 == $x && $y1 == $y)} {
                lappend found $position
            }
        }
    }
    return $found
}

set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set jog_limit [expr {2 * [$met5 getPitch]}]
set jogs 0
foreach net $trunk {
    set items [wire_items $net]
    if {![llength $items]} continue
    set redrawn 0
    set changed 1
    while {$changed} {
        set changed 0
        for {set position 0} {$position < [llength $items]} {incr position} {
            set item [lindex $items $position]
            lassign $item kind layer rule type x0 y0 ext0 x1 y1 ext1
            if {$kind ne "segment" || $layer ne $met4 || $x0 != $x1 || abs($y1 - $y0) > $jog_limit} continue
            set removed [list $position]
            set runs 0
            set default_runs 0
            foreach y [list $y0 $y1] {
                set lower [items_at $items $met4 $x0 $y]
                set upper [items_at $items $met5 $x0 $y]
                set vias [lsearch -all -index 0 [lmap p $lower { lindex $items $p }] via]
                if {[llength $lower] != 2 || [llength $vias] != 1} break
                set via [lindex $lower [lindex $vias 0]]
                if {[[lindex $items $via 6] getTopLayer] ne $met5} break
                set segments [lmap p $upper { expr {[lindex $items $p 0] eq "segment" ? $p : [continue]} }]
                if {[llength $segments] != 1} break
                set run [lindex $items [lindex $segments 0]]
                if {[lindex $run 5] != [lindex $run 8]} break
                if {[lindex $run 2] eq "NULL"} {
                    incr default_runs
                }
                lappend removed $via
                incr runs
            }
            if {$runs != 2 || !$default_runs} continue
            set jog [list segment $met5 $layer_rule(met5) $type $x0 $y0 0 $x1 $y1 0]
            set box [segment_box $jog $rule_width(met5)]
            if {[llength [index_conflicts met5 {*}$box [$net getName] $rule_spacing(met5)]]} continue
            set kept {}
            for {set other 0} {$other < [llength $items]} {incr other} {
                if {$other ni $removed} {
                    lappend kept [lindex $items $other]
                }
            }
            set items [linsert $kept 0 $jog]
            index_add met5 {*}$box [$net getName]
            incr jogs
            set redrawn 1
            set changed 1
            break
        }
    }
    if {$redrawn} {
        write_items $net $items
    }
}
puts "$jogs met4 jogs between met5 runs drawn on met5"

# WIDEN IN PLACE
# A default-width segment of a trunk net on met4 or met5 takes the rule where its widened rectangle
# keeps the rule's spacing from every shape of another owner. Where the full extension does not, an
# end on a via is tried flush with the via's pad and an end on another segment of the net without
# extension. A met5 end short of the pad leaves the pad's 1.42 um below the layer's least width.
proc end_extensions {items item end} {
    set layer [lindex $item 1]
    set x [lindex $item [expr {$end ? 7 : 4}]]
    set y [lindex $item [expr {$end ? 8 : 5}]]
    set extensions {}
    foreach other $items {
        if {$other eq $item} continue
        lassign $other kind other_layer
        if {$kind eq "via"} {
            lassign [lrange $other 4 6] via_x via_y via
            if {$via_x != $x || $via_y != $y} continue
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend extensions [expr {[$box getDX] / 2}]
                }
            }
        } elseif {$kind eq "segment" && $other_layer eq $layer} {
            lassign [lrange $other 4 end] x0 y0 ext0 x1 y1 ext1
            if {($x0 == $x && $y0 == $y) || ($x1 == $x && $y1 == $y)} {
                lappend extensions 0
            }
        }
    }
    return [concat -1 [lsort -unique -integer -decreasing $extensions]]
}

proc item_boxes {item} {
    lassign $item kind layer rule
    switch $kind {
        segment {
            set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
            return [list [list $layer [segment_box $item $width]]]
        }
        via {
            lassign [lrange $item 4 6] x y via
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
            }
            return $boxes
        }
        patch {
            lassign [lrange $item 4 end] x y dx0 dy0 dx1 dy1
            return [list [list $layer [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]]
        }
    }
}

proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {hypot(max(0, $bx0 - $ax1, $ax0 - $bx1), max(0, $by0 - $ay1, $ay0 - $by1))}]
}

# The rectangle between two that do not touch
proc gap_box {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    lassign [lsort -integer [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]] x0 x1
    lassign [lsort -integer [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]] y0 y1
    return [list $x0 $y0 $x1 $y1]
}

set widened {}
set refused {}
set near_pins 0
foreach net $trunk {
    set items [wire_items $net]
    if {![llength $items]} {
        puts "[$net getName]: wire not taken apart, left as it is"
        continue
    }
    set areas [pin_areas $net $pin_reach]

    # other owners
    set candidates {}
    foreach item $items {
        lassign $item kind layer rule
        if {$kind ne "segment" || $rule ne "NULL" || [$layer getName] ni $trunk_layers} continue
        set name [$layer getName]
        if {[inside_areas {*}[segment_box $item [$layer getWidth]] $areas]} {
            incr near_pins
            continue
        }
        set trials {}
        foreach ext0 [end_extensions $items $item 0] {
            foreach ext1 [end_extensions $items $item 1] {
                set trial [lreplace $item 2 2 $layer_rule($name)]
                set trial [lreplace $trial 6 6 $ext0]
                set trial [lreplace $trial 9 9 $ext1]
                set box [segment_box $trial $rule_width($name)]
                set found [index_conflicts $name {*}$box [$net getName] $rule_spacing($name)]
                if {![llength $found]} {
                    lappend trials $trial
                } elseif {![info exists first_found]} {
                    set first_found $found
                }
            }
        }
        set position [lsearch -exact $items $item]
        if {[llength $trials]} {
            set items [lreplace $items $position $position [lindex $trials 0]]
            dict set candidates $position [list $item [lrange $trials 1 end]]
        } else {
            lappend refused [list [$net getName] $name {*}[lindex $first_found 0] $item]
        }
        unset -nocomplain first_found
    }

    # own metal
    # Two rectangles of the net's metal on a layer, one of them widened, that come closer than the
    # layer's spacing, with the gap between them not filled by other metal of the net, are a fault.
    # The widened segment of the two takes its next extensions that keep the rule's spacing, or else
    # the default width again, until no fault is left. Bridging such a gap at a jog would close a ring
    # of wire through the jog's via stack, which the router counts as a wiring fault.
    while {[dict size $candidates]} {
        set fault {}
        foreach name $trunk_layers {
            set layer [$tech findLayer $name]
            set rects {}
            for {set position 0} {$position < [llength $items]} {incr position} {
                foreach entry [item_boxes [lindex $items $position]] {
                    if {[lindex $entry 0] eq $layer} {
                        lappend rects [list $position [lindex $entry 1]]
                    }
                }
            }
            set metal [lmap rect $rects { lindex $rect 1 }]
            for {set i 0} {$i < [llength $rects] && ![llength $fault]} {incr i} {
                for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
                    set first [lindex $rects $i 0]
                    set second [lindex $rects $j 0]
                    if {![dict exists $candidates $first] && ![dict exists $candidates $second]} continue
                    set distance [box_distance [lindex $rects $i 1] [lindex $rects $j 1]]
                    if {$distance == 0 || $distance >= [$layer getSpacing]} continue
                    if {[covered [gap_box [lindex $rects $i 1] [lindex $rects $j 1]] $metal]} continue
                    set fault [list $layer [expr {[dict exists $candidates $second] ? $second : $first}] $distance]
                    break
                }
            }
            if {[llength $fault]} break
        }
        if {![llength $fault]} break
        lassign $fault layer position distance
        lassign [dict get $candidates $position] original trials
        if {[llength $trials]} {
            set items [lreplace $items $position $position [lindex $trials 0]]
            dict set candidates $position [list $original [lrange $trials 1 end]]
            continue
        }
        set items [lreplace $items $position $position $original]
        dict unset candidates $position
        lappend refused [list [$net getName] [$layer getName] [$net getName] [expr {round($distance)}] $original]
    }
    if {![dict size $candidates]} continue

    foreach position [dict keys $candidates] {
        set item [lindex $items $position]
        set name [[lindex $item 1] getName]
        index_add $name {*}[lindex [item_boxes $item] 0 1] [$net getName]
        lappend widened [list [$net getName] $name $item]
    }
    write_items $net $items
}

# NOTCH FILLS
# The router fills the notch between a via pad and a rule wire with a patch 0.03 um wide, which the
# check takes for wire off the rule. A patch that widened wire now covers goes, since the router
# reports a patch within other metal as loose. Any other is drawn again as a square of the rule's
# width that holds it and lies within the net's own metal besides it, so no metal is added or moved;
# a patch with no such square stays as it is.
set patches_redrawn 0
set patches_dropped 0
set patches_kept {}
foreach net $trunk {
    set items [wire_items $net]
    if {![llength $items]} continue
    set areas [pin_areas $net $pin_reach]
    set changed 0
    foreach item $items {
        lassign $item kind layer rule
        if {$kind ne "patch" || [$layer getName] ni $trunk_layers} continue
        set name [$layer getName]
        set width $rule_width($name)
        lassign [lrange $item 4 end] x y dx0 dy0 dx1 dy1
        set patch [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        if {min($dx1 - $dx0, $dy1 - $dy0) >= $width || [inside_areas {*}$patch $areas]} continue
        set position [lsearch -exact $items $item]
        if {[covered $patch [net_metal [lreplace $items $position $position] $layer]]} {
            set items [lreplace $items $position $position]
            incr patches_dropped
            set changed 1
            continue
        }
        set metal [net_metal $items $layer]
        lassign $patch px0 py0 px1 py1
        set x_starts [list $px0 [expr {$px1 - $width}]]
        set y_starts [list $py0 [expr {$py1 - $width}]]
        foreach rect $metal {
            lassign $rect a b c d
            lappend x_starts $a [expr {$c - $width}]
            lappend y_starts $b [expr {$d - $width}]
        }
        set square {}
        foreach sx [lsort -integer -unique $x_starts] {
            if {$sx > $px0 || $sx + $width < $px1} continue
            foreach sy [lsort -integer -unique $y_starts] {
                if {$sy > $py0 || $sy + $width < $py1} continue
                set box [list $sx $sy [expr {$sx + $width}] [expr {$sy + $width}]]
                if {[covered $box $metal]} {
                    set square $box
                    break
                }
            }
            if {[llength $square]} break
        }
        if {![llength $square]} {
            lappend patches_kept [format "%s %s patch %dx%d at (%.3f %.3f)" [$net getName] $name \
                [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] [ord::dbu_to_microns $px0] [ord::dbu_to_microns $py0]]
            continue
        }
        lassign $square sx0 sy0 sx1 sy1
        set redrawn [lreplace $item 6 9 [expr {$sx0 - $x}] [expr {$sy0 - $y}] [expr {$sx1 - $x}] [expr {$sy1 - $y}]]
        set items [lreplace $items [lsearch -exact $items $item] [lsearch -exact $items $item] $redrawn]
        incr patches_redrawn
        set changed 1
    }
    if {$changed} {
        write_items $net $items
    }
}
puts "$patches_redrawn notch fills drawn again as rule squares, $patches_dropped dropped under widened wire,\
    [llength $patches_kept] kept"
foreach line $patches_kept {
    puts "kept: $line"
}

# WIDENING REPORT
# A refused segment is named with the nearest shape that keeps it from the rule: a supply strap, a
# signal net, another trunk net, a macro or the net's own metal.
proc span {item} {
    return [expr {abs([lindex $item 7] - [lindex $item 4]) + abs([lindex $item 8] - [lindex $item 5])}]
}
set trunk_names [lmap net $trunk { $net getName }]
foreach name $trunk_layers {
    set count($name) 0
    set length($name) 0
    set refused_count($name) 0
    set refused_length($name) 0
}
foreach entry $widened {
    lassign $entry net name item
    incr count($name)
    incr length($name) [span $item]
}
set report [open $eco_dir/${widen_to}_refused.txt w]
foreach entry $refused {
    lassign $entry net name owner distance item
    incr refused_count($name)
    incr refused_length($name) [span $item]
    if {$owner eq $net} {
        set class "own metal"
    } elseif {$owner in {VPWR VGND}} {
        set class "supply strap"
    } elseif {$owner in $trunk_names} {
        set class "trunk net"
    } elseif {[string match "obstruction of *" $owner] || [string match "pin of *" $owner]} {
        set class "macro"
    } else {
        set class "signal net"
    }
    incr refused_class($class)
    lassign [lrange $item 4 end] x0 y0 ext0 x1 y1 ext1
    puts $report [format "%s %s %.2f um at (%.2f %.2f)-(%.2f %.2f): %s, %s at %.3f um" $net $name \
        [ord::dbu_to_microns [span $item]] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $class $owner [ord::dbu_to_microns $distance]]
}
close $report
puts "$near_pins default-width segments within $pin_reach um of a pin left as they are"
foreach name $trunk_layers {
    puts [format "%s: %d segments widened (%.1f um), %d refused (%.1f um)" $name $count($name) \
        [ord::dbu_to_microns $length($name)] $refused_count($name) [ord::dbu_to_microns $refused_length($name)]]
}
foreach class [lsort [array names refused_class]] {
    puts "refused beside $class: $refused_class($class)"
}

# ROUTER CHECK
detailed_route -check_only -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/${widen_to}_drc.rpt

write_off_rule $trunk $eco_dir/${widen_to}_off_rule.txt
save_stage trunk_eco/$widen_to

# TIMING
# The released ECO extracts once, at its last step, and leaves TRUNK_TIMING at 0 for the steps before.
if {![info exists ::env(TRUNK_TIMING)] || $::env(TRUNK_TIMING)} {
    read_extraction $eco_dir/spef_$widen_to
    eco_report
}
