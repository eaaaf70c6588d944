# Usage: tclsh flow/grade_setup.tcl OUTPUT_FOLDER

# LIMITS OF THE GRADE
set ocv 1.05
set aging 1.08
set sram_ocv 1.10
set max_transition 0.75
set clock_transition 0.40
set sram_gate_area 0.06                ;# under 0.222 um2, the least gate area behind an SRAM input
set slow_corner ss_100C_1v60
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

set output [file normalize [lindex $argv 0]]
set pdk $env(PDK_ROOT)/sky130A/libs.ref
set platform $env(FLOW_HOME)/platforms/sky130hd
file mkdir $output/lib $output/lef

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

# Each max_transition attribute is lowered to the limit where it is looser, never raised.
proc clamp_transitions {text limit} {
    set result ""
    set start 0
    foreach {match value} [regexp -all -inline -indices {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
        lassign $match from to
        lassign $value value_from value_to
        set number [string range $text $value_from $value_to]
        append result [string range $text $start [expr {$value_from - 1}]]
        append result [expr {$number > $limit ? $limit : $number}]
        set start [expr {$value_to + 1}]
    }
    append result [string range $text $start end]
    return $result
}

# STANDARD CELL LIBERTY
foreach corner $corners {
    set name sky130_fd_sc_hd__$corner.lib
    set text [read_file $pdk/sky130_fd_sc_hd/lib/$name]
    write_file $output/lib/$name [clamp_transitions $text $max_transition]
}

# SRAM LIBERTY AND LEF
# The kit's 0.04 ns limit on address and mask pins stays. Synthesis and layout read a copy of their
# own with that limit raised, made by a rule of the Makefile.
foreach sram $srams {
    set name ${sram}_TT_1p8V_25C.lib
    set text [read_file $pdk/sky130_sram_macros/lib/$name]
    write_file $output/lib/$name [clamp_transitions $text $max_transition]

    set text [read_file $pdk/sky130_sram_macros/lef/$sram.lef]
    regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA $sram_gate_area ;" text
    write_file $output/lef/$sram.lef $text
}

# TIMING FRAGMENT
set cell_late [format %.3f [expr {$ocv * $aging}]]
set sram_late [format %.3f [expr {$sram_ocv * $aging}]]
set cell_early [format %.2f [expr {2.0 - $ocv}]]
set sram_early [format %.2f [expr {2.0 - $sram_ocv}]]
set sram_pattern [join [lmap sram $srams { string cat "ref_name == " $sram }] " || "]
set fragment [subst -nocommands {# Written by flow/grade_setup.tcl from the kit, do not edit.
set grade_corner $slow_corner
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set grade_corner \$::env(SIGNOFF_CORNER)
}

# CELLS AND NETS
if {\$grade_corner eq "$slow_corner"} {
    set_timing_derate -late -cell_delay $cell_late
} else {
    set_timing_derate -late -cell_delay $ocv
}
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late -net_delay $ocv
set_timing_derate -early -net_delay $cell_early

# SRAMS
# The SRAMs have a typical view only, so their own derate carries the aging factor and
# replaces the cell derate above.
set grade_srams [get_cells -hierarchical -filter {$sram_pattern}]
if {\$grade_corner eq "$slow_corner"} {
    set_timing_derate -late -cell_delay $sram_late \$grade_srams
} else {
    set_timing_derate -late -cell_delay $sram_ocv \$grade_srams
}
set_timing_derate -early -cell_delay $sram_early \$grade_srams

# TRANSITIONS
set_max_transition $max_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]
}]
write_file $output/rxdsp_grade.sdc $fragment

# CLOCK TRUNK RULE
set tech [read_file $platform/lef/sky130_fd_sc_hd.tlef]
set widths {}
set spacings {}
foreach layer {met4 met5} {
    set from [string first "\nLAYER $layer\n" $tech]
    set to [string first "\nEND $layer\n" $tech $from]
    set block [string range $tech $from $to]
    regexp {\n\s*WIDTH ([0-9.]+) ;} $block -> width
    regexp {PARALLELRUNLENGTH [0-9.]+\s+WIDTH 0 ([0-9.]+)} $block -> spacing
    lappend widths $layer [expr {2 * $width}]
    lappend spacings $layer [expr {2 * $spacing}]
}
write_file $output/clock_ndr.tcl "create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}\n"
