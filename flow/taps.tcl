source flow/settings.tcl
source flow/stage.tcl

open_stage 2_macros

# Rows under the macros and their halos go, and so do row pieces too short to hold a tap.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $endcap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 3_taps
