source flow/settings.tcl
source flow/stage.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $grade_dir/lef/$master.lef
}
read_stage_liberty
read_verilog $build_dir/synth/rxdsp.v
link_design rxdsp
read_stage_constraints

# AREA
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $sram_area) / $core_utilization}]

# OUTLINE
# Rows start on multiples of the row height. The south macros stand on the core's bottom edge and the
# north ones hang from its top edge, and the bottom row and the row count are chosen so that both rows
# of macros have their top edges about 0.8 um above a multiple of 6.9 um, where their pins routed cleanly.
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set south_height 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *history* [$inst getName]]} {
        set south_height [expr {max($south_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
}

proc grid_error {top} {
    global macro_grid macro_top_offset
    set error [expr {fmod($top - $macro_top_offset, $macro_grid)}]
    if {$error > $macro_grid / 2} {
        set error [expr {$error - $macro_grid}]
    }
    return [expr {abs($error)}]
}

set bottom_row [expr {int(ceil($core_margin / $row_height))}]
while {[grid_error [expr {$bottom_row * $row_height + $south_height}]] > $macro_top_tolerance} {
    incr bottom_row
}
set core_bottom [expr {$bottom_row * $row_height}]
set nominal_rows [expr {round(sqrt($core_area / $die_aspect) / $row_height)}]
set rows ""
for {set step 0} {$step < 50 && $rows eq ""} {incr step} {
    foreach trial [list [expr {$nominal_rows - $step}] [expr {$nominal_rows + $step}]] {
        if {$rows eq "" && [grid_error [expr {($bottom_row + $trial) * $row_height}]] <= $macro_top_tolerance} {
            set rows $trial
        }
    }
}
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# The die is exactly 3:2. The top margin takes up the difference where it can, else both side margins do.
set side_margin [expr {ceil($core_margin / $site_width) * $site_width}]
set die_height [expr {ceil(($core_bottom + $core_height + $core_margin) * 100) / 100.0}]
if {2 * $side_margin + $core_width > $die_aspect * $die_height} {
    set die_height [expr {ceil((2 * $side_margin + $core_width) / $die_aspect * 100) / 100.0}]
} else {
    set side_margin [expr {floor(($die_aspect * $die_height - $core_width) / 2 / $site_width) * $site_width}]
}
set die_width [expr {$die_aspect * $die_height}]
set core_left $side_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

puts [format "Cell area %.0f um2, SRAM area %.0f um2, core %.1f x %.1f um (%d rows), die %.2f x %.2f um" \
    $cell_area $sram_area $core_width $core_height $rows $die_width $die_height]
puts [format "Starting utilization %.2f%%" [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl

save_stage 1_floorplan
