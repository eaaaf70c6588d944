source flow/settings.tcl
source flow/stage.tcl

# Usage: REPORT_STAGE (a saved stage), REPORT_CORNER, and for a routed stage REPORT_SPEF
set stage $::env(REPORT_STAGE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : $slow_corner}]
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_liberty $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $grade_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb
read_stage_constraints
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted, $::env(REPORT_SPEF)"
} else {
    set_wire_rc -clock -h_resistance $rule_h_resistance -h_capacitance $rule_h_capacitance \
        -v_resistance $rule_v_resistance -v_capacitance $rule_v_capacitance
    estimate_parasitics -placement
    set parasitics "placement estimate with rule wire on clock nets"
}

# LATE ARRIVALS
set latest -1e9
set earliest 1e9
set arrivals {}
foreach pin [all_registers -clock clk_sym -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {$arrival > $latest} {
        set latest $arrival
        set last $pin
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set first $pin
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%s %s, %s: %d clock pins of clk_sym, latest %.3f ns, earliest %.3f ns, mean %.3f ns, spread %.3f ns" \
    $stage $corner $parasitics [llength $arrivals] $latest $earliest $mean [expr {$latest - $earliest}]]

# STAGES
# From the sink back to the port: for each cell, its wire delay into the next input and its own delay.
proc driver_of {pin} {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return $candidate
    }
    return ""
}

proc stages {sink} {
    set rows {}
    set pin $sink
    set edge rise
    while {1} {
        set driver [driver_of $pin]
        set load_arrival [get_property $pin arrival_max_$edge]
        if {$driver eq ""} {
            lappend rows [format "  %-52s wire %.3f" "port [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]" $load_arrival]
            break
        }
        set instance [get_cells -of_objects $driver]
        set cell [string map {sky130_fd_sc_hd__ ""} [get_property [get_lib_cells -of_objects $instance] name]]
        set input ""
        foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_name $candidate] in {A CLK}} {
                set input $candidate
            }
        }
        set driver_arrival [get_property $driver arrival_max_$edge]
        set driver_slew [get_property $driver slew_max_$edge]
        if {[string match *inv* $cell]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set input_arrival [get_property $input arrival_max_$edge]
        set net [get_nets -of_objects $driver]
        lappend rows [format "  %-40s %-12s cell %.3f wire %.3f load %.3f pF slew %.3f at %.3f" \
            [get_full_name $instance] $cell [expr {$driver_arrival - $input_arrival}] [expr {$load_arrival - $driver_arrival}] \
            [get_property $net capacitance] $driver_slew $driver_arrival]
        set pin $input
    }
    return [lreverse $rows]
}

foreach {label sink} [list latest $last earliest $first] {
    puts "$label: [get_full_name $sink] at [format %.3f [get_property $sink arrival_max_rise]] ns"
    puts [join [stages $sink] \n]
}
