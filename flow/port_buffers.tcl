# PORT BUFFERS
# The cell on each named port's net: the input buffer or the output buffer that placement put next
# to the pin. While KEPT, hold repair can't turn it into a delay cell, so that the padding goes in
# at the registers of the short bits and not into the wire of a port that a long path shares.
proc port_buffers {patterns} {
    set cells {}
    foreach port [get_ports -quiet $patterns] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    return $cells
}

proc keep_port_buffers {patterns kept} {
    set cells [port_buffers $patterns]
    if {$patterns ne "" && ![llength $cells]} {
        error "no port buffer on the ports $patterns"
    }
    foreach cell $cells {
        if {$kept} {
            set_dont_touch $cell
        } else {
            unset_dont_touch $cell
        }
    }
}
