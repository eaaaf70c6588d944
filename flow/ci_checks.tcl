# Usage: with CHECK_STAGE (a database name), CHECK_MODE and CHECK_CORNER in the environment, one
# session a corner as sign-off times them
source flow/settings.tcl
source flow/stage.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set report_file $build_dir/reports/ci_${stage}_${mode}_$corner.txt
file mkdir $build_dir/reports

# PENDING ROWS
# A row 'rxdsp:CHECK' waives every item of a check, 'rxdsp:CHECK:ITEM' one item.
set waivers {}
set channel [open signoff/pending]
while {[gets $channel line] >= 0} {
    if {[regexp {^rxdsp:(\S+)\s+(.*)$} $line -> key reason]} {
        dict set waivers $key $reason
    }
}
close $channel

set passed 0
set failed 0
set waived 0
set report [open $report_file w]
proc result {check item ok {detail ""}} {
    global passed failed waived waivers report
    if {$ok} {
        puts $report "pass $check:$item $detail"
        incr passed
        return
    }
    foreach key [list $check $check:$item] {
        if {[dict exists $waivers $key]} {
            puts $report "WAIVED $check:$item $detail ([dict get $waivers $key])"
            incr waived
            return
        }
    }
    puts $report "FAIL $check:$item $detail"
    puts "FAIL $check:$item $detail"
    incr failed
}

set ::clock_tree_built 1
read_liberty $grade_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $grade_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# CONSTRAINTS
set sdc_log $build_dir/reports/ci_${stage}_${mode}_${corner}_sdc.log
log_begin $sdc_log
read_stage_constraints $mode
log_end
set unmatched 0
set channel [open $sdc_log]
while {[gets $channel line] >= 0} {
    if {[regexp {^\[WARNING STA-[0-9]+\] (.*(not found|does nothing|matches nothing).*)$} $line -> message]} {
        result sdc $mode/[incr unmatched] 0 $message
    }
}
close $channel
result sdc $mode/unmatched [expr {$unmatched == 0}]

# PARASITICS
# The routed layout is timed on the ECO's extraction of it, which OpenROAD makes as sign-off does. The
# layout tool's own extraction reads setup about 0.2 ns below sign-off's.
if {$stage ne "16_eco"} {
    error "only the ECO's layout has an extraction to check against, not $stage"
}
read_spef $build_dir/eco/spef/$corner.spef

# UNCONSTRAINED ENDPOINTS
set unconstrained_file $build_dir/reports/ci_${stage}_${mode}_${corner}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file]
set count 0
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne "" && ![regexp {^(Warning:|\[(INFO|WARNING) )} $line]} {
        result constrained $mode/[string trim $line] 0 "unconstrained endpoint"
        incr count
    }
}
close $channel
result constrained $mode/endpoints [expr {$count == 0}]

# SLACK
set setup [worst_slack -max]
result slack setup/$mode/$corner [expr {$setup >= 0}] [format "%.3f ns" $setup]
set hold [worst_slack -min]
result slack hold/$mode/$corner [expr {$hold >= 0}] [format "%.3f ns" $hold]

if {$mode eq "func" && $corner eq $slow_corner} {
    # MACROS
    # Each SRAM lies inside the core on the manufacturing grid, fixed, and overlaps no other.
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                          [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        result macros $name/inside $inside
        result macros $name/grid [expr {[$inst getLocation] ne "" &&
            [lindex [$inst getLocation] 0] % $grid == 0 && [lindex [$inst getLocation] 1] % $grid == 0}]
        result macros $name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        foreach other $macros {
            if {$other eq $inst} continue
            set o [$other getBBox]
            set overlap [expr {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
                               [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]}]
            result macros $name/overlap [expr {!$overlap}] [$other getName]
        }
    }

    # SUPPLIES
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
                if {$open_supplies <= 20} {
                    result grid [$inst getName]/[[$iterm getMTerm] getName] 0 "supply pin on no net"
                }
            }
        }
    }
    result grid pins [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"
    foreach net_name {VPWR VGND} {
        result grid $net_name [expr {[catch {check_power_grid -net $net_name} message] == 0}] $message
    }

    # ROUTING
    # Every signal net with two or more terminals has wires, and the router's checker finds no marker.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 20} {
                result routing opens/[$net getName] 0 "unrouted net"
            }
        }
    }
    result routing opens [expr {$unrouted == 0}] "$unrouted unrouted nets"
    set drc_file $build_dir/reports/ci_${stage}_drc.rpt
    drt::check_drc -output_file $drc_file
    set markers {}
    set channel [open $drc_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> rule]} {
            set rule [string trim $rule]
        }
        if {[regexp {on Layer (\S+)} $line -> layer] && [info exists rule]} {
            dict incr markers rules/$rule/$layer
        }
    }
    close $channel
    dict for {item count} $markers {
        result routing $item 0 "$count markers"
    }
    result routing markers [expr {[dict size $markers] == 0}]
}

close $report
puts "ci checks of $stage in $mode at $corner: $waived waived, see $report_file"
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
