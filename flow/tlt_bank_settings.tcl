# FLOORPLAN
set CORE_UTILIZATION 54                  ;# percent of the core, met on the routed bank
set ROUTED_AREA_GROWTH 1.15              ;# routed over synthesized cell area, flops counted as scan flops
set PLACE_SITE asap7sc7p5t
# One row is left free of cells along the north and south die edges, so that the M1 and M2 rails
# and their via stacks stay inside the die and clear of the pins.
set CORE_EDGE_SPACE 0.27

source [file join [file dirname [info script]] outline_settings.tcl]

# MACROS
set MACRO_CELL fakeram_256x64
set MACRO_PIN_HALO 3.0                   ;# keep-out on the pin edge, for pin access and hold buffers
set MACRO_EDGE_HALO 1.08                 ;# keep-out on the other edges, four rows
set MACRO_ROW_STEP 2.16                  ;# macro y on rows and M4 tracks alike
set MACRO_ORIENT_WEST MY
set MACRO_ORIENT_EAST R0

# ROWS AND TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25

# PINS
set PIN_EDGE top
set IO_PLACER_V {M3 M5}
set PIN_MIN_DISTANCE_TRACKS 2
set PIN_LENGTH 0.2                       ;# room for the top's via on each pin
set PIN_STRIP_LAYERS {M1 M2 M3 M4 M5 M6} ;# no bank metal but the pins within PIN_LENGTH of the edge
set CLOCK_PORT gpu_clk
set CLOCK_PIN_WINDOW 1.0                 ;# the clock pin lies within this of the edge's middle
set PIN_STRETCH_FLOOR 8                  ;# pins added to each stretch's count, so small groups fit
set PIN_STRAP_CLEARANCE 0.1              ;# pins keep this far from the M5 straps and their via stacks

# Groups from west to east; the clock and reset sit between the halves.
set PIN_GROUPS_WEST {
    render   {rnd_valid rnd_row* rnd_wdata* rnd_be* rnd_afull rnd_pending}
    response {rsp_data*}
}
set PIN_GROUPS_MIDDLE {gpu_clk gpu_rst_n}
set PIN_GROUPS_EAST {
    compute  {cmp_*}
    switch   {sw_*}
    retire   {ret_*}
    scan     {scan_*}
}

# Slice order inside the wide groups: the bits of one attachment or lane sit together, after the
# group's control pins.
set PIN_SLICES {
    render   {8 {rnd_wdata 32 rnd_be 4}}
    response {16 {rsp_data 32}}
    compute  {16 {cmp_wdata 32 cmp_be 4 cmp_word 3 cmp_lanes 1}}
}

# ROUTING
set MIN_ROUTING_LAYER M2                 ;# M1 holds the cells' pins and rails
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4
set ROUTING_ADJUSTMENT 0.25

# POWER
set PDN_PIN_LAYER M6
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_PITCH 5.4
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 5.4
set PDN_MACRO_M5_PITCH 2.16              ;# denser over the macros, to reach every M4 supply pin

# SCAN
set SCAN_CHAINS {gpu_clk {0 1 2 3 4 5 6 7}}
set SCAN_MAX_LENGTH 1000
set SCAN_SPLIT x                         ;# chains in columns, each run down and up from the pin edge

# PLACEMENT
set FALSE_PATH_INPUTS {}                 ;# the layout constraints time every input
set PLACE_DENSITY 0.62
# Inputs arrive at the mean clock arrival with no minimum delay, so each edge register needs about
# 25 ps (FF) to 30 ps (SS) of data delay against the derated tree. The input buffer is the kit's
# longest delay cell, which covers that alone; a plain buffer left a hold cell behind nearly every
# input.
set PORT_BUFFER_CELLS {inputs HB4xp67_ASAP7_75t_L outputs BUFx2_ASAP7_75t_L}
# A band under the pin edge is held at a lower cell density, because the wires that fan out from
# 1,500 pins overflow the horizontal tracks there.
set PIN_BAND_HEIGHT 3.24
set PIN_BAND_DENSITY 40
set SETUP_TARGET -45                     ;# ps, worst slack accepted at placement
# As in synthesis: LVT and SLVT cells only, no thin cells, no flop without a scan twin
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQNx1*}
