source flow/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_layout {layout} {
    global platform_dir grade_dir sram_masters
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
        return
    }
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $grade_dir/lef/$master.lef
    }
    read_def $layout
}

# Liberty of one corner, the layout, and the functional constraints with the grade's derates of that
# corner.
proc open_layout {layout corner} {
    global platform_dir grade_dir sram_masters
    set ::env(SIGNOFF_CORNER) $corner
    read_liberty $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty $grade_dir/lib/${master}_TT_1p8V_25C.lib
    }
    read_layout $layout
    read_sdc flow/constraints/rxdsp_func.sdc
    source $platform_dir/setRC.tcl
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# A routed layout takes the extracted parasitics of its corner and nothing else. A placed one takes
# the placement estimate, and the report says so.
proc load_parasitics {corner} {
    set spef [string map [list %CORNER% $corner] [env_or SPEF ""]]
    if {[is_routed]} {
        if {$spef eq "" || ![file exists $spef]} {
            puts "FAIL: the layout is routed and has no parasitics for $corner ('$spef')"
            exit 1
        }
        read_spef $spef
        return "extracted parasitics $spef"
    }
    estimate_parasitics -placement
    return "placement estimates (the layout is not routed)"
}
