Runs
====

One row a run that reached a stage worth recording. Slack is at SS (setup) and at the worse of SS and
FF (hold), in ps, from the flow's own reports unless the row says sign-off. Figures that rest on the
SRAM's typical-only timing view are estimates. Records of the runs that decided something are in the
files named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 9 13 9 9 9 10 8 13 20

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - synthesis-1
     - 94edc07
     - synthesis
     - +45
     - 0
     - --
     - --
     - --
     - 21,720 cells a bank
     - ``synthesis_1.rst``
   * - bank-place-1
     - 6337adb
     - placement
     - +49.5
     - 0
     - ideal clock
     - 2
     - --
     - 24,871 cells, 51.0%
     - ``bank_place_1.rst``
   * - top-place-1
     - 6337adb
     - placement
     - -38.4
     - -67.2
     - ideal clock
     - 235,563
     - --
     - 53,194 cells, 66.7%
     - ``top_place_1.rst``
   * - bank-route-1
     - 570dba3
     - detailed route
     - +116.6
     - 0
     - -0.6
     - 0
     - 99 markers
     - --
     - ``bank_route_1.rst``
   * - bank-route-1b
     - 570dba3
     - sign-off, 3 ECO rounds
     - +124.0
     - 0
     - +1.1
     - 0
     - 0
     - 26,976 cells, 53.4%
     - ``bank_route_1.rst``
   * - top-route-1
     - 42a7843
     - GDS
     - +18.7
     - 0
     - +5.9
     - 29
     - 0 markers
     - 45,150 cells
     - ``top_route_1.rst``
   * - bank-route-2
     - 8c21761
     - sign-off after ECO
     - +111.9
     - 0
     - +1.3
     - 0
     - 0
     - 26,041 cells, 53.1%
     - ``bank_route_2.rst``
   * - top-route-2
     - 0ce520f
     - GDS
     - +25.4
     - 0
     - +5.5
     - 76
     - 0 markers
     - 42,281 cells, 66.3%
     - ``top_route_2.rst``
   * - bank-route-3
     - 2d547cf
     - sign-off after ECO
     - +104.6
     - 0
     - +0.7
     - 0
     - 0
     - 26,211 cells, 53.2%
     - ``bank_route_3.rst``
   * - top-route-3
     - 108f223
     - sign-off
     - +61.0
     - 0
     - +4.9
     - 49
     - 0
     - 45,647 cells
     - ``top_route_3.rst``
   * - release-1
     - cdb4694
     - clean rebuild, sign-off
     - +61.0
     - 0
     - +4.9
     - 49
     - 0
     - as top-route-3
     - ``release_1.rst``
   * - release-2
     - 7781b63
     - clean rebuild, sign-off, own checks
     - +61.0
     - 0
     - +4.9
     - 49
     - 0
     - as top-route-3
     - ``release_2.rst``
   * - top-route-4
     - 8e01815
     - sign-off, SIGNOFF PASS
     - +66.7
     - 0
     - +4.1
     - 25
     - 0
     - 46,384 cells
     - ``top_route_4.rst``
   * - bank-bench-1
     - eb1da11
     - sign-off, SIGNOFF PASS
     - +104.6
     - 0
     - +0.7
     - 0
     - 0
     - as bank-route-3
     - ``bank_bench_1.rst``
   * - release-3
     - 17c41b7
     - clean rebuild, bank sign-off
     - +104.6
     - 0
     - +0.7
     - 25
     - 0
     - as top-route-4 and bank-route-3
     - ``release_3.rst``
   * - top-route-5
     - 602fe49
     - sign-off, SIGNOFF PASS
     - +94.0
     - 0
     - +1.3
     - 39 first, 5 repaired
     - 0
     - 42,987 cells
     - ``top_route_5.rst``
   * - release-4
     - 602fe49
     - clean rebuild, sign-off of both levels, own checks, release runs, handoff
     - +94.0 top, +104.6 bank
     - 0
     - +1.3 top, +0.7 bank
     - 39 first, 5 repaired
     - 0
     - 42,987 and 26,211 cells
     - ``release_4.rst``
   * - release-5
     - b2dad81
     - clean rebuild with the port-window ECO on the routed 1.0 top, sign-off of the bank and the
       release top, own checks, release runs, handoff
     - +72.4 top, +104.6 bank
     - 0
     - +5.6 top, +0.7 bank
     - as release-4 (the ECO starts from its route)
     - 0
     - 44,051 and 26,211 cells
     - ``release_5.rst``
   * - release-6
     - acb0269
     - layouts rebuilt bit for bit, release runs of the bank and the release top, own checks,
       handoff
     - +72.4 top, +104.6 bank
     - 0
     - +5.6 top, +0.7 bank
     - as release-4
     - 0
     - 44,051 and 26,211 cells
     - ``release_6.rst``
   * - grade-bank-1
     - d9bf9dd
     - sign-off, SIGNOFF PASS (recorded at 2f314b9)
     - +49.5
     - 0
     - +2.2
     - 0
     - 0
     - 27,659 cells, 53.98%
     - ``grade_bank_1.rst``
   * - grade-top-1
     - before ef35769
     - after the tree
     - +10.8
     - 0
     - +1.2
     - 34 at placement
     - --
     - 48,128 cells
     - ``grade_top_1.rst``
   * - grade-top-2
     - ef35769
     - GDS; sign-off of slack, clocks
     - +12.2 sign-off
     - 0
     - +4.2 sign-off
     - 3 / 12
     - 0
     - 48,765 cells, 34.4% SLVT
     - ``grade_top_1.rst``
   * - grade-top-4
     - d9bf9dd
     - sign-off: clocks fail (slew 61.8 ps at 5 pins)
     - +9.1 sign-off
     - 0
     - +4.2 sign-off
     - 3 / 12
     - 0
     - 48,765 cells, 8.6% SLVT
     - ``grade_top_1.rst``
   * - grade-top-route A, B, C
     - d9bf9dd
     - global and detailed route
     - +1.8, -23.1, +0.3
     - 0
     - +3.5 to +4.9
     - 2/7, 0/1, 0/1
     - 0
     - --
     - ``grade_top_route.rst``
   * - grade-top-5
     - fe85a52
     - GDS; sign-off in release-7
     - +5.4
     - 0
     - +4.5
     - 6 / 3
     - 0
     - 49,025 cells, 6.2% SLVT
     - ``grade_top_1.rst``
   * - release-7
     - 4120905
     - make signoff of both grades: banks pass, grade top -2.5 ps, release top killed for memory
     - -2.5 grade top, +49.5 grade bank
     - -0.005 grade top
     - +4.6 grade top
     - 6 / 3 grade top
     - 0
     - 1.1 layouts bit for bit
     - ``release_7.rst``
   * - grade-top-6
     - aec23b4
     - clock slew ECO on grade-top-4's route; sign-off PASS, recorded
     - +8.8 sign-off
     - 0
     - +4.2 sign-off
     - 3 / 12
     - 0
     - 48,765 cells, 8.6% SLVT
     - ``grade_top_1.rst``
   * - release-8
     - aec23b4
     - clean layouts; release runs: both banks pass, both tops fail on the banks' reports read
       while the banks' runs held them
     - +8.8 grade top, +49.5 grade bank
     - 0
     - +4.2 grade top
     - 3 / 12 grade top
     - 0
     - every final DEF as recorded
     - ``release_8.rst``
   * - release-9
     - 4b95951, 92d8c05
     - register port and switch mends laid out at every level of both grades; sign-off with
       ``--record``: banks PASS, tops 27 checks passed and none failed while routing, levels and record still ran
     - +72.1 bank, +49.8 grade bank; tops passed slack
     - 0
     - +2.1 bank, +0.6 grade bank
     - 42 / 22 top, 13 / 89 grade top
     - 0
     - 23,654 and 23,714 top cells synthesized
     - ``release_9.rst``
   * - release-10
     - 9fc60d6, 16ace3d
     - ``cfg_ack`` reset mend; every level of both grades laid out again, the banks bit for bit as in
       release-9; the grade top's sign-off ECO; SIGNOFF PASS at every level, the tops with
       ``--record``; release runs of every level SIGNOFF PASS; the grade's flat timing misses at
       SS (-4.7 ps)
     - +60.5 top, +3.2 grade top (sign-off)
     - 0
     - +5.2 top, +8.1 grade top (sign-off)
     - 23 / 13 top, 16 / 6 grade top
     - 0
     - 23,698 and 23,716 top cells synthesized
     - ``release_10.rst``
   * - release-11
     - e371f1e, e6af2d6
     - port output groups kept whole under a falling reset; both tops laid out again, the grade top's
       sign-off ECO with the input threshold trade; both tops SIGNOFF PASS with ``--record``; flat
       timing of both grades passes
     - +33.3 top, +3.9 grade top (sign-off)
     - 0
     - +5.1 top, +8.0 grade top (sign-off)
     - 14 / 7 top, 99 / 31 grade top
     - 0
     - 23,661 and 23,683 top cells synthesized
     - ``release_11.rst``

