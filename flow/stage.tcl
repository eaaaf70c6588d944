# TOOL HOOKS
# Steps that only some layout tools have are kept beside the tool's make include, which names the
# file; without one a hook does nothing.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc hook {name args} {
    if {[llength [info commands ::hook::$name]]} {
        return [::hook::$name {*}$args]
    }
    return ""
}

# With several corners in one session the grade derates are the slow corner's at every corner, which
# only makes hold at the fast corner a little harder.
proc read_stage_liberty {{corner_list {}}} {
    global grade_dir sram_masters slow_corner
    if {![llength $corner_list]} {
        read_liberty $grade_dir/lib/sky130_fd_sc_hd__$slow_corner.lib
        foreach master $sram_masters {
            read_liberty $grade_dir/flow_lib/${master}_TT_1p8V_25C.lib
        }
        return
    }
    define_corners {*}$corner_list
    foreach corner $corner_list {
        read_liberty -corner $corner $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $grade_dir/flow_lib/${master}_TT_1p8V_25C.lib
        }
    }
}

proc read_stage_constraints {{mode func}} {
    global platform_dir
    read_sdc flow/constraints/rxdsp_$mode.sdc
    source $platform_dir/setRC.tcl
}

proc open_stage {name {mode func} {corner_list {}}} {
    global build_dir
    read_stage_liberty $corner_list
    read_db $build_dir/$name.odb
    read_stage_constraints $mode
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# The kit's extraction rules, maximum at the slow corner and minimum at the fast one, as sign-off
# takes them.
proc rc_rules {corner} {
    set kind [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
}

# A routed layout is extracted by OpenROAD from its DEF, as sign-off extracts it (flow/extract.tcl: the
# kit's rules of the corner and its contact resistance). The layout tool's own extraction reads about
# 10% more wire capacitance and gives the vias no resistance, and on run H's layout read setup 0.20 ns
# below sign-off (runs/15_timing_correlation.rst). The ECO's layout was extracted so by the ECO itself.
proc routed_spef {stage corner} {
    global build_dir
    if {$stage eq "16_eco"} {
        set spef $build_dir/eco/spef/$corner.spef
        if {![file exists $spef]} {
            error "the ECO left no extraction at $corner: $spef"
        }
        return $spef
    }
    file mkdir $build_dir/reports/spef
    set spef $build_dir/reports/spef/${stage}_$corner.spef
    if {[catch {exec env -u LAYOUT_HOOKS EXTRACT_DEF=$build_dir/$stage.def EXTRACT_CORNER=$corner \
            EXTRACT_SPEF=$spef openroad -threads 1 -no_splash -exit flow/extract.tcl \
            >& $build_dir/logs/extract_${stage}_$corner.log}]} {
        error "extraction of $stage at $corner failed, see $build_dir/logs/extract_${stage}_$corner.log"
    }
    return $spef
}

# Clock nets by query, from the clock ports through the tree's buffers and inverters and the clock
# gates: a net that reaches a register or SRAM clock pin is a leaf net, any other a trunk net.
proc clock_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    set queue {}
    foreach port {clk_sym clk_reg} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv|sdlclkp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        } else {
            lappend trunk $net
        }
    }
    return [list $trunk $leaves]
}
