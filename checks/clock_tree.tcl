source checks/layout.tcl

set corner $::env(CORNER)
set clock clk_sym
set max_insertion 4.5
set max_skew 0.6

open_layout $::env(LAYOUT) $corner
set parasitics [load_parasitics $corner]
set_propagated_clock [all_clocks]

# INSERTION AND SKEW
# Late arrivals of the rising edge at every register, latch and SRAM clock pin of the clock, with the
# grade's derates of the corner; the skew is the spread of those arrivals over all of them.
set sinks [all_registers -clock $clock -clock_pins]
if {![llength $sinks]} {
    puts "FAIL: no clock pins of $clock"
    exit 1
}
set latest -1e9
set earliest 1e9
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL: no clock arrival at [get_full_name $pin] ('$arrival')"
        exit 1
    }
    if {$arrival > $latest} {
        set latest $arrival
        set last [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set first [get_full_name $pin]
    }
}
set skew [expr {$latest - $earliest}]

puts "$corner: $parasitics, [llength $sinks] clock pins of $clock"
set failures 0
set verdict [expr {$latest <= $max_insertion ? "ok" : "FAIL"}]
puts [format "%-14s insertion %.3f ns against %.2f ns, at %s: %s" $corner $latest $max_insertion $last $verdict]
incr failures [expr {$verdict ne "ok"}]
set verdict [expr {$skew <= $max_skew ? "ok" : "FAIL"}]
puts [format "%-14s skew      %.3f ns against %.2f ns, from %s (%.3f ns): %s" $corner $skew $max_skew $first $earliest $verdict]
incr failures [expr {$verdict ne "ok"}]
if {$failures} {
    puts "CLOCK TREE $corner: FAIL"
    exit 1
}
puts "CLOCK TREE $corner: PASS"
