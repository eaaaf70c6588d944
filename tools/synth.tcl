# Usage: gatesyn tools/synth.tcl NETLIST REPORT_FOLDER SOURCES..
lassign $argv netlist reports
set sources [lrange $argv 2 end]
set grade build/grade
set platform $env(FLOW_HOME)/platforms/sky130hd
file mkdir $reports

set_thread_count 8

# LIBRARIES
# Only flops with a scan twin of the same pins are left, and the plain latch clock gate is barred so
# that every gate takes its test enable.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
}
read_liberty -dont_use $dont_use $grade/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $grade/flow_lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $grade/flow_lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $grade/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $grade/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
flow_source $platform/setRC.tcl

# DESIGN RULES
# Registers keep their names, polarity and count, so that the RTL checks and the equivalence checker
# can pair them one by one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_rtl -top rxdsp -include rtl $sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file normalize $grade] flow/constraints/rxdsp_func.sdc

# Some clock gates are held open in every state of the design, and only dont_touch keeps them.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]

# SYNTHESIS
synthesize -effort high -stages $reports/stages
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
