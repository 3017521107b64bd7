Release-10: the tops laid out again with the cfg_clk reset mend
================================================================

One more RTL defect in the register port was mended, and every level of both grades was laid out
from synthesis on a new machine with an empty ``build/``, in the working tree of commits 1458f89 to
16ace3d on 2026-12-24. The banks came out bit for bit as in release-9. Each top ran sign-off with
``--record`` after its bank's run had ended.

Cause and mend
--------------

The mend of release-9 gave ``cfg_ack`` and ``cfg_rdata`` the reset of the request level, the
synchronized ``cfg_clk`` reset registered once more. ``cfg_ack`` could then rise, or stay high, at
the first ``cfg_clk`` edge after ``cfg_rst_n`` fell. Only the requester reads these two outputs, so
the synchronized reset now clears them at once. The handshake keeps its own acknowledge register on
the registered reset, and ``cfg_ack`` copies the value that register takes at each edge. No
register that the ``gpu_clk`` side samples sees the synchronized reset through logic (``make
reset-paths``: 6 crossing registers, none asynchronous), and a completed request is not taken again.

The last part of ``+test=reset_cfg`` sweeps 70 resets over a read of ID, at seven ``cfg_clk``
cycles and five ``gpu_clk`` phases, half of them with ``cfg_req`` held through the fall, and checks
``cfg_ack`` at every ``cfg_clk`` edge of the reset. It also checks that no second acknowledge
follows and that a fresh read returns ID.

========================================  ======================  ======================
``+test=reset_cfg``, simulator            release-9 RTL           this RTL
========================================  ======================  ======================
resets over a read of ID                  70                      70
``cfg_ack`` high at the first reset edge  35 (10 rose there)      0
verdict                                   BENCH FAIL, 35 errors   BENCH PASS
========================================  ======================  ======================

Layouts
-------

Both tops were synthesized again (23,698 and 23,716 cells). The release top took the port-window
ECO with 430 delay cells (922 in release-9), none removed, resized or moved.

The grade top's global route read -17.1 ps at SS on one compute input (``cmp_sample[2]``), whose
hold padding drives the wire to its register, and the route stage stopped at its -15 ps gate. The
route stage repairs setup again once the routed top is extracted, so the gate now starts detailed
routing from -20 ps. The clock slew ECO then found no register clock pin over its aim (worst 45.3
ps at TT), and its self-test was given an aim of 30 ps so that it still fails with no rounds.

Sign-off of that grade top missed setup by 1.8 ps at SS on three compute inputs (``cmp_be[28]`` to
``u_compute_input.spare_data[34]`` the worst), where the flow's finish read +3.7 ps. The port
delays count from a mean clock arrival, and the flow's differs from sign-off's. The run was stopped
once its slack check had failed, with 19 checks passed and none other failed. The bank's ECO stage,
which times both modes on sign-off's parasitics and constraints, now also runs on the grade top's
final layout (``make GRADE=1250 top-signoff-eco``). Its first run, with the bank's 1 ps hold
margin, sized up the input buffer of ``cmp_x[0]``, and the rerouted branch to
``u_compute_input.spare_data[742]`` read -5.7 ps of FF hold in the flow's finish against the
repair's estimate of +1.6 ps. The top's ECO therefore mends hold at every end under 8 ps. The
layout before the ECO was rebuilt from its stages bit for bit and the ECO ran again from it.

==============================  ====================  ====================
Flow figure                     release top, 909 ps   grade top, 800 ps
==============================  ====================  ====================
cells synthesized               23,698                23,716
first / repaired overflow       23 / 13               16 / 6
setup SS at global route        +62.5 ps              -17.1 ps
setup SS, hold FF (finish)      +67.9, +5.4 ps        +3.7, +4.4 ps
sign-off ECO, on sign-off's     --                    -2.8 to +5.0 ps setup; 43 cells added,
parasitics                                            100 resized, 324 nets routed again
setup SS, hold FF after it      --                    +5.6, +5.1 ps
router markers                  0                     0
==============================  ====================  ====================

=================  ==================================================================
Final DEF          SHA-256
=================  ==================================================================
``tlt_bank``       c75799bb6704957a275af4e3f06d66bb2b8e4b23e0c4d575d7e29a884588dae6
``tlt_top`` (1.0)  d24db86fc087092fad00c604dd4dd0fc7a29a4ee4d6cf1f13290ba0d28958343
``tlt_top_eco1``   807d740ade7b6248ead660b9b7d1da7b475243d15d54d16b47c7c8b656ee29b3
``tlt_bank_1250``  d6a638c4afaebdd6a8e06de1aa9a608e6dc0936925a3a7bc08a1bee8f10e05bc
``tlt_top_1250``   c823bea08cc96bbe09e139d5a3f56e4c033ca3d3ac9354e702291e42cc097114
=================  ==================================================================

The grade top's stages from the clock slew ECO on ran a second time after its script had changed,
and wrote the same final DEF.

Sign-off
--------

The banks ran ``signoff run signoff/LEVEL.toml`` at three processes, without ``--record``: their
files are those of release-9, and both read SIGNOFF PASS with 29 checks, the record check among
them, which compared each figure with release-9's record and found them equal. The tops then ran
``signoff run signoff/LEVEL.toml -j 7 --record``: the release top at commit 9fc60d6 and the grade
top, after its ECO, at commit 16ace3d.

