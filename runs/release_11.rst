Release-11: port outputs whole under a reset, and the grade's flat timing closed
================================================================================

One more RTL defect at the ports was mended, both tops were laid out again from synthesis, and the
grade top's sign-off ECO gained a threshold trade on its input paths. The runs were made in the
working tree of commits 195f94e to 537ce12 on 2026-12-24. The banks' layouts and sign-off of
release-9 stand: their final DEFs are the same bit for bit.

Cause and mend
--------------

``cfg_ack`` and ``cfg_rdata`` took the synchronized ``cfg_clk`` reset as a synchronous clear, and it
also gated the load of ``cfg_rdata``. The synchronizer asserts at once, and its fall reaches the 33
flops by paths that are not timed against ``cfg_clk``. A ``cfg_rst_n`` falling just before the edge
that completes a read could then let ``cfg_ack`` rise while some bits of the word were cleared. The
compute return had the same fault under ``gpu_rst_n``, since ``cmp_rvalid``, ``cmp_rlanes``,
``cmp_rtag`` and the lane mask of ``cmp_rdata`` all took the synchronizer's output.

Now only ``cfg_ack`` and ``cmp_rvalid`` take the synchronized reset, so each is still low from the
first edge of a reset. ``cfg_rdata`` loads and clears on the registered reset, and the beat's lanes,
tag and data have no reset and follow the pass delay line. RTL simulation gives every flop the same
reset and cannot show the split, so ``make reset-paths`` now also traces each output port to its
register bits and fails a group of ports that a requester takes together when more than one bit
starts at a reset synchronizer's output.

===========================================  ======================  ======================
``make reset-paths``                         release-10 RTL          this RTL
===========================================  ======================  ======================
crossing registers, asynchronous             6, none                 6, none
``cfg_ack``, ``cfg_rdata``: bits on the      33 (FAIL)               1
synchronizer's output
``cmp_rvalid``, ``cmp_rlanes``,              535 (FAIL)              1
``cmp_rtag``, ``cmp_rdata``
===========================================  ======================  ======================

The top testbench's twelve runs passed at 909 and 800 ps, the sweep of 70 resets in
``+test=reset_cfg`` among them.

Grade flat timing
-----------------

