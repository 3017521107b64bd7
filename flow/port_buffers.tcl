# PORT BUFFERS
# The cell on each named port's net: the input buffer or the output buffer that placement put next
# to the pin. While kept, hold repair can't turn it into a delay cell, so that the padding goes in
# at the registers of the short bits and not into the wire of a port that a long path shares.
proc keep_port_buffers {patterns} {
    set ::kept_port_buffers {}
    foreach port [get_ports -quiet $patterns] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            lappend ::kept_port_buffers [get_cells -of_objects $pin]
        }
    }
    if {$patterns ne "" && ![llength $::kept_port_buffers]} {
        error "no port buffer on the ports $patterns"
    }
    foreach cell $::kept_port_buffers {
        set_dont_touch $cell
    }
}

proc release_port_buffers {} {
    foreach cell $::kept_port_buffers {
        unset_dont_touch $cell
    }
    set ::kept_port_buffers {}
}
