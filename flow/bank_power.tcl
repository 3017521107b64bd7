source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir supply_pins.tcl]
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

write_db [file join $results 2_power.odb]
