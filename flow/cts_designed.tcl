source flow/settings.tcl
source flow/stage.tcl

open_stage 9_placed
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]
set tree_cells {}

proc master {name} {
    return [$::db findMaster $name]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A tree cell centred on (x, y) in microns, with its output on a new net of its own.
proc new_cell {cell name x y} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    set width [um [[$inst getMaster] getWidth]]
    $inst setLocation [dbu [expr {$x - $width / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [new_net ${name}_net]
    [output_of $inst] connect $output
    lappend ::tree_cells $inst
    return [list $inst $output]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {X Y GCLK}} {
            return $iterm
        }
    }
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc center {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Groups of items {key x y ...} of at most max_count items and max_span microns, cut across the longer
# side into parts of nearly equal count.
proc cluster {items max_count max_span} {
    lassign [span $items] width height
    set count [llength $items]
    if {$count <= 1 || ($count <= $max_count && max($width, $height) <= $max_span)} {
        return [list $items]
    }
    set parts [expr {max(2, ($count + $max_count - 1) / $max_count, int(ceil(max($width, $height) / $max_span)))}]
    set cut [expr {$count * (($parts + 1) / 2) / $parts}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_span] \
                   [cluster [lrange $sorted $cut end] $max_count $max_span]]
}

proc halves {items axis} {
    set sorted [lsort -real -index $axis $items]
    set cut [expr {[llength $items] / 2}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y]]
}

# Rule wire along the given corners, east-west on met5 and north-south on met4, with repeaters
# evenly spaced by load wherever one stage would carry more than the stage limit. The repeaters are
# inverters, an even number of them unless an odd one is asked for. Returns the net at the far end.
proc rule_wire {net points label {parity 0}} {
    global clock_stage_load clock_trunk_inverter rule_h_capacitance rule_v_capacitance
    set input_load 0.041
    set samples {}
    set total 0.0
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point to_x to_y
        set steps [expr {int(ceil((abs($to_x - $x) + abs($to_y - $y)) / 5.0))}]
        if {!$steps} continue
        set step_x [expr {($to_x - $x) / $steps}]
        set step_y [expr {($to_y - $y) / $steps}]
        set step_load [expr {abs($step_x) * $rule_h_capacitance + abs($step_y) * $rule_v_capacitance}]
        for {set i 0} {$i < $steps} {incr i} {
            set x [expr {$x + $step_x}]
            set y [expr {$y + $step_y}]
            set total [expr {$total + $step_load}]
            lappend samples [list $total $x $y]
        }
    }
    set stages 1
    while {$total / $stages + 2 * $input_load > $clock_stage_load} {
        incr stages
    }
    if {($stages - 1) % 2 != $parity} {
        incr stages
    }
    set count 0
    foreach sample $samples {
        lassign $sample load x y
        if {$count < $stages - 1 && $load >= $total * ($count + 1) / $stages} {
            lassign [new_cell $clock_trunk_inverter clock_${label}_repeater$count $x $y] repeater output
            [input_of $repeater] connect $net
            set net $output
            incr count
        }
    }
    return $net
}

# SINKS
set core [$block getCoreArea]
set clock_port [$block findBTerm clk_sym]
set root_net [$clock_port getNet]
set gates {}
set ungated {}
set srams {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list $iterm {*}[iterm_xy $iterm]]
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend ungated [list $iterm {*}[iterm_xy $iterm]]
    }
}
puts "clk_sym: [llength $ungated] ungated registers, [llength $gates] clock gates, [llength $srams] SRAM clock pins"

# GATE COPIES
# Each gate is copied so that every copy drives a compact group of its registers directly, within
# the load at which the gate still gives sign-off's clock-pin slew at the typical corner.
set leaves {}
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    set enable [[$gate findITerm GATE] getNet]
    set scan_enable [[$gate findITerm SCE] getNet]
    [$gate findITerm CLK] disconnect
    $gate swapMaster [master $clock_gate_master]
    set width [um [[$gate getMaster] getWidth]]
    set index 0
    foreach group [cluster $registers $gate_registers $gate_span] {
        lassign [center $group] x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [master $clock_gate_master] "[$gate getName]_copy$index"]
            [$copy findITerm GATE] connect $enable
            [$copy findITerm SCE] connect $scan_enable
            set net [new_net "[$gate getName]_copy${index}_gclk"]
            [$copy findITerm GCLK] connect $net
            move_loads [lmap item $group { lindex $item 0 }] $net
            incr copies
        }
        $copy setLocation [dbu [expr {$x - $width / 2}]] [dbu $y]
        $copy setPlacementStatus PLACED
        lappend tree_cells $copy
        lappend leaves [list [$copy findITerm CLK] $x $y gated]
        incr index
    }
}
puts "[llength $gates] clock gates, $copies copies"

# LEAF BUFFERS
set index 0
foreach group [cluster $ungated $leaf_registers $leaf_span] {
    lassign [center $group] x y
    lassign [new_cell $clock_leaf_master clock_leaf$index $x $y] leaf output
    move_loads [lmap item $group { lindex $item 0 }] $output
    lappend leaves [list [input_of $leaf] $x $y free]
    incr index
}
puts "$index leaf buffers"

