Release-6: the release runs of release 1.1, at commit acb0269
==============================================================

Release-5 signed off release 1.1 in one clean run (``make signoff``) and passed the bank's release
run, but the top's release run had not ended when its machine was stopped, and the build went with
the machine. Release-6 rebuilds the layouts from a clean clone of the project, with an empty
``build/`` and an empty HOME and the locked limits copied beside it, and runs the release runs of
both levels, the project's own checks and the hand-off on them, on 2026-12-22 between 19:37 and
22:15.

Commits
-------

The clone was first of commit b2dad81, the commit that release-5's ``make signoff`` ran. Its
``runs/signoff.csv`` still held release-4's figures, since release-5 wrote its record in its own
clone and committed it later (59287bc): the bank's release run there read 28 checks passing and
failed the record check alone, on power (24.27 mW against the recorded 36.27, which counted each
SRAM twice). The top's release run there was stopped after 15 minutes, since it would compare
against the same record, in which ``tlt_top_eco1`` has no row.

The clone was then moved to commit acb0269, which holds release-5's record. Between b2dad81 and
acb0269 only the records (``runs/``), the documents and the CI script changed; the RTL, the
constraints, the layout scripts, the tools' scripts and the sign-off configurations are the same
files, so make found nothing to redo and every layout stayed as built. The layouts were built while
the clone stood at b2dad81, from those same files; every run after them is of acb0269, which is
therefore release 1.1.

==========================================  ====================================================
Step                                        Result
==========================================  ====================================================
layout, 19:37 to 20:07                      bank final DEF 3461def7..., 1.0 top 25c16e04...,
                                            release top e5cccc2b...: each as in release-5 and,
                                            for the first two, release-4, bit for bit
bank release run                            SIGNOFF PASS, 29 checks, lock and record (14 of 14
                                            figures) among them; mutants 26 of 30, control
                                            20 of 20
release top's release run                   SIGNOFF PASS, 31 checks, frozen, levels, lock and
                                            record (24 of 24 figures) among them; mutants 27 of
                                            30, control 19 of 20
``make check-floorplan``                    pass
``make checks``                             pass: scan shift through all 64 bank chains and the
                                            top's 9, the four-state reset check, the SLVT
                                            share, the bump sources
``make checks-selftest``                    every check failed on its bad input
``make flat-timing-selftest``               every bad input failed, the port window case too
``make -j3 flat-timing``                    FLAT tlt_top PASS, every figure as in release-5
``make worst-paths``                        every report read; the same paths and slacks as
                                            release-5
``make -j4 handoff``                        27 files, read-back PASS in 16 sessions
``make handoff-selftest``                   each of the eight damaged views failed
``.ci/run``, clean clone, empty HOME        12 passed, 0 failed, in 955 s (16 minutes)
==========================================  ====================================================

The layout is the layout part of ``make signoff``: the bank, sign-off's timing run on it that the
bank's ECO reads, the ECO and the views, the 1.0 top and the port-window ECO on it. The release runs
are ``signoff run signoff/tlt_bank.toml --release -j 6`` and ``signoff run
signoff/tlt_top_eco1.toml --release -j 8``, side by side from 20:23; the bank's ended at 20:42 and
the top's at 22:04.

The own checks that read sign-off's netlists and parasitics (flat timing, the worst paths and the
hand-off) were pointed at the release runs' folders (``FLAT_BANK_NETLIST``,
``FLAT_BANK_PARASITICS``, ``FLAT_TOP_CONFIG``, ``PATHS_CONFIGS``, ``HANDOFF_CONFIG_tlt_bank`` and
``HANDOFF_CONFIG_tlt_top``), since no other sign-off run was made. The first ``make
flat-timing-selftest`` stopped at once for want of the default folder (``build/signoff/tlt_bank``),
and passed when pointed at the release run's.

The hand-off's files are those of release-5 byte for byte (abstracts, netlists, timing views and
constraints), except the two GDS files and the two parasitics files, which carry the date they were
written; they were not compared further.

Figures
-------

The release runs compare every recorded figure with release-5's record and passed, so the figures
of release-5 (``release_5.rst``) stand for release 1.1: bank setup +104.6 ps at SS and hold +0.7 ps
at FF, release top setup +72.4 and hold +5.6, power 24.27 mW a bank and 214.87 mW at the top (both
estimates, on the SRAM's typical-only view). Flat timing gave, as in release-5, setup +65.8 ps at SS
and hold +2.2 ps at FF, and the port window, early and late, in ps:

======================  ===============  ===============  ===============
Window early / late     SS               TT               FF
======================  ===============  ===============  ===============
render                  78.8 / 97.8      54.4 / 138.0     39.2 / 100.3
compute                 73.9 / 65.8      54.3 / 74.0      37.7 / 53.8
register (``cfg_clk``)  68.9 / 88.2      45.1 / 59.6      28.8 / 42.2
======================  ===============  ===============  ===============

Verdict lines of both release runs are in ``release_6_signoff.txt``.

What was not run or stayed open
-------------------------------

* No ``--record`` run was made; the release runs compared against release-5's record.
* The bank's survivor 23 read as a survivor again (26 of 30, the same draw), on a faster machine
  than release-5's: sign-off's equivalence proof of it ended again with an empty log under its
  limit of 14 CPU seconds. Sign-off's help gives an undecided proof about a minute and says that
  the configuration's ``patience`` multiplies every tool's time-out. A mutants run of the bank
  (``--only mutants``, in its own folder) with a configuration that added ``patience = 4`` to the
  bank's, and was not kept, drew the same 30 mutants, ran the same proofs under the same limits
  (14 CPU seconds for the six second proofs, 20 for the 51 first ones) and read 26 of 30 again.
  Survivor 23 therefore has neither a test nor sign-off's proof; it stays a listed miss, with the
  argument of ``release_5.rst``.
* The top's global route overflow of release 1.0 stays open (``signoff/pending``).
