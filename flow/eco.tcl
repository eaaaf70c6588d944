source flow/settings.tcl
source flow/stage.tcl

set ::clock_tree_built 1
open_stage 15_fill func $corners
set_dont_use $layout_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# PARASITICS
# Each corner is extracted by OpenROAD from a DEF of the layout, as sign-off extracts it, with the kit's
# rules and contact resistance, three corners at a time. The layout tool's own extraction reads about
# 10% more wire capacitance from the same rules and no via resistance, and on run H's layout gave setup
# 0.20 ns below sign-off's.
set spef_dir $build_dir/eco/spef
file mkdir $spef_dir
proc read_extraction {} {
    global build_dir spef_dir corners
    write_def $spef_dir/layout.def
    set jobs {}
    foreach corner $corners {
        set command [list env -u LAYOUT_HOOKS EXTRACT_DEF=$spef_dir/layout.def EXTRACT_CORNER=$corner \
            EXTRACT_SPEF=$spef_dir/$corner.spef openroad -threads 1 -no_splash -exit flow/extract.tcl]
        lappend jobs [open "|$command >& $build_dir/logs/eco_extract_$corner.log" w]
    }
    set failed {}
    foreach corner $corners job $jobs {
        if {[catch {close $job}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        error "extraction failed at [join $failed {, }], see $build_dir/logs/eco_extract_*.log"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    file delete $spef_dir/layout.def
}
read_extraction

proc eco_report {} {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report

# REPAIR
# This mode holds scan_en and test_mode by case analysis, which hides their nets and the scan paths;
# sign-off checks them all the same. It found a scan enable pin at 0.766 ns against 0.75 after
# routing, and the routed checks a shift-mode hold miss of 0.005 ns from scan_en at the slow corner,
# which no earlier stage repairs on routed wires. Both ports are freed, with scan_en under the shift
# mode's input delays, while the limits and hold are counted and repaired. Hold is the same check in
# both modes, as the tree is; slews get a margin for the difference between this stage's extraction
# and sign-off's.
proc free_test_ports {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_input_delay {*}[at_mean_arrival clk_sym] -max 4.0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports scan_en]
}
proc hold_test_ports {} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# SLOW TRUNK SPANS
# The tree was sized without the trunk rule, and the rule's wire on a span to several loads can break
# the clock transition limit once extracted (a clkinv_16 at 0.45 ns over 0.38 pF at ss); the global
# route stage saw it (0.43 ns) but splits only spans to one load. Such a span gets a copy of its
# driver beside it, on the same input, which takes the half of the loads beyond their median along
# the longer side of their spread; each driver then sees about half the wire.
proc copy_driver {net} {
    set block [ord::get_db_block]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    assign_ndr -ndr clock_trunk -net [$copy_net getName]
    if {$::clock_tree eq "designed"} {
        hook net_layers [list $copy_net] $::clock_trunk_layers
    }
    return [$copy getName]
}
set slow_spans {}
foreach net [lindex [clock_nets] 0] {
    set load_pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {[llength $load_pins] < 2 || $drivers != 1} continue
    set worst 0.0
    foreach pin $load_pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $clock_split_slew} {
        lappend slow_spans $net
        puts [format "%s: %.3f ns at %d loads" [$net getName] $worst [llength $load_pins]]
    }
}

set setup_slack [worst_slack -max]
free_test_ports
set hold_slack [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
hold_test_ports
puts [format "before the ECO: setup %.3f ns, hold %.3f ns, %d slew and load violations, %d slow trunk spans" \
    $setup_slack $hold_slack $limits [llength $slow_spans]]

if {$setup_slack < $setup_margin || $hold_slack < 0 || $limits > 0 || [llength $slow_spans] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach net $slow_spans {
        puts "[$net getName]: driver copied as [copy_driver $net]"
    }
    free_test_ports
    repair_design -slew_margin $eco_slew_margin
    hold_test_ports
    repair_timing -setup -setup_margin $setup_margin
    free_test_ports
    repair_timing -hold -hold_margin $hold_margin
    hold_test_ports
    detailed_placement
    global_route -end_incremental
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/eco_drc.rpt
    filler_placement $fill_masters
    global_connect

    read_extraction
    eco_report
}
check_placement -verbose
check_antennas

save_stage 16_eco
