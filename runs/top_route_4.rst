top-route-4: the top with its edge bands dropped before legalization
====================================================================

Commit 8e01815, ``make layout-bank-backend``, the bank's ECO and views, ``make layout-top-backend``,
then a full ``signoff run signoff/tlt_top.toml --record`` on commit 6eedfdb and ``make flat-timing``.
The bank came out equal to bank-route-3, with the same final DEF.

The first global route of top-route-3 had its overflows in the rows just north of the south band.
A cell profile of the placed top showed why: the band, a partial blockage at 15%, held no cell at
all after placement, while the first row beyond it held 50% of its area and the spine's middle 12 to
17%. Global placement had left about 3% of the band's area in cells, and legalization, which takes a
partial blockage for a full one, moved every one of them to that row. The bands now go after global
placement, before legalization, as the bank's pin band already did. The band rows keep about 3% of
their area in cells, and the rows between them hold 10 to 16%.

=======================================  =====================  =====================
Figure                                   top-route-3            top-route-4
=======================================  =====================  =====================
cells in the first row north of the      50% after placement,   16% after placement,
south band                               33% after the tree     14% after the tree
global-route overflow, first / repaired  65 / 49                19 / 25
final SS setup / hold, flow (ps)         +51.2 / +16.8          +73.6 / +16.8
final FF setup / hold, flow (ps)         +210.4 / +5.0          +231.9 / +5.4
router markers, antenna, limits          0, 0, 0                0, 0, 0
cells (without fill and taps)            45,647                 46,384
SLVT share of the top's cells            27.1%                  21.4%
=======================================  =====================  =====================

The remaining overflows are one track each, on M2, M4 and M6 in rows 129 to 139 um up, among the
compute port's long buffered nets and the response chains; detailed routing takes them with no
marker left. They stay open against the plan's route with none.

Sign-off on this layout:

==================================  ===================================================
Check                               Result
==================================  ===================================================
setup func SS / TT / FF (ps)        +66.7 / +169.3 / +217.3
hold func and shift SS / TT / FF    +16.8 / +9.0 / +4.1
ir, each rail at its bump grid      VDD 1.909%, VSS 1.718% (at most 2%)
drc                                 0 judged markers on 379 of 1,891 windows
lvs, routing, gatesim               pass, pass, 24 of 24 runs
levels                              pass, on the bank's run of commit 6eedfdb
power (estimate)                    269.5 mW, 248.4 mW of it in the eight banks
==================================  ===================================================

The run is SIGNOFF PASS, 29 checks (``signoff_tlt_top.txt``). Its level check read the bank's
sign-off of commit 6eedfdb, in which the bank was judged by the top's bench with its own bench as an
extra one; the bank's recorded run of commit eb1da11, on its own bench, passes as well
(``bank_bench_1.rst``). The top counts each bank's power at the 31.05 mW of that earlier run, where the
bank's own bench gives 35.86 mW. Power and the paths into the SRAMs rest on the SRAM's typical-only
view and are estimates.

The flat timing of the whole hierarchy, with each bank's parasitics, passes: setup +59.6 ps at SS,
hold +16.7 ps at SS and +2.2 ps at FF (func and shift), insertion 490.2 ps to the registers and
492.3 ps to the SRAM clock pins at SS (limit 600), skew 41.4 ps (limit 100). Inside the banks, from
each bank's clock pin to its latest register or SRAM clock pin, the clock takes 163.4 to 164.4 ps at
SS, against the plan's 170 ps. The own checks passed on both routed layouts: the floorplan check,
scan shift through all 73 chains, the four-state reset check, the SLVT share (bank 2.3%, top 21.4%,
hierarchy 5.8%) and the bump sources.
