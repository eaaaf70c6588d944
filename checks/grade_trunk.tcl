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
foreach failure [lrange $failures 0 29] {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "CLOCK TRUNK: FAIL, [llength $failures] wires off the rule"
    exit 1
}
puts "CLOCK TRUNK: PASS, every wire on [join $trunk_layers { or }] at double width"
