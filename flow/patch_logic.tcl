source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl

# Version 1.4's logic ECO on 1.3's routed database (19_mend). The patched netlist's new due logic
# (patch_eco/plan.txt, from flow/patch_cones.py) is copied in and drives the old due registers' output
# nets, and the old registers leave their scan chains. The copy is placed and repaired for setup in
# the functional mode, with every cell and net of 1.3 held; flow/patch_hold.tcl goes on from here.
set patched_constraints $::env(PATCHED_CONSTRAINTS)
proc read_stage_constraints {{mode func}} {
    global platform_dir patched_constraints
    read_sdc $patched_constraints/rxdsp_$mode.sdc
    source $platform_dir/setRC.tcl
}

# The constraints are read once the logic is patched and the parasitics are in.
set ::clock_tree_built 1
read_stage_liberty
read_db $build_dir/19_mend.odb
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set eco_dir $build_dir/patch_eco
file mkdir $eco_dir
set report [open $eco_dir/patch.txt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# PLAN
set cells {}
set registers {}
set roots {}
set channel [open $eco_dir/plan.txt]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cell { lappend cells [lrange $line 1 end] }
        register { lappend registers [lrange $line 1 end] }
        root { lappend roots [lrange $line 1 end] }
    }
}
close $channel
note "plan: [llength $cells] cells, [llength $registers] registers, [llength $roots] roots"

# Instances by name without synthesis's register suffix, as the plan names its leaves
set by_base {}
foreach inst [$block getInsts] {
    dict set by_base [regsub {\$_.*$} [$inst getName] ""] $inst
}

# OLD REGISTERS
# Each old register's output net is kept for its new driver. Its scan input passes to the flops that
# its output fed in the chain; the first old register's place, clock, reset, scan enable and chain
# position go to the new register.
set old_names [lmap root $roots { lindex $root 0 }]
set old_insts [lmap name $old_names { $block findInst [string map {[ \\[ ] \\]} $name] }]
foreach name $old_names inst $old_insts {
    if {$inst eq "NULL"} {
        error "the layout has no register $name"
    }
}
set changed_nets {}
set new_register_name [lindex $registers 0 0]
set replaced [lindex $old_insts 0]
set new_q [odb::dbNet_create $block [regsub {\$_DFF.*$} $new_register_name ""]]
dict set changed_nets [$new_q getName] 1

proc scan_source {inst} {
    global old_insts replaced new_q
    set net [iterm_net $inst SCD]
    set driver [net_driver_inst $net]
    if {$driver eq $replaced} {
        return $new_q
    }
    if {$driver ne "NULL" && $driver in $old_insts} {
        return [scan_source $driver]
    }
    return $net
}