Sign-off records
----------------

``signoff.csv`` is written by ``signoff run signoff/LEVEL.toml --record`` and holds the figures of
each level's last recorded run; ``signoff_tlt_bank.txt`` and ``signoff_tlt_bank_1250.txt``
(release-9), ``signoff_tlt_top_eco1.txt`` and ``signoff_tlt_top_1250.txt`` (release-11) and
``signoff_tlt_top.txt`` (release 1.0) are the verdict lines of those runs. ``release_6_signoff.txt``
holds the verdict lines of release 1.1's release runs, which compared against that record,
``release_8_signoff.txt`` those of release-8's, ``release_10_signoff.txt`` those of release-10's and
``release_11_signoff.txt`` those of release-11's.

Pictures
--------

``tlt_top_routed.png`` and ``tlt_top_eco1_routed.png`` (release-11) and ``tlt_bank_routed.png``
(release-9, whose layout release-10 rebuilt bit for bit) are the
pictures of ``make top-pictures``, ``make
eco1-pictures`` and ``make bank-pictures``, scaled down with ImageMagick's ``convert -resize 900x
-colors 64``. Power straps are left out; the north row of banks is mirrored, so its pins face the
spine. ``tlt_top_eco1_cells.png`` (release-11, ``make eco1-pictures``, scaled to 1800 pixels) is the
spine of the release top with the port-window ECO's delay cells in red.

``tlt_top_1250_routed.png`` (release-11, after the sign-off ECO) and ``tlt_bank_1250_routed.png``
(release-9) are
the same pictures of the 1.25 GHz grade (``make GRADE=1250 top-pictures bank-pictures``), scaled
alike.

``tlt_top_ir_vdd_route4.png`` and ``tlt_top_ir_vdd_route5.png`` are maps of the top's static VDD drop
in sign-off's runs of top-route-4 (banks at 31.05 mW) and top-route-5 (banks at 36.27 mW), drawn by
``scripts/ir_map.py`` from sign-off's voltage file, blue for no drop and red at 2%. Each bank is
drawn in the one figure that sign-off gives it.
