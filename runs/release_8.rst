Release-8: the release runs of both grades, commit aec23b4
==========================================================

Release-8 rebuilt every layout in a clean clone of commit 7522817, with an empty ``build/`` and an
empty HOME and the locked limits copied beside it, on 2026-12-23 from 05:53, by the layout steps of
``make signoff``: for each grade the bank to GDS, sign-off's timing run that the bank's ECO reads,
the ECO and the views, then the top (and for 1.1 GHz the 1.0 top and its port-window ECO). The clone
was then moved to commit aec23b4, which adds only the grade top's record (``runs/``), and the
release runs and the own checks ran there. ``make signoff`` itself was not run end to end at this
commit.

Layouts
-------

The layouts took 37 minutes beside the grade top's recording run. Every final DEF came out as
expected: the 1.1 GHz levels bit for bit as release-6 recorded them, the grade's as grade-bank-1 and
grade-top-6 (the recorded layout).

=================  ==================================================================
Final DEF          SHA-256
=================  ==================================================================
``tlt_bank``       3461def720553b13636955cc4de991e3099c016556bd9e580d6723d46500428a
``tlt_top`` (1.0)  25c16e04a71d34bc88e8f2b61c8a8a9fb32b99bec0018a751c03b9a241689640
``tlt_top_eco1``   e5cccc2bea3d42b5cbde5e36215c0d20bb30c1e99c05780631201379c097faaf
``tlt_bank_1250``  a3ebb739ab3532ce3fcaec5024191f2b6dce069d6ff89e12c216279ed0312699 (grade-bank-1)
``tlt_top_1250``   74ce6f5ea8c25cad66e0294b63a82f67a27e8a8a04dc78617fc174e68d5a3fda (grade-top-6)
=================  ==================================================================

Release runs
------------

================================  ===============================================================
Run                               Verdict (lines in ``release_8_signoff.txt``)
================================  ===============================================================
``tlt_bank`` --release            SIGNOFF PASS, 29 checks, lock and record among them
``tlt_bank_1250`` --release       SIGNOFF PASS, 29 checks, lock and record among them
``tlt_top_eco1`` --release        SIGNOFF FAIL: 29 checks pass, levels and record fail, since the
                                  bank's report was missing when the run read it (below)
``tlt_top_1250`` --release        stopped after 24 checks had passed, clocks and slack among them;
                                  power and ir stopped with an error, since the bank's report was
                                  missing when they read it (below)
================================  ===============================================================

The two top runs were started first and the banks' runs ten minutes later, so that they would end
together. A run empties its folder when it starts, and a top's power, IR and levels checks read its
bank's ``report.json`` from that folder: ``tlt_top_1250``'s power and IR checks found no report
(``macro.report: there is no file build/signoff/tlt_bank_1250/report.json``), and ``tlt_top_eco1``'s
levels check found no run of the bank, while its power counted the top without its banks (20.71 mW
against the recorded 214.87). Memory made it worse: with both tops and both banks running, 3 GB
were left free, so the 1.1 GHz bank's run was stopped at 08:00 and started again at 09:08, and its
folder stood empty while the release top read it. ``make signoff`` starts each top's sign-off only
after its bank's has ended, and these runs had to keep that order too. Both top runs were started
again once both banks had passed, but they needed about two hours, more than was left before the
session had to end, and they were stopped. Every other check of both top runs passed as in their
recorded runs: the grade top's with the same setup (+8.8 ps at SS) and hold (+4.2 ps at FF), and its
clock slew at TT 55.2 ps.

The grade top's recorded run (grade-top-6, ``signoff run signoff/tlt_top_1250.toml --record`` on the
same layout in the working tree at 7522817, ``grade_top_1.rst``) passed all 29 checks.

Own checks
----------

==========================================  ==========================  ==========================
Check                                       1.1 GHz                     1.25 GHz grade
==========================================  ==========================  ==========================
``make check-floorplan``                    pass                        pass
``make checks``: scan shift, reset, SLVT,   pass                        pass: SLVT bank 2.81%,
bump sources                                                            top 8.60%, hierarchy 3.86%
``make checks-selftest``                    every bad input failed      every bad input failed,
                                                                        the clock slew stage's too
``make flat-timing``                        not run                     PASS, on the recorded run
                                                                        (below)
``make worst-paths``                        not run                     on the recorded run
                                                                        (``grade_worst_paths.txt``)
``make handoff``                            not run                     not run
==========================================  ==========================  ==========================

The grade's flat timing and worst paths ran in the working tree of commit aec23b4 on the sign-off
runs of grade-bank-1 and grade-top-6 (``grade_flat_timing.txt``): setup +7.1 ps at SS, hold +3.3 ps
at FF, insertion 492.6 ps and skew 50.6 ps at SS, reference latency 443.7, 355.7 and 309.4 ps at SS,
TT and FF, and the window at least 41.6 ps early (compute, FF) and 37.1 ps late (compute, SS), 30 ps
of each held in the port delays. The 1.1 GHz flat timing, worst paths and handoff need the release
top's sign-off run, which did not end; release-6's stand for those layouts, which are bit for bit
the same.

Before and after
----------------

================================  =========================  =========================
Figure                            release 1.1, 909 ps        1.25 GHz grade, 800 ps
================================  =========================  =========================
bank setup SS / hold FF           +104.6 / +0.7 ps           +49.5 / +2.2 ps
top setup SS / hold FF            +72.4 / +5.6 ps            +8.8 / +4.2 ps
flat setup SS / hold FF           +65.8 / +2.2 ps            +7.1 / +3.3 ps
window early / late (worst)       37.7 / 53.8 ps             41.6 / 37.1 ps
insertion / skew, SS              494.0 / 34.2 ps            492.6 / 50.6 ps
reference latency SS, TT, FF      451.8, 363.9, 317.7 ps     443.7, 355.7, 309.4 ps
cells, bank / top (synthesized)   21,716 / 23,702            21,348 / 23,657
SLVT bank / top / hierarchy       2.3 / 24.2 / 6.1%          2.8 / 8.6 / 3.9%
bank utilization, routed          53.2%                      53.7%
power bank / top (estimate)       24.27 / 214.87 mW          28.05 / 248.83 mW
IR drop bank / top                0.434 / 0.905%             0.331 / 1.080%
================================  =========================  =========================

What failed or went unchecked
-----------------------------

* Neither top's release run passed: both read their bank's report while the bank's own run held
  the folder (above). Their reruns were stopped for the session's end. Release 1.2 is therefore not
  released; the banks' release runs passed at aec23b4, the grade top passed sign-off in its
  recorded run of the same layout, and the 1.1 GHz release top stands on release-6.
* ``make signoff`` was not run end to end at aec23b4, and ``make handoff`` was not run on the grade's
  recorded layout; the grade's handoff was read back on grade-top-4 only.
* The 1.1 GHz flat timing and worst paths were not run at this commit.

CI
--

``.ci/run`` on a clean clone of commit aec23b4 with an empty HOME: ``ci: 18 passed, 0 failed`` in
11 minutes 18 seconds. Commits after it change only records and documents.
