# Usage: with REPORT_STAGE (a database name) and REPORT_CORNER in the environment, one session a corner
source flow/settings.tcl
source flow/stage.tcl

set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_liberty $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $grade_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb
read_stage_constraints

# PARASITICS
# Routed databases are extracted as sign-off extracts them, others estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && [info exists ::env(REPORT_SPEF)]} {
    # A release database after 1.0's is extracted by its own stage: REPORT_SPEF names that extraction,
    # with %CORNER% for the corner.
    read_spef [string map [list %CORNER% $corner] $::env(REPORT_SPEF)]
} elseif {$routed} {
    read_spef [routed_spef $stage $corner]
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Late arrivals at every register and SRAM clock pin, derates included.
proc clock_pins {clock} {
    set pins [get_pins -quiet [all_registers -clock $clock -clock_pins]]
    return $pins
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

file mkdir $build_dir/reports
set out [open $build_dir/reports/clock_${stage}_$corner.txt w]
puts $out [format "%-8s %-10s %6s %9s %9s %9s %9s %9s %9s %9s" \
    clock corner pins "min ns" "max ns" "mean ns" "skew ns" "slew ns" "ports ns" "srams ns"]

set port_registers [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set group_rows {}

foreach clock {clk_sym clk_reg} {
    array unset arrival_of
    set arrivals {}
    set slew 0.0
    set pins [clock_pins $clock]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend arrivals $arrival
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        set arrival_of([get_full_name $pin]) $arrival
    }
    lassign [stats $arrivals] least most mean
    set port_spread 0.0
    set port_arrivals {}
    foreach inst $port_registers {
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
            if {[info exists arrival_of([get_full_name $pin])]} {
                set port_spread [expr {max($port_spread, abs($arrival_of([get_full_name $pin]) - $mean))}]
                lappend port_arrivals $arrival_of([get_full_name $pin])
            }
        }
    }
    set sram_spread 0.0
    set sram_arrivals {}
    foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input && name =~ clk*"] {
        if {[info exists arrival_of([get_full_name $pin])]} {
            set sram_spread [expr {max($sram_spread, abs($arrival_of([get_full_name $pin]) - $mean))}]
            lappend sram_arrivals $arrival_of([get_full_name $pin])
        }
    }
    puts $out [format "%-8s %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner \
        [llength $arrivals] $least $most $mean [expr {$most - $least}] $slew $port_spread $sram_spread]
    foreach group {ports srams} values [list $port_arrivals $sram_arrivals] {
        if {[llength $values]} {
            lappend group_rows [list $group $clock [llength $values] {*}[stats $values]]
        }
    }
}
puts $out ""

# PORT REGISTERS AND SRAMS
puts $out [format "%-8s %-8s %-10s %6s %9s %9s %9s" group clock corner pins "min ns" "max ns" "mean ns"]
foreach row $group_rows {
    lassign $row group clock count least most mean
    puts $out [format "%-8s %-8s %-10s %6d %9.3f %9.3f %9.3f" $group $clock $corner $count $least $most $mean]
}
puts $out ""

# REFERENCE REGISTERS
# The constraints count the port budgets from the register nearest the mean clock arrival
# (at_mean_arrival of sign-off's constraint helpers): that register, its arrival midway between
# early and late, and the mean that it stands for.
puts $out [format "%-9s %-8s %-10s %9s %9s  %s" reference clock corner "mean ns" "pin ns" pin]
foreach clock {clk_sym clk_reg} {
    set pin [lindex [at_mean_arrival $clock] 3]
    set midway [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $out [format "%-9s %-8s %-10s %9.3f %9.3f  %s" reference $clock $corner [mean_clock_arrival $clock] $midway \
        [get_full_name $pin]]
}
puts $out ""
close $out
report_clock_skew -digits 3 >> $build_dir/reports/clock_${stage}_$corner.txt
set channel [open $build_dir/reports/clock_${stage}_$corner.txt]
puts [read $channel]
close $channel
