source flow/settings.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $grade_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
file mkdir [file dirname $::env(PICTURE)]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2}]
save_image -resolution $resolution $::env(PICTURE)
