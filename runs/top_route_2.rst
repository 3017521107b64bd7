top-route-2: the top on the current RTL, routed clean
=====================================================

Commit 0ce520f, the layout scripts of top-route-1, the routed bank's views of bank-route-2. Stages
``top-place`` to ``top-gds``.

On the RTL of commit a0eb6d6 the same flow had stopped at its global-route gate (overflow 108, SS setup
-27.9 ps). The failing path ran from ``cmp_valid`` through the skid logic to the enable of the compute
input register's clock-gate copies. The port budget leaves 454 ps after the input delay, and a clock
gate is clocked about 100 ps before its registers, so a port-driven enable had the worst budget of the
design. The gates of both port input registers now open on the registered ready alone; an entry may
load idle-bus data while its valid bit is low, and a trace comparison of six testbench runs showed the
ports identical cycle for cycle.

=======================================  =====================  =====================
Figure                                   top-route-1            top-route-2
=======================================  =====================  =====================
placement setup WNS / TNS (ps)           -11.8 / -29.6          +15.0 / 0
global-route overflow after repair       29                     76
final SS setup / hold (ps)               +18.7 / +19.3          +25.4 / +17.2
final FF setup / hold (ps)               +169.8 / +5.9          +206.4 / +5.5
router markers, antenna, limits          0, 0, 0                0, 0, 0
cells (without fill and taps)            45,150                 42,281
SLVT share of the top's cells            29.6%                  25.3%
gpu_clk insertion / skew at SS (ps)      482 / 75               482 / 69
=======================================  =====================  =====================

The worst path is now inside the top, from the scoreboard's retire register to the remap stage's
busy flags (+25.4 ps). The clock reaches the eight bank pins at 292.0 to 293.5 ps and the bank's
registers 189 ps later; the top's registers sit at 413 to 462 ps. The clock figures are the flow's own
extracted timing; the flat script has not yet run on the top.

The first global route starts at 946 overflows (M2 390, M4 330, M6 214) against 20 in top-route-1, in
a horizontal band at y 126 to 133 um among the response chain nets, and repair takes it to 76. The
cause is not yet read out. Not run on this layout: sign-off, flat timing, equivalence.
