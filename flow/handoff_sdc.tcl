# Usage: with HANDOFF_MODE, HANDOFF_CORNER and HANDOFF_SDC in the environment, one session a mode and corner
source flow/settings.tcl
source flow/stage.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1

read_liberty $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $grade_dir/lib/${master}_TT_1p8V_25C.lib
}
set release_stage [expr {[info exists ::env(RELEASE_STAGE)] ? $::env(RELEASE_STAGE) : "17_trunk"}]
read_db $build_dir/$release_stage.odb

# The port budgets count from the register nearest the mean clock arrival, which is found on the
# extracted layout, so the parasitics are read ahead of the constraints.
read_spef $build_dir/views/rxdsp_$corner.spef
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "flow/constraints"}]
read_sdc $constraints_dir/rxdsp_$mode.sdc

write_sdc $::env(HANDOFF_SDC)
