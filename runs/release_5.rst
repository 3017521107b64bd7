release-5: release 1.1, the port-window ECO on the routed 1.0 top, signed off in one clean run
==============================================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=6 make signoff`` on a clean clone of the project, in a folder of its
own beside the locked limits, with an empty ``build/`` and an empty HOME, from 14:37 to 18:09 on
2026-12-22. Then, in the same folder, ``signoff run --release`` on each level (each with its own
``--out``), ``make -j4 handoff`` and ``make handoff-selftest``. The run's ``runs/signoff.csv``,
written by its ``--record`` runs, and its verdict lines are committed beside this record.

The clone was of commit 91210cc. While the top's sign-off ran, flat timing was found (in the
project's own build of the same design) to write empty port-path reports, which the worst-path
summary refused; the fix, commit b2dad81, changes only ``scripts/flat_timing.tcl``. The clone was
moved to b2dad81 before its flat timing started, and no step before that reads the file, so the run
is that of commit b2dad81, release 1.1. Release 1.0 is commit 602fe49 (release-4).

``make signoff`` ended with ``signoff: 0 failed``:

==========================================  ================================================
Step                                        Result
==========================================  ================================================
bank layout, ECO, views                     final DEF 3461def7..., as release-4
bank sign-off (``--record``)                SIGNOFF PASS, 28 checks, the lock check among them
top layout of release 1.0                   final DEF 25c16e04..., as release-4: the 1.0 top
                                            rebuilt bit for bit
port-window ECO, finish, GDS, pictures      final DEF e5cccc2b...; 1,064 cells, one round
top sign-off, ``tlt_top_eco1`` (record)     SIGNOFF PASS, 30 checks, frozen and levels
                                            among them
``make check-floorplan``                    both levels meet every target, widest channel
                                            11.61 um, bank 51.7% placed
``make checks``                             scan shift passes through all 64 bank chains and
                                            9 top chains of the ECO's netlist, four-state
                                            reset check 0 unknown control outputs, SLVT 2.29%
                                            bank, 24.22% top, 6.10% hierarchy, bump sources
                                            match the ECO's DEF
``make checks-selftest``                    every check failed on its bad input
``make flat-timing-selftest``               every bad input failed, the port window case too
``make -j3 flat-timing``                    FLAT tlt_top PASS, the window judged
``make worst-paths``                        every report read; summary below
==========================================  ================================================

The lock check ran in this folder, whose locked copy lies beside it, and passed at both levels
(2 of 2 items each). The record check reads N/A in a ``--record`` run, which writes the figures; the
release runs below compared against them.

The port-window ECO
-------------------

Release 1.0's integration notes asked the chip's tree to clock the registers beside the render and
compute ports within 7.7 ps early of the reference latency, which no tree across a shader core
holds. The early side is the input hold slack at FF. The ECO (``flow/top_eco1.tcl``, settings in
``flow/top_eco1_settings.tcl``) runs after the top's route, on the routed 1.0 database.

It first reports the input paths under the early aim at FF (``eco1_short_inputs.rpt``). 1,823 ends
from 1,019 input ports were short, all of them in the two skid stages behind the ports: 1,352 in the
compute input stage (``u_compute_input.out_data`` and ``spare_data``), in the south half of the
spine, 116.9 to 168.5 um up and across its whole width, and 471 in the render input stage
(``u_render.u_input``), 168.5 to 189.5 um up, under the render pins. Each input passes one port
buffer and at most a mux and the kit's hold buffers before its register, and the registers are
clocked about 36 ps after the reference register at FF. A delay cell costs setup at SS about 1.8 to 2.0 times
what it gives at FF (HB1 to HB4: 16.7 to 41.9 ps at FF, 30.0 to 82.3 ps at SS), so the late side
pays for the early side on the paths that get cells; since other paths bound the late side, the
worst input setup at SS fell by less than the early side gained.

