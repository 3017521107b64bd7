grade-top-1 to grade-top-4: the top of the 1.25 GHz grade
=========================================================

Commits ef35769 to d9bf9dd (grade-top-1 ran on their files before the first of them, without the
port buffers kept), ``make GRADE=1250 layout-top-backend`` at six threads, with the views of
grade-bank-1. The plan's account of the gap (release 1.1's top at +72.4 ps with the ECO's delay
cells, so about -37 ps at 800 ps) named five levers: port registers clocked at the reference, drive
cells as port buffers, hold padding at the short bit's register, port registers beside their pins
and synthesis at 800 ps, with SLVT last.

grade-top-1: first layout
-------------------------

Synthesis at 800 ps missed its estimate by 2 ps, on the compute input's ready logic, and gave 23,666
cells with 5,846 registers. The ports took a drive cell (``BUFx2``) in place of the delay cell of 1.1.
Placement read -39.2 ps (TNS -223.3 ps) with ideal clocks. Its worst paths were the ready logic
behind ``u_compute_input.out_data`` (16 stages, -39.2 ps) and the bank scan outputs through the spine
(-38.9 ps). The layout's constraints gave the scan ports 100 ps outside, which no longer left room
for 712 ps of spine at 800 ps; the grade's layout gives them none, and sign-off's shift mode keeps
its 4 ns.

After the tree and its repairs the top read +10.8 ps at SS and +1.2 ps of hold at FF. The table
gives every render and compute port path at that point (1,680 ports), timed at SS for setup and FF
for hold, with the mean clock arrival of each port register at SS. The reference, the mean arrival
of the top's registers, was 429.0 ps.

=================  =====  ===============  ============  ===========================
Ports              Count  Setup worst/10%  Hold worst    Register clock arrival (ps)
=================  =====  ===============  ============  ===========================
render inputs      302    +36.0 / +68.7    +6.2          414.3 to 440.1
compute inputs     841    +10.8 / +37.7    +4.7          413.3 to 442.5
render output      1      +133.1           +90.7         432.0
compute outputs    536    +39.3 / +70.7    +27.3         419.1 to 440.3
=================  =====  ===============  ============  ===========================

The port registers sit at the reference within 16 ps on either side, so no clock tap was moved. The
worst compute input's register is clocked 11 ps after the reference on average, yet its path shows
59 ps between launch and capture. That is the derate on the deep tree: the input delay counts from
the reference pin's late arrival (469.7 ps) and the register captures at its early one (410.5 ps),
and the two share no clock path for a credit. The same spread holds the hold side of the window, so
moving the registers' taps trades setup for hold padding one for one.

::

   469.7  469.7   clock network delay (propagated)
   430.0  899.7 ^ input external delay
   151.9 1073.6 ^ input21322/Y (HB1xp67_ASAP7_75t_L)
    52.5 1126.0 ^ _27506_/Y (AO32x1_ASAP7_75t_L)
    24.1 1150.1 ^ hold31630/Y (HB1xp67_ASAP7_75t_L)
   410.5 1210.5   clock network delay (propagated)
                   10.8   slack (MET)

The port buffer had been a drive cell at placement. Hold repair had turned it into the kit's
one-x delay cell, 152 ps with a long wire behind it, and padded the register as well.

grade-top-2: port buffers kept out of hold repair
-------------------------------------------------

The render and compute port buffers are held while hold repair runs, at the tree and at routing, so
the padding goes in at the registers of the short bits. Placement read -68.9 ps, the tree +3.6 ps,
and the routed top +13.8 ps at SS and +4.8 ps of hold at FF with no router marker. A sign-off run of
slack, electrical and clocks read +12.2 ps and +4.2 ps. The worst paths are compute inputs whose
padding for the hold side of the window now fills most of their time: of 800 ps, 430 ps are outside,
27 ps uncertainty, about 60 ps the derate between reference and register, and the rest goes to the
port buffer, the padding for the 30 ps early window and the register's setup.

The repairs had left 34.4% of the top's own cells SLVT, against 32%: 9,021 of them rebuffers, and
most on paths with time to spare.

grade-top-3 and grade-top-4: SLVT last
--------------------------------------

A threshold stage on the routed and extracted top takes each SLVT cell with 50 ps of setup back to
its LVT twin, which has the same footprint and pins, and keeps the swap only if the cell keeps 35 ps.
The finish applies the list, so no wire changes. grade-top-3 ran it on a top that make had rebuilt
against the bank's views from before the bank's ECO; its figures are not used. grade-top-4 is
grade-top-2's layout with the stage:

==============================  ====================  ====================
Figure                          grade-top-2           grade-top-4
==============================  ====================  ====================
setup SS, hold FF (flow)        +13.8, +4.8 ps        +11.2, +4.8 ps
SLVT of the top's own cells     34.4%                 8.6%
cells swapped to LVT            --                    12,570 of 13,165
cells                           48,765                48,765
router markers                  0                     0
first / repaired overflow       3 / 12                3 / 12
==============================  ====================  ====================

