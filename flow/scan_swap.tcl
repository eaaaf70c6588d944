source flow/settings.tcl
source flow/stage.tcl

open_stage 5_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each plain flop becomes its scan twin of the same drive under the same name. The twin has two more
# pins, which swapMaster refuses, so the flop is made anew and its nets are moved over.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df(rtp|xtp|stp|rtn)_[0-9]+)$} $master_name -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "$swapped flops swapped for scan flops"
global_connect

save_stage 6_scan_swap
