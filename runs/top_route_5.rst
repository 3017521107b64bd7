top-route-5: the top's grid at the bank's own power, and the south band
=======================================================================

The top's grid (commit 9493c38) and south band (commit a03f725) as built by release-4, a
clean ``make signoff`` of commit 602fe49, which also holds the register port's fix of DR-15. The bank
came out equal to bank-route-3 (final DEF 3461def7...); the top's final DEF is 25c16e04....

IR drop at the bank's own power
-------------------------------

Top-route-4 counted each bank at 31.05 mW, from a bank run on the top's bench, and its drop was
1.909% on VDD and 1.718% on VSS. The bank is now judged by its own bench, whose full-activity run
gives 36.27 mW. A scaled estimate put the top's VDD drop near 2.2%, over its 2% share.

The map of top-route-4's drop (``tlt_top_ir_vdd_route4.png``, VDD, red at 2%) shows where it lies:
each bank carries one figure, the western banks the most (1.91%), and the spine stays under 0.7%.
The drop is in the path from the bumps to the banks' M6 pins, not in the spine. To find the layer, we
solved the top's grid in the router's own analysis on the placed top, with the cells' powers of
sign-off's run and each bank at 35.86 mW, the bump sources as sign-off places them and the layer
resistances that sign-off uses. That solver reads about a quarter lower than sign-off on the same
grid (1.45% against 1.909% at 31.05 mW), so its figures serve to compare, not to sign off. Setting
one layer's resistance near zero shows its share of the worst drop:

==========================================  ===========
Worst VDD drop, scratch analysis at 35.86   %
==========================================  ===========
grid of top-route-4                         1.68
M6 and V6 at no resistance                  1.06
M7 and V7 at no resistance                  0.98
M8 at no resistance                         0.99
M9 and V8 at no resistance                  1.25
the spine's lower layers at no resistance   1.51
==========================================  ===========

M7 and M8 carry most of it, then the V6 cuts and M6 pins into the banks. The M8 straps were 25 um
apart, so a bank's current ran up to 12 um along the 0.544 um M7 straps before it reached M8. M7
cannot widen (0.544 um is its widest) and its tracks over the banks carry the port wires, but M8
carries no signals. Its straps are now 1.8 um wide at 6.25 um, just under the width from which the
kit asks for double cuts:

==========================================  ===========  ===========
Scratch analysis at 35.86 mW                VDD %        VSS %
==========================================  ===========  ===========
grid of top-route-4                         1.68         1.70
M8 at 12.5 um, 2.0 um wide                  1.08         --
M7 at 5.4 um (not taken)                    1.23         --
M9 2.0 um wide (not taken)                  1.57         --
M8 at 6.25 um, 1.8 um wide, spine straps    0.99         0.98
at 10.8 um (the grid of top-route-5)
==========================================  ===========  ===========

Sign-off on top-route-5, with each bank at 36.27 mW, gives 1.352% on VDD (9.46 mV, in the
northwest bank) and 1.311% on VSS (9.18 mV), against 2%. At 31.05 mW a bank, top-route-4 had
1.909% and 1.718%. The map of top-route-5 is ``tlt_top_ir_vdd_route5.png``, on the same scale. The
drop in the spine rose a little with its straps at 10.8 um: a trial sign-off of an eight-thread
layout, whose banks counted only their Liberty power, read 0.87% at most there, at the clock trunk's
first buffer by the west edge, well under the banks' figures. The banks' share leaves the top 0.65 points
of its 2%, so a bank may draw about 48% more than its full-activity figure before the top reaches
its share.

Global route
------------

The first global route of top-route-4 had 19 one-track overflows and its repaired route 25, all on M2,
M4 and M6 in the rows just north of the south band. Counting the routed wires of each 2 um row of the
spine, over x = 100 to 450 um, showed the cause. The rows beyond the band carried their whole
horizontal track count on M2 and M4, while the band's own upper rows carried a third of theirs and
the spine's middle half of theirs. The band, at 15% density, had pushed the compute lane logic, the
response chains' OR gates and the port wires' delay cells into the rows beyond it.

Three changes were made, each judged at the first global route:

=========================================================  ==========================  ==============
Change                                                     Layout                      First, repaired
=========================================================  ==========================  ==============
top-route-4: bands dropped before legalization             recorded                    19 / 25
spine's M5 and M6 straps at 10.8 um (via stacks through    same placement as           14 to 10, first
M3 and M4 halved, half the M6 straps)                      top-route-4, route only     route only
south band 17.28 to 6.48 um                                trial, eight threads        8 / 0
south band 17.28 to 10.8 um                                trial, eight threads        0 / 3
south band 10.8 um, with the DR-15 RTL                     trial, eight threads        19 / 15
south band 10.8 um, grid as above (top-route-5)            release-4, six threads      39 / 5
=========================================================  ==========================  ==============

The overflows of top-route-5 lie in rows 124 to 135 um, just beyond the narrower band, and the wire
count shows the same profile moved down by the band's change: rows 120 to 141 um carry their whole
M2 and M4 track count, the band's rows 112 to 117 um under 40% and the middle 50 to 60%. The trials
show that the first route's overflow moves between 0 and about 80 with small changes of placement,
which the narrow band alone does not control. The lane logic's own wiring, the 512 response chains and
the compute port's 512 store data bits all run horizontally in the same rows, and the spine is
reached from the south edge only through those rows. A lasting fix would spread that logic over the
spine's height, for example by a placement region for each lane's logic, which was not tried. The
detailed route leaves no marker in any of these runs, and the item stays open in the pending list
with these attempts.

=====================================  =====================  =====================
Figure                                 top-route-4            top-route-5
=====================================  =====================  =====================
global-route overflow, first/repaired  19 / 25                39 / 5
sign-off setup SS / hold FF (ps)       +66.7 / +4.1           +94.0 / +1.3
IR drop VDD / VSS, sign-off            1.909% / 1.718%        1.352% / 1.311%
bank power counted                     31.05 mW               36.27 mW
top power (estimate)                   269.5 mW               310.7 mW
placed cells (sign-off)                46,384                 42,987
SLVT share of the top's cells          21.4%                  24.8%
DRC, judged markers                    0                      0
=====================================  =====================  =====================
