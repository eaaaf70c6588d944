source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

# Version 1.4's hold ECO, on the logic ECO's database (patch_eco/logic, flow/patch_logic.tcl). Hold in
# the shift mode is repaired at the slow and the fast corner, the new cells are placed into room made
# by taking out fill cells near them, with every other cell locked, and the changed nets are listed for
# the scratch route (patch_eco/draw_victims.txt) with the trunk nets that it holds grown
# (draw_trunk.txt).
set patched_constraints $::env(PATCHED_CONSTRAINTS)
proc read_stage_constraints {{mode func}} {
    global platform_dir patched_constraints
    read_sdc $patched_constraints/rxdsp_$mode.sdc
    source $platform_dir/setRC.tcl
}

set ::clock_tree_built 1
set hold_corners {ss_100C_1v60 ff_n40C_1v95}
read_stage_liberty $hold_corners
read_db $build_dir/patch_eco/logic.odb
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set block [ord::get_db_block]
set eco_dir $build_dir/patch_eco
set report [open $eco_dir/patch.txt a]

proc note {text} {
    puts $text
    puts $::report $text
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_names {file} {
    set names {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line]} {
            lappend names [lindex $line 0]
        }
    }
    close $channel
    return $names
}
set new_insts [lmap name [read_names $eco_dir/logic_cells.txt] { $block findInst $name }]
set register [lindex $new_insts 0]
set changed_nets {}
foreach name [read_names $eco_dir/logic_nets.txt] {
    dict set changed_nets $name 1
}

# SHIFT-MODE HOLD
# 1.3's extraction times every net that the patch leaves alone; a new net has pin loads alone, which
# only makes hold harder. Each data pin that misses hold in the shift mode, or comes within the margin,
# at either corner gets one more delay cell in front of it, until none does.
foreach corner $hold_corners {
    read_spef -corner $corner $build_dir/mend/spef/$corner.spef
}
read_stage_constraints shift
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# The delay goes in front of the first gate input that the short path takes after its start, so that
# the gates nearer the endpoint, which also carry functional paths such as the register port's enable,
# keep their setup time. Where a register, a port or a held cell (the scan input buffers) comes first,
# it goes in front of the endpoint.
proc delay_pin {pin} {
    set inputs {}
    foreach point [get_property [find_timing_paths -path_delay min -to $pin] points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "input" && ![get_property $point_pin is_port]} {
            lappend inputs $point_pin
        }
    }
    if {[llength $inputs] < 2 || [[[sta::sta_to_db_pin [lindex $inputs 0]] getInst] isDoNotTouch]} {
        return $pin
    }
    return [lindex $inputs 0]
}
set data_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin name] in {RESET_B SET_B}} continue
    lappend data_pins $pin
}
note "[llength $data_pins] data pins of flops"
set delays 0
for {set round 1} {$round <= 12} {incr round} {
    set short {}
    foreach pin $data_pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
            lappend short $pin
        }
    }
    note [format "hold round %d: %d data pins below %.3f ns" $round [llength $short] $hold_margin]
    if {![llength $short]} break
    foreach pin $short {
        puts $report [format "  %s %.3f ns" [get_full_name $pin] [get_property $pin slack_min]]
    }
    set targets {}
    foreach pin $short {
        dict set targets [get_full_name [delay_pin $pin]] [delay_pin $pin]
    }
    foreach pin [dict values $targets] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set load [$iterm getInst]
        incr delays
        set cell [odb::dbInst_create $block $delay_master "patch_hold$delays"]
        $cell setLocation {*}[lrange [$load getLocation] 0 1]
        $cell setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block "patch_hold_net$delays"]
        $iterm disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $delayed
        $iterm connect $delayed
        dict set changed_nets [$net getName] 1
        dict set changed_nets [$delayed getName] 1
        lappend new_insts $cell
    }
}
if {[llength $short]} {
    error "hold in the shift mode still misses at [llength $short] pins after 12 rounds"
}
note "added: $delays delay cells (sky130_fd_sc_hd__dlygate4sd3_1) for hold in the shift mode"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# The new register is locked in the old one's place, where the wires of its clock, reset and scan
# enable end.
set eco_name patch_eco
set placed_new [lrange $new_insts 1 end]
set locked_new [list $register]
source flow/patch_place.tcl