The stage then moves the port delays by the window (33 ps early, 40 ps late, 3 ps past the 30 ps
target and the flat reference's offset from the banks' views), and puts a delay cell before the
first pin along each short path, counted from the port, whose setup slack at SS can pay for it. The
cell is the smallest whose delay at FF covers the miss; a cell that does not suffice grows in the
next pass. Standing cells are locked around legalization and placed again after it, only the nets
whose pins changed lose their wires, and the round ends with the route and an extraction. The
second round found no miss.

A first trial sourced the constraints before extraction, so that the port budgets counted from a
different reference register than sign-off's, and ran three rounds that never converged (1,385
cells, the worst input hold at FF still 8 ps short on the routed wires, since every round rerouted
the nets of all earlier ones). A second stopped on a fault in the cell sizing. The third, with the
constraints read after extraction, the cells grown within a round and only the round's own nets
rerouted, is the one above.

==========================================  ================  ================  ===========
Worst port slack, banks as views (ps)       before (1.0)      after (1.1)       corner
==========================================  ================  ================  ===========
input hold (early side)                     2.4               36.0              FF
input hold                                  24.3              68.8              SS
output setup (early side)                   120.6             120.5             SS
input setup (late side)                     97.1              70.2              SS
output hold (late side)                     43.4              43.5              FF
==========================================  ================  ================  ===========

The cells: 222 HB1, 533 HB2, 262 HB3 and 47 HB4 (``xp67``, LVT). They sit beside the port buffers
they feed: 796 in the spine's southmost rows, 108.5 to 116 um up, 8 more below 124 um and none in
the crowded rows 124 to 135 um up, where release 1.0's global route overflows; 260 in the northmost
rows, 186 to 192.8 um up, under the render pins. No standing cell was resized or moved, no path was
left short for want of setup, and the router left no marker. ``tlt_top_eco1_cells.png`` shows the
spine with the ECO's cells in red and the banks' edges in grey.

Sign-off's frozen check, against the routed 1.0 top:

==========================  ======================
Figure                      ``tlt_top_eco1``
==========================  ======================
ports, pins, outline        0 changes
logic, clock tree           0 changes
placement                   0 changes
cells added                 1,064
cells removed               0
cells resized               0
cells moved                 0
nets rerouted               2,279
==========================  ======================

The ECO's own count of nets whose pins changed is 2,128 (each padded pin splits one net in two); the
router took up 151 more around them, which sign-off counts as rerouted.

