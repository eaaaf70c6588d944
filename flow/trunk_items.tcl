# WIRE ITEMS AS TEXT
# The items of flow/trunk_wires.tcl written by name, one per line, so that one session can hand a net's
# wiring to another: kind, layer, rule layer or -, wire type, then the coordinates and the via's name.
proc item_text {item} {
    lassign $item kind layer rule type
    set rule_name [expr {$rule eq "NULL" ? "-" : "rule"}]
    switch $kind {
        segment {
            return [list segment [$layer getName] $rule_name $type {*}[lrange $item 4 end]]
        }
        via {
            lassign [lrange $item 4 6] x y via
            set name [$via getName]
            return [list via [$layer getName] $rule_name $type $x $y $name]
        }
        patch {
            return [list patch [$layer getName] $rule_name $type {*}[lrange $item 4 end]]
        }
    }
}

proc text_item {text} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    lassign $text kind layer_name rule_name type
    set layer [$tech findLayer $layer_name]
    set rule NULL
    if {$rule_name eq "rule"} {
        set rule [[$block findNonDefaultRule clock_trunk] getLayerRule $layer]
    }
    if {$kind eq "via"} {
        lassign [lrange $text 4 6] x y via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
            error "no technology via $via_name"
        }
        return [list via $layer $rule $type $x $y $via]
    }
    return [list $kind $layer $rule $type {*}[lrange $text 4 end]]
}

# net name, then one item a line, then a blank line
proc write_nets_text {file nets} {
    set channel [open $file w]
    foreach net $nets {
        puts $channel [$net getName]
        foreach item [wire_items $net] {
            puts $channel [item_text $item]
        }
        puts $channel ""
    }
    close $channel
}

proc read_nets_text {file} {
    set result {}
    set channel [open $file]
    set name ""
    set items {}
    while {[gets $channel line] >= 0} {
        if {$line eq ""} {
            if {$name ne ""} {
                dict set result $name $items
            }
            set name ""
            set items {}
        } elseif {$name eq ""} {
            set name $line
        } else {
            lappend items $line
        }
    }
    close $channel
    return $result
}
