# Usage: with VIEW_CORNER in the environment, one session a corner
source flow/settings.tcl
source flow/stage.tcl

set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set views_dir $build_dir/views
file mkdir $views_dir

read_liberty $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $grade_dir/flow_lib/${master}_TT_1p8V_25C.lib
}
set release_stage [expr {[info exists ::env(RELEASE_STAGE)] ? $::env(RELEASE_STAGE) : "17_trunk"}]
read_db $build_dir/$release_stage.odb

# CONSTRAINTS
# The timing view is written from a copy of the constraints without the ports' driving cell, which
# would otherwise be counted into every arc from an input.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "flow/constraints"}]
foreach name {rxdsp_func.sdc rxdsp_common.sdc} {
    set channel [open $constraints_dir/$name]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
    set channel [open $sdc_dir/$name w]
    puts -nonewline $channel $text
    close $channel
}
read_sdc $sdc_dir/rxdsp_func.sdc
source $platform_dir/setRC.tcl

# PARASITICS
# The extraction of the released layout by its own stage, which is sign-off's.
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "$build_dir/trunk"}]
set spef [expr {$release_stage eq "16_eco" ? [routed_spef $release_stage $corner] : "$release_dir/spef/$corner.spef"}]
file copy -force $spef $views_dir/rxdsp_$corner.spef
file mtime $views_dir/rxdsp_$corner.spef [clock seconds]
read_spef $views_dir/rxdsp_$corner.spef

# TIMING VIEW
write_timing_model -library_name rxdsp_$corner -cell_name rxdsp $views_dir/rxdsp_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $views_dir/rxdsp.lef
    write_verilog -remove_cells [concat $fill_masters $tap_master $endcap_master] $views_dir/rxdsp.v
}
