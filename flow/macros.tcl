source flow/settings.tcl
source flow/stage.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# The delay line first, above the southwest corner where its samples come from, then the survivor
# banks in index order.
proc bank_index {inst} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    return $index
}

set survivors {}
set delay_lines {}
set histories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    switch -glob [$inst getName] {
        *survivor* { lappend survivors $inst }
        *delay* { lappend delay_lines $inst }
        *history* { lappend histories $inst }
        default { error "macro [$inst getName] has no place in the floorplan" }
    }
}
set north [concat $delay_lines [lsort -command {apply {{a b} { expr {[bank_index $a] - [bank_index $b]} }}} $survivors]]
set south [lsort -command {apply {{a b} { expr {[bank_index $a] - [bank_index $b]} }}} $histories]

# The port that the design reads through faces the core: its read data have half a cycle and a pin
# limit of 27.6 fF, which a wire round the macro breaks. The survivor banks and the histories read
# through port 0, the delay line through port 1, so the delay line is mirrored against the banks.
proc reads_port1 {inst} {
    foreach iterm [$inst getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" &&
            [llength [[$iterm getNet] getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

proc total_width {insts} {
    set width 0.0
    foreach inst $insts {
        set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    }
    return $width
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# NORTH ROW
# Survivor banks and delay line hang from the core's top edge, spread over the whole width. Port 0
# lies on the bottom edge of an unturned macro, with its address and controls on the west edge.
#
# The mirrored delay line has its write port on its north and west edges. Flush with the core's
# corner, the wires into that port ran along the supply ring with no row within reach, and the
# antenna repair could place no diode (worst ratio 1670 against 400 at addr0[0]). It therefore stands
# delay_line_clearance inside both edges, a multiple of the 6.9 um pin grid, with rows around it.
set start [expr {$core_left + ([llength $delay_lines] ? $delay_line_clearance : 0.0)}]
set channel [expr {($core_right - $start - [total_width $north]) / ([llength $north] - 1)}]
if {$channel < $macro_least_channel} {
    error [format "north channels of %.1f um are narrower than %.1f um" $channel $macro_least_channel]
}
set x $start
foreach inst $north {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set orientation [expr {[reads_port1 $inst] ? "MX" : "R0"}]
    set drop [expr {$inst in $delay_lines ? $delay_line_clearance : 0.0}]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.005] [expr {$core_top - $height - $drop}]] -orientation $orientation -exact
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $channel}]
}

# SOUTH ROW
# Histories stand on the core's bottom edge, from the east edge towards the southwest corner, which
# stays free for the ADC input and the ted output.
set span [expr {$core_right - $core_left - $west_keep_out}]
set channel [expr {($span - [total_width $south]) / ([llength $south] - 1)}]
if {$channel < $macro_least_channel} {
    set channel $macro_least_channel
}
set x $core_right
foreach inst [lreverse $south] {
    set x [expr {$x - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    set orientation [expr {[reads_port1 $inst] ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.005] $core_bottom] -orientation $orientation -exact
    set x [expr {$x - $channel}]
}
if {$x + $channel < $core_left + $macro_least_channel} {
    error "the histories leave no room at the southwest corner"
}

foreach inst [concat $north $south] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-45s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# CHANNELS
# Logic placed in the channels between SRAMs crowds the routes at their mouths, so the channels carry
# soft blockages from the inner macro edge to the core edge.
proc block_channels {block insts} {
    set boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} [lmap inst $insts { $inst getBBox }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set left [lindex $boxes [expr {$i - 1}]]
        set right [lindex $boxes $i]
        set blockage [odb::dbBlockage_create $block [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
            [$right xMin] [expr {max([$left yMax], [$right yMax])}]]
        $blockage setSoft
    }
}
block_channels $block $north
block_channels $block $south

save_stage 2_macros
