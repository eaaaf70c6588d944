source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

# The stage to survey is TRUNK_FROM, by default the last in-place repair.
set survey_from [expr {[info exists ::env(TRUNK_FROM)] ? $::env(TRUNK_FROM) : "trunk_eco/reroute_widen"}]
open_stage $survey_from func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_dir $build_dir/trunk_eco
set met4 [$tech findLayer met4]
set rule [[$block findNonDefaultRule clock_trunk] getLayerRule $met4]
set half [expr {[$rule getWidth] / 2}]
set spacing [$rule getSpacing]
set reach [ord::microns_to_dbu 2.0]
set run [ord::microns_to_dbu 5.0]
set search [ord::microns_to_dbu 20.0]
set tracks [[$block findTrackGrid $met4] getGridX]

set trunk [trunk_nets]
set trunk_names [lmap net $trunk { $net getName }]
index_block met4

# PIN REACH
# For each pin whose trunk net still has wire below met4 beyond the check's 2 um, the met4 tracks
# whose rule wire could start within reach of the pin: free when no shape of another owner lies
# within the rule's spacing of a 5 um rule wire up or down from the pin. A pin with none is named
# with what holds those tracks and with the nearest free track, which a move of its cell would
# have to bring within reach.
proc free_track {x y owner} {
    global half run spacing
    foreach span [list [list [expr {$y - $half}] [expr {$y + $run}]] [list [expr {$y - $run}] [expr {$y + $half}]]] {
        lassign $span y0 y1
        set found [index_conflicts met4 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $owner $spacing]
        if {![llength $found]} {
            return {}
        }
    }
    return [lsort -unique [lmap entry $found { lindex $entry 0 }]]
}

set pins {}
foreach net $trunk {
    set areas [pin_areas $net 2.0]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met1 met2 met3}} continue
        if {[inside_areas [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $areas]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set nearest ""
        set least 1e12
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set distance [expr {hypot(max(0, [$box xMin] - $x, $x - [$box xMax]), max(0, [$box yMin] - $y, $y - [$box yMax]))}]
            if {$distance < $least} {
                set least $distance
                set nearest $iterm
            }
        }
        if {$nearest ne ""} {
            dict set pins "[$net getName] [[$nearest getInst] getName]/[[$nearest getMTerm] getName]" [list $net $nearest]
        }
    }
}

set report [open $eco_dir/[file tail $survey_from]_pin_reach.txt w]
set reachable 0
set held 0
foreach key [dict keys $pins] {
    lassign [dict get $pins $key] net iterm
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set free 0
    set holders {}
    set nearest ""
    foreach x $tracks {
        if {$x < [$box xMin] - $search || $x > [$box xMax] + $search} continue
        set found [free_track $x $y [$net getName]]
        set within [expr {$x >= [$box xMin] - $reach + $half && $x <= [$box xMax] + $reach - $half}]
        if {$within} {
            if {![llength $found]} {
                incr free
            }
            lappend holders {*}$found
        } elseif {![llength $found]} {
            set offset [expr {min(abs($x - [$box xMin]), abs($x - [$box xMax])) - $reach + $half}]
            if {$nearest eq "" || $offset < $nearest} {
                set nearest $offset
            }
        }
    }
    set classes {}
    foreach owner [lsort -unique $holders] {
        if {$owner in {VPWR VGND}} {
            lappend classes "supply strap"
        } elseif {$owner in $trunk_names} {
            lappend classes "trunk net $owner"
        } else {
            lappend classes "signal net $owner"
        }
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$free} {
        incr reachable
        puts $report [format "%s (%s): %d free rule tracks within reach" $key $master $free]
    } else {
        incr held
        set move [expr {$nearest eq "" ? "none within 20 um" : [format "%.2f um" [ord::dbu_to_microns $nearest]]}]
        puts $report [format "%s (%s): no free rule track within reach, held by %s; cell move to the nearest free track %s" \
            $key $master [join $classes {, }] $move]
    }
}
close $report
puts "[dict size $pins] pins with wire below met4 beyond reach: $reachable with a free rule track within reach, $held without"
