top-route-3: the top signed off but for the bank's level
========================================================

Commit 108f223, ``make layout-top-backend`` on the views of bank-route-3, then a full
``signoff run signoff/tlt_top.toml --record`` and ``make flat-timing``.

Three changes went in. The layout's functional session keeps the scan ports timed with 100 ps
outside, so the hold repair now reaches the chain heads and tails that sign-off's shift mode had
failed by -41 ps. The placement density target fell from 0.3 to 0.2, which spread the lane logic
along the spine and took the first global route from 946 overflows to 65. The top reads the bank's
own abstract, now open over its pin strip. With the old copy, whose opened strip hid bank metal, the
router had left 57 markers against the south banks' pin edge; a routed ECO stage that mends markers
on the routed database cleared none of them, which pointed to the abstract.

=======================================  =====================  =====================
Figure                                   top-route-2            top-route-3
=======================================  =====================  =====================
global-route overflow, first / repaired  946 / 76               65 / 49
final SS setup / hold, flow (ps)         +25.4 / +17.2          +51.2 / +16.8
final FF setup / hold, flow (ps)         +206.4 / +5.5          +210.4 / +5.0
router markers, antenna, limits          0, 0, 0                0, 0, 0
cells (without fill and taps)            42,281                 45,647
SLVT share of the top's cells            25.3%                  27.1%
gpu_clk insertion / skew at SS (ps)      482 / 69 (flow)        499.5 / 48.6 (flat)
=======================================  =====================  =====================

Sign-off on this layout:

==================================  ===================================================
Check                               Result
==================================  ===================================================
setup func SS / TT / FF (ps)        +61.0 / +152.5 / +203.5
hold func and shift SS / TT / FF    +16.5 / +8.8 / +4.9
ir, each rail at its bump grid      VDD 1.906%, VSS 1.715% (at most 2%)
drc                                 0 judged markers on 379 of 1,891 windows
lvs, routing                        pass, pass
power (estimate)                    269.4 mW, 248.4 mW of it in the eight banks
==================================  ===================================================

The first sign-off run failed gatesim, where the banks run as RTL: their assertions judged the
arbitrary start state at the first edge, before each bank's reset register had taken the reset.
The bench now keeps the design's assertions off until both resets have been held for six cfg_clk
edges. The recorded run on the sources of cdb4694 is SIGNOFF OPEN: 28 checks pass, gatesim's 24
runs among them, and the level check stays open while the bank's own run is open on its mutants
(``signoff_tlt_top.txt``).

The DRC deck ran on the windows that sign-off drew (379 of 1,891), and LVS traced the metal and vias
to the cells' pins, since ASAP7 has no LVS deck; the banks were traced to their pins and not checked
inside at this level. The flat timing of the whole hierarchy, with each bank's parasitics, passes: setup +61.0 ps at SS,
hold +16.5 ps at SS and +2.2 ps at FF (shift and func), insertion 499.5 ps to the registers and
502.9 ps to the SRAM clock pins at SS (limit 600), skew 48.6 ps (limit 100). Inside the banks, from
each bank's clock pin to its latest register or SRAM clock pin, the clock takes 155.5 to 165.5 ps at
SS, against the plan's 170 ps. Power and the paths
into the SRAMs rest on the SRAM's typical-only view and are estimates.
