source flow/settings.tcl
source flow/stage.tcl

open_stage 7_place shift
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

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

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# The first stage of a synchronizer samples a flop of the other clock, or a tie cell while a reset
# port clears it, at most behind repeaters. A chain must not end there.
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

proc first_stage {inst domain} {
    global domain_of
    set source [through_repeaters [[$inst findITerm D] getNet]]
    if {$source in {"" port}} {
        return 0
    }
    if {[info exists domain_of([$source getName])]} {
        return [expr {$domain_of([$source getName]) ne $domain}]
    }
    if {![string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]]} {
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

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni {clk_sym clk_reg}} {
        error "[$inst getName] is clocked from '$domain'"
    }
    set domain_of([$inst getName]) $domain
    lappend flops $inst
}
set first_stages {}
foreach inst $flops {
    set first_of([$inst getName]) [first_stage $inst $domain_of([$inst getName])]
    if {$first_of([$inst getName])} {
        lappend first_stages [$inst getName]
    }
}
puts "[llength $first_stages] synchronizer first stages: [join $first_stages {, }]"

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sorted_by {insts axis {order -increasing}} {
    set keyed [lmap inst $insts { list $inst [lindex [center $inst] $axis] }]
    return [lmap pair [lsort -integer $order -index 1 $keyed] { lindex $pair 0 }]
}

# CHAIN LENGTHS
set reg_flops {}
set sym_flops {}
foreach inst $flops {
    if {$domain_of([$inst getName]) eq "clk_reg"} {
        lappend reg_flops $inst
    } else {
        lappend sym_flops $inst
    }
}
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
puts "$total scan flops, [llength $reg_flops] on clk_reg, chains of [lsort -unique $lengths]"

# BANDS
# The symbol-domain flops are cut into eight bands from south to north. The register-domain flops
# join the band at their own height, which takes that many fewer symbol-domain flops.
set sym_by_y [sorted_by $sym_flops 1]
set reg_y [lindex [center [lindex [sorted_by $reg_flops 1] [expr {[llength $reg_flops] / 2}]]] 1]
set below 0
foreach inst $sym_by_y {
    if {[lindex [center $inst] 1] < $reg_y} {
        incr below
    }
}
set reg_band [expr {min($scan_chains - 1, $below * $scan_chains / [llength $sym_by_y])}]
if {[llength $reg_flops] >= [lindex $lengths $reg_band]} {
    error "the register-domain flops do not fit into one chain"
}

# Each band runs west to east in its lower half and back in its upper half, so that it starts and
# ends near the scan pins on the west edge.
set bands {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $reg_band} {
        set count [expr {$count - [llength $reg_flops]}]
    }
    set band [lrange $sym_by_y $start [expr {$start + $count - 1}]]
    incr start $count
    set half [expr {[llength $band] / 2}]
    lappend bands [concat [sorted_by [lrange $band 0 [expr {$half - 1}]] 0] \
                          [sorted_by [lrange $band $half end] 0 -decreasing]]
}

# A chain, or the register-domain part ahead of its lockup latch, that would end on a first stage
# ends on the last flop before it instead.
proc settle_end {order} {
    global first_of
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0 && $first_of([[lindex $order $i] getName])} {incr i -1} {}
    return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

# PORTS
# The chain that starts at the lowest scan_in pin takes the lowest band.
proc port_y {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set port_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend port_order [list $chain [port_y scan_in\[$chain\]]]
}
set port_order [lsort -integer -index 1 $port_order]

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst anchor} {
    lassign [center $anchor] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_cell {master_name name anchor} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    place_beside $inst $anchor
    return $inst
}

# The scan output is tied low until here. Its tie cell goes, and the last flop drives the port,
# through the port buffer where one stands.
proc drive_port {port_name net anchor} {
    set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set tie [driver_of [$input getNet]]
        $input disconnect
        $input connect $net
    } else {
        set tie $driver
        if {$tie ne "NULL"} {
            $tie disconnect
        }
        # Brackets in an instance name read as a bus bit in DEF and SPEF, so they become underscores.
        set buffer [add_cell sky130_fd_sc_hd__buf_2 [string map {\[ _ \] _} $port_name]_buffer $anchor]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }
    if {$tie ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$tie getInst] getMaster] getName]]} {
        set tie_inst [$tie getInst]
        set used 0
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$tie_inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![llength [[$iterm getNet] getBTerms]]} {
                    odb::dbNet_destroy [$iterm getNet]
                }
            }
            odb::dbInst_destroy $tie_inst
        }
    }
}

# STITCHING
set rank 0
foreach pair $port_order {
    set chain [lindex $pair 0]
    set band [lindex $bands $rank]
    if {$rank == $reg_band} {
        set order [concat [settle_end [sorted_by $reg_flops 1]] [settle_end $band]]
    } else {
        set order [settle_end $band]
    }
    incr rank

    set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
    # Every port needs a buffer of its own, and timing repair would take this one out where the
    # chain's first flop has room, so it is kept.
    set buffer [add_cell sky130_fd_sc_hd__buf_2 scan_in_buffer_$chain [lindex $order 0]]
    [$buffer findITerm A] connect $scan_in
    set previous [new_net scan_chain_${chain}_in]
    [$buffer findITerm X] connect $previous
    $buffer setDoNotTouch 1
    set previous_domain clk_reg
    set position 0
    foreach inst $order {
        set domain $domain_of([$inst getName])
        if {$previous_domain eq "clk_reg" && $domain eq "clk_sym" && $position > 0} {
            # A lockup latch on the register clock holds the last register-domain bit for half
            # a cycle, so that the first symbol-domain flop cannot take the next one.
            set latch [add_cell $lockup_master scan_lockup_$chain $previous_inst]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous [new_net scan_chain_${chain}_lockup]
            [$latch findITerm Q] connect $previous
        }
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] scan_chain_${chain}_[incr position]]
        set previous_domain $domain
        set previous_inst $inst
    }
    drive_port scan_out\[$chain\] $previous $previous_inst
    puts "chain $chain: $position flops, last [$previous_inst getName]"
}

# SCAN ENABLE AND TEST MODE
# Both inputs are held by case analysis in the functional constraints, where port buffering
# passes them over, so their buffers are put in here.
foreach port_name {scan_en test_mode} {
    set port_net [[$block findBTerm $port_name] getNet]
    set driven {}
    foreach iterm [$port_net getITerms] {
        lappend driven $iterm
    }
    if {[llength $driven] == 1 && [is_repeater [[lindex $driven 0] getInst]]} continue
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] ${port_name}_buffer]
    set inner [new_net ${port_name}_buffered]
    foreach iterm $driven {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
    set bpin [lindex [[$block findBTerm $port_name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    $buffer setLocation [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
global_connect

# REPAIR
# The scan enable tree and the long chain wires are buffered against the shift-mode constraints, in
# which scan_en is a timed input.
estimate_parasitics -placement
repair_design

save_stage 8_scan_stitch
