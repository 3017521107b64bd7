source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir supply_pins.tcl]
read_db [file join $results 1_floorplan.odb]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the spine's rows, M5 and M6 straps between the bank rows, M7 straps over
# the whole die and the M8 and M9 mesh that the bumps feed, its M9 straps as the top's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset [expr {$PDN_M5_PITCH / 4.0}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 4.0}]
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -pitch $PDN_M7_PITCH -offset [expr {$PDN_M7_PITCH / 4.0}] \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -pitch $PDN_M8_PITCH -offset [expr {$PDN_M8_PITCH / 4.0}] \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -pitch $PDN_M9_PITCH -offset [expr {$PDN_M9_PITCH / 4.0}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# BANK GRID
# The bank's M6 supply pins meet the M7 straps above them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $BANK_CELL
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

pdngen

# SUPPLY PINS
keep_supply_pins $PDN_PIN_LAYER

write_db [file join $results 2_power.odb]