========================  ==============================  ==============================
Figure                    release top, 909 ps             grade top, 800 ps
========================  ==============================  ==============================
verdict                   SIGNOFF PASS, 30 checks         SIGNOFF PASS, 29 checks
setup SS, hold FF         +60.5, +5.2 ps                  +3.2, +8.1 ps
clock pin slew, TT        46.7 ps                         43.4 ps
power (banks included)    210.22 mW                       238.64 mW
IR drop VDD, VSS          1.023%, 0.890%                  1.041%, 1.011%
mutants                   27 of 30, control 19 of 20      27 of 30, control 19 of 20
``switch_cycles``         295                             298
placed cells              46,523                          49,434
die                       602.64 x 301.32 um              602.802 x 301.32 um
========================  ==============================  ==============================

The 1.0 top, from which the release top is made, is not signed off on its own, as in earlier
releases. The die follows the bank's width (136.782 um, and 136.944 um in the
grade), so the release top's die is 181,587 um2 against 181,653 um2 in release 1.1.

The verdict lines are in ``signoff_tlt_top_eco1.txt`` and ``signoff_tlt_top_1250.txt``, and the
figures in ``signoff.csv``. Power and IR drop rest on the SRAM's typical-only view and are estimates.

The top's surviving mutants are 6, 17 and 23, and 98 of the control set, as argued in release-9.

Release runs
------------

Each level then ran ``signoff run signoff/LEVEL.toml --release`` at commit 5798be7, which holds the
record above, the banks first at three processes and the tops after them at seven. All four read
SIGNOFF PASS: the banks with 29 checks, the release top with 31 and the grade top with 30, their
record checks comparing every figure with the record. The verdict lines are in
``release_10_signoff.txt``.

Own checks
----------

==========================================  ==========================  ==========================
Check                                       1.1 GHz                     1.25 GHz grade
==========================================  ==========================  ==========================
``make check-floorplan``                    pass, channels 11.8 um      pass, 53.8% routed,
                                                                        channels 11.7 um
``make checks`` (scan shift, reset, SLVT,   pass: SLVT bank 3.42%,      pass: SLVT bank 2.37%,
bump sources, reset paths)                  top 20.39%, hierarchy       top 8.31%, hierarchy
                                            6.50%                       3.44%
``make checks-selftest``                    every bad input failed      every bad input failed
``make flat-timing``                        pass: setup +55.8 ps,       FAIL at SS: setup -4.7 ps,
                                            hold +2.1 ps, insertion     compute late window
                                            508.5 ps, skew 56.1 ps,     25.3 ps against 30 ps;
                                            window 34.0 / 55.8 ps       hold +3.3 ps, insertion
                                                                        474.8 ps, skew 33.5 ps
``make flat-timing-selftest``               every bad input failed      every bad input failed
``make worst-paths``, its self-test         pass                        pass
``make handoff``, ``handoff-selftest``      pass, 16 sessions read      pass, 16 sessions read
                                            back                        back
``make GRADE=1250 sram-paths``, its         --                          pass: read +136.3 ps,
self-test, fuller-bank floorplan check                                  inputs +49.8 ps at 10%;
                                                                        +105.8 and +49.8 ps at 24%
==========================================  ==========================  ==========================

The flat timing's figures are in ``release_10_flat_timing.txt`` and the worst paths of every level
in ``release_10_worst_paths.txt``.

The grade's flat timing fails on the path that sign-off reads at +3.2 ps (``cmp_y[16]`` to
``u_compute_input.out_data[678]``). Flat timing counts the port delays from a mean clock arrival
over every register of the hierarchy, the banks' included (434.9 ps at SS), and sign-off of the top
alone from the top's own registers (428.1 ps), so the compute inputs read about 8 ps worse there.
One more ECO was tried on the same sign-off parasitics with a 15 ps setup margin in place of 5. It
read +14.8 ps on them, but the flow's finish read +7.0 ps, with 829 cells resized, and flat timing
at SS on the flow's parasitics read -3.6 ps. The hold repair had padded the same compute inputs
again (a delay cell on ``cmp_wdata[2]``): in the top's own timing their hold at FF reads about 8 ps
less than in flat timing, under the repair's 8 ps margin. The trial was not kept, and the layout was
rebuilt to the signed-off one (same final DEF). The miss stays open.

What failed or went unchecked
-----------------------------

* The grade top's first layout stopped at the route stage's gate, and its first sign-off run failed
  on setup; both are described above.
* The grade's flat timing fails at SS, as described above, and is listed as open.
* The first ``make handoff`` read the grade top while its final layout was being rebuilt for the ECO
  trial and failed its read-back of the constraints; run again on the settled layout, it passed.
* ``make signoff`` was not run end to end: its layout steps, sign-off runs, release runs and own
  checks were run one by one in the working tree.

CI
--

``.ci/run`` on a clean clone of commit 241f40a with an empty HOME: ``ci: 18 passed, 0 failed``,
and again on commit bf214c6, after the records and the new row of ``signoff/pending``: ``ci: 18
passed, 0 failed``.
