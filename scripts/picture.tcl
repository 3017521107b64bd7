foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros, blockages, pins and the straps above M4; rails and cell shapes would cover the
# rest at this scale.
set options {}
foreach layer {M1 M2 M3 M4} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
if {[info exists ::env(PICTURE_SUPPLY)] && !$::env(PICTURE_SUPPLY)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