Worst port paths at FF, input hold, before and after (the ECO's own timing, banks as views):

.. code-block:: text

   before: rnd_be[8] to u_render.u_input.spare_data[8], slack 2.4 ps
     279.6  clock network delay (reference register)
       5.8  285.4  rnd_be[8] (in)
      27.3  312.7  input20798/Y (BUFx2)
      18.6  331.3  hold35178/Y (HB2xp67)
     315.9  capture clock at the register, +8.0 uncertainty, +5.0 hold: required 328.9

   after: rnd_sample[1] to u_render.u_input.spare_data[294], slack 36.0 ps
     279.6  clock network delay (reference register)
       6.1  285.7  rnd_sample[1] (in)
      24.6  310.3  input20801/Y (BUFx2)
      14.6  324.8  _35818_/Y (AO332x2)
      41.1  365.9  four inverters of the rebuffered net, to D
     315.6  capture clock at the register, +8.0 uncertainty, +6.3 hold: required 329.9

``rnd_be[8]`` itself now passes an HB4 before its port buffer.

Flat timing
-----------

Both netlists with every bank's parasitics, in one session for each mode and corner:

==============================  ===============  ===============  ===============
Figure                          SS               TT               FF
==============================  ===============  ===============  ===============
setup func / shift (ps)         +65.8 / +226.5   +158.4 / --      +202.5 / --
hold func / shift (ps)          +16.9 / +16.9    +7.1 / --        +2.2 / +2.2
insertion to registers (ps)     494.0            398.3            349.6
insertion to SRAM clock pins    502.2            403.6            351.5
skew across the levels (ps)     34.2             30.1             30.9
inside a bank (ps)              163.4 to 164.4   --               105.4 to 106.1
reference latency (ps)          451.8            363.9            317.7
==============================  ===============  ===============  ===============

The port window, each side the worse of two slacks (early: input hold and output setup; late: input
setup and output hold), in ps, judged at 30 ps for render and compute:

======================  ===============  ===============  ===============  ==================
Window early / late     SS               TT               FF               release-4, worst
======================  ===============  ===============  ===============  ==================
render                  78.8 / 97.8      54.4 / 138.0     39.2 / 100.3     --
compute                 73.9 / 65.8      54.3 / 74.0      37.7 / 53.8      7.7 / 53.8
register (``cfg_clk``)  68.9 / 88.2      45.1 / 59.6      28.8 / 42.2      not measured
======================  ===============  ===============  ===============  ==================

Release-4 gave the window over both ports together: input hold 7.7 ps at FF and 28.2 ps at SS,
input setup 87.5 ps at SS, output hold 53.8 ps at FF. The early side has gained 30.0 ps at FF and
the late side lost 21.7 ps of input setup at SS, which output hold at FF (unchanged) still binds.
The ECO moved the port delays by 33 ps early and 40 ps late with the banks as timing views; flat
timing then reads 37.7 ps, 4.7 ps past the aim. The register port is not judged; its early side is
28.8 ps at FF.

Sign-off figures
----------------

==================================  ===========================  ===========================
Figure                              ``tlt_bank``                 ``tlt_top_eco1``
==================================  ===========================  ===========================
setup func SS / TT / FF (ps)        +104.6 / +181.5 / +215.6     +72.4 / +165.6 / +211.1
setup shift SS (ps)                 +3757.9                      +226.5
hold func and shift SS / TT / FF    +10.7 / +5.8 / +0.7          +17.7 / +9.0 / +5.6
IR drop VDD / VSS                   0.434% / 0.335% (1%)         0.905% / 0.879% (2%)
power (estimate)                    24.27 mW, test=workload      214.87 mW, banks at 24.27 mW
DRC, LVS, routing                   0, pass, 0 violations        0, pass, 0 violations
coverage lines / branches           100% / 100%                  100% / 99.5%
mutants all / control               26 of 30 / 20 of 20          27 of 30 / 19 of 20
gate-level runs                     20 of 20                     24 of 24
placed cells, utilization           26,211, 53.2%                44,051, die 181,652.6 um2
die area (goal)                     14,425.9 um2 (14,480)        181,652.6 um2 (182,500)
==================================  ===========================  ===========================

Against release-4 the top's setup at SS fell from +94.0 to +72.4 ps, on the compute input paths
that the ECO padded, and its hold at FF rose from +1.3 to +5.6 ps. The bank is unchanged but for its
power.

Power by share
--------------

Each SRAM now counts once, at its own Liberty power (about 3.0 mW at full activity). Release-4 added
3.0 mW to each macro on top of that view and so counted it twice (36.27 mW a bank, 310.7 mW at the
top, IR 1.352% and 1.311% at the top).

==============================  ===========  ========
Bank, ``test=workload``         mW           share
==============================  ===========  ========
SRAMs (four)                    12.60        51.9%
clock tree                      1.29         5.3%
registers                       5.15         21.2%
logic                           5.23         21.6%
total                           24.27        100%
of which leakage                0.58         2.4%
==============================  ===========  ========

The top's 214.87 mW holds its eight banks at 24.27 mW each (194.16 mW); its own cells take 20.71 mW.
The bank's IR drop is 0.434% VDD and 0.335% VSS, as before; the top's is 0.905% VDD and 0.879% VSS
against 2%. All power and IR figures rest on the SRAM's typical-only view and are estimates.

Worst paths
-----------

The worst setup path at SS and hold path at FF of each mode, for each level's sign-off run and for
flat timing, with the worst port paths of flat timing (``make worst-paths``; the whole summary with
each path's report lines is ``release_5_worst_paths.txt``):

============  ==========  =====  ======  ==========  ============================================================  ============================================================
Level         Check       Mode   Corner  Slack (ps)  Startpoint                                                    Endpoint
============  ==========  =====  ======  ==========  ============================================================  ============================================================
tlt_bank      setup       func   SS           104.6  ``u_compute_in.pass_lanes[15]$_DFF_P_``                       ``u_sram_0.u_macro``
tlt_bank      hold        func   FF             0.7  ``rnd_wdata[42]``                                             ``u_render_queue.input_data[42]$_DFF_P_``
tlt_bank      setup       shift  SS          3757.9  ``sw_start``                                                  ``u_switch_ctrl.start$_SDFF_PP0_``
tlt_bank      hold        shift  FF             0.7  ``rnd_wdata[42]``                                             ``u_render_queue.input_data[42]$_DFF_P_``
tlt_top_eco1  setup       func   SS            72.4  ``cmp_att[34]``                                               ``u_compute_input.out_data[616]$_DFF_P_``
tlt_top_eco1  hold        func   FF             5.6  ``u_issue.cmp_wdata[15]$_DFF_P_``                             ``u_issue.cmp_wdata[18]$_DFF_P_``
tlt_top_eco1  setup       shift  SS           226.5  ``u_cfg_port.request_address[1]$_DFFE_PP_``                   ``u_switch.state[1]$_SDFFE_PP0P_``
tlt_top_eco1  hold        shift  FF             5.6  ``u_issue.cmp_wdata[15]$_DFF_P_``                             ``u_issue.cmp_wdata[18]$_DFF_P_``
flat tlt_top  setup       func   SS            65.8  ``cmp_att[34]``                                               ``u_compute_input.out_data[616]$_DFF_P_``
flat tlt_top  hold        func   FF             2.2  ``u_bank_6/u_transposer.buffer[0].row[7].data[187]$_DFF_P_``  ``u_bank_6/u_transposer.buffer[0].row[6].data[155]$_DFF_P_``
flat tlt_top  setup       shift  SS           226.5  ``u_cfg_port.request_address[1]$_DFFE_PP_``                   ``u_switch.state[1]$_SDFFE_PP0P_``
flat tlt_top  hold        shift  FF             2.2  ``u_bank_6/u_transposer.buffer[0].row[7].data[187]$_DFF_P_``  ``u_bank_6/u_transposer.buffer[0].row[6].data[155]$_DFF_P_``
flat tlt_top  port setup  func   SS            65.8  ``cmp_att[34]``                                               ``u_compute_input.out_data[616]$_DFF_P_``
flat tlt_top  port hold   func   FF            37.7  ``cmp_wdata[315]``                                            ``u_compute_input.spare_data[385]$_DFF_P_``
============  ==========  =====  ======  ==========  ============================================================  ============================================================

The top's worst setup path is a compute input that the ECO padded: an HB2 before the port buffer,
which the 1.0 flow had already made an HB1. Flat hold at FF is a scan connection inside a bank, as
in release-4. Three of the paths:

.. code-block:: text

   tlt_top_eco1 setup func SS: slack 72.4 ps in group gpu_clk, the worst of 15 paths in timing/func/SS/setup.rpt
   start cmp_att[34] (input port clocked by gpu_clk)
   end   u_compute_input.out_data[616]$_DFF_P_ (rising edge-triggered flip-flop clocked by gpu_clk)
   launch 932.1 ps, data path 283.6 ps over 6 stages, capture clock 1331.3 ps
       Delay      Time   Description
         0.0       0.0   clock gpu_clk (rise edge)
         ...
         1.6     477.1 ^ u_render.u_input.spare_data[284]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       455.0     932.1 v input external delay
        29.6     961.7 v cmp_att[34] (in)
        54.1    1015.8 v eco1_37400/Y (HB2xp67_ASAP7_75t_L)
         ...
        81.4    1121.7 v input20020/Y (HB1xp67_ASAP7_75t_L)
        68.4    1190.1 v _27466_/Y (AO32x1_ASAP7_75t_L)
         ...
         0.0    1215.7 v u_compute_input.out_data[616]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                1215.7   data arrival time
   
       909.0     909.0   clock gpu_clk (rise edge)
         ...
         0.4    1331.3 ^ u_compute_input.out_data[616]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -27.0    1304.3   clock uncertainty
         0.0    1304.3   clock reconvergence pessimism
       -16.2    1288.1   library setup time
                1288.1   data required time
                  72.4   slack (MET)

   flat tlt_top hold func FF: slack 2.2 ps in group gpu_clk, the worst of 20 paths in func_FF/hold.rpt
   start u_bank_6/u_transposer.buffer[0].row[7].data[187]$_DFF_P_ (rising edge-triggered flip-flop clocked by gpu_clk)
   end   u_bank_6/u_transposer.buffer[0].row[6].data[155]$_DFF_P_ (rising edge-triggered flip-flop clocked by gpu_clk)
   launch 300.0 ps, data path 28.7 ps over 1 stage, capture clock 342.7 ps
       Delay      Time   Description
         0.0       0.0   clock gpu_clk (rise edge)
         ...
         0.8     300.0 ^ u_bank_6/u_transposer.buffer[0].row[7].data[187]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        28.6     328.7 v u_bank_6/u_transposer.buffer[0].row[7].data[187]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         0.1     328.7 v u_bank_6/u_transposer.buffer[0].row[6].data[155]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 328.7   data arrival time
   
         0.0       0.0   clock gpu_clk (rise edge)
         ...
         3.4     342.7 ^ u_bank_6/u_transposer.buffer[0].row[6].data[155]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         8.0     350.7   clock uncertainty
       -31.2     319.5   clock reconvergence pessimism
         7.0     326.5   library hold time
                 326.5   data required time
                   2.2   slack (MET)

   flat tlt_top port hold func FF: slack 37.7 ps in group gpu_clk, the worst of 6 paths in func_FF/port_hold.rpt
   start cmp_wdata[315] (input port clocked by gpu_clk)
   end   u_compute_input.spare_data[385]$_DFF_P_ (rising edge-triggered flip-flop clocked by gpu_clk)
   launch 296.2 ps, data path 92.8 ps over 4 stages, capture clock 336.9 ps
       Delay      Time   Description
         0.0       0.0   clock gpu_clk (rise edge)
         ...
         1.0     296.2 ^ u_bank_1/u_transposer.buffer[0].row[3].data[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         0.0     296.2 v input external delay
        15.8     312.0 v cmp_wdata[315] (in)
        34.9     346.9 v input20376/Y (HB1xp67_ASAP7_75t_L)
        24.4     371.4 v hold33954/Y (BUFx2_ASAP7_75t_L)
        17.6     389.0 v hold33955/Y (HB2xp67_ASAP7_75t_L)
         0.0     389.0 v u_compute_input.spare_data[385]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 389.0   data arrival time
   
         0.0       0.0   clock gpu_clk (rise edge)
         ...
         2.2     336.9 ^ u_compute_input.spare_data[385]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         8.0     344.9   clock uncertainty
         0.0     344.9   clock reconvergence pessimism
         6.5     351.4   library hold time
                 351.4   data required time
                  37.7   slack (MET)


Release runs and hand-off
-------------------------

``signoff run signoff/tlt_bank.toml --release`` passed, SIGNOFF PASS with 29 checks, its lock check
and its record check (14 figures) among them. ``signoff run
signoff/tlt_top_eco1.toml --release`` started at 17:36 and had not ended when the machine was
stopped, which took the build with it. Run release-6 (``release_6.rst``) rebuilt the layouts bit
for bit and passed the release runs of both levels at commit acb0269, which holds this run's
record.

``make -j4 handoff`` built 27 files (521 MB) from the ECO's top in about eight minutes, beside the
top's release run, and its read-back passed in all 16 sessions. ``make handoff-selftest`` saw each of its eight
damaged views fail. The manifest calls the checkout one "with local changes": the ``--record`` runs
had written ``runs/signoff.csv``, which the handoff does not read. The top's abstract,
``tlt_top.lef``, is byte for byte that of release-4, since the ECO moved no pin and kept the outline.

=============================================  ===============  ===============================
File                                           Bytes            SHA-256 (first 16)
=============================================  ===============  ===============================
``readback.txt``                                         16668  69cd7e604ed2a684
``tlt_bank/tlt_bank.gds``                             56877240  6780f47ebe7e4f3e
``tlt_bank/tlt_bank.lef``                               237043  e9dc30b4606753c0
``tlt_bank/tlt_bank.spef``                            60680010  adb450e2a838a380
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
``tlt_top/tlt_top.gds``                              237838438  10f2f255ffb15b1a
``tlt_top/tlt_top.lef``                                 381561  c36507019cfeb1e2
``tlt_top/tlt_top.spef``                             130449984  f72db031811e25a4
``tlt_top/tlt_top.v``                                  5368008  ee49742ec8008459
``tlt_top/tlt_top_FF.lib``                             5031194  085b1a3469eaa37f
``tlt_top/tlt_top_SS.lib``                             5035765  aaaa78640df157f2
``tlt_top/tlt_top_TT.lib``                             5026942  89f2b7e147f1b2b6
``tlt_top/tlt_top_func_FF.sdc``                         934335  8b2a7db1019c8996
``tlt_top/tlt_top_func_SS.sdc``                         872268  fa48d00a702b5e17
``tlt_top/tlt_top_func_TT.sdc``                         821154  989df684c795d60e
``tlt_top/tlt_top_shift_FF.sdc``                        930379  dc90e591c1e9aacd
``tlt_top/tlt_top_shift_SS.sdc``                        868312  6923fb6403117cbb
``tlt_top/tlt_top_shift_TT.sdc``                        817198  63e54701a92ce6d9
=============================================  ===============  ===============================


Surviving mutants
-----------------

The top's survivors (27 of 30, 19 of 20 control) are those of release-4, with the same arguments.
The bank read 26 of 30 with one more proved equivalent (survivor 28), 20 of 20 control; its
survivors are 6, 20 and 25, argued in release-4, and 23.

Survivor 23, ``tlt_bank_write_merge.sv:114``, ``writeback_due`` stuck at 1 in ``writeback_due &
writeback_hit``, has no test, and stands as a listed miss. ``writeback_due`` and ``take_store`` are
loaded on the same edge from the same pass, so ``take_store`` is never set while ``writeback_due`` is
low, and the byte select of line 150 does not change. The mutant only raises the pending row's gate
enable (line 144) on edges where no write-back is due; on those edges every byte of
``pending_next`` is ``pending_data``, so the row reloads its own value. No port and no register
value differs, and the bank bench already drives the case (a whole-quarter store to a live pending
row in ``+test=render``, which catches a design that really takes the held bytes there with 518
errors). A check on the gate's enable inside the bank catches the mutant in three bench runs, but
sign-off's design check bars a bench from reaching inside the design, and its mutant model has no
hierarchy to reach into, so it was not kept. The mutant is a power defect only.

The two runs that read differently: sign-off proves a surviving mutant equivalent in a second proof,
whether the change reaches anything beyond the clock gate. For survivor 23 that proof needs 33 to
42 CPU seconds on this machine, and sign-off gives it 14; it then ends with an empty log and the
mutant counts as a survivor. Four runs at 1, 2 and 4 jobs drew the same 31 mutants and gave the
same verdicts every time (26 of 30), so the draw repeats. Release-4's run read 27 of 30, with the
proof finished and a replacement mutant drawn and caught; why that run's proof got the time was
not seen, since its logs are gone.

What was not run or stayed open
-------------------------------

* Sign-off of the 1.0 configuration (``signoff/tlt_top.toml``) was not rerun; it stays valid for the
  1.0 database, which this run rebuilt bit for bit.
* Flat timing of the 1.0 layout with the window judged was not run; the window check was seen to
  fail on a limit the layout cannot give (``make flat-timing-selftest``), and the 1.0 figures come
  from release-4.
* The top's global route overflow of release 1.0 stays open (``signoff/pending``), since the ECO
  starts from that route.
