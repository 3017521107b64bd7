==============================
Conch-TLT integration notes
==============================

``tlt_top`` is placed in the chip as one hard block. The eight ``tlt_bank`` partitions are already
placed, routed and merged inside it, so the chip sees a single outline with its pins, a supply mesh on
M8 and M9, two clocks, two resets, the render, compute and register ports and the scan ports.
The block of these notes is the layout of run release-11, which laid out both tops again with the
port output mend on the banks of release-9 and signed off each level. Its figures (insertion, reference latency,
port window, IR drop, power, cells and slacks) come from that run's sign-off and flat timing, and the
other numbers are design values of the block. Earlier releases keep their own layouts: 1.0 is commit
602fe49 (run release-4), 1.1 is commit acb0269 (runs release-5 and release-6), which added delay
cells on the render and compute input paths of the routed top to widen the port window, and 1.2 is
commit aec23b4 (run release-8), which added the speed grade at 1.25 GHz that has its own section
below. The release top of release-11 takes the same port-window ECO, with 1,059 delay cells.

Outline and pins
----------------

The die is 602.64 x 301.32 um (181,587 um2, against the outline goal of 182,500 um2). It is a 2:1
rectangle with the banks in two rows of four around a horizontal spine, the north row mirrored so that
its pins face the spine. A bank is 136.782 x 105.3 um (14,403.1 um2). Pin edges below are given in the block's own R0
orientation.

==========================  =====  ======  =====  ==================================================
Pins                        Edge   Layers  Count  Place on the edge
==========================  =====  ======  =====  ==================================================
render (``rnd_*``)          north  M7      303    middle half of the edge, control pins first, then
                                                  one stretch per attachment
compute (``cmp_*``)         south  M7      1,377  over the width of the bank rows, one stretch per
                                                  lane in lane order, control pins between lanes 7
                                                  and 8
scan (``scan_*``)           west   M4, M6  147    beside the spine, southmost group
resets and ``cfg_clk``      west   M4, M6  3      beside the spine, above the scan pins
register (``cfg_*``)        west   M4, M6  75     beside the spine, northmost group
``gpu_clk``                 west   M4, M6  1      within 2.0 um of the southwest corner
==========================  =====  ======  =====  ==================================================

Every signal pin is 0.2 um long and at least two tracks from its neighbour, and keeps 0.1 um clear of
the supply straps that reach the edge (M7 on the north and south edges, M6 on the west edge). The
compute and render pins reach the spine on M7 over the banks, unbuffered for about 110 um, which the
port budgets below already include.

The block uses M1 to M7 for signals. M8 and M9 carry the supply mesh only, and the chip must not
route signals over the block on any layer.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/``. The bank's views are needed
only to time or check the hierarchy below the top, since the top's GDS already holds the banks.

=================  =====================================  ===================================
View               ``tlt_top``                            ``tlt_bank``
=================  =====================================  ===================================
layout (GDS)       banks merged, SRAM cells empty         SRAM cells empty
abstract (LEF)     see below                              see below
timing (Liberty)   SS, TT and FF                          SS, TT and FF
netlist (Verilog)  instances ``tlt_bank``, no fill or     no fill or tap cells
                   tap cells
parasitics (SPEF)  the top's own nets                     the bank's nets
constraints (SDC)  ``func`` and ``shift`` at SS, TT, FF   ``func`` and ``shift`` at SS, TT, FF
=================  =====================================  ===================================

The platform ships no layout for ``fakeram_256x64``, so its cell, placed 32 times, stays empty in the
GDS and is filled from the memory release at chip assembly. The SPEF is one extraction, which
sign-off uses at every corner. Each SDC stands alone, with no file sourced and the clock-arrival
reference of its corner written in as numbers, so there is one file for each mode and corner.

The top's abstract contains:

* the outline;
* every signal pin with its layer, as in the table above;
* routing obstructions over the whole block on M1 to M7, opened only around the signal pins;
* the supply pins of ``VDD`` and ``VSS`` on M8 and M9, which are the straps of the mesh.

It leaves out every internal wire and cell, the banks included. The bank's abstract contains its
outline, its 1,491 signal pins on M3 and M5 along its north edge, obstructions on M1 to M6 that are
opened over the 0.2 um strip of the pins, and supply pins on M6. M7 to M9 are free over a bank.

The Liberty views are timing models of the routed layouts in ``func``. They hold ``scan_en`` at 0, so
it has no arcs, and ``cfg_wdata[4]`` to ``cfg_wdata[31]`` have none either, because no register reads
them. Scan shift at chip level must be timed on the netlist and SPEF with the ``shift`` constraints.

