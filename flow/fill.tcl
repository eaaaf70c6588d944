source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 14_route

# FILLER
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 15_fill
