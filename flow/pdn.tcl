source flow/settings.tcl
source flow/stage.tcl

open_stage 3_taps

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -inst_pattern {u_.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {u_.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# The met4 straps stop at the SRAM halos. A met5 strap across such an end leaves too little overlap
# for a via, so the met5 offset keeps every strap at least a strap width clear of those ends.
proc met5_offset {} {
    global met5_strap_width met5_strap_pitch macro_halo
    set block [ord::get_db_block]
    set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
    set ends {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend ends [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $macro_halo}]
        lappend ends [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $macro_halo}]
    }
    set step [expr {$met5_strap_pitch / 2}]
    for {set offset [expr {$step / 2}]} {$offset < $step + $step / 2} {set offset [expr {$offset + 0.1}]} {
        set clear 1
        foreach end $ends {
            set distance [expr {fmod($end - $core_bottom - $offset, $step)}]
            if {$distance < 0} {
                set distance [expr {$distance + $step}]
            }
            if {$distance < 2 * $met5_strap_width || $distance > $step - $met5_strap_width} {
                set clear 0
            }
        }
        if {$clear} {
            return [format %.2f $offset]
        }
    }
    error "no met5 strap offset clears the ends of the met4 straps"
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {met5 met4} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [met5_offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAMs bring their own met4 rings; the core's met5 straps cross them and drop vias onto
# vccd1 and vssd1.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# SUPPLY PINS
# Pins stand on met5 on all four sides: at the end of every met5 strap on the east and west edges,
# and over the ring on the north and south edges at the strap pitch, so that no side is fed from a
# few points only.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu $supply_pin_length]
set pitch [ord::microns_to_dbu $met5_strap_pitch]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pins 0
    set ring_boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
                foreach {from to} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                        [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                    if {[$box xMin] > $from || [$box xMax] < $to} continue
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $met5 $from [$box yMin] $to [$box yMax]
                    $bpin setPlacementStatus FIRM
                    incr pins
                }
            } elseif {[$box getDX] > [$box getDY] && [$box getDY] == [ord::microns_to_dbu $ring_width]} {
                lappend ring_boxes $box
            }
        }
    }
    foreach box $ring_boxes {
        for {set x [expr {[$box xMin] + $pitch / 2}]} {$x + $pin_length < [$box xMax]} {incr x $pitch} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $met5 $x [$box yMin] [expr {$x + $pin_length}] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    puts "$net_name: $pins supply pins on met5"
}

save_stage 4_pdn
