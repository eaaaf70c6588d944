source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.2's splice step: the drawn database gets the wiring that the scratch step routed for the
# pushed signal nets. Then the router's check; where a marker names a drawn trunk net or a rerouted
# signal net, that net's group (the trunk nets and the signal nets they pushed, joined through each
# other) gets its wiring of 1.1 back, and the check runs again.
set ::clock_tree_built 1
set eco_name [expr {[info exists ::env(TRUNK_ECO)] ? $::env(TRUNK_ECO) : "trunk_eco"}]
open_stage $eco_name/draw func $corners
set block [ord::get_db_block]
set eco_dir $build_dir/$eco_name
set report [open $eco_dir/spliced.txt w]

set before [read_nets_text $eco_dir/draw_before.txt]
set routed [read_nets_text $eco_dir/victims_routed.txt]
set pushers {}
set channel [open $eco_dir/draw_victims.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line]} {
        dict set pushers [lindex $line 0] [lrange $line 1 end]
    }
}
close $channel

# GROUPS
# Trunk nets and the signal nets they pushed, joined into groups through each other
foreach name [concat [dict keys $before] [dict keys $pushers]] {
    set parent($name) $name
}
proc find {name} {
    global parent
    while {$parent($name) ne $name} {
        set name $parent($name)
    }
    return $name
}
dict for {victim trunk_list} $pushers {
    foreach name $trunk_list {
        if {![info exists parent($name)]} {
            set parent($name) $name
        }
        set a [find $victim]
        set b [find $name]
        if {$a ne $b} {
            set parent($a) $b
        }
    }
}
proc group_of {name} {
    global parent
    set root [find $name]
    return [lmap other [array names parent] { expr {[find $other] eq $root ? $other : [continue]} }]
}

# SPLICE
set original {}
set failed {}
dict for {victim texts} $pushers {
    set net [$block findNet $victim]
    dict set original $victim [wire_items $net]
    if {![dict exists $routed $victim] || [catch {set items [lmap text [dict get $routed $victim] { text_item $text }]} message]} {
        lappend failed $victim
        puts $report "$victim: no wiring from the scratch step [expr {[info exists message] ? $message : {}}]"
        continue
    }
    if {![llength $items]} {
        lappend failed $victim
        puts $report "$victim: the scratch step left it unrouted"
        continue
    }
    write_items $net $items
}

proc restore {names why} {
    global block before original report restored
    foreach name $names {
        if {[dict exists $restored $name]} continue
        dict set restored $name 1
        set net [$block findNet $name]
        if {[dict exists $before $name]} {
            write_items $net [lmap text [dict get $before $name] { text_item $text }]
            puts $report "$name: trunk net back to 1.1's wiring, $why"
        } elseif {[dict exists $original $name]} {
            write_items $net [dict get $original $name]
            puts $report "$name: signal net back to its wiring, $why"
        }
    }
}
set restored {}
foreach victim $failed {
    restore [group_of $victim] "as its group holds $victim, which was not routed again"
}

