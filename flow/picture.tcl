source flow/settings.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $grade_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
file mkdir [file dirname $::env(PICTURE)]
save_image -resolution 2 $::env(PICTURE)
