source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 17_trunk

set trunk_dir $build_dir/trunk
file mkdir $trunk_dir
write_def $trunk_dir/rxdsp.def
write_verilog -remove_cells [concat $fill_masters $tap_master $endcap_master] $trunk_dir/rxdsp.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $trunk_dir/rxdsp_pg.v
