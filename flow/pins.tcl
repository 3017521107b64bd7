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

# Keeps the bank's own metal out of the strip of its pins along the edge, on every routing layer
# named, so that the abstract can leave the strip open and the top's router sees the pins as drawn.
# Returns the count of obstructions made.
proc keep_pin_strip {edge depth layers} {
    if {$edge ne "top"} {
        error "the pin strip is made for pins on the top edge, not $edge"
    }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set strip_low [expr {[$die yMax] - round($depth * $dbu)}]

    # Shapes that the strip keeps clear of, by layer: the signal pins at the layer's spacing, and
    # supply metal that comes near the strip at the spacing of its width.
    set keep {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMin] < $strip_low} {
                    error "pin [$bterm getName] reaches below the pin strip"
                }
                set layer [$box getTechLayer]
                dict lappend keep [$layer getName] [list [$box xMin] [$box xMax] [$layer getSpacing]]
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set boxes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
                foreach box $boxes {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
                    set spacing [$layer getSpacing $width [expr {[$box xMax] - [$box xMin]}]]
                    if {[$box yMax] + $spacing > $strip_low} {
                        dict lappend keep [$layer getName] [list [$box xMin] [$box xMax] $spacing]
                    }
                }
            }
        }
    }

    # On each layer the strip is closed wherever another wire could fit. The obstructions count at
    # the layer's least width, so that the pins beside them keep the plain spacing and not that of
    # wide metal.
    set made 0
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "no layer $name for the pin strip"
        }
        set width [$layer getWidth]
        set left [$die xMin]
        set shapes {}
        if {[dict exists $keep $name]} {
            set shapes [lsort -integer -index 0 [dict get $keep $name]]
        }
        lappend shapes [list [$die xMax] [$die xMax] 0]
        foreach shape $shapes {
            lassign $shape low high spacing
            set piece_high [expr {$low - $spacing}]
            if {$piece_high - $left >= $width} {
                set obstruction [odb::dbObstruction_create $block $layer $left $strip_low $piece_high [$die yMax]]
                $obstruction setEffectiveWidth $width
                incr made
            }
            set left [expr {max($left, $high + $spacing)}]
        }
    }
    return $made
}

# Removes the obstructions of the pin strip; returns their count.
proc drop_pin_strip {depth} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip_low [expr {[$die yMax] - round($depth * [$block getDbUnitsPerMicron])}]
    set dropped 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$obstruction getInstance] eq "NULL" && [$box yMin] == $strip_low && [$box yMax] == [$die yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr dropped
        }
    }
    return $dropped
}