Supplies
--------

Each rail has its own bump grid on M9 at a 50 um pitch, and the two grids are interleaved. A bump pad
is 16 um square and sits on one M9 strap of its rail, and the analysis feeds it at points every 2 um
along the strap over the pad's width, not at one point. The M9 straps are 25 um apart for each rail,
so every second strap of a rail carries bumps. In die coordinates (R0) the pad centres are:

======  ======  ===============================  ===============================  ===========
Rail    Bumps   x                                y                                Feed points
======  ======  ===============================  ===============================  ===========
VDD     72      18.75 um, then every 50 um       13 um, then every 50 um          648
                (12 columns)                     (6 rows)
VSS     72      31.25 um, then every 50 um       38 um, then every 50 um          648
                (12 columns)                     (6 rows)
======  ======  ===============================  ===============================  ===========

The IR figures hold for bumps at these places, so the chip must bump the block there. A grid shared
by both rails would double the top's drop, and a bump fed at one point would put the top over its
share.

The grid is built as follows:

* top: M1 and M2 rails in the spine's rows, M5 and M6 straps at 10.8 um in the spine, M7 straps of
  0.544 um at 10.8 um over the whole die, M8 straps of 1.8 um at 6.25 um and M9 straps of 1.6 um at
  25 um. The banks' M6 supply pins meet the M7 straps above them;
* bank: M1 and M2 rails, M5 and M6 straps at 5.4 um, M5 straps at 2.16 um over the macros down to their
  M4 supply pins, and supply pins on M6.

The static drop allowed is 3% per rail, shared between the levels because their drops add. The top
takes 2% and a bank 1%. The analysis places ideal sources at the feed points, so the 3% is spent from
the bumps down to the cells, and the block takes all of it. The drop in the package, the bumps and the
chip's grid above the bumps is left to the chip, which must deliver the nominal supply at every bump.

=======================  =============  ================
Level, rail              Share          Release
=======================  =============  ================
top, VDD                 2%             0.914%
top, VSS                 2%             0.891%
bank                     1%             0.268% VDD, 0.289% VSS
=======================  =============  ================

Each SRAM counts once, at the power of its own Liberty view, about 3.0 mW at full activity. The top
counts every bank at the power of the bank's full-activity workload, 24.64 mW. Release 1.0 added
3.0 mW to each SRAM on top of its view and so counted it twice: its figures were 36.27 mW a bank and
1.352% and 1.311% at the top.

Clocks
------

``gpu_clk`` (1.1 GHz, 909 ps) enters at the southwest corner, where the core's clock spine ends beside
the texture unit. A buffered trunk runs to the middle of the spine, and an H-tree spreads from there to
the four bank columns and the banks' clock pins. The top's registers sit on taps of the same tree,
delayed to match the banks' internal latency. The budget is 330 ps from the pin to the bank clock
pins, 170 ps inside a bank and 100 ps of margin under the 600 ps insertion limit, with 100 ps of skew
across the hierarchy.

The render and compute port budgets are not taken from the clock pin. They count from the mean
arrival of ``gpu_clk`` at the block's own registers, the reference latency. The 365 ps of the render
port, for example, run from a neighbouring register that is clocked at the reference latency after
the edge reaches the block's ``gpu_clk`` pin.

=======  ======================  ======================  ====================
Corner   Insertion to registers  Skew across the levels  Reference latency
=======  ======================  ======================  ====================
SS       508.2 ps                43.9 ps                 450.0 ps
TT       404.7 ps                34.7 ps                 359.2 ps
FF       350.0 ps                31.0 ps                 311.9 ps
=======  ======================  ======================  ====================

The chip's tree must clock the registers that drive and take the render and compute ports at the
reference latency of each corner, within 32.6 ps early and 34.6 ps late (release 1.0: 7.7 ps
early). The ``cfg_clk`` side of the register port has 28.2 ps early and 42.3 ps late against its own
mean arrival. Every side is the worst of SS, TT and FF:

=========================  ================  ================  ================
Window, early / late (ps)  SS                TT                FF
=========================  ================  ================  ================
render                     72.3 / 73.4       48.8 / 125.6      34.6 / 91.7
compute                    57.7 / 34.6       47.4 / 82.5       32.6 / 62.1
register (``cfg_clk``)     68.2 / 88.6       44.5 / 59.8       28.2 / 42.3
=========================  ================  ================  ================

The window
is the worst slack of the port paths over every corner. A neighbouring register clocked late takes its
lateness from the setup slack of the input paths and from the hold slack of the output paths, and one
clocked early takes it from the input hold and the output setup. The window is what remains after the
27 ps setup and 8 ps hold uncertainty that the budgets already hold.

