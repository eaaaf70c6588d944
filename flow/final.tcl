source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 16_eco

set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/rxdsp.def
write_verilog -remove_cells [concat $fill_masters $tap_master $endcap_master] $final_dir/rxdsp.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $final_dir/rxdsp_pg.v
