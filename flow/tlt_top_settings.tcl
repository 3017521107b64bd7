# FLOORPLAN
source [file join [file dirname [info script]] outline_settings.tcl]
set PLACE_SITE asap7sc7p5t
set BANK_CELL tlt_bank
set BANK_STEP_GRID 0.432                 ;# bank x on sites and M3 and M5 tracks alike
set BANK_ORIENT_SOUTH R0
set BANK_ORIENT_NORTH MX                 ;# mirrored so that its pins face the spine
set BANK_HALO 2.16                       ;# rows kept off the bank edges, for pin access
# A band beyond the halo along each bank row is held at a lower cell density: the banks' pins and
# the port wires that come down over the banks take most horizontal tracks there. The south band is
# wider, since the compute port brings four times the render port's wires, each with its delay
# cells for hold. At 17.28 um its upper rows carried only a third of their horizontal tracks while
# the rows beyond it, where the lane logic then sat, were full and held every overflow of the global
# route (top-route-5).
set SOUTH_BAND_HEIGHT 10.8
set NORTH_BAND_HEIGHT 6.48
set EDGE_BAND_DENSITY 15                 ;# the placer then leaves the bands to the wires
# The bank rows sit close to the north and south edges, which carry only the port wires on M7, and
# give the spine the height: the east and west margins stay, so the die keeps its size.
set BANK_EDGE_MARGIN 1.08

# ROWS AND TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25

# PINS
# Render pins on the north edge, compute pins on the south edge in lane order, the register,
# reset, clock and scan pins on the west edge beside the spine, gpu_clk at the southwest corner.
set IO_PLACER_V {M7}
set IO_PLACER_H {M4 M6}
set PIN_MIN_DISTANCE_TRACKS 2
set PIN_LENGTH 0.2
set PIN_STRAP_CLEARANCE 0.1              ;# between a pin and the grid's straps on the edge
set CLOCK_PORT gpu_clk
set CLOCK_PIN_CORNER 2.0                 ;# the clock pin lies within this of the southwest corner
set RENDER_EDGE_SHARE 0.5                ;# middle share of the north edge that the render pins take
set LANES 16
set LANE_BUSES {cmp_x 5 cmp_y 5 cmp_sample 2 cmp_att 3 cmp_wdata 32 cmp_be 4 cmp_lanes 1 cmp_rlanes 1 cmp_rdata 32}
set ATTACHMENTS 8
set ATTACHMENT_BUSES {rnd_wdata 32 rnd_be 4}
set WEST_GROUPS {
    scan     {scan_en scan_in* scan_out*}
    reset    {gpu_rst_n cfg_rst_n cfg_clk}
    register {cfg_*}
}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7                 ;# M8 and M9 carry power only
set MIN_CLK_ROUTING_LAYER M4
set ROUTING_ADJUSTMENT 0.25
# The spine's buses run straight along M4 and M6, which the router fills further than the layers
# of local wiring.
set ROUTE_LAYER_ADJUSTMENTS {M4 0.2 M6 0.2}
# The global route of the repaired top ends with a few dozen gcell edges over by one track next to
# the south band, each with free tracks beside it; detailed routing takes them.
set ROUTE_OVERFLOW_LIMIT 100

# POWER
# M7 straps leave most M7 tracks over the banks to the port wires; M8 and M9 form the mesh that
# the bumps feed.
set PDN_PIN_LAYER M9
set PDN_RAIL_WIDTH 0.018
# The spine's cells draw little, so its M5 and M6 straps are spaced out: each M5 strap stacks vias
# through M3 and M4 on every rail, and those stacks and the M6 straps took the horizontal tracks
# that the response chains need just north of the south band (top-route-5).
set PDN_M5_WIDTH 0.12
set PDN_M5_PITCH 10.8
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 10.8
set PDN_M7_WIDTH 0.544
set PDN_M7_PITCH 10.8
# Most of the banks' drop lay in M8 and in the M7 runs between M8 straps 25 um apart. M8 carries
# no signals, so it takes straps at a quarter of that pitch, just under the width from which the
# layer asks for double cuts (top-route-5).
set PDN_M8_WIDTH 1.8
set PDN_M8_PITCH 6.25
set PDN_M9_WIDTH 1.6
set PDN_M9_PITCH 25.0
set PDN_M6_M7_CUT_PITCH 0.078            ;# wider than the default via array, for V6 spacing
set PDN_M8_M9_CUT_PITCH 0.114

# SCAN
set SCAN_CHAINS {gpu_clk {64 65 66 67 68 69 70 71} cfg_clk {72}}
set SCAN_MAX_LENGTH 1000
set SCAN_SPLIT y                         ;# chains in bands along the spine, from the west pins and back

# PLACEMENT
set FALSE_PATH_INPUTS {}                 ;# the layout constraints time the chains too
# Inputs arrive at the mean clock arrival with no minimum delay, and the top's registers sit deep in
# the derated tree, so each input register wants some 30 ps of data delay for hold. The input
# buffer is the kit's longest delay cell, which gives most of it.
set PORT_BUFFER_CELLS {inputs HB4xp67_ASAP7_75t_L outputs BUFx2_ASAP7_75t_L}
# The top's cells fill about an eighth of the spine. A low target spreads the lane logic along it,
# where the crossing buses leave each place few tracks for local wiring. At 0.3 the placer packed the
# rows just north of the south band to 34% while the spine's middle held 7 to 9%, and the first global
# route's 946 overflows lay in those rows (top-route-2).
set PLACE_DENSITY 0.2
set SETUP_TARGET -45
# As in synthesis: LVT and SLVT cells only, no thin cells, no flop without a scan twin
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQNx1*}