``cfg_clk`` runs at 250 MHz (4.0 ns) and is asynchronous to ``gpu_clk``. It enters on the west edge,
has a small tree of its own and needs no phase relation to ``gpu_clk``. It clocks only the ``cfg_clk``
side of the register port, whose pins are timed against the mean ``cfg_clk`` arrival at those
registers (42.6 ps at SS, 32.6 ps at TT and 27.2 ps at FF in flat timing). Accesses cross by a four-phase level handshake through two-flop
synchronizers, with the index, write data and read data held stable while their level is up. Each
direction is bounded to 909 ps, and hold is not checked between the clocks. An access takes about
five ``cfg_clk`` and four ``gpu_clk`` cycles from ``cfg_req`` to ``cfg_ack``. The requester must keep
to the handshake of *Conch-TLT interface*, Register port.

Resets
------

``gpu_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each passes through a
reset synchronizer in its own domain, which asserts at once and releases on the second edge of that
clock, and then resets its domain synchronously. The pins are bounded to 909 ps to the synchronizers
in both modes and carry no hold relation to either clock. Both clocks must run while either reset is
asserted.

A power-up reset is made in this order:

#. start ``gpu_clk`` and ``cfg_clk``;
#. assert ``gpu_rst_n`` and ``cfg_rst_n``;
#. hold each low for at least four edges of its own clock, with both clocks running. For
   ``cfg_rst_n`` this lets the ``gpu_clk`` side drop its acknowledge before the release (DR-15);
#. release them. No order between the two releases is required.

The banks register the synchronized reset once more and leave reset one cycle after the top.
``cmp_ready`` and ``rnd_ready`` rise within eight ``gpu_clk`` edges after ``gpu_rst_n`` rises, and no
port accepts a transfer before. A register request raised while ``gpu_clk`` is in reset waits with
``cfg_ack`` low and completes 15 ``gpu_clk`` cycles or more after it. Either reset can also be asserted alone, with the effects
given in *Conch-TLT specification*, Resets. A ``gpu_clk`` reset keeps the SRAM contents, but the tile
is then to be treated as undefined.

Scan and clock gating
---------------------

The block has full scan in 73 chains, each of one clock domain and at most 1,000 flops. The reset
synchronizers stay out of the chains and keep their functional path in shift.

=======================  ======  ==================  ===============  ==============================
Chains                   Count   ``scan_in`` bits    Clock            Flops a chain, first synthesis
=======================  ======  ==================  ===============  ==============================
bank b, chain i          64      8b + i (0 to 63)    ``gpu_clk``      948 or 949
top                      8       64 to 71            ``gpu_clk``      724
top                      1       72                  ``cfg_clk``      49
=======================  ======  ==================  ===============  ==============================

``scan_out`` is numbered as ``scan_in``. In ``shift`` every clock runs at 10 ns (100 MHz) with
``scan_en`` high, and chain 72 shifts on ``cfg_clk`` while the others shift on ``gpu_clk``. In
``func`` ``scan_en`` must be held at 0, and ``scan_in`` and ``scan_out`` carry no data and are cut
with a false path.

The clock gates are the kit's integrated clock gates behind ``tlt_clock_gate``. Their test enable is
``scan_en``, so every gate is open in shift. They gate the transpose buffer rows, the render queue
entries and the store-data registers, and every enable includes its domain's synchronized reset.

Port budgets
------------

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The delays are maximum delays
from the reference latency of the port's clock, and every minimum delay is 0. Every input goes to a
flop and every output leaves one, with no path from port to port.

================================  ==========  ===========  =============  ======================
Interface                         Mode        Clock        Delay in, out  Left inside the block
================================  ==========  ===========  =============  ======================
render (``rnd_*``)                ``func``    ``gpu_clk``  365 ps         517 ps
compute (``cmp_*``)               ``func``    ``gpu_clk``  455 ps         427 ps
register (``cfg_*``)              ``func``    ``cfg_clk``  1.8 ns         2.17 ns of 4.0 ns
``scan_in``, ``scan_out``         ``func``    none         false path     none
all but clocks and resets         ``shift``   its own      4.0 ns         about 6 ns of 10 ns
================================  ==========  ===========  =============  ======================

The time left inside is the period less the delay and the 27 ps setup uncertainty. In ``shift`` the
render, compute and ``scan_*`` ports other than chain 72 count from ``gpu_clk``, and the register port
and chain 72 from ``cfg_clk``.

Release figures
---------------

