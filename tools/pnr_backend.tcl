# Extracts the routed metal into the timer. Faults of the layout are warned about and not fatal,
# so that a route with markers left can still be timed.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repairs hold at the ends whose slack is under the margin, and pads no other end against coupling.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