# Each SRAM clock pin gets a leaf buffer just outside the macro's halo, on the side of the pin. It is
# a delay buffer, which brings the pin near the registers' mean arrival.
set index 0
foreach sram $srams {
    lassign $sram iterm x y
    set box [[$iterm getInst] getBBox]
    set offset [expr {$macro_halo + 4.0}]
    set sides [list [expr {$x - [um [$box xMin]]}] [expr {[um [$box xMax]] - $x}] \
                    [expr {$y - [um [$box yMin]]}] [expr {[um [$box yMax]] - $y}]]
    set side_y [expr {min(max($y, [um [$core yMin]] + 1.0), [um [$core yMax]] - 4.0)}]
    set places [list [list [expr {[um [$box xMin]] - $offset}] $side_y] [list [expr {[um [$box xMax]] + $offset}] $side_y] \
                     [list $x [expr {[um [$box yMin]] - $offset - 2.72}]] [list $x [expr {[um [$box yMax]] + $offset}]]]
    foreach side [lsort -real -indices $sides] {
        lassign [lindex $places $side] place_x place_y
        if {$place_x > [um [$core xMin]] + 10 && $place_x < [um [$core xMax]] - 10 &&
            $place_y > [um [$core yMin]] && $place_y < [um [$core yMax]] - 3} break
    }
    # A pin that the core reaches only from far off gets a strong leaf, whose long wire is its delay.
    set cell [expr {abs($place_x - $x) + abs($place_y - $y) > 30.0 ? $clock_leaf_master : $clock_sram_leaf_master}]
    set x $place_x
    set y $place_y
    lassign [new_cell $cell clock_sram_leaf$index $x $y] leaf output
    move_loads [list $iterm] $output
    lappend leaves [list [input_of $leaf] $x $y free]
    incr index
}

# INTERMEDIATE LEVEL
# Gated and free leaves of a region hang under intermediate buffers of their own kind.
# The intermediate buffers are drawn towards the region's centre line in x, which keeps the
# regional net mostly on met4, the cheaper of the two rule layers.
proc region {net items label inversions} {
    global clock_trunk_buffer clock_trunk_inverter middle_leaves gate_middle_leaves middle_span gate_middle_span
    global middle_pull
    set cell [expr {$inversions % 2 ? $clock_trunk_inverter : $clock_trunk_buffer}]
    set center_x [lindex [center $items] 0]
    foreach kind {gated free} {
        set members [lsearch -all -inline -index 3 $items $kind]
        if {![llength $members]} continue
        set index 0
        set most [expr {$kind eq "gated" ? $gate_middle_leaves : $middle_leaves}]
        set reach [expr {$kind eq "gated" ? $gate_middle_span : $middle_span}]
        foreach group [cluster $members $most $reach] {
            lassign [center $group] x y
            set x [expr {$center_x + ($x - $center_x) * $middle_pull}]
            lassign [new_cell $cell clock_${label}_${kind}$index $x $y] middle output
            [input_of $middle] connect $net
            foreach item $group {
                [lindex $item 0] connect $output
            }
            incr index
        }
    }
}

# DISTRIBUTION
# Each branch has its driver beside the branch point that feeds it, so that a branch point drives
# only two cell inputs. The drivers of the last level are the regional drivers.
proc branch {net x y items levels label inversions} {
    global clock_trunk_inverter
    lassign [new_cell $clock_trunk_inverter clock_$label $x $y] driver output
    [input_of $driver] connect $net
    incr inversions
    lassign [center $items] to_x to_y
    set output [rule_wire $output [list [list $x $y] [list $to_x $y] [list $to_x $to_y]] $label]
    if {$levels == 0} {
        region $output $items $label $inversions
        return
    }
    lassign [span $items] width height
    lassign [halves $items [expr {$width >= $height ? 1 : 2}]] first second
    branch $output $to_x $to_y $first [expr {$levels - 1}] ${label}a $inversions
    branch $output $to_x $to_y $second [expr {$levels - 1}] ${label}b $inversions
}

# TRUNK
# From the pin north on met4 beside the west edge of the core, then east on met5 to the centre of
# the leaves, where it splits north and south.
lassign [center $leaves] center_x center_y
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core [$block getCoreArea]
set trunk_x [expr {[um [$core xMin]] + $trunk_inset}]
# The trunk's repeaters are as many as give the intermediate level the polarity asked for.
set root_cell [expr {$root_inverts ? $clock_trunk_inverter : $clock_trunk_buffer}]
set trunk_parity [expr {($root_inverts + $region_levels + 1 + $middle_inverts) % 2}]
lassign [new_cell $root_cell clock_root $trunk_x $pin_y] root root_output
[input_of $root] connect $root_net
set trunk_net [rule_wire $root_output [list [list $trunk_x $pin_y] [list $trunk_x $center_y] \
    [list $center_x $center_y]] trunk $trunk_parity]
