Release-7: the first release run of both grades, commit 4120905
===============================================================

``make signoff`` with ``SIGNOFF_RECORD=1`` and ``SIGNOFF_JOBS=4`` in a clean clone of commit 4120905,
with an empty ``build/`` and an empty HOME and the locked limits copied beside it, on 2026-12-23 from
02:44. Both grades were built side by side: each bank, its sign-off timing run for the ECO, the ECO
and the views, then the bank's sign-off beside the top's layout, the top's sign-off as soon as the
top was laid out, and the flat timing once both runs had their parasitics.

Two earlier starts of commits a871c68 and fe85a52 stopped in their first minute: both grades copied
the platform into one folder at once, and then both wrote one stamp file. ``make signoff`` now makes
the platform copy first, and each stamp writer takes a file of its own.

Layouts
-------

Every layout was rebuilt from synthesis in 28 minutes. The 1.1 GHz levels came out bit for bit as
release-6 recorded them, and the grade's as its development runs:

=================  ==================================================================
Final DEF          SHA-256
=================  ==================================================================
``tlt_bank``       3461def720553b13636955cc4de991e3099c016556bd9e580d6723d46500428a
``tlt_top`` (1.0)  25c16e04a71d34bc88e8f2b61c8a8a9fb32b99bec0018a751c03b9a241689640
``tlt_top_eco1``   e5cccc2bea3d42b5cbde5e36215c0d20bb30c1e99c05780631201379c097faaf
``tlt_bank_1250``  a3ebb739ab3532ce3fcaec5024191f2b6dce069d6ff89e12c216279ed0312699 (grade-bank-1)
``tlt_top_1250``   b6a19d44c3c71237c8e547b92dc778b220ed73a3c231ae70d0d871c056717de4 (grade-top-5)
=================  ==================================================================

Sign-off
--------

=================================  ==============================================================
Run                                Verdict (lines in ``release_7_signoff.txt``)
=================================  ==============================================================
``tlt_bank``                       SIGNOFF PASS, 28 checks (figures written to the record)
``tlt_bank_1250``                  SIGNOFF PASS, 28 checks, figures as grade-bank-1's record
``tlt_top_eco1``                   killed for memory, see below
``tlt_top_1250`` (grade-top-5)     slack fails, -2.5 ps setup at SS (see below); 22 checks
                                   pass, clocks and routing among them; still running at the
                                   session's end
=================================  ==============================================================

The grade's top misses setup at SS by 2.5 ps on the compute inputs. Its other corners pass (TT
+89.4 ps, FF +130.4 ps setup; hold +22.2, +12.7 and +4.6 ps at SS, TT and FF). Flat timing of the
grade's hierarchy fails the same way in the functional mode at SS, -5.6 ps on ``cmp_wdata[511]`` to
``u_compute_input.out_data[581]``, which leaves the compute window 24.4 ps on its late side against
30 ps. Every other session passes: TT and FF, and shift at SS and FF.

::

   FLAT setup func SS -0.0056 ns
   FLAT window func SS cmp gpu_clk early 0.0994 late 0.0244 ns, 0.0300 ns of each built into the port delays
   FLAT miss func SS: window cmp late 0.0244 ns under 0.030

grade-top-4 read +9.1 ps on the same paths at sign-off and +8.6 ps flat. grade-top-5 differs only in
the clock gate copies, which were split to a 20 um span to mend grade-top-4's five clock pins at
61.8 ps of slew. That gave 105 more copies and another tree, repair and route, and the compute
inputs came out 11.6 ps worse. Their paths are held by the padding for the hold side of the window:
on ``cmp_wdata[511]`` 95 ps of the 258 ps from the pin are delay cells and buffers that hold repair
put in, so setup and hold meet with little to spare, and a new tree moves them either way. The grade's
settings go back to grade-top-4's grouping, whose five pins stay open (``signoff/pending``), until
a mend of those pins alone on the routed top is written. With those settings the top's layout
came out as grade-top-4 bit for bit (final DEF 3d5c4cd7...).

Own checks
----------

==========================================  ==========================  ==========================
Check                                       1.1 GHz                     1.25 GHz grade
==========================================  ==========================  ==========================
``make check-floorplan``                    pass                        pass
``make checks``: scan shift, reset, SLVT,   pass                        pass
bump sources
``make checks-selftest``                    every bad input failed      every bad input failed
``make flat-timing-selftest``               every bad input failed      every bad input failed
``make -j2 flat-timing``                    stopped for memory          FAIL at func SS (above);
                                                                        TT, FF and shift pass
``make worst-paths``                        failed: no release top run  not reached
``check-floorplan-full-bank``,              --                          not reached
``sram-paths`` and its self-test
==========================================  ==========================  ==========================

The grade's flat timing at FF gives the window's early side 45.4 ps on the compute port and 46.0 ps
on the render port, 30 ps of each held in the port delays. The run was stopped when the session
ended, before the grade's worst paths, the fuller-bank check and the SRAM paths; all three passed on
grade-bank-1 and grade-top-4 (``grade_bank_1.rst``, ``grade_worst_paths.txt``).

What failed or went unchecked
-----------------------------

* The release top's sign-off (``tlt_top_eco1``) was killed by the kernel for memory about 20 minutes in,
  after its frozen, bench, coverage, gatesim and placement checks had passed. Its process held 16 GB
  while the grade's top sign-off, both banks' sign-offs and four flat timing sessions of about
  4.5 GB each ran beside it, on a machine of 47 GB without swap. Release 1.1's own checks that read
  that run (its flat timing, which was then stopped to keep the grade's top alive, and its worst
  paths) failed with it. The layout is release-6's bit for bit, whose release run passed. Commit
  8bbdea8 starts each top's sign-off only after its bank's and runs the flat timing one grade at a
  time after both tops.
* No ``signoff run --release`` of the grade was made, and ``tlt_top_1250`` has no committed record.
