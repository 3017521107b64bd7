source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db [file join $results 4_place.odb]

# The views are written without the port drivers, which the top supplies itself.
set ::sdc_purpose views
read_constraints
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# VIEWS
# The abstract closes every layer that the bank uses over its whole area, so the top routes over
# it on M7 alone; pins and supply pins stay open.
set corner $::env(CORNER)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $results $::env(DESIGN_NAME).lef]
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner [file join $results $::env(DESIGN_NAME)_$corner.lib]
