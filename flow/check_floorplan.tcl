# Usage: openroad -exit flow/check_floorplan.tcl, with PLACED_DEF and SYNTH_NETLIST in the environment
source flow/settings.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $grade_dir/lef/$master.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set failures 0
set checks 0

proc check {condition message} {
    global failures checks
    incr checks
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $message"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
check {abs($die_width / $die_height - $die_aspect) < 0.001} \
    [format "die %.2f x %.2f um is not %.2f:1" $die_width $die_height $die_aspect]

# STARTING UTILIZATION
# Synthesized cells and SRAMs over the core, as the floorplan sized it.
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set start_area 0.0
set channel [open $::env(SYNTH_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sky130_\S+)\s} $line -> master] && [dict exists $masters $master]} {
        set start_area [expr {$start_area + [dict get $masters $master]}]
    }
}
close $channel
set utilization [expr {100.0 * $start_area / ([um [$core dx]] * [um [$core dy]])}]
check {abs($utilization - 100 * $core_utilization) <= 1.0} \
    [format "starting utilization %.2f%% is not within a point of %.0f%%" $utilization [expr {100 * $core_utilization}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == 9} "[llength $macros] SRAMs instead of 9"
proc top_error {top} {
    global macro_grid macro_top_offset
    set error [expr {fmod($top - $macro_top_offset, $macro_grid)}]
    return [expr {min($error, $macro_grid - $error)}]
}
# The read data pins that the design uses lie on the macro's edge that faces the core.
proc read_side {inst} {
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] < 2} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr sum $y
            incr count
        }
    }
    set box [$inst getBBox]
    if {!$count} {
        return none
    }
    return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[$inst getOrient] in {R0 MX}} "$name is [$inst getOrient], neither R0 nor mirrored"
    if {[string match *history* $name]} {
        check {[read_side $inst] eq "north"} "$name reads on its [read_side $inst] side, away from the core"
        check {[$box yMin] == [$core yMin]} "$name does not stand on the core's south edge"
    } else {
        check {[string match *survivor* $name] || [string match *delay* $name]} "$name is in the north row"
        check {[read_side $inst] eq "south"} "$name reads on its [read_side $inst] side, away from the core"
        set clearance [expr {[string match *delay* $name] ? [ord::microns_to_dbu $delay_line_clearance] : 0}]
        check {[$box yMax] == [$core yMax] - $clearance} \
            [format "%s has its top edge %.3f um below the core's north edge, not %.3f um" $name \
                [um [expr {[$core yMax] - [$box yMax]}]] [um $clearance]]
        if {$clearance} {
            check {[$box xMin] - [$core xMin] >= $clearance} \
                [format "%s stands %.3f um from the core's west edge, less than %.3f um" $name \
                    [um [expr {[$box xMin] - [$core xMin]}]] [um $clearance]]
        }
    }
    check {[top_error [um [$box yMax]]] <= $macro_top_tolerance} \
        [format "%s has its top edge at %.3f um, off the 6.9 um grid plus 0.8 um" $name [um [$box yMax]]]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
}

# KEEP-OUTS
# No cell other than a tap or an end cap within a halo of a SRAM, and a soft blockage over each channel.
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isEndCap] || [$master getName] eq $tap_master} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
            [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            incr intruders
        }
    }
}
check {$intruders == 0} "$intruders cells lie inside the halo of a SRAM"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
check {$soft >= 7} "$soft soft blockages over the seven SRAM channels"

