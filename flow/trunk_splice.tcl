source flow/settings.tcl
source flow/stage.tcl
source flow/trunk_wires.tcl
source flow/trunk_items.tcl

# Version 1.2's splice step: the drawn database gets the wiring that the scratch step routed for the
# pushed signal nets. Then the router's check; where a marker names a drawn trunk net or a rerouted
# signal net, that net's group (the trunk nets and the signal nets they pushed, joined through each
# other) gets its wiring of 1.1 back, and the check runs again.
set ::clock_tree_built 1
open_stage trunk_eco/draw func
set block [ord::get_db_block]
set eco_dir $build_dir/trunk_eco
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
set kept_trunk [lmap name [dict keys $before] { expr {[dict exists $restored $name] ? [continue] : $name} }]
set kept_signal [lmap name [dict keys $pushers] { expr {[dict exists $restored $name] ? [continue] : $name} }]
puts $report "kept: [llength $kept_trunk] drawn trunk nets, [llength $kept_signal] signal nets routed again"
foreach name $kept_signal {
    puts $report "signal net routed again: $name"
}
close $report
puts "kept: [llength $kept_trunk] drawn trunk nets, [llength $kept_signal] signal nets routed again"

write_off_rule [trunk_nets] $eco_dir/spliced_off_rule.txt
save_stage trunk_eco/spliced
