source flow/settings.tcl
source flow/stage.tcl

open_stage 4_pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc span {from to} {
    return [format "%.2f-%.2f" $from $to]
}

# CLOCK PINS
# Each clock enters on met5, midway between two supply straps.
proc free_met5_y {edge_x low high} {
    global block
    set met5 [[ord::get_db_tech] findLayer met5]
    set taken {}
    foreach net_name {VPWR VGND} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
                if {[ord::dbu_to_microns [$box xMin]] > $edge_x || [ord::dbu_to_microns [$box xMax]] < $edge_x} continue
                lappend taken [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    set taken [lsort -real -index 0 $taken]
    set best_gap 0
    set previous $low
    foreach span [concat $taken [list [list $high $high]]] {
        lassign $span bottom top
        set from [expr {max($previous, $low)}]
        set to [expr {min($bottom, $high)}]
        if {$to - $from > $best_gap} {
            set best_gap [expr {$to - $from}]
            set best_y [expr {($from + $to) / 2}]
        }
        set previous [expr {max($previous, $top)}]
    }
    return [expr {round($best_y / 3.4 - 0.5) * 3.4 + 1.7}]
}

set clock_y [free_met5_y 1.0 $core_bottom [expr {$core_bottom + $corner_reach}]]
place_pin -pin_name clk_sym -layer $clock_pin_layer -location [list 0 $clock_y] -force_to_die_boundary
set middle [expr {$die_height / 2}]
set clock_y [free_met5_y [expr {$die_width - 1.0}] [expr {$middle - $corner_reach}] $middle]
place_pin -pin_name clk_reg -layer $clock_pin_layer -location [list $die_width $clock_y] -force_to_die_boundary

# SIGNAL PINS
# ADC input and symbol-domain reset at the southwest corner, ted output on the south edge next to
# it, scan and test in the middle of the west edge, the register port on the east edge.
set_io_pin_constraint -pin_names {rst_sym_n adc_data*} -region left:[span $core_bottom [expr {$core_bottom + $corner_reach}]]
set_io_pin_constraint -pin_names {ted_err* ted_valid} -region bottom:[span $core_left [expr {$core_left + $corner_reach}]]
set_io_pin_constraint -pin_names {test_mode scan_en scan_in* scan_out*} \
    -region left:[span [expr {$middle - $corner_reach}] [expr {$middle + $corner_reach}]]
set_io_pin_constraint -pin_names {rst_reg_n reg_*} \
    -region right:[span [expr {$middle - 2 * $corner_reach}] [expr {$middle + 2 * $corner_reach}]]

# The transmit and decided symbols leave through the north channel nearest the middle of the die.
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[ord::dbu_to_microns [[$inst getBBox] yMax]] < $core_top - 1.0} continue
    lappend channels [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
}
set channels [lsort -real -index 0 $channels]
set best_distance 1e9
for {set i 1} {$i < [llength $channels]} {incr i} {
    set from [lindex $channels [expr {$i - 1}] 1]
    set to [lindex $channels $i 0]
    set distance [expr {abs(($from + $to) / 2 - $die_width / 2)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set north_span [span [expr {$from + $macro_halo}] [expr {$to - $macro_halo}]]
    }
}
set_io_pin_constraint -pin_names {tx_sym* rx_sym* rx_valid} -region top:$north_span

place_pins -hor_layers $signal_horizontal_layer -ver_layers $signal_vertical_layers \
    -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks

save_stage 5_pins