===============================  ========================  ========================
Figure                           ``tlt_top``               ``tlt_bank``
===============================  ========================  ========================
setup slack, SS                  +33.3 ps                  +72.1 ps
hold slack, worst of SS and FF   +5.1 ps                   +2.1 ps
placed cells                     45,704                    26,222
power (estimate)                 209.96 mW                 24.64 mW
===============================  ========================  ========================

The top's power includes its eight banks. A bank's 24.64 mW at full activity is 12.60 mW in its four
SRAMs, 1.48 mW in the clock tree, 5.18 mW in the registers and 5.38 mW in the logic; 0.58 mW of
these is leakage.

Speed grade at 1.25 GHz
-----------------------

The faster bin's block, ``tlt_top_1250`` with eight ``tlt_bank_1250``, has the pins, supplies, scan
chains and views of the block above, with ``gpu_clk`` at 800 ps. Its bank is 136.944 um wide, so its
die is 602.802 x 301.32 um (181,636 um2). Its views keep the
module names ``tlt_top`` and ``tlt_bank``; the handoff puts them in a folder of their own. The render
and compute budgets carry the neighbours' 30 ps window in both directions, and every other budget is
that of the 1.1 GHz block.

================================  ==========  ===========  ===================  ======================
Interface                         Mode        Clock        Delay in, out        Left inside the block
================================  ==========  ===========  ===================  ======================
render (``rnd_*``)                ``func``    ``gpu_clk``  max 350, min -30 ps  423 ps
compute (``cmp_*``)               ``func``    ``gpu_clk``  max 430, min -30 ps  343 ps
register (``cfg_*``)              ``func``    ``cfg_clk``  1.8 ns               2.17 ns of 4.0 ns
================================  ==========  ===========  ===================  ======================

The figures below come from release-11: the flat timing of the grade's routed hierarchy and its
sign-off runs (the bank's as recorded in release-9). The window is what the neighbours keep beyond
the 30 ps that the budgets already hold on each side.

=======  ======================  ======================  ====================  ==========================
Corner   Insertion to registers  Skew across the levels  Reference latency     Window early / late (ps)
=======  ======================  ======================  ====================  ==========================
SS       492.6 ps                49.7 ps                 436.9 ps              render 57.3 / 17.6,
                                                                               compute 60.7 / 5.3
TT       391.0 ps                36.0 ps                 351.0 ps              render 28.5 / 117.9,
                                                                               compute 31.7 / 57.7
FF       338.0 ps                29.7 ps                 306.0 ps              render 11.7 / 79.6,
                                                                               compute 11.9 / 33.1
=======  ======================  ======================  ====================  ==========================

So the neighbouring registers must be clocked at the reference latency within 30 ps plus 11.7 ps
early and 30 ps plus 5.3 ps late. The late side is the compute inputs at SS, which the sign-off ECO's
threshold trade keeps there (*runs*, release-11). Inside a bank the tree takes 158.6 to 160.1 ps at
SS.

===============================  ========================  ========================
Figure                           ``tlt_top_1250``          ``tlt_bank_1250``
===============================  ========================  ========================
setup slack, SS                  +3.9 ps                   +49.8 ps
hold slack, worst of SS and FF   +8.0 ps                   +0.6 ps
placed cells                     50,639                    28,066
SLVT share of own cells          8.9%                      2.4%
power (estimate)                 238.72 mW                 27.97 mW
static IR drop                   1.041%                    0.340%
===============================  ========================  ========================

Estimates and open items
------------------------

The SRAM has a typical timing view only. Sign-off times it at SS and FF on that view with a 10%
derate on its arcs, so these rest on it and are estimates:

* every path into and out of the macros, the bank read cycle from the macros to the bank output
  register among them, and every slack in these notes whose worst path is one of them;
* the bank's Liberty views, which hold those paths, and the top's views built from them;
* the power of both levels, and with it the IR drop.

The items still open are these:

* The top's global route ends with one-track overflows (14 on the first route and 7 after repair in
  release-11), most in the rows just north of the south band, against the plan's route with none.
  Detailed routing clears them with no marker left. Three changes were tried (*runs*, top-route-5).
  The 1.25 GHz grade's route has 99 on the first route and 31 after repair, likewise cleared by
  detailed routing; three changes were tried there too (*runs*, grade-top-route).
* Flat timing leaves 2.1 ps of hold at FF across the 1.1 GHz hierarchy, inside a bank, and 3.3 ps
  in the grade's.
* The ``cfg_clk`` reset clears the acknowledge synchronizer of the register port, which is safe only
  because ``cfg_rst_n`` is held for four ``cfg_clk`` edges with ``gpu_clk`` running (DR-15).
