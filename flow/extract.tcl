# Usage: openroad -exit flow/extract.tcl, with EXTRACT_DEF, EXTRACT_CORNER and EXTRACT_SPEF in the environment
source flow/settings.tcl
source flow/stage.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $grade_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# CONTACT RESISTANCE
# The technology LEF gives the cut layers no resistance, so every via would count as a short. Each
# takes the kit's typical contact resistance at every corner, as sign-off's extraction does.
set channel [open $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice]
set parameters [read $channel]
close $channel
dict for {layer name} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\+\\s*$name\\s*=\\s*(\[0-9.\]+)" $parameters -> ohms]} {
        error "the kit's parameters give no $name"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set corner $::env(EXTRACT_CORNER)
define_process_corner -ext_model_index 0 [rc_rules $corner]
extract_parasitics -ext_model_file [rc_rules $corner]
write_spef $::env(EXTRACT_SPEF)
