source [file join [file dirname [file normalize [info script]]] load.tcl]

# The views come from the final layout, one corner a session, because with several corners loaded
# every view would get the slow corner's clock to output. The constraints leave out the port
# drivers, which the top supplies, so that no arc counts a driving cell.
read_db [file join $results final.odb]
set ::clock_tree_built 1
set ::sdc_purpose views
read_constraints
read_spef [file join $results final.spef]

set corner $::env(CORNER)
set views [file join $results views]
file mkdir $views

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN_NAME)_$corner [file join $views $::env(DESIGN_NAME)_$corner.lib]

# ABSTRACT
# Every layer that the bank uses is closed over its whole area, so that the top crosses it on M7
# alone. Every signal pin must lie on the spine edge, which is the north edge of the bank. The
# abstract written here is opened over the strip of the pins by flow/open_pin_strip.py, which first
# checks on the GDS that nothing but the pins lies there.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set off_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] != [$die yMax]} {
                    lappend off_edge [$bterm getName]
                }
            }
        }
    }
    if {$off_edge ne ""} {
        error "[llength $off_edge] pins are off the spine edge, such as [lrange $off_edge 0 4]"
    }
    write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME)_closed.lef]
}
