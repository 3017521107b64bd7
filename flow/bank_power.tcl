source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir supply_pins.tcl]
source [file join $flow_dir pins.tcl]
read_db [file join $results 1_floorplan.odb]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 and M6 straps, the M6 straps as the bank's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset [expr {$PDN_M5_PITCH / 4.0}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 4.0}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# M5 straps over each macro land on its horizontal M4 supply pins and meet the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_CELL -halo $MACRO_EDGE_HALO
add_pdn_stripe -grid macros -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_MACRO_M5_PITCH \
    -offset [expr {$PDN_MACRO_M5_PITCH / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# SUPPLY PINS
keep_supply_pins $PDN_PIN_LAYER

# CLEARANCE
# Every supply shape lies inside the die, and no signal pin comes within the layer's spacing of
# supply metal on its own layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_area {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$pin_area eq ""} {
                    set pin_area $corners
                }
                lassign $pin_area lx ly ux uy
                set pin_area [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                    [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
            }
        }
    }
}
lassign $pin_area pins_lx pins_ly pins_ux pins_uy
set margin [$block getDbUnitsPerMicron]
set supply_shapes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $boxes {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin]
                    || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
                    error "$net has [$layer getName] metal outside the die at\
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
                if {[$shape xMax] > $pins_lx - $margin && [$shape xMin] < $pins_ux + $margin
                    && [$shape yMax] > $pins_ly - $margin && [$shape yMin] < $pins_uy + $margin} {
                    dict lappend supply_shapes [$layer getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
}
set crowded {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {![dict exists $supply_shapes [$layer getName]]} {
                continue
            }
            set space [$layer getSpacing]
            foreach shape [dict get $supply_shapes [$layer getName]] {
                lassign $shape lx ly ux uy
                if {[$box xMin] < $ux + $space && $lx < [$box xMax] + $space
                    && [$box yMin] < $uy + $space && $ly < [$box yMax] + $space} {
                    lappend crowded [$bterm getName]
                    break
                }
            }
        }
    }
}
if {$crowded ne ""} {
    error "[llength $crowded] signal pins touch or crowd supply metal, such as [lrange $crowded 0 4]"
}

# PIN STRIP
# The bank's wires reach each pin from inside the core alone, so that no metal but the pins lies in
# the strip of pin depth along the spine edge, and the abstract can leave it open.
set strip_obstructions [keep_pin_strip $PIN_EDGE $PIN_LENGTH $PIN_STRIP_LAYERS]
puts [format "pin strip %.3f um deep, %d obstructions on %s" $PIN_LENGTH $strip_obstructions $PIN_STRIP_LAYERS]

write_db [file join $results 2_power.odb]
