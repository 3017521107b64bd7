# BASE
# The grade keeps the outline, bank rows, pins, grid, scan and spine of tlt_top, and sets only what
# differs below.
source [file join [file dirname [info script]] tlt_top_settings.tcl]

# PLACEMENT
set SETUP_TARGET -40                     ;# ps, worst slack accepted at placement
# Drive cells at the ports: the hold-type input buffer took 81 ps on the worst compute input of
# release 1.1. Hold repair pads the short bits at their registers instead.
set PORT_BUFFER_CELLS {inputs BUFx2_ASAP7_75t_L outputs BUFx2_ASAP7_75t_L}

# CLOCK TREE AND ROUTING
# Hold repair turned the input buffer of cmp_y[12] into a delay cell (152 ps) and left that compute
# input 10.8 ps of setup after the tree; the port buffers stay drive cells while it pads.
set HOLD_KEPT_PORTS {rnd_* cmp_*}

# THRESHOLD RECOVERY
# The repairs left 34.4% of the top's own cells SLVT, over the 32% limit, most of them rebuffers
# on paths with time to spare. Cells with 50 ps of setup go back to LVT if they keep 35 ps.
set THRESHOLD_RECOVERY {50 35}

# ROUTING GATE
# The worst path at global route is a compute input whose hold padding drives the wire to its
# register (cmp_sample[2], -17.1 ps at SS with the cfg_clk reset mend). The route stage repairs setup
# again once the routed top is extracted, so detailed routing starts from -20 ps.
set ROUTE_SETUP_LIMIT -20

# CLOCK GATES
# grade-top-4 left five register clock pins behind one copy of the issue stage's pass gate at
# 61.8 ps of slew at TT (limit 60 ps); its nine registers lay over 70 by 58 um. Splitting every copy
# to a 20 um span (GATE_SPAN 20, grade-top-5) mended them but moved the compute inputs to -2.5 ps at
# sign-off, so the copies are grouped as in grade-top-4, and the clock slew ECO below mends its pins.

# CLOCK SLEW ECO
# The routed top's clock gate copies whose registers read over CLOCK_SLEW_AIM (ps, TT, the flow's
# extraction) take the next size of this list, in up to CLOCK_ROUNDS rounds. On grade-top-4 the
# flow's extraction read the worst pin 0.9 ps over sign-off's (62.7 against 61.8 ps), so the aim
# leaves 2 ps under the 60 ps limit. Only the copy named above passed it; the next worst read
# 56.0 ps. One size up (ICGx5, one site wider) reads 57.1 ps after its nets are routed again.
set CLOCK_SLEW_AIM 58
set CLOCK_GATE_SIZES {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set CLOCK_ROUNDS 2
set CLOCK_ROUTE_ITERATIONS 40

# TIMING AFTER THE CLOCK SLEW ECO
# The ECO took the compute input gate's copy from ICGx4 to ICGx5, which moved its registers' clock
# 15 ps earlier and their input paths from +1.0 to -14.0 ps at SS. The routed top is repaired again
# with this setup margin (ps), since sign-off read setup about 2 ps under the flow on grade-top-4
# and the threshold recovery after it takes a few ps more.
set CLOCK_TIMING_SETUP_MARGIN 10