Release-10's grade hierarchy missed by 4.7 ps of setup at SS in flat timing (``cmp_y[16]`` to
``u_compute_input.out_data[678]``) while the top met sign-off. Flat timing counts the port delays from
a mean clock arrival that includes the banks' registers, which lay about 8 ps later at SS. The path
was mostly hold padding: four LVT delay cells and buffers, 160 ps at SS, put there for hold at FF.
An SLVT delay cell slows less from FF to SS than its LVT twin (HB1xp67 1.75 against 1.85 times, in
the kit's tables), so the same hold at FF costs less setup at SS in SLVT.

The grade top's sign-off ECO (``flow/port_threshold.tcl``) now takes each render and compute input
under 15 ps of setup at SS, on sign-off's parasitics, to the SLVT twins of the LVT cells along its
worst path, one cell at a time, and undoes a swap that leaves the cell under 8 ps of hold. The twins
share footprint and pins, so no wire changes.

===================================  ======================
Sign-off ECO of the grade top        release-11
===================================  ======================
inputs under 15 ps at SS             373 before, 0 after
worst input setup (ECO's timing)     +5.1 to +15.0 ps
cells to SLVT                        408, none undone
repair before it                     79 cells added, 432 resized, 1,019 nets routed again
===================================  ======================

Sign-off then read +3.9 ps on ``cmp_wdata[59]`` to ``u_compute_input.spare_data[129]``, 11 ps under
the ECO's own figure for the inputs. The cause of that gap was not analysed. Flat timing read +5.3 ps
on the same path, and the compute port's late window is 35.3 ps at SS against the 30 ps that its
budget holds.

Layouts
-------

==============================  ====================  ====================
Flow figure                     release top, 909 ps   grade top, 800 ps
==============================  ====================  ====================
cells synthesized               23,661                23,683
first / repaired overflow       14 / 7                99 / 31
setup SS, hold FF (finish)      +33.3, +5.3 ps        +9.4, +7.0 ps
router markers                  0                     0
==============================  ====================  ====================

The release top's finish follows its port-window ECO, which added 1,059 delay cells (430 in
release-10), and the grade top's follows its sign-off ECO. Both routes end with one-track overflows, which detailed
routing clears with no marker left. The grade's first route has 99, against 16 in release-10.

=================  ==================================================================
Final DEF          SHA-256
=================  ==================================================================
``tlt_bank``       c75799bb6704957a275af4e3f06d66bb2b8e4b23e0c4d575d7e29a884588dae6
``tlt_top`` (1.0)  e2c2ee923e03be45f24a802729edba0659d7f835af77e0c067631d9f925bb086
``tlt_top_eco1``   cd0530b3b4eb856d9af366d8d0c90289fe245229e07a54fe4e3a89323a089f94
``tlt_bank_1250``  d6a638c4afaebdd6a8e06de1aa9a608e6dc0936925a3a7bc08a1bee8f10e05bc
``tlt_top_1250``   bf7f8a9a49423e24582fdfa6e6fd12df32a9756b7641d416d99f5ec82582b6e4
=================  ==================================================================

Sign-off
--------

Both tops ran ``signoff run signoff/LEVEL.toml -j 7 --record``, side by side, the release top with
the tree of commit e371f1e and the grade top, after its ECO, with that of commit e6af2d6. The banks were not run again:
their files are those of release-9, which passed with its record check in release-10.

========================  ==============================  ==============================
Figure                    release top, 909 ps             grade top, 800 ps
========================  ==============================  ==============================
verdict                   SIGNOFF PASS, 30 checks         SIGNOFF PASS, 29 checks
setup SS, hold FF         +33.3, +5.1 ps                  +3.9, +8.0 ps
power (banks included)    209.96 mW                       238.72 mW
========================  ==============================  ==============================

The verdict lines are in ``signoff_tlt_top_eco1.txt`` and ``signoff_tlt_top_1250.txt``, and the
figures in ``signoff.csv``. Power rests on the SRAM's typical-only view and is an estimate.

Release runs
------------

Each level then ran ``signoff run signoff/LEVEL.toml --release`` at commit 537ce12, which holds the
record above, the tops side by side at six processes and the banks at three. All four read SIGNOFF
PASS: the release top with 31 checks, the grade top with 30 and both banks with 29, their record
checks comparing every figure with the record. The verdict lines are in ``release_11_signoff.txt``.
CI (``make ci``) passed its 18 steps on a clean clone of commit e27c1cd with an empty HOME.

Own checks
----------

==========================================  ==========================  ==========================
Check                                       1.1 GHz                     1.25 GHz grade
==========================================  ==========================  ==========================
``make check-floorplan``                    pass, channels 11.8 um      pass, 53.8% routed,
                                                                        channels 11.7 um
``make checks`` (scan shift, reset, SLVT,   pass: SLVT bank 3.42%,      pass: SLVT bank 2.37%,
bump sources, reset paths)                  top 21.07%, hierarchy       top 8.86%, hierarchy
                                            6.57%                       3.57%
``make checks-selftest``                    every bad input failed      every bad input failed
``make flat-timing``                        pass: setup +34.6 ps,       pass: setup +5.3 ps,
                                            hold +2.1 ps, insertion     hold +3.3 ps, insertion
                                            508.2 ps, skew 43.9 ps,     492.6 ps, skew 49.7 ps,
                                            window 32.6 / 34.6 ps       window 41.7 / 35.3 ps
``make flat-timing-selftest``               every bad input failed      every bad input failed
``make worst-paths``, its self-test         pass                        pass
``make handoff``, ``handoff-selftest``      pass, 16 sessions read      pass, 16 sessions read
                                            back                        back
``make GRADE=1250 sram-paths``, its         --                          pass: read +136.3 ps,
self-test, fuller-bank floorplan check                                  inputs +49.8 ps at 10%;
                                                                        +105.8 and +49.8 ps at 24%
==========================================  ==========================  ==========================

The grade's window counts beyond the 30 ps that its budgets hold. The flat timing's figures are in
``release_11_flat_timing.txt`` and the worst paths of every level in ``release_11_worst_paths.txt``.
The SRAM figures rest on its typical-only view and are estimates.
