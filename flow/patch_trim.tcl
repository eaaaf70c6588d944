source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

# Version 1.4's setup trim, on the routed logic and hold ECO (patch_eco/spliced). The routed layout is
# extracted as sign-off extracts it, and gates on the paths below the margin, those of the copied logic
# (patch_eco/logic_cells.txt) first, are sized up for setup in the functional mode. The changed cells
# are placed again among locked ones and their nets listed for a second scratch route and splice in
# patch_trim/.
set patched_constraints $::env(PATCHED_CONSTRAINTS)
proc read_stage_constraints {{mode func}} {
    global platform_dir patched_constraints
    read_sdc $patched_constraints/rxdsp_$mode.sdc
    source $platform_dir/setRC.tcl
}

set ::clock_tree_built 1
# TRIM_FROM and TRIM_NAME name the database read and the folder written: the first pass reads the
# logic and hold ECO's, and a second pass the first's, because each route of the changed nets moves
# the wires of their neighbours.
set trim_from [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "patch_eco/spliced"}]
open_stage $trim_from func $corners
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set block [ord::get_db_block]
set eco_name [expr {[info exists ::env(TRIM_NAME)] ? $::env(TRIM_NAME) : "patch_trim"}]
set eco_dir $build_dir/$eco_name
file mkdir $eco_dir
set report [open $eco_dir/patch.txt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PARASITICS
read_extraction $eco_dir/spef
report_worst_slack -max -digits 3

# SETUP
set free_cells {}
set channel [open $build_dir/patch_eco/logic_cells.txt]
gets $channel
while {[gets $channel line] >= 0} {
    if {[llength $line] && [$block findInst [lindex $line 0]] ne "NULL"} {
        lappend free_cells [lindex $line 0]
    }
}
close $channel
set free_nets {}
set masters {}
foreach name $free_cells {
    set inst [$block findInst $name]
    dict set masters $name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend free_nets [[$iterm getNet] getName]
        }
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# Each cell on a path below the margin whose output slews by more than slow_slew may take the next
# drive of its kind, a round at a time, until no such path or cell is left.
proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
        return "NULL"
    }
    foreach size {2 4 8 12 16} {
        if {$size > $drive} {
            set found [[ord::get_db] findMaster ${base}_$size]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return "NULL"
}
# Besides the copy, a gate of 1.3 on such a path may be sized up: not a register, latch or clock gate,
# not a cell of a clock net, not a held cell and not a hold delay cell.
proc sized_freely {inst pin} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [get_property $pin is_clock] || [string match patch_hold* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {__(s?df|s?dl|dlx|sdlclkp|dlygate|conb|diode)} $master]}]
}
set free {}
foreach name $free_cells {
    dict set free $name 1
}
set trim_margin 0.1
set slow_slew 0.1
proc shortfall {pins} {
    global trim_margin
    set total 0.0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set total [expr {$total + min($slack - $trim_margin, 0.0)}]
        }
    }
    return $total
}
# SLEW
# A gate of the copy whose output slews beyond slew_limit takes the next drive of its kind, where that
# leaves the worst slack no worse, a round at a time. The limit keeps 0.2 ns from the grade's 0.75 ns
# for the wire between the driver and its farthest load.
set slew_limit 0.55
for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    foreach name $free_cells {
        set inst [$block findInst $name]
        set slew 0.0
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$slew <= $slew_limit} continue
        set master [stronger [$inst getMaster]]
        if {$master eq "NULL"} continue
        set old_master [$inst getMaster]
        set worst [sta::worst_slack_cmd max]
        $inst swapMaster $master
        if {[sta::worst_slack_cmd max] < $worst - 1e-13} {
            $inst swapMaster $old_master
            continue
        }
        if {![dict exists $masters $name]} {
            dict set masters $name [$old_master getName]
        }
        note [format "slew round %d: %s %s to %s at %.3f ns" $round $name [$old_master getName] [$master getName] $slew]
        incr swapped
    }
    if {!$swapped} break
}

for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $trim_margin]
    set ends {}
    set candidates {}
    foreach path $paths {
        set points [get_property $path points]
        lappend ends [get_property [lindex $points end] pin]
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {![dict exists $free [$inst getName]] && ![sized_freely $inst $pin]} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $slow_slew} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    # A swap stays only where it lessens the paths' shortfall from the margin and leaves the worst slack
    # no worse.
    set swapped 0
    foreach inst [dict values $candidates] {
        set master [stronger [$inst getMaster]]
        if {$master eq "NULL"} continue
        set old_master [$inst getMaster]
        set worst [sta::worst_slack_cmd max]
        set short [shortfall $ends]
        $inst swapMaster $master
        if {[sta::worst_slack_cmd max] < $worst - 1e-13 || [shortfall $ends] <= $short + 1e-6} {
            $inst swapMaster $old_master
            continue
        }
        if {![dict exists $masters [$inst getName]]} {
            dict set masters [$inst getName] [$old_master getName]
        }
        note "round $round: [$inst getName] [$old_master getName] to [$master getName]"
        incr swapped
    }
    note [format "trim round %d: %d paths below %.2f ns, worst %.3f ns, %d cells sized up" $round [llength $paths] \
        $trim_margin [expr {[sta::worst_slack_cmd max] * 1e9}] $swapped]
    if {!$swapped} break
}

set placed_new {}
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || ([dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName])} {
        lappend placed_new $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set changed_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
note "setup trim: [llength $placed_new] cells sized up"
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end
# A cell sized up needs room beside it, and the rows near the register port are full, so the trim
# takes fill from a wider window than the hold stage.
set window_x 25000
set window_y 6000
set locked_new {}
source flow/patch_place.tcl
