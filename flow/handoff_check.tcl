# Usage: with CHECK_VIEW (lef, lib, netlist or sdc), CHECK_FILE and, for netlist and sdc, CHECK_NETLIST
# and CHECK_CORNER in the environment: one view a session, read as the integrator reads it
source flow/settings.tcl

set view $::env(CHECK_VIEW)
set path $::env(CHECK_FILE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref

proc fail {message} {
    puts "FAIL $::path: $message"
    exit 1
}

# ABSTRACT
if {$view eq "lef"} {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $path
    set master [[ord::get_db] findMaster rxdsp]
    if {$master eq "NULL"} {
        fail "no macro rxdsp"
    }
    array set pins {}
    foreach mterm [$master getMTerms] {
        set kind [$mterm getSigType]
        set pins($kind) [expr {[info exists pins($kind)] ? $pins($kind) + 1 : 1}]
        if {$kind in {POWER GROUND}} {
            set shapes 0
            foreach mpin [$mterm getMPins] {
                incr shapes [llength [$mpin getGeometry]]
            }
            set supply([$mterm getName]) $shapes
        }
    }
    if {![info exists supply(VPWR)] || ![info exists supply(VGND)]} {
        fail "the supply pins are missing"
    }
    set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer {li1 met1 met2 met3 met4 met5} {
        if {$layer ni $layers} {
            fail "no obstruction on $layer"
        }
    }
    puts [format "PASS %s: rxdsp %.3f x %.3f um, %d signal pins, VPWR %d and VGND %d shapes, obstructions on %s" \
        $path [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        $pins(SIGNAL) $supply(VPWR) $supply(VGND) [join $layers ", "]]
    exit 0
}

# TIMING VIEW
if {$view eq "lib"} {
    read_liberty $path
    set cell [get_lib_cells -quiet */rxdsp]
    if {![llength $cell]} {
        fail "no cell rxdsp"
    }
    puts "PASS $path: cell rxdsp, [llength [get_lib_pins -of_objects $cell]] pins"
    exit 0
}

# NETLIST ON THE KIT'S LIBERTY
set corner $::env(CHECK_CORNER)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design rxdsp

# Only the tap cells, which have no signal pin, may lack a Liberty view.
array set unmapped {}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {![llength [get_lib_cells -quiet */$reference]]} {
        set unmapped($reference) [expr {[info exists unmapped($reference)] ? $unmapped($reference) + 1 : 1}]
    }
}
foreach reference [array names unmapped] {
    if {$reference ne $tap_master} {
        fail "$unmapped($reference) instances of $reference have no Liberty view"
    }
}
set summary "[llength [get_cells *]] instances, [llength [get_ports *]] ports"
if {[array size unmapped]} {
    append summary ", $unmapped($tap_master) taps without timing"
}

if {$view eq "sdc"} {
    read_sdc $path
    if {![llength [all_clocks]]} {
        fail "no clock"
    }
    append summary ", clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
    check_setup -verbose
}
puts "PASS $path: $summary"
