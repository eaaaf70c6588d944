# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rxdsp"}]
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : "build/grade"}]
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# FLOORPLAN
set core_utilization 0.56
set die_aspect 1.5                  ;# width over height
set core_margin 30.0                ;# room for the supply ring on every side
set site_name unithd
set macro_grid 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.15

# MACROS
set macro_halo 5.0
set macro_least_channel 40.0
set west_keep_out 600.0             ;# the southwest corner stays free of histories for the ADC and ted logic
set delay_line_clearance 20.7       ;# rows north and west of the delay line's write port, for its antenna diodes

# PINS
set signal_vertical_layers {met2 met4}
set signal_horizontal_layer met3
set clock_pin_layer met5
set corner_reach 200.0              ;# how far from the southwest corner the ADC, clock and ted pins may go

# POWER GRID
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 40.48
set met5_strap_width 3.2
set met5_strap_pitch 69.0
set ring_width 8.0
set ring_spacing 1.7
set ring_core_offset 2.0
set supply_pin_length 8.0

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3
set tap_distance 14.0

# PLACEMENT
set place_density 0.50
set conb_padding 1
set layout_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}

# SCAN
set scan_chains 8
set lockup_master sky130_fd_sc_hd__dlxtn_1

# CORNERS
set slow_corner ss_100C_1v60
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}
set clock_leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16  ;# a fifth of clkinv_16's input load on the port net
set clock_build_slew 0.36           ;# on the tree's own nets, below the limit of 0.40 for the trunk rule
set clock_max_skew 0.40
set clock_leaf_slew 0.12            ;# at the slow corner: 0.20 gave 177 ps at the typical one by sign-off, against 150
set clock_load_ratio 0.8            ;# loosens the tree builder's slew aim on its own nets by a third: fewer, larger stages
set clock_split_slew 0.38           ;# a trunk span above this at global route is split
set clock_trunk_layers met4-met5

# The released layout has the designed tree (flow/cts_designed.tcl, attempt A8 of runs/17). Timed on
# sign-off's extraction it holds the insertion cap and the skew; the tool's tree (flow/cts.tcl) stays
# for comparison.
set clock_tree designed             ;# tool or designed

# DESIGNED CLOCK TREE
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_leaf_master sky130_fd_sc_hd__clkbuf_16
set clock_sram_leaf_master sky130_fd_sc_hd__clkdlybuf4s15_2
set clock_stage_load 0.25           ;# pF of rule wire and pins on one stage
set rule_h_capacitance 0.36e-3      ;# pF/um, met5 at 3.2 um
set rule_v_capacitance 0.16e-3      ;# pF/um, met4 at 0.6 um
set rule_h_resistance 8.9e-6        ;# kohm/um
set rule_v_resistance 7.8e-5
set gate_registers 8                ;# sdlclkp_4 gives 150 ps at typical up to about 45 fF
set gate_span 60.0
set leaf_registers 20
set leaf_span 70.0
set middle_leaves 6
set gate_middle_leaves 4
set middle_inverts 0                 ;# buffers at the intermediate level: an inverter's input loads the regional net fivefold
set root_inverts 1                   ;# an inverter at the pin: faster than a buffer despite its load on the port
set middle_span 160.0
set gate_middle_span 100.0
set middle_pull 0.3                 ;# share of its offset from the region's centre line that an intermediate keeps
set region_levels 4                 ;# below the north-south split: 32 regional drivers
set trunk_inset 12.0
set tree_padding 2                  ;# sites
set strap_clearance 0.5             ;# um from a met4 strap edge to a pin, for a rule track within reach
set clock_leaf_layers met1-met3

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.05
set eco_slew_margin 10               ;# percent, on the ECO's slew repair

# ROUTING
set min_routing_layer met1
set max_routing_layer met5
set layer_adjustments {met1 0.45 met2 0.35 met3 0.20 met4 0.15 met5 0.10}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 15                ;# the router asks for 15 on nets into blocks (GRT-0243)
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