# PINS
# Each port is held to its edge, and to its stretch of it where the interface gives one.
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set middle [expr {$die_height / 2}]
set sides {
    clk_sym west rst_sym_n west adc_data west test_mode west scan_en west scan_in west scan_out west
    ted_err south ted_valid south tx_sym north rx_sym north rx_valid north
    clk_reg east rst_reg_n east reg_req east reg_wr east reg_addr east reg_wdata east reg_ack east reg_rdata east
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base [lindex [split $name {[}] 0]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    check {[dict exists $sides $base] && [dict get $sides $base] eq $side} "$name is on the $side edge"
    if {$base in {clk_sym clk_reg}} {
        check {$layer in {met4 met5}} "clock pin $name is on $layer"
    } elseif {$side in {north south}} {
        check {$layer in $signal_vertical_layers} "$name is on $layer on the $side edge"
    } else {
        check {$layer eq $signal_horizontal_layer} "$name is on $layer on the $side edge"
    }
    if {$base in {clk_sym rst_sym_n adc_data}} {
        check {$y <= $core_bottom + $corner_reach} [format "%s at y %.1f is not at the southwest corner" $name $y]
    }
    if {$base in {ted_err ted_valid}} {
        check {$x <= $core_left + $corner_reach} [format "%s at x %.1f is not near the southwest corner" $name $x]
    }
    if {$base in {test_mode scan_en scan_in scan_out}} {
        check {abs($y - $middle) <= $corner_reach} [format "%s at y %.1f is not in the middle of the west edge" $name $y]
    }
}

# SUPPLY PINS
foreach net_name {VPWR VGND} {
    set found {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            check {[[$box getTechLayer] getName] eq "met5"} "$net_name has a pin on [[$box getTechLayer] getName]"
            if {[$box xMin] <= [$die xMin]} { dict set found west 1 }
            if {[$box xMax] >= [$die xMax]} { dict set found east 1 }
            if {[$box yMin] < [$core yMin]} { dict set found south 1 }
            if {[$box yMax] > [$core yMax]} { dict set found north 1 }
        }
    }
    check {[dict size $found] == 4} "$net_name has supply pins on [dict keys $found] only"
}

# ROUTING LAYERS
check {$min_routing_layer eq "met1" && $max_routing_layer eq "met5"} \
    "routing runs from $min_routing_layer to $max_routing_layer, not met1 to met5"
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            check {[[$box getTechLayer] getRoutingLevel] <= $top_level} "[$bterm getName] has a pin above $max_routing_layer"
        }
    }
}

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)} [[$inst getMaster] getName]]
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            set next [$inst findITerm GATE_N]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# The scan inputs that a net reaches through repeaters alone, and whether it reaches a port.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master)} {
                lappend found [list cell $inst]
            } elseif {[is_repeater $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc through_repeaters {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {![is_repeater $source]} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# A synchronizer's first stage samples a flop of the other clock, or a tie cell while a reset port
# clears it.
proc first_stage {inst} {
    set source [through_repeaters [[$inst findITerm D] getNet]]
    if {$source in {"" port}} {
        return 0
    }
    set master [[$source getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        return [expr {[clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
    }
    if {![string match sky130_fd_sc_hd__conb_* $master]} {
        return 0
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [through_repeaters [$iterm getNet]] eq "port"} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    check {$bterm ne "NULL"} "no port scan_in\[$chain\]"
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    set length 0
    set previous_domain ""
    set previous_latch 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            check 0 "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "port"} {
            check {$inst eq "scan_out\[$chain\]"} "chain $chain ends at $inst"
            break
        }
        if {[[$inst getMaster] getName] eq $lockup_master} {
            set previous_latch 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set domain [clock_port [$inst findITerm CLK]]
        if {$previous_domain eq "clk_reg" && $domain eq "clk_sym"} {
            check $previous_latch "chain $chain crosses from clk_reg to clk_sym at [$inst getName] without a lockup latch"
        }
        if {$previous_domain ne "" && $previous_domain ne $domain && !($previous_domain eq "clk_reg" && $domain eq "clk_sym")} {
            check 0 "chain $chain crosses from $previous_domain to $domain at [$inst getName]"
        }
        set previous_domain $domain
        set previous_latch 0
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            check 0 "chain $chain stops at [$inst getName], whose Q drives nothing"
            break
        }
    }
    lappend lengths $length
    incr chained $length
    if {$last ne ""} {
        set first_stage [first_stage $last]
        check {!$first_stage} "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
}
check {[llength $lengths] == $scan_chains} "[llength $lengths] scan chains instead of $scan_chains"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains are not balanced: $lengths"
check {$chained == $scan_flops} "the chains hold $chained of $scan_flops scan flops"

puts [format "Die %.2f x %.2f um, starting utilization %.2f%%, chains of %s flops" $die_width $die_height $utilization [lsort -unique -integer $lengths]]
if {$failures} {
    puts "FLOORPLAN CHECK: $failures of $checks checks failed"
    exit 1
}
puts "FLOORPLAN CHECK: all $checks checks passed"
