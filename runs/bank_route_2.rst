bank-route-2: the bank closed to sign-off timing
================================================

Commit 8c21761, ``make layout-bank-backend``, a sign-off timing run, ``make bank-eco``, then a full
``signoff run signoff/tlt_bank.toml``. The fixes of bank-route-1 are in: pins clear of the straps, port
buffers, a transition limit on the outputs, rails inside the die and shift timed in the flow.

Plain port buffers barely moved the hold repair: 919 of 962 inputs still needed a delay cell, because the
derated clock tree asks 25 to 30 ps of data delay at each input register. With the kit's HB4 delay cell as
the input port buffer, the hold cells on input paths fell from 955 to 6 and the placed cells from 27,509
to 26,041.

==================================  ==================  ==================  ==================
Sign-off figure                     first route         before ECO          after ECO
==================================  ==================  ==================  ==================
setup func SS / TT / FF (ps)        94.9 / 191.7 /      126.4 / 189.3 /     111.9 / 189.2 /
                                    217.2               212.4               212.4
hold func SS / TT / FF (ps)         -0.8 / -0.7 / -4.4  +3.0 / +0.5 / -3.1  +7.0 / +4.8 / +1.3
hold shift SS / TT / FF (ps)        -0.8 / -0.7 / -4.4  +3.0 / +0.5 / -3.1  +5.5 / +4.8 / +1.3
clock latency SS (ps), skew (ps)    155.2, 9.4          153.4, 15.4         153.4, 15.4
IR drop (limit 1%)                  0.31%               0.50%               0.50% VDD, 0.32% VSS
power (mW)                          31.15               31.09               31.09
utilization                         53.71%              53.12%              53.12%
==================================  ==================  ==================  ==================

After the ECO every layout, timing and electrical check passes: placement, macros, grid, routing
(0 violations, 251,900 um of wire), power, ir, drc (0 judged markers; 36 of 154 windows checked),
lvs (0 opens in 27,259 nets, all 1,493 ports labelled), corners, parasitics, slack (36 of 36),
clocks, electrical, sdc, constrained and exceptions, and also size, structure, equiv, rtl and
crossings. Power and the SRAM-facing paths rest on the SRAM's typical-only view and are estimates.

Still failing in that run, all outside the bank's layout:

* gatesim: every run stops at 1 ns on an assertion of the top's render stage. Verilator starts every
  register at random, and at the first edge the reset register of the top still holds its random
  value, so the assertion is judged before reset has acted.
* bench, coverage and mutants: the run ``reset_gpu`` failed on a register access cut by a gpu_clk
  reset, a case whose outcome the interface has since made free.
* record: no row in ``runs/signoff.csv`` yet.

The flat timing script on this bank agrees with sign-off within 0.4 ps and gives 175 ps of late
insertion at SS (the architecture's budget inside a bank is 170 ps) and 15.3 ps of skew.
