proc read_stage_liberty {} {
    global grade_dir sram_masters
    read_liberty $grade_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach master $sram_masters {
        read_liberty $grade_dir/lib/${master}_TT_1p8V_25C.lib
    }
}

proc read_stage_constraints {{mode func}} {
    global platform_dir
    read_sdc flow/constraints/rxdsp_$mode.sdc
    source $platform_dir/setRC.tcl
}

proc open_stage {name {mode func}} {
    global build_dir
    read_stage_liberty
    read_db $build_dir/$name.odb
    read_stage_constraints $mode
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
