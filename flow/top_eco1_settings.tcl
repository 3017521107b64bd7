# PORT WINDOW
# The render and compute ports must leave the neighbouring registers 30 ps on each side of the
# reference latency in flat timing. The ECO times the top with the banks' views, whose reference
# register is clocked about 6.5 ps before the flat one, so the early side is aimed 3 ps past 30 and
# the late side 3 ps past 36.5.
set WINDOW_PORTS {rnd_* cmp_*}
set WINDOW_EARLY 33
set WINDOW_LATE 40
set RENDER_BUDGET 365
set COMPUTE_BUDGET 455

# DELAY CELLS
# Each with its delay in ps at FF and at SS, driving a register input (15 ps input slew, 1.5 fF).
# The ratio of the two is what input setup at SS gives up for each picosecond of hold at FF.
set DELAY_CELLS {
    HB1xp67_ASAP7_75t_L 16.7 30.0
    HB2xp67_ASAP7_75t_L 24.5 45.5
    HB3xp67_ASAP7_75t_L 32.7 63.0
    HB4xp67_ASAP7_75t_L 41.9 82.3
}

# PADDING
# Hold aimed HOLD_AIM past the moved delays at FF; a padded pin keeps SETUP_KEEP of setup at SS.
# A round pads in passes until no path misses with the wires as they stand, then places and
# routes; the next round starts from the routed wires.
set HOLD_AIM 3
set SETUP_KEEP 5
set ECO_ROUNDS 3
set ECO_PASSES 4
set ECO_CELL_PREFIX eco1_
set ECO_ROUTE_ITERATIONS 40
