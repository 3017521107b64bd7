# Procedures of the top's layout stages that need laypnr's own commands. The stages in flow/ call
# them by these names.

# Leaves out the repairs that sharpen edges of nets into and over the hardened banks against
# crosstalk, which no limit of the sign-off asks for. At the top they took some 27,500 buffers at
# the routing stage and overflowed the spine. The setting is kept in the database for later stages.
proc skip_crosstalk_repairs {} {
    set_signoff_parts -noise_cures 0
}

# Repairs hold, and the limits and setup that this touches, on the routed top with extracted wires;
# the changed nets are routed and extracted again.
proc repair_routed_top {rules hold_margin} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# Repairs setup with a margin, and the hold and limits that this touches, on the routed top with
# extracted wires; the changed nets are routed and extracted again.
proc repair_routed_top_setup {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Mends the router's markers left on the routed top, rerouting the wires around each; returns the
# count that remains.
proc mend_route_markers {} {
    return [finish_route -verbose]
}