# The next flop of a chain may sit behind the repair's buffers on the old output net.
proc scan_loads {net} {
    set found {}
    foreach iterm [net_loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

set moves {}
foreach inst $old_insts {
    set q [iterm_net $inst Q]
    set target [expr {$inst eq $replaced ? $new_q : [scan_source $inst]}]
    set loads [scan_loads $q]
    if {[llength $loads] != 1} {
        error "[$inst getName] feeds [llength $loads] scan inputs"
    }
    foreach iterm $loads {
        lappend moves [list $iterm $target]
    }
}
set dead_nets {}
foreach move $moves {
    lassign $move iterm target
    note "scan: [[$iterm getInst] getName]/SCD from [[$iterm getNet] getName] to [$target getName]"
    dict set changed_nets [[$iterm getNet] getName] 1
    lappend dead_nets [[$iterm getNet] getName]
    dict set changed_nets [$target getName] 1
    $iterm disconnect
    $iterm connect $target
}

# The old registers' mean place, which the copied logic gathers about
set center_x 0
set center_y 0
foreach inst $old_insts {
    lassign [$inst getLocation] x y
    incr center_x [expr {$x / [llength $old_insts]}]
    incr center_y [expr {$y / [llength $old_insts]}]
}

set root_net {}
foreach name $old_names inst $old_insts {
    dict set root_net $name [iterm_net $inst Q]
    dict set changed_nets [[iterm_net $inst Q] getName] 1
    dict set changed_nets [[iterm_net $inst SCD] getName] 1
    if {$inst ne $replaced} {
        foreach pin {CLK RESET_B SCE} {
            dict set changed_nets [[iterm_net $inst $pin] getName] 1
        }
    }
    lappend dead_nets [[iterm_net $inst D] getName]
}

# NEW REGISTER
lassign [lindex $registers 0] name master pins
set keep {}
foreach pin {CLK RESET_B SCE SCD} {
    dict set keep $pin [iterm_net $replaced $pin]
}
lassign [$replaced getLocation] x y
set orient [$replaced getOrient]
set register_master [$replaced getMaster]
set d_ref [dict get $pins D]
set d_net [iterm_net [dict get $by_base [string map {[ \\[ ] \\]} [lindex $d_ref 1]]] [lindex $d_ref 2]]
set scd_net [scan_source $replaced]
foreach inst $old_insts {
    note "removed: [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}
set register [odb::dbInst_create $block $register_master $name]
$register setOrient $orient
$register setLocation $x $y
$register setPlacementStatus LOCKED
foreach pin {CLK RESET_B SCE} {
    [$register findITerm $pin] connect [dict get $keep $pin]
}
[$register findITerm SCD] connect $scd_net
[$register findITerm D] connect $d_net
[$register findITerm Q] connect $new_q
dict set changed_nets [$d_net getName] 1
note "added: $name ([$register_master getName]) in place of [lindex $old_names 0], at [$register getLocation]"

# COPIED LOGIC
# A register's output enters the copy through a buffer of its own beside the register, so that the
# copy's wire adds no load to the nets of 1.3.
set taps {}
proc tap {net} {
    global block taps new_insts
    set name [$net getName]
    if {![dict exists $taps $name]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "patch_tap[dict size $taps]"]
        set driver [net_driver_inst $net]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set tapped [odb::dbNet_create $block "patch_tap_net[dict size $taps]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tapped
        lappend new_insts $buffer
        dict set taps $name $tapped
    }
    return [dict get $taps $name]
}

set new_nets {}
set new_insts [list $register]
proc plan_net {ref} {
    global block new_nets root_net changed_nets new_q new_register_name by_base
    lassign $ref kind a b
    switch $kind {
        new {
            if {![dict exists $new_nets $a]} {
                dict set new_nets $a [odb::dbNet_create $block "patch_net$a"]
            }
            set net [dict get $new_nets $a]
        }
        leaf {
            if {$a eq [regsub {\$_.*$} $new_register_name ""]} {
                return $new_q
            }
            set key [string map {[ \\[ ] \\]} $a]
            if {![dict exists $by_base $key]} {
                error "the layout has no instance $a"
            }
            set inst [dict get $by_base $key]
            set net [iterm_net $inst $b]
            if {$net eq "NULL"} {
                error "$a/$b has no net in the layout"
            }
            set net [tap $net]
        }
        port {
            set net [[$block findBTerm $a] getNet]
        }
        root {
            set net [dict get $root_net $a]
        }
        default {
            error "the plan names an unknown net kind $kind"
        }
    }
    dict set changed_nets [$net getName] 1
    return $net
}
foreach cell $cells {
    lassign $cell name master pins
    set master_object [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master_object "patch$name"]
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [plan_net $ref]
    }
    lappend new_insts $inst
}
note "added: [llength $cells] cells of the patched netlist's logic, [dict size $new_nets] nets"

# DEAD LOGIC
# The old registers' input logic, and the repair's buffers that fed only their scan successors, that
# nothing else reads
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 1
    }
    return [regexp {__(s?df|s?dl|dlx|sdlclkp|conb|tap|decap|fill|diode)} [$master getName]]
}
set removed_cells 0
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]] || [$net isSpecial]} continue
    set driver [net_driver_inst $net]
    if {$driver ne "NULL" && ![sequential $driver]} {
        set inputs {}
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
                set used 1
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} continue
        note "removed: [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        incr removed_cells
        foreach input $inputs {
            dict set changed_nets [$input getName] 1
            lappend dead_nets [$input getName]
        }
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset changed_nets [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
    }
}
note "removed: $removed_cells cells of the old registers' input logic"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects to: the driver of an input net that
# the layout already has, the loads of an output net that it already has, and its new neighbours.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new {}
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set cone {}
foreach inst [lrange $new_insts 1 end] {
    if {![string match patch_tap* [$inst getName]]} {
        lappend cone $inst
    }
}
foreach inst $cone {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $is_new [$other_inst getName]] && $other_inst ne $register
                    && ![string match patch_tap* [$other_inst getName]]} {
                lappend others $other_inst
            } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend points [inst_center $other_inst]
            }
        }
    }
    set anchors($inst) $points
    set neighbours($inst) $others
    set spot($inst) [list $center_x $center_y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $cone {
        set points $anchors($inst)
        foreach other $neighbours($inst) {
            lappend points $spot($other)
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set spot($inst) [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}
foreach inst $cone {
    $inst setLocation {*}$spot($inst)
    $inst setPlacementStatus PLACED
}

# SETUP
# Placement estimates stand in for the new nets, and 1.3's extraction for every other. Every cell and
# net of 1.3 is held, but for the old registers' output nets that the copy now drives, so that the
# repair sizes and buffers the copy alone.
estimate_parasitics -placement
read_spef $build_dir/mend/spef/$slow_corner.spef
read_stage_constraints func
report_worst_slack -max -digits 3
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set free_cells [lmap inst [lrange $new_insts 1 end] { $inst getName }]
set free_nets [lmap net [dict values $root_net] { $net getName }]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend free_nets [[$iterm getNet] getName]
        }
    }
}
set kept_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]
set kept_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $free_cells]
unset_dont_touch [get_nets [lsort -unique $free_nets]]
# The estimates of the copy's wires differ from their extraction after routing, so the repair keeps a
# margin.
set patch_setup_margin 0.6
repair_design
repair_timing -setup -setup_margin $patch_setup_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $kept_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
    [$block findNet $name] setDoNotTouch 1
}
note "cells and nets held before the patch, and held again: [llength $kept_insts] and [llength $kept_nets]"
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_insts $inst
        incr added
    }
}
note "setup repair: $added cells added"
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end

# HAND-OVER
set channel [open $eco_dir/logic_cells.txt w]
foreach inst $new_insts {
    puts $channel [list [$inst getName]]
}
close $channel
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
set channel [open $eco_dir/logic_nets.txt w]
foreach name [dict keys $changed_nets] {
    puts $channel [list $name]
}
close $channel
close $report
save_stage patch_eco/logic
