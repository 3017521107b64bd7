release-4: both levels signed off in one clean run of commit 602fe49
=====================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` on a clean clone of commit 602fe49, in a folder of its
own with an empty ``build/`` and an empty HOME, from 02:15 to 04:20 on 2026-12-22. Then, in the same
folder, ``signoff run --release`` on each level (each with its own ``--out``), ``make -j4 handoff`` and
``make handoff-selftest``. The run's ``runs/signoff.csv``, written by its ``--record`` runs, and its
verdict lines are committed beside this record. Commit 602fe49 holds the RTL of commit b25bf30 with
one change, the register port's request words of DR-15 (*Conch-TLT design review*, DR-15), the
top's grid and south band of top-route-5, the bank bench's full-activity workload, and the flat
timing's port reference.

``make signoff`` ended with ``signoff: 0 failed``:

==========================================  ================================================
Step                                        Result
==========================================  ================================================
bank layout, ECO, views                     final DEF 3461def7..., as bank-route-3
bank sign-off (``--record``)                SIGNOFF PASS, 27 checks
top layout, routed ECO, GDS with banks      final DEF 25c16e04... (top-route-5)
top sign-off (``--record``)                 SIGNOFF PASS, 28 checks, levels among them
``make check-floorplan``                    both levels meet every target, widest channel
                                            11.61 um, bank 51.7% placed and 53.2% routed
``make checks``                             scan shift passes through all 64 bank chains and
                                            9 top chains (0 faults at each level), four-state
                                            reset check 0 unknown control outputs, SLVT 2.29%
                                            bank, 24.82% top, 6.12% hierarchy, bump sources
                                            match the DEF
``make checks-selftest``                    every check failed on its bad input
``make flat-timing-selftest``               every bad input failed, the new port case too
``make -j3 flat-timing``                    FLAT tlt_top PASS
==========================================  ================================================

The withdrawn-macro check ran on both synthesized netlists during ``make signoff`` and, after it in
the same folder, ``make check-withdrawn`` found no ``fakeram_256x128`` in any netlist, DEF or GDS of
either level, placed or final.

In that folder the lock check had no locked copy to compare with and reads N/A at both levels; it
passes in the project's checkout (``signoff run --only lock``). The record check reads N/A in a
``--record`` run, which writes the figures; the bank's release run below compared against them and
passed.

Sign-off figures
----------------

==================================  ===========================  ===========================
Figure                              ``tlt_bank``                 ``tlt_top``
==================================  ===========================  ===========================
setup func SS / TT / FF (ps)        +104.6 / +181.5 / +215.6     +94.0 / +181.7 / +223.3
hold func and shift SS / TT / FF    +10.7 / +5.8 / +0.7          +17.7 / +9.0 / +1.3
IR drop VDD / VSS                   0.434% / 0.335% (1%)         1.352% / 1.311% (2%)
power (estimate)                    36.27 mW, test=workload      310.7 mW, banks at 36.27 mW
DRC, LVS, routing                   0, pass, 0 violations        0, pass, 0 violations
coverage lines / branches           100% / 100%                  100% / 99.5%
mutants all / control               27 of 30 / 20 of 20          27 of 30 / 19 of 20
gate-level runs                     20 of 20                     24 of 24
placed cells, utilization           26,211, 53.2%                42,987, die 181,652.6 um2
die area (goal)                     14,425.9 um2 (14,480)        181,652.6 um2 (182,500)
==================================  ===========================  ===========================

Flat timing of the hierarchy, both netlists with every bank's parasitics:

==============================  ===============  ===============  ===============
Figure                          SS               TT               FF
==============================  ===============  ===============  ===============
setup func / shift (ps)         +87.5 / +226.5   --               --
hold func / shift (ps)          +16.9 / +16.9    --               +2.2 / +2.2
insertion to registers (ps)     494.0            398.3            349.5
insertion to SRAM clock pins    502.1            403.6            351.4
skew across the levels (ps)     34.2             30.1             31.0
inside a bank (ps)              163.4 to 164.4   --               105.4 to 106.1
reference latency (ps)          451.8            363.8            317.7
input setup / hold slack (ps)   87.5 / 28.2      --               -- / 7.7
output setup / hold slack (ps)  166.8 / 108.2    --               -- / 53.8
==============================  ===============  ===============  ===============

The neighbouring registers of the render and compute ports must therefore be clocked within 7.7 ps
early and 53.8 ps late of the reference latency (*Conch-TLT specification*, Top ports, DR-16). Hold
across the hierarchy is 2.2 ps at FF, against 0.7 ps inside the bank alone and 1.3 ps at the top
alone. Paths into and out of the SRAMs rest on its typical-only view, so their slacks and all power
and IR figures are estimates.

Release runs and hand-off
-------------------------

``signoff run signoff/tlt_bank.toml --release`` passed, SIGNOFF PASS with 28 checks, its record check
(14 figures) among them. ``signoff run signoff/tlt_top.toml --release`` passed too, SIGNOFF PASS with 29
checks, its level check (on the bank's release run) and its record check (24 figures) among them.
Neither release run is stopped by the pending row of the top's global route, which is an own item
outside sign-off's checks; it stays open in ``signoff/pending``.

``make -j4 handoff`` built 27 files (507 MB) in about six minutes, and its read-back passed in all 16
sessions. ``make handoff-selftest`` saw each of its eight damaged views fail.

=============================================  ===============  ===============================
File                                           Bytes            SHA-256 (first 16)
=============================================  ===============  ===============================
``readback.txt``                                         16668  15fea6eea937ffac
``tlt_bank/tlt_bank.gds``                             56877240  7f7639151c158f58
``tlt_bank/tlt_bank.lef``                               237043  e9dc30b4606753c0
``tlt_bank/tlt_bank.spef``                            60680010  d56e5a1212cc89bd
``tlt_bank/tlt_bank.v``                                3644181  daf99720a90991dd
``tlt_bank/tlt_bank_FF.lib``                           3976840  51a8e7fc42cc3ac3
``tlt_bank/tlt_bank_SS.lib``                           4186441  b9a3c36814fc1b93
``tlt_bank/tlt_bank_TT.lib``                           4134753  d0098314a8b90a15
``tlt_bank/tlt_bank_func_FF.sdc``                       728378  b2f84dc20f372b65
``tlt_bank/tlt_bank_func_SS.sdc``                       701551  72981e335a9cb140
``tlt_bank/tlt_bank_func_TT.sdc``                       728380  415b6a9e56cc47a6
``tlt_bank/tlt_bank_shift_FF.sdc``                      729232  9f5793b06c4ef2da
``tlt_bank/tlt_bank_shift_SS.sdc``                      702405  3b929cc2a5cf3f4d
``tlt_bank/tlt_bank_shift_TT.sdc``                      729234  24fa9189ea9e1048
``tlt_top/tlt_top.gds``                              237564570  3dc21f9e41843273
``tlt_top/tlt_top.lef``                                 381561  c36507019cfeb1e2
``tlt_top/tlt_top.spef``                             129803111  9a663a54043d968e
``tlt_top/tlt_top.v``                                  5264800  cb19e79707476780
``tlt_top/tlt_top_FF.lib``                             5034812  46e6d67d3f012191
``tlt_top/tlt_top_SS.lib``                             5038318  536afc6553d1da44
``tlt_top/tlt_top_TT.lib``                             5029820  293a5568df38238a
``tlt_top/tlt_top_func_FF.sdc``                         934335  8564646f8ca39bbc
``tlt_top/tlt_top_func_SS.sdc``                         872268  8a365bbb0117bf65
``tlt_top/tlt_top_func_TT.sdc``                         821154  6b5550ecbf7e96d5
``tlt_top/tlt_top_shift_FF.sdc``                        930379  4d7345c99fa2a258
``tlt_top/tlt_top_shift_SS.sdc``                        868312  96c14cf57e3d92b9
``tlt_top/tlt_top_shift_TT.sdc``                        817198  50c6a9f492118d51
=============================================  ===============  ===============================

Surviving mutants
-----------------

Each survivor below was examined for a test that could tell it from the design at its level's
ports. None exists, for the reasons given, so each stands with its argument. The design and the
draw are unchanged.

Bank, on its own bench (27 of 30, two more proved equivalent by the prover; 20 of 20 control):

* Survivor 6, ``tlt_bank_sram_select.sv:115``, the reset value of ``read_enable`` becomes 4'b0010.
  The wrong value lasts only for the cycle after an edge with the bank's reset asserted, and that
  edge also clears the lane selects (``tlt_bank_read_mux.sv:26``), ``fill_busy``
  (``tlt_bank_write_merge.sv:130``) and the transposer's ``capture`` (``tlt_bank_transposer.sv:107``).
  The lane slots then load zero as before, the fill row is read only under ``fill_busy``, and the
  transpose buffers, whose gates are open in reset, take macro 1's output into words that are
  overwritten before a buffer is marked full (lines 120 to 122). No macro pin changes.
* Survivor 20, ``tlt_bank_transposer.sv:58``, a read request also allowed at write index 1. A
  block's first write is granted only while ``read_request`` is low at write index 0 (line 59), so
  either ``read_block`` is 16 or ``blocks_ahead`` has reached ``NUM_BUFFERS`` then. Neither moves
  until the block's eighth write (lines 88 to 96), so the same holds at index 1, and both designs
  make the same request in every reachable state.
* Survivor 25, ``tlt_bank_sram_select.sv:49``, lane 10 on word 2 or 3 also enables quarter 0. It
  adds one read of macro 0 in a load pass in which no lane reads word 0 or 1, with the write enable
  low, and sets ``read_enable[0]`` for the next cycle. No lane select then names word 0 or 1,
  ``fill_busy`` and ``take_read`` are low and the transposer does not capture, and every reader of
  ``sram_rdata`` is gated by an enable of the edge that loaded the macro's output register.

A lockstep simulation of each mutant against the design (random legal traffic with resets at any
point, 240,000 cycles over four seeds, outputs and macro contents compared every cycle) showed no
difference, while a control mutation was caught at once; each survivor's condition was reached
hundreds to thousands of times. The simulation was a probe and is not part of the project.

Top, on its own bench (27 of 30; 19 of 20 control, two more proved equivalent and one set aside):

* Survivor 6, ``tlt_bank_write_merge.sv:56``, ``~pass_rmw`` stuck at 1 in one bank. A
  read-modify-write pass that hits the pending row then merges the store's bytes into it at the pass
  edge, one edge before the design does at the write-back edge (lines 61, 70, 71, 94, 114, 150,
  151). Nothing reads those bytes in that cycle: the write-back takes only the other bytes from the
  pending row (lines 96, 103), no load can issue behind a read-modify-write pass
  (``tlt_top_issue.sv:139, 141``), and the cycle is no render cycle (``tlt_bank_arbiter.sv:33``).
  The design's own assertion (``tlt_bank_write_merge.sv:182``) fires on the mutant, but mutant runs
  leave assertions out.
* Survivor 23, ``tlt_bank_switch_ctrl.sv:36``, the pending-row and transposer terms of ``sw_idle``
  stuck at 1 in bank 6. The top reads ``sw_idle`` only as the AND of all eight banks, after the
  settle cycles of a switch (``tlt_top_switch.sv:42, 82 to 91``). By then no bank holds a pending
  row, since FLUSH starts only with the unit quiet, and all transposers start and run in lockstep, so
  the other seven banks hold the AND low until the same edge. Mutated in all eight banks, the mutant
  is caught in 11 of 12 runs.
* Survivor 19, ``tlt_top_cfg_port.sv:52``, the reset term of the request words' load enable stuck at
  1, so that the words may load during a ``cfg_clk`` reset. During reset the enable also needs the
  request level, ``cfg_ack`` and the synchronized acknowledge low, which holds from the second reset
  edge on, at least 4 ns after the level fell. The ``gpu_clk`` side reads the words only while it
  still sees the level, at most two ``gpu_clk`` edges (1.82 ns) after the fall. At the specified
  clocks the mutant changes the words only after the last read. The new case of ``+test=reset_cfg``
  catches it with ``gpu_clk`` at 3.0 ns, outside the specification.
* Control survivor 97, ``tlt_bank_transposer.sv:135``, ``capture`` stuck at 1 in the row enable of
  buffer 1, row 1, in bank 3. It acts only in a cycle in which the capture registers hold buffer 1,
  row 1 with ``capture`` low, which needs the reads to pause after row 0 of a block. A read block
  runs without a break while granted (lines 58 and 59), and during a switch the grant equals
  ``busy``, since no pass reaches a bank (``tlt_bank_arbiter.sv:28``). A k-induction proof on the
  transposer, with busy implying the grant, shows that state always has ``capture`` high; without
  that assumption a bounded check finds a counterexample at step 12.
