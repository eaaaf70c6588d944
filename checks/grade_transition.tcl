source checks/layout.tcl

set corner $::env(CORNER)
set classes [env_or CLASSES "data clock"]
set limit(data) 0.75
set limit(clock) 0.40
set label(data) "data nets"
set label(clock) "clock nets"

open_layout $::env(LAYOUT) $corner
set parasitics [load_parasitics $corner]
# Clock transitions are those of the built tree: with ideal clocks the register clock pins would take
# the ideal transition instead.
if {"clock" in $classes} {
    set_propagated_clock [all_clocks]
}

# Transitions are electrical: no net is left out as a constant of the mode.
unset_case_analysis [get_ports {test_mode scan_en}]

# WORST TRANSITION BY CLASS
foreach class {data clock} {
    set worst($class) -1.0
    set count($class) 0
    set over($class) 0
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

proc measure {pin class} {
    global worst where count over limit
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "FAIL: no transition at [get_full_name $pin] ('$slew')"
        exit 1
    }
    incr count($class)
    if {$slew > $limit($class)} {
        incr over($class)
    }
    if {$slew > $worst($class)} {
        set worst($class) $slew
        set where($class) [get_full_name $pin]
    }
}

foreach pin [get_pins -hierarchical *] {
    measure $pin [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
}
foreach port [get_ports *] {
    measure $port [expr {[get_full_name $port] in $clock_ports ? "clock" : "data"}]
}

puts "$corner: $parasitics"
set failures 0
foreach class {data clock} {
    if {$class ni $classes} {
        puts [format "%-14s %-10s not checked in this run" $corner $label($class)]
        continue
    }
    if {!$count($class)} {
        puts [format "%-14s %-10s FAIL: no pins in the class" $corner $label($class)]
        incr failures
        continue
    }
    set verdict [expr {$over($class) ? "FAIL: $over($class) pins over" : "ok"}]
    puts [format "%-14s %-10s worst %.3f ns against %.2f ns over %d pins, at %s: %s" $corner $label($class) \
        $worst($class) $limit($class) $count($class) $where($class) $verdict]
    if {$over($class)} {
        incr failures
    }
}
if {$failures} {
    puts "GRADE TRANSITION $corner: FAIL"
    exit 1
}
puts "GRADE TRANSITION $corner: PASS"
