top-route-1: the top through routing and GDS
============================================

The top RTL of commit 931a474 (the response chains kept; the half-rate store change came later), the
layout scripts of commit 42a7843, with routed bank views from a trial bank route. Stages
``top-place`` to ``top-gds`` at six threads, 8 min 50 s in all.

With the chains kept, the overflow on the first floorplan fell from 235,563 to 2,332 and the worst
slack from -38.4 to -10.2 ps. A net-by-net reading of the global-route guides then showed the middle cut
at about 2,150 wires (about 1,000 broadcast, 512 response, 144 compute input to remap, 87 scan, the rest
local), and what still overflowed sat in the south 20 um of the spine: the south banks' pins, the
compute port's 1,700 wires coming down on M7 and stepping sideways, port buffers, about 2,700 hold
cells and the compute input registers. The fixes, all in one run:

* banks 1.08 um from the north and south die edges, so the spine grew from 71.3 to 89.6 um, with a
  2.16 um halo off the bank edges;
* placement density 0.3, and partial blockages at 15% in bands of 17.28 um at the south edge and
  6.48 um at the north edge;
* no buffering against crosstalk at the routing stage, which had added 27,522 buffers that no limit
  asks for;
* the non-default rule only on the clock column nets, and pins kept off the M6 and M7 straps (about
  400 shorts before);
* north and south ports take their slots in the order of their cells along the edge;
* global-route adjustment 0.2 on M4 and M6, where the spine's buses run, and 0.25 elsewhere.

================================  ======  =====  ======  =====  ======  =====  =======
Global-route overflow             M2      M3     M4      M5     M6      M7     total
================================  ======  =====  ======  =====  ======  =====  =======
top-place-1                       80,717  4,024  73,412  2,496  72,022  2,892  235,563
top-route-1, routing stage        13      1      9       1      5       0      29
================================  ======  =====  ======  =====  ======  =====  =======

The 29 left are single-track overflows just above the south band with free tracks beside them. The
route stage's gate was raised to 100 with a written reason, and detailed routing came out clean::

   routed    29.34 % of the tracks
   extracted SS setup     18.7 ps (total        0.0)  hold    -18.1 ps (total     -182.0)
   extracted FF setup    169.8 ps (total        0.0)  hold    -21.7 ps (total    -2308.2)
   repaired  SS setup     18.7 ps (total        0.0)  hold     19.3 ps (total        0.0)
   repaired  FF setup    169.8 ps (total        0.0)  hold      5.9 ps (total        0.0)
   router violations  0
   antenna violations 0

The clock runs from the southwest pin along the spine to an H-tree root at x = 302 um and four
column taps; each tap feeds its two bank clock pins and the top's registers, balanced against the
banks' internal latency from their views. At SS the insertion is 482 ps and the skew across the
hierarchy 80 ps (at FF 329 and 54 ps), inside 600 and 100 ps; these figures come from the flow's own
extracted timing, not from the flat script. Cells: 45,150 without fill and taps, 29.6% SLVT.

Not run on this layout: sign-off, the flat timing script, equivalence with the clock-gate copies.

On the current RTL (commit a0eb6d6) the same flow stopped at the global-route gate (overflow 108, SS
setup -27.9 ps): the compute port's valid reaches the enable of the input register's clock-gate
copies, whose clock arrives about 100 ps before their registers'. The input register's gate is the
next change.
