top-place-1: spine congestion at the first top placement
========================================================

Commit 6337adb, stages ``top-floorplan`` to ``top-place``, with the bank's placed abstract.

Timing was near the target, but global routing overflowed across the whole middle of the spine::

   setup worst slack     -38.4 ps (target -45.0)
   utilization            66.7 % of the core, cells, taps and blocks
   global route          33.75 % of the tracks, overflow 235563
   violation type: Horizontal congestion
       comment: capacity:22 usage:35 congestion:13
       bbox = (332.8800, 119.1300) - (333.4500, 119.7000)

Cause. Synthesis had flattened the response OR chains into an OR4 of the north banks and an OR5 with
the south banks, so all 2,048 response wires crossed the middle cut. With the request broadcast and
control, about 3,940 nets crossed a cut that offers about 3,400 horizontal tracks on M2, M4 and M6. This
is the case of the design review's DR-6, which the plan had fixed with chains that the netlist no longer
had.

Fix. The response RTL now keeps the chain wires, so that each lane's slot crosses each column boundary
as one 32-bit bundle (commit 931a474). A count in the synthesized netlist gives 512 response wires at
each of the three column boundaries, against 1,536, 2,048 and 1,536 before. A trial on a copy with the
chain wires kept brought the overflow from 208,050 to 6,814 and the worst slack from -137 to -48 ps.
The same commit took the remap-to-issue and ``rnd_afull`` paths down to two cells each.

Not checked in this run: clock tree, hold, routing.
