source checks/layout.tcl

set trunk_layers {met4 met5}
set pin_reach 2.0
open_layout $::env(LAYOUT) [env_or CORNER ss_100C_1v60]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TRUNK NETS
# A clock net is a trunk net when none of its loads is the clock pin of a register, latch or SRAM:
# the port net and every net between tree buffers, inverters and clock gates.
set clock_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
        set net [get_nets -of_objects $pin]
        dict set clock_nets [get_full_name $net] $net
    }
}
set trunk {}
set leaves 0
foreach {name net} $clock_nets {
    set leaf 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_register_clock]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        incr leaves
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property [lindex [get_pins -of_objects $net -filter "direction == input"] 0] clocks] {
        get_name $clock
    }]]
    lappend trunk [list $name [sta::sta_to_db_net $net] [join $clocks ,]]
}

# WIRES
# Off the rule, a trunk net may only reach its pins: a piece of wire below met4 or at the default
# width has to lie within pin_reach of a pin of the net.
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

proc near_pin {shape areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

set failures {}
set pin_access 0
foreach layer $trunk_layers {
    set least_width($layer) [expr {2 * [[$tech findLayer $layer] getWidth]}]
    set length($layer) 0
}
set shape [odb::dbShape]
foreach entry $trunk {
    lassign $entry name net clocks
    incr per_clock($clocks)
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend failures "$name ($clocks) has no wires"
        continue
    }
    set areas [pin_areas $net $pin_reach]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set run [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        if {$layer in $trunk_layers && $width >= $least_width($layer)} {
            set length($layer) [expr {$length($layer) + $run}]
        } elseif {[near_pin $shape $areas]} {
            incr pin_access
        } else {
            set off($layer) [expr {[info exists off($layer)] ? $off($layer) + $run : $run}]
            lappend failures [format "%s (%s): %.2f um on %s, %.3f um wide, at (%.1f, %.1f)" $name $clocks $run $layer \
                [ord::dbu_to_microns $width] [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
        }
    }
}

# SPACING
# A wire at the rule's width also needs twice the layer's spacing to every shape of another net on its
# layer: wires, via pads, supply straps, pins and macro obstructions. Pin access within pin_reach is
# exempt, and narrower wire has failed already.
set bucket [ord::microns_to_dbu 20.0]
foreach layer $trunk_layers {
    set least_spacing($layer) [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}
proc index_shape {layer x0 y0 x1 y1 owner} {
    global bucket index trunk_layers
    if {$layer ni $trunk_layers} return
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            lappend index($layer,$i,$j) [list $x0 $y0 $x1 $y1 $owner]
        }
    }
}
proc index_via {via x y owner} {
    set frame [$via getBBox]
    set dx [expr {$x - [$frame xMin]}]
    set dy [expr {$y - [$frame yMin]}]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        index_shape [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $owner
    }
}
foreach net [$block getNets] {
    set owner [$net getName]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] ne "NULL"} {
                    index_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            if {[$shape getTechVia] ne "NULL"} {
                index_via [$shape getTechVia] [$shape xMin] [$shape yMin] $owner
            }
        } else {
            index_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
        }
    }
}
foreach inst [$block getInsts] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? "pin [$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                index_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        index_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
            "obstruction of [$inst getName]"
    }
}

set crowded {}
foreach entry $trunk {
    lassign $entry name net clocks
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set areas [pin_areas $net $pin_reach]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $trunk_layers || [near_pin $shape $areas]} continue
        if {min([$shape getDX], [$shape getDY]) < $least_width($layer)} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set reach $least_spacing($layer)
        set closest {}
        for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
            for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
                if {![info exists index($layer,$i,$j)]} continue
                foreach other $index($layer,$i,$j) {
                    lassign $other ox0 oy0 ox1 oy1 owner
                    if {$owner eq $name} continue
                    set gap_x [expr {max(0, max($x0, $ox0) - min($x1, $ox1))}]
                    set gap_y [expr {max(0, max($y0, $oy0) - min($y1, $oy1))}]
                    set gap [expr {hypot($gap_x, $gap_y)}]
                    if {$gap < $reach && ($closest eq "" || $gap < [lindex $closest 0])} {
                        set closest [list $gap $owner]
                    }
                }
            }
        }
        if {$closest ne ""} {
            lassign $closest gap owner
            set close($layer) [expr {[info exists close($layer)] ? $close($layer) + 1 : 1}]
            lappend crowded [format "%s (%s): %.2f um on %s at (%.1f, %.1f), %.3f um from %s, rule %.2f um" $name \
                $clocks [ord::dbu_to_microns [expr {max($x1 - $x0, $y1 - $y0)}]] $layer [ord::dbu_to_microns $x0] \
                [ord::dbu_to_microns $y0] [expr {$gap / [$block getDbUnitsPerMicron]}] $owner [ord::dbu_to_microns $reach]]
        }
    }
}

puts "[llength $trunk] clock trunk nets ([join [lmap {clock count} [array get per_clock] { string cat "$clock $count" }] {, }]), $leaves leaf nets"
foreach layer $trunk_layers {
    puts [format "%s: %.1f um at double width or more" $layer $length($layer)]
}
puts "$pin_access pieces off the rule within $pin_reach um of a pin"
foreach layer [lsort [array names off]] {
    puts [format "%s: %.1f um off the rule" $layer $off($layer)]
}
if {![llength $trunk]} {
    puts "CLOCK TRUNK: FAIL, no trunk nets: the layout has no clock tree"
    exit 1
}
foreach layer [lsort [array names close]] {
    puts [format "%s: %d wires within the rule's spacing of another net" $layer $close($layer)]
}
foreach failure [lrange $failures 0 29] {
    puts "FAIL: $failure"
}
foreach failure [lrange $crowded 0 29] {
    puts "FAIL: $failure"
}
if {[llength $failures] || [llength $crowded]} {
    puts "CLOCK TRUNK: FAIL, [llength $failures] wires off the rule, [llength $crowded] within the rule's spacing of another net"
    exit 1
}
puts "CLOCK TRUNK: PASS, every wire on [join $trunk_layers { or }] at double width and spacing"