lassign [halves $leaves 2] south north
set inversions [expr {$root_inverts + $trunk_parity}]
branch $trunk_net $center_x $center_y $south $region_levels s $inversions
branch $trunk_net $center_x $center_y $north $region_levels n $inversions
puts [format "trunk end at (%.1f, %.1f), %d tree cells" $center_x $center_y [llength $tree_cells]]

# REGISTER CLOCK
set clock_port [$block findBTerm clk_reg]
set root_net [$clock_port getNet]
set sinks [lmap iterm [$root_net getITerms] { list $iterm {*}[iterm_xy $iterm] }]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign [center $sinks] center_x center_y
lassign [new_cell $clock_trunk_buffer clock_register_root [expr {[um [$core xMax]] - $trunk_inset}] $pin_y] \
    root root_output
[input_of $root] connect $root_net
set net [rule_wire $root_output [list [list [expr {[um [$core xMax]] - $trunk_inset}] $pin_y] \
    [list [expr {[um [$core xMax]] - $trunk_inset}] $center_y] [list $center_x $center_y]] register]
set index 0
foreach group [cluster $sinks $leaf_registers $leaf_span] {
    lassign [center $group] x y
    lassign [new_cell $clock_leaf_master clock_register_leaf$index $x $y] leaf output
    move_loads [lmap item $group { lindex $item 0 }] $output
    [input_of $leaf] connect $net
    incr index
}
puts "clk_reg: [llength $sinks] registers under $index leaf buffers"
global_connect

# LEGALIZATION
# Every tree cell has a pin on a rule net, and such a pin needs a met4 track clear of the power
# straps within the pin reach. Each tree cell is put on the nearest free sites where its pins clear
# the straps and is held there, and the other cells are legalized around them.
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}

set segments {}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set first_row [tcl::mathfunc::min {*}[lmap segment $segments { lindex $segment 0 }]]
set row_height [expr {[lindex $segments 0 4] - [lindex $segments 0 0]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_segments {}
foreach segment $segments {
    dict lappend row_segments [expr {([lindex $segment 0] - $first_row) / $row_height}] $segment
}

proc row_of {y} {
    return [expr {int(floor(double($y - $::first_row) / $::row_height))}]
}

proc occupy {row x0 x1} {
    dict lappend ::occupied $row [list $x0 $x1]
}

set occupied {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    for {set row [row_of [expr {[$box yMin] - $grow}]]} {$row <= [row_of [expr {[$box yMax] + $grow - 1}]]} {incr row} {
        occupy $row [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]
    }
}

proc pin_offsets {inst} {
    set offsets {}
    foreach iterm [list [input_of $inst] [output_of $inst]] {
        set box [[$iterm getMTerm] getBBox]
        lappend offsets [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return $offsets
}

proc clear_of_straps {x y offsets} {
    set clearance [dbu $::strap_clearance]
    foreach offset $offsets {
        set pin [expr {$x + $offset}]
        foreach strap $::straps {
            lassign $strap x0 x1 y0 y1
            if {$y >= $y0 && $y <= $y1 && $pin > $x0 - $clearance && $pin < $x1 + $clearance} {
                return 0
            }
        }
    }
    return 1
}

proc free_sites {row x0 x1} {
    if {![dict exists $::occupied $row]} {
        return 1
    }
    foreach range [dict get $::occupied $row] {
        lassign $range start end
        if {$x0 < $end && $x1 > $start} {
            return 0
        }
    }
    return 1
}

proc hold_cell {inst} {
    global site
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] want_x want_y
    set offsets [pin_offsets $inst]
    set home [row_of [expr {$want_y + $::row_height / 2}]]
    foreach row_step {0 1 -1 2 -2 3 -3} {
        set row [expr {$home + $row_step}]
        if {![dict exists $::row_segments $row]} continue
        foreach segment [dict get $::row_segments $row] {
            lassign $segment y row_x0 row_x1 orient
            set x [expr {$row_x0 + round(double($want_x - $row_x0) / $site) * $site}]
            for {set step 0} {$step < 120} {incr step} {
                foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                    if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
                    if {![free_sites $row [expr {$candidate - 2 * $site}] [expr {$candidate + $width + 2 * $site}]]} continue
                    if {![clear_of_straps $candidate $y $offsets]} continue
                    $inst setOrient $orient
                    $inst setLocation $candidate $y
                    $inst setPlacementStatus FIRM
                    occupy $row $candidate [expr {$candidate + $width}]
                    return 1
                }
            }
        }
    }
    return 0
}

set held 0
foreach inst $tree_cells {
    incr held [hold_cell $inst]
}
puts "[llength $tree_cells] tree cells, $held held clear of the met4 straps"
detailed_placement
check_placement -verbose

# ESTIMATE
# The tree's nets are priced as rule wire: met5 east-west, met4 north-south.
set ::clock_tree_built 1
read_stage_constraints
set_wire_rc -clock -h_resistance $rule_h_resistance -h_capacitance $rule_h_capacitance \
    -v_resistance $rule_v_resistance -v_capacitance $rule_v_capacitance
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 10_cts