Sign-off of grade-top-4
-----------------------

``signoff run signoff/tlt_top_1250.toml -j 6`` (00:29 to 02:26) passed 28 checks, levels among
them against grade-bank-1's run, and failed two:

::

   FAIL  clocks       14 of 16 items passed, 5094 s
           fail slew/func/TT: 61.825 ps (at most 60), u_issue.cmp_row[47]$_DFF_P_/CLK; 5 of 5846 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tlt_top_1250: run once with --record, and commit it

Setup read +9.1 ps at SS (compute inputs) and hold +4.2 ps at FF; port skew 29.2 ps at SS against
40 ps; power 248.82 mW with the banks and 1.080% of static drop (estimates); coverage 100% of lines
and 99.5% of branches; mutants 27 of 30 and control 19 of 20. A run with ``--record`` was started
beside it and stopped once the clock slew had failed, since the layout was to change.

The five pins hang on one copy of the issue stage's pass gate. The top's tree copies each clock gate
so that a copy drives at most 16 registers without a tree of its own, grouped by count alone, and
this copy's nine registers lay over 70 by 58 um around it. grade-top-5 splits the copies further
until their registers lie within 20 um (``GATE_SPAN``); release 1.1 sets no span and builds as
before. Its sign-off in release-7 met the slew but missed setup at SS by 2.5 ps on the compute
inputs, and the grade's settings went back to grade-top-4's grouping (``release_7.rst``).

==============================  ====================  ====================
Figure (flow)                   grade-top-4           grade-top-5
==============================  ====================  ====================
clock gate copies               410                   515
setup SS, hold FF               +11.2, +4.8 ps        +5.4, +4.5 ps
SLVT of the top's own cells     8.6%                  6.2%
cells                           48,765                49,025
first / repaired overflow       3 / 12                6 / 3
router markers                  0                     0
==============================  ====================  ====================


grade-top-6: the clock slew ECO on grade-top-4's routed top
-----------------------------------------------------------

A stage after the routed ECO (``flow/top_clock_slew.tcl``, grade only) works at TT, where the limit
is judged: each clock gate copy whose registers read over 58 ps of clock slew in the flow's
extraction takes the next ICG drive, only that copy may move, and only its nets are routed again.
The threshold and finish stages then run from its database. The 1.1 GHz commands are unchanged
(``make -nB`` compared), and the grade's top rebuilt from floorplan to routed ECO as grade-top-4.

Before the stage, the pins were read on sign-off's TT wires of grade-top-4 with each larger gate in
place of the copy (no new routing): ICGx5 gave 53.9 ps at the worst pin, ICGx6p67DC 43.4 ps and
ICGx8DC 39.4 ps; with ICGx5 the nine registers were clocked about 4 ps earlier at SS, and each kept
over 100 ps of setup and 31 ps of hold on every path to and from it. The next worst copy read
54.2 ps. The flow's own extraction read the worst pin 0.9 ps over sign-off's (62.7 against 61.8 ps),
hence the aim of 58 ps. A first aim of 57 ps was missed by 0.05 ps after one round, and the stage
stopped, as it must (``make GRADE=1250 clock-slew-selftest`` shows that failure with no rounds).

::

   clock slew at TT in ps, aim 58.0 (the flow's extraction)
   worst register clock pin: 62.7 before (u_issue.cmp_row[47]$_DFF_P_/CLK), 57.1 after (u_issue.cmp_row[20]$_DFF_P_/CLK)
   round clock gate                                   master before            master after               before      now
   1     u_issue.u_pass_gate.u_cell_copy253           ICGx4_ASAP7_75t_SL       ICGx5_ASAP7_75t_SL           62.7     57.1
   rounds 1; nets routed again 4; router violations 0; antenna violations 0

The copy kept its place (one site wider, with the site beside it free). No other cell changed
master or place. The threshold stage then swapped 12,574 of 13,171 candidates (grade-top-4: 12,570
of 13,165), and the finish read +11.2 ps of setup at SS and +4.8 ps of hold at FF, 8.6% SLVT, 48,765
cells and no router marker, as grade-top-4. Final DEF 74ce6f5e...; the first and repaired global
route overflow are grade-top-4's (3 and 12), since the stages up to the routed ECO are its own.

``signoff run signoff/tlt_top_1250.toml --record -j 8`` on grade-top-6 (05:53 to 07:46, commit
7522817) ended ``SIGNOFF PASS tlt_top_1250: 29 passed``, clocks among them (16 of 16 items), and
wrote the level's 22 figures to ``runs/signoff.csv``; its verdict lines are
``signoff_tlt_top_1250.txt``. Setup +8.8 ps at SS and hold +4.2 ps, power 248.83 mW with the banks
(an estimate), the same as grade-top-4's within 0.3 ps. The worst clock pin at TT read 55.2 ps at
``u_issue.cmp_row[20]`` (57.1 ps in the flow's extraction). Mutants caught 27 of 30, and 18 of the 20
control mutants, the other two proved equivalent (grade-top-4's run read 19 of 20).
