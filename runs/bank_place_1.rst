bank-place-1: first placement of the bank
=========================================

Commit 6337adb, stages ``bank-floorplan`` to ``bank-place`` at six threads, SS corner with the sign-off
constraints, ideal clocks.

The core was sized by query from the scan netlist: 4,295.1 um2 of cells (flops counted as scan flops)
times 1.15, plus 2,809 um2 of macros, at 54%, gives 14,349 um2, which the outline turns into a die of
137.0 x 104.8 um. The four macros stand in two columns with their pins facing inward. All 1,500
signal pins are on the north edge.

::

   setup worst slack      49.5 ps (target -45.0)
   setup total slack       0.0 ps
   utilization            51.0 % of the core, cells, taps and blocks
   global route          28.48 % of the tracks, overflow 2
   cells L           24832 (99.8%)

The worst paths run from the compute input register through the store crossbar to the SRAM write data.
The SRAM read path to ``rsp_data`` has 229 to 269 ps to spare. The eight scan chains hold 948 or 949
flops each.

We kept the floorplan. The overflow of 2 sits under the pin edge, which the back end revisited
(bank-route-1).
