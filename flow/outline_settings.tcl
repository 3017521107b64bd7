# TOP OUTLINE
# Two rows of four banks around a horizontal spine, in a die twice as wide as it is tall. The bank
# floorplan takes its width offset from these, the top floorplan its die.
set DIE_ASPECT 2.0
set SPINE_HEIGHT 74.0                    ;# set by the routes that cross the spine
set BANK_CHANNEL 12.0                    ;# at most, between banks of a row
set BANK_MARGIN 10.0                     ;# between the banks and the die edge
