source [file join [file dirname [file normalize [info script]]] load.tcl]

# LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# TIMING VIEW
# One corner a session, from the routed top with the constraints of the partition views, which
# leave out the port drivers.
set ::clock_tree_built 1
set ::sdc_purpose views
read_constraints
read_spef $::env(HANDOFF_SPEF)

set corner $::env(CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

# The constraints as the view sees them are kept beside it, and must drive no port.
set applied [file join $::env(HANDOFF_WORK) $::env(DESIGN_NAME)_views_$corner.sdc]
write_sdc -no_timestamp $applied
set file [open $applied]
set drivers [regexp -all -line {^set_driving_cell } [read $file]]
close $file
if {$drivers} {
    error "the constraints of the timing view set $drivers driving cells"
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner [file join $out $::env(DESIGN_NAME)_$corner.lib]

# ABSTRACT
# M8 and M9 carry the supply mesh alone. The M8 straps join the M9 straps as pins of their nets, so
# that the level above can feed the mesh from either layer. The abstract first closes every layer
# in use over the whole die; flow/handoff_open_pins.py then opens it around the signal pins and over
# the supply layers, once the GDS shows nothing else there.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [$block findBTerm $name]
        if {$net eq "NULL" || $bterm eq "NULL"} {
            error "the top has no supply pin $name"
        }
        set straps 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                $bpin setPlacementStatus FIRM
                incr straps
            }
        }
        if {$straps == 0} {
            error "$name has no M8 straps"
        }
        puts "abstract: $name takes $straps M8 straps as pins"
    }
    write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_WORK) $::env(DESIGN_NAME)_closed.lef]
}
