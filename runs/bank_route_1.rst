bank-route-1: first route of the bank
=====================================

Commit 570dba3, stages ``bank-cts`` to ``bank-finish`` on the placement of bank-place-1, six threads.

The clock tree, global route and timing were clean, but the detailed route left 99 markers, all at the
pin edge, and extraction refused the layout::

   SS clock latency mean 159.5 ps (registers 154.8 to 166.6 ps)
   detailed route  99 markers (46 spacing, 33 end-of-line, 20 shorts)
   extracted       SS setup +116.6 ps, hold +9.4 ps; FF setup +225.1 ps, hold -0.6 ps
   RCX-0577 20 faults of the layout

Cause. 49 signal pins on the north edge had been placed on the M5 power straps and their vias. A copy
of the same placement with those pins moved off the straps (bank-route-1b) routed with 6 markers, and
after three ECO rounds on the routed database sign-off timing passed in both modes at every corner::

   setup func  SS +124.0  TT +185.6  FF +215.9 ps
   hold  func  SS  +13.4  TT   +6.5  FF   +1.1 ps
   hold  shift SS   +5.4  TT   +6.5  FF   +1.1 ps

Sign-off's electrical check also failed on that copy, because 11 ports met logic with no buffer, and
``scan_out`` reached 262 ps of slew with no limit set.

Fixes, put together into the next bank run: pins are placed clear of the straps, ports are buffered
before design repair, the outputs carry a transition limit, the rails stay inside the die, and shift
mode is timed in the flow so that its hold is repaired before sign-off.

About 3,100 hold cells sit at the input-port registers, since the port budget puts input data at the
mean clock arrival with no minimum delay. Not run on this copy: the function and logic groups, power
and IR.
