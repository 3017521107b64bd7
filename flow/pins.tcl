# Ports whose names match any of the patterns, in dictionary order.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# One list of port names for each slice of the buses; a bus gives each slice that many bits.
proc slice_ports {count buses} {
    set slices {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set members {}
        foreach {bus bits} $buses {
            for {set bit 0} {$bit < $bits} {incr bit} {
                set name "$bus\[[expr {$slice * $bits + $bit}]\]"
                if {[get_ports -quiet $name] ne ""} {
                    lappend members $name
                }
            }
        }
        lappend slices $members
    }
    return $slices
}

# The names of a list that are in none of the other lists.
proc ports_left {names lists} {
    set taken [concat {*}$lists]
    set left {}
    foreach name $names {
        if {$name ni $taken} {
            lappend left $name
        }
    }
    return $left
}

# Gives each stretch (a list of port names) its share of the edge between from and to, by its pin
# count plus floor, in list order. Returns the stretches as {label from to count}.
proc constrain_stretches {edge from to labels stretches floor} {
    set weight 0
    foreach members $stretches {
        incr weight [expr {[llength $members] + $floor}]
    }
    set start $from
    set placed {}
    foreach label $labels members $stretches {
        set end [expr {$start + ($to - $from) * ([llength $members] + $floor) / double($weight)}]
        if {$members ne ""} {
            set_io_pin_constraint -pin_names $members -region $edge:$start-$end
            lappend placed $label $start $end [llength $members]
        }
        set start $end
    }
    return $placed
}

# Stops when a port has no stretch.
proc check_all_constrained {stretches} {
    set taken [concat {*}$stretches]
    set left {}
    foreach port [get_ports *] {
        if {[get_full_name $port] ni $taken} {
            lappend left [get_full_name $port]
        }
    }
    if {$left ne ""} {
        error "ports without a place on the edge: $left"
    }
}
