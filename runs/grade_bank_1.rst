grade-bank-1: the bank of the 1.25 GHz grade
============================================

Commits ef35769 to d9bf9dd, ``make GRADE=1250 layout-bank-backend`` at eight threads, a sign-off
timing run for the ECO's parasitics, ``make GRADE=1250 bank-eco bank-views``, then
``signoff run signoff/tlt_bank_1250.toml --record`` (verdict lines in ``signoff_tlt_bank_1250.txt``).

Synthesis at 800 ps met its estimate with 2 ps to spare and gave 21,348 cells, 368 fewer than at
909 ps, with the same 7,585 registers.

The first placement missed by 76.8 ps. All three failing endpoints hang on ``rnd_valid``, which
feeds the render queue's almost-full and pending logic. Its port buffer was the kit's longest delay
cell, which the 1.1 bank takes at every input for hold, and it took 142 ps with a fanout of three:

::

   480.0  480.0 v input external delay
   141.7  623.2 v input3888/Y (HB4xp67_ASAP7_75t_L)
    53.6  676.7 v _34806_/Y (AND2x2_ASAP7_75t_SL)
   ...
    60.0  825.5 v u_render_queue.rnd_afull$_SDFF_PP0_/D
                 -76.8   slack (VIOLATED)

The grade's bank takes a drive cell (``BUFx2``) at every port, and hold repair pads the short bits at
their registers. Placement then read +31.8 ps. The flow times the SRAM's late arcs with the kit's
SS to TT ratio (1.24) in place of sign-off's 10%, so the read cycle and the paths into the macros
close with the margin that a slow macro would need.

The routed bank missed hold at FF by 0.6 ps on three render inputs, which the bank's ECO stage
mended with three cells and one resize. Sign-off then passed every check.

==================================  ======================  ====================
Figure                              bank, 1.1 (release-5)   grade-bank-1
==================================  ======================  ====================
period                              909 ps                  800 ps
synthesized cells                   21,716                  21,348
sign-off setup func SS / TT / FF    +104.6 / +181.5 /       +49.5 / +118.5 /
                                    +215.6                  +151.1
sign-off hold func SS / TT / FF     +10.7 / +5.8 / +0.7     +8.8 / +4.0 / +2.2
clock latency SS, skew (ps)         153.7, 16.7             155.9, 11.3
placed cells                        26,211                  27,659
utilization (sign-off)              53.2%                   53.98%
SLVT share                          2.3%                    2.8%
power at full activity (estimate)   24.27 mW                28.05 mW
static IR drop (limit 1%)           0.434%                  0.331%
mutants, control mutants            26 of 30, 20 of 20      26 of 30, 20 of 20
router and DRC markers              0, 0                    0, 0
==================================  ======================  ====================

Power divides into 14.24 mW in the SRAMs, 1.62 mW in the clock tree, 5.95 mW in registers,
6.23 mW in logic, with 0.58 mW of leakage among these. Every figure that touches the SRAM is an
estimate, since its view is typical only.

SRAM paths
----------

``make GRADE=1250 sram-paths`` times the read cycle (from each macro's clock to the response
registers) and the paths into each macro on sign-off's netlist and SS parasitics, with the macro's
late arcs derated by sign-off's 10% and by the measured 1.24. Both are estimates.

=============  =====================  =====================
Macro          read cycle, 10% / 24%  input paths, 10% / 24%
=============  =====================  =====================
``u_sram_0``   +146.5 / +116.0 ps     +67.9 / +67.9 ps
``u_sram_1``   +156.8 / +126.3 ps     +69.6 / +69.6 ps
``u_sram_2``   +149.0 / +118.4 ps     +72.0 / +72.0 ps
``u_sram_3``   +139.8 / +109.3 ps     +70.2 / +70.2 ps
=============  =====================  =====================

The input paths end at the macro's pins, where its own delay does not enter, so both derates give
the same slack. The read cycle keeps 109.3 ps at the measured ratio. The check's self-test derates the macros by 150%, and fails.
