source flow/settings.tcl
source flow/stage.tcl

open_stage 8_scan_stitch
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 9_placed
file copy -force $build_dir/9_placed.def $build_dir/placed.def

# TIMING BY CLASS
# Setup at ss_100C_1v60 with the grade's derates, on placement estimates and ideal clocks.
estimate_parasitics -placement
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set acs [get_cells -quiet u_detector.u_acs.*]
set classes [list \
    "symbol registers" [list -from [all_registers -clock clk_sym] -to [all_registers -clock clk_sym]] \
    "add-compare-select loop" [list -from $acs -to $acs] \
    "register port registers" [list -from [all_registers -clock clk_reg] -to [all_registers -clock clk_reg]] \
    "inputs to registers" [list -from [all_inputs] -to [all_registers]] \
    "registers to outputs" [list -from [all_registers] -to [all_outputs]] \
    "into SRAMs" [list -to $sram_inputs] \
    "out of SRAMs" [list -from $srams] \
    "clk_reg to clk_sym" [list -from [get_clocks clk_reg] -to [get_clocks clk_sym]] \
    "clk_sym to clk_reg" [list -from [get_clocks clk_sym] -to [get_clocks clk_reg]] \
    "resets" [list -from [get_ports {rst_sym_n rst_reg_n}]]]

file mkdir $build_dir/reports
set summary [open $build_dir/reports/placed_timing.txt w]
puts $summary [format "%-24s %9s  %s" class "slack ns" "worst path"]
foreach {name selection} $classes {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {![llength $ends]} {
        puts $summary [format "%-24s %9s" $name "none"]
        continue
    }
    set end [lindex [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] 0]
    puts $summary [format "%-24s %9.3f  %s -> %s" $name [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
}
puts $summary ""
close $summary
report_worst_slack -max -digits 3 >> $build_dir/reports/placed_timing.txt
report_tns -digits 3 >> $build_dir/reports/placed_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $build_dir/reports/placed_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $build_dir/reports/placed_timing.txt
report_design_area >> $build_dir/reports/placed_timing.txt
set channel [open $build_dir/reports/placed_timing.txt]
puts [read $channel 2000]
close $channel