# ROUTER CHECK
set changed [concat [dict keys $before] [dict keys $pushers]]
for {set round 1} {$round <= 5} {incr round} {
    set rpt $eco_dir/spliced_drc_$round.rpt
    detailed_route -check_only -no_timing -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $rpt
    set named {}
    set markers 0
    set channel [open $rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
        if {[regexp {srcs:(.*)} $line -> sources]} {
            # the names as the database holds them, escaped brackets included
            foreach source [regexp -all -inline {\S+} $sources] {
                set source [regsub {^net:} $source ""]
                if {$source in $changed && ![dict exists $restored $source]} {
                    lappend named $source
                }
            }
        }
    }
    close $channel
    set named [lsort -unique $named]
    puts $report "router check, round $round: $markers markers, changed nets named: [join $named {, }]"
    puts "router check, round $round: $markers markers, changed nets named: [join $named {, }]"
    if {![llength $named]} break
    foreach name $named {
        restore [group_of $name] "as the router's check named $name"
    }
}
# TIMING GUARD
# The spliced layout is extracted at the three corners as sign-off extracts it. A changed net (drawn
# trunk net or rerouted net) on a path with less than slack_margin of setup or hold slack, on the
# clock path of the latest or the earliest symbol-clock register when the insertion or the skew at the
# slow corner comes within clock_margin of its limit, or a drawn trunk net with a load above the clock
# transition limit less clock_margin, is held back in draw_exclude.txt, and the stage runs again
# from the drawing (the Makefile's loop). guard_clean marks a round that held nothing back.
set slack_margin 0.03
set clock_margin 0.01
set unchanged [dict keys $restored]
proc changed_name {name} {
    global before pushers restored
    # a timing report writes names unescaped; the database holds escaped brackets
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        if {([dict exists $before $candidate] || [dict exists $pushers $candidate]) && ![dict exists $restored $candidate]} {
            return $candidate
        }
    }
    return ""
}
proc path_nets {delay} {
    global slack_margin
    set text [report_checks -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_margin \
        -fields {net} -format full_clock_expanded -digits 3]
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+) \(net\)\s*$} $line -> net]} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}
proc clock_path_nets {pin} {
    set nets {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        lappend nets [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set next {}
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]] && [get_property $input is_clock]} {
                set next $input
            }
        }
        if {![llength $next]} {
            foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {[llength [get_property $input clocks]]} {
                    set next $input
                    break
                }
            }
        }
        if {![llength $next]} break
        set pin $next
    }
    return $nets
}

file delete -force $eco_dir/guard_clean
read_extraction $eco_dir/spliced_spef
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set suspects [concat [path_nets max] [path_nets min]]
set_propagated_clock [all_clocks]
set latest -1e9
set earliest 1e9
foreach pin [all_registers -clock clk_sym -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$arrival > $latest} {
        set latest $arrival
        set last $pin
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set first $pin
    }
}
set skew [expr {$latest - $earliest}]
if {$latest > 4.5 - $clock_margin || $skew > 0.6 - $clock_margin} {
    lappend suspects {*}[clock_path_nets $last]
    if {$skew > 0.6 - $clock_margin} {
        lappend suspects {*}[clock_path_nets $first]
    }
}
set slews {}
foreach name [dict keys $before] {
    if {[dict exists $restored $name]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && $value > $worst} {
                set worst $value
            }
        }
    }
    if {$worst > 0.40 - $clock_margin} {
        lappend suspects $name
        lappend slews [format "%s %.3f ns" $name $worst]
    }
}
set held {}
foreach name [lsort -unique $suspects] {
    set changed_as [changed_name $name]
    if {$changed_as ne ""} {
        dict set held $changed_as 1
    }
}
puts $report [format "timing guard: setup %.3f ns, hold %.3f ns, insertion %.3f ns and skew %.3f ns at the slow corner, clock slews over the margin: %s" \
    $setup $hold $latest $skew [join $slews {, }]]
puts [format "timing guard: setup %.3f ns, hold %.3f ns, insertion %.3f ns, skew %.3f ns, %d changed nets held back" \
    $setup $hold $latest $skew [dict size $held]]
set channel [open $eco_dir/draw_exclude.txt a]
foreach name [dict keys $held] {
    set kind [expr {[dict exists $before $name] ? "trunk" : "signal"}]
    puts $channel "$kind $name"
    puts $report "held back by the timing guard: $kind $name"
}
close $channel
if {![dict size $held]} {
    close [open $eco_dir/guard_clean w]
}

set kept_trunk [lmap name [dict keys $before] { expr {[dict exists $restored $name] ? [continue] : $name} }]
set kept_signal [lmap name [dict keys $pushers] { expr {[dict exists $restored $name] ? [continue] : $name} }]
puts $report "kept: [llength $kept_trunk] drawn trunk nets, [llength $kept_signal] signal nets routed again"
foreach name $kept_signal {
    puts $report "signal net routed again: $name"
}
close $report
puts "kept: [llength $kept_trunk] drawn trunk nets, [llength $kept_signal] signal nets routed again"

write_off_rule [trunk_nets] $eco_dir/spliced_off_rule.txt
save_stage $eco_name/spliced
