# BASE
# The grade keeps the outline, macros, pins, rows, grid and scan of tlt_bank, and sets only what
# differs below.
source [file join [file dirname [info script]] tlt_bank_settings.tcl]

# PLACEMENT
set SETUP_TARGET -40                     ;# ps, worst slack accepted at placement
# The kit's longest delay cell took 142 ps on rnd_valid, which feeds the render queue's almost-full
# and pending logic, and left that path 77 ps short at placement. The ports take a drive cell, and
# hold repair pads the short bits at their registers.
set PORT_BUFFER_CELLS {inputs BUFx2_ASAP7_75t_L outputs BUFx2_ASAP7_75t_L}
