# Shared by flow/patch_hold.tcl and flow/patch_trim.tcl: room, legal places and the nets to route for
# the cells in placed_new, with those in locked_new held where they stand.
foreach inst $placed_new {
    note "placed: [$inst getName]"
    set first_place([$inst getName]) [$inst getLocation]
}

# ROOM AND LEGAL PLACES
# Fill cells within a few sites and a row of a new cell go, but not fill under a trunk net's li1 or
# met1 wire or its low vias, because no trunk net is routed again. Every other cell is locked while the
# new ones are legalized, and the gaps are filled again.
set trunk_boxes {}
set shape [odb::dbShape]
foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {li1 met1}} {
            lappend trunk_boxes [list [expr {[$shape xMin] - 300}] [expr {[$shape yMin] - 300}] \
                [expr {[$shape xMax] + 300}] [expr {[$shape yMax] + 300}]]
        }
    }
}
proc under_trunk {inst} {
    set box [$inst getBBox]
    foreach trunk $::trunk_boxes {
        lassign $trunk x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set fills 0
if {![info exists window_x]} {
    set window_x 8000
    set window_y 3000
}
set windows {}
foreach inst $placed_new {
    lassign [inst_center $inst] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 && ![under_trunk $inst]} {
            odb::dbInst_destroy $inst
            incr fills
            break
        }
    }
}
note "removed: $fills fill cells around the new cells"

set is_new {}
foreach inst [concat $placed_new $locked_new] {
    dict set is_new [$inst getName] 1
}
set status $locked_new
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend status $inst
    }
}
detailed_placement
foreach inst $status {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set moved 0.0
foreach inst $placed_new {
    lassign [$inst getLocation] x y
    lassign $first_place([$inst getName]) x0 y0
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
}
note [format "largest legalizing move of a new cell: %.2f um" [expr {$moved / 1000.0}]]
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# NETS TO ROUTE
set channel [open $eco_dir/draw_victims.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    puts $channel [list $name]
}
close $channel
set channel [open $eco_dir/draw_trunk.txt w]
foreach net [trunk_nets] {
    puts $channel [$net getName]
}
close $channel
close $report
save_stage $eco_name/placed
file copy -force $build_dir/$eco_name/placed.def $eco_dir/draw.def
