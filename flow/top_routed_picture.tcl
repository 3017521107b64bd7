foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The signal and clock wires on M2 to M7 over the cells and banks; the supply straps and the rails
# would cover them at this scale.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M8 M9 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
