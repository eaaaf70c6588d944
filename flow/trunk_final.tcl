source flow/settings.tcl
source flow/stage.tcl

# TRUNK_STAGE and TRUNK_DIR name the database read and the folder written, 1.1's by default.
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(TRUNK_STAGE)] ? $::env(TRUNK_STAGE) : "17_trunk"}]

set trunk_dir [expr {[info exists ::env(TRUNK_DIR)] ? $::env(TRUNK_DIR) : "$build_dir/trunk"}]
file mkdir $trunk_dir
write_def $trunk_dir/rxdsp.def
write_verilog -remove_cells [concat $fill_masters $tap_master $endcap_master] $trunk_dir/rxdsp.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $trunk_dir/rxdsp_pg.v
