# Conch-TLT

Conch-TLT is the tile memory of one GPU shader core: 64 KB, held as two 32 KB tile slots, each in either
the pixel-interleaved layout that rendering writes or the planar per-attachment layout that compute threads
load, with an in-place switch between the two. It is built on ASAP7 at 1.1 GHz, with a speed grade at
1.25 GHz for the GPU's faster bin, as eight identical
`tlt_bank` partitions (8 KB each, on four 256x64 SRAM macros) under one top, `tlt_top`, which holds the
256-bit render port, the 512-bit compute port, the per-lane remapper, the crossbar, the barrier scoreboard,
the switch controller and the register port on its own clock.

![Routed release top: eight banks in two rows around the spine](runs/tlt_top_eco1_routed.png)

The 1.25 GHz grade's routed top is [runs/tlt_top_1250_routed.png](runs/tlt_top_1250_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the bank map for the GPU architects is
[doc/bank_map.rst](doc/bank_map.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Status

**The RTL carries five mends to the ports, the register port and the layout switch, each with its
own test: a register read cut by a `gpu_clk` reset returned 0, a falling `cfg_rst_n` could make a
register request from the bits of two, the layout switch took up to 306 cycles behind a backlog of
partial render writes (now at most 298), `cfg_ack` could be high at the first `cfg_clk` edge of a
`cfg_clk` reset, and a reset falling near an edge could split `cfg_ack` from part of `cfg_rdata`, or
`cmp_rvalid` from its beat. Both tops were laid out again from synthesis in run release-11
([runs/release_11.rst](runs/release_11.rst)); the banks are those of release-9, bit for bit. Every
level is signed off: both banks SIGNOFF PASS (release-9's record, run again in release-10), the
release top SIGNOFF PASS with the tree of commit e371f1e and the grade top SIGNOFF PASS with that of
commit e6af2d6, each top recorded with `--record`. The release runs (`--release`) of all four levels at
commit 537ce12 read SIGNOFF PASS against that record. Flat timing of both grades' hierarchies
passes, the grade's with +5.3 ps of setup at SS. The figures below come from release-11 unless a
row says otherwise. CI (`make ci`, 18 steps) passed on a clean clone of commit e27c1cd with an
empty HOME.**


Release 1.0 is commit 602fe49 (run release-4). Release 1.1 (commit acb0269, runs release-5 and
release-6) added a scripted ECO on the routed 1.0 top (`make layout-eco1`), delay cells on the short
render and compute input paths that widen the port window; release-11 runs it on the new 1.0 top
(1,059 cells). Release 1.2 added the 1.25 GHz speed grade (grade-bank-1, grade-top-6 and release-8 at
commit aec23b4, [runs/release_8.rst](runs/release_8.rst)). Those commits keep their own RTL and
layouts; the levels of release-11 replace them, and every ECO stage of the flow still runs on them,
so no ECO script is left unused.

The 1.25 GHz grade runs `gpu_clk` at 800 ps with the same RTL, macros, pins and floorplan, and
outlines within 0.2 um of width, as the levels `tlt_bank_1250` and `tlt_top_1250` (`make GRADE=1250 ...`),
synthesized and laid out again with their own constraints, settings and build folders. Its
render and compute budgets carry the neighbours' 30 ps window, which the placement's hold repair
builds in. Its top's clock slew ECO stage takes each clock gate copy over the aim one size up and
routes only its nets again; in release-11 no copy was over it (worst TT clock pin 44.1 ps in the
flow). A stage after it (`flow/top_clock_timing.tcl`) repairs setup with a 10 ps margin and hold on
the routed top, and the last stage (`make GRADE=1250 top-signoff-eco`) repairs the final layout on
sign-off's parasitics and constraints. It then takes every render and compute input under 15 ps of
setup at SS to SLVT cells along its worst path, as long as each keeps 8 ps of hold, since the flat
hierarchy's clock reference lies later at SS than the top's own. In release-11 that took 373
inputs to 15 ps or more with 408 cells, and sign-off read +3.9 ps at worst.
[runs/grade_top_1.rst](runs/grade_top_1.rst) has the stages' history up to release-8.

Every level is laid out at full size and routed to GDS with no router marker. Figures that rest on
the SRAM's typical-only timing view are estimates. What stays open is listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Each figure comes from release-11 (banks' sign-off as recorded in release-9 at commit 4b95951 and
run again in release-10 at 1458f89, the tops' with the trees of e371f1e and e6af2d6, own checks on
those layouts) unless the row names another run.

| target | limit | 1.1 GHz, 909 ps | 1.25 GHz grade, 800 ps | by |
|---|---|---|---|---|
| compute load latency | at most 7 cycles | 7 | 7 (bench at `+period_ns=0.8`) | testbench `+test=workload` and `store` |
| layout switch of a 32 KB slot | at most 300 cycles | 295, with 32 switches behind a render backlog (quiet ports 275) | 298 (quiet ports 275) | `+test=workload`, in sign-off's bench |
| compute bandwidth, conflict free | at least 512 bits a cycle | 512 | 512 | `+test=workload` |
| read-modify-write stores | half rate, 256 bits a cycle | 260 | 260 | `+test=store_rate` |
| register read cut by a `gpu_clk` reset | the word from before or after the reset, stable while `cfg_ack` is high | met in 190 cases | met in 190 cases | `+test=reset_gpu` |
| `cfg_ack` under a `cfg_clk` reset | low from the first `cfg_clk` edge after `cfg_rst_n` falls | met in 70 resets over a read | the same RTL | `+test=reset_cfg` |
| crossing registers of the register port | no asynchronously asserted reset through logic | none, 6 registers | the same RTL | `make reset-paths` |
| port outputs taken together (`cfg_ack` with `cfg_rdata`, `cmp_rvalid` with its beat) | at most one bit a group on a reset synchronizer's output | one in each of 5 groups | the same RTL | `make reset-paths` |
| bank setup and hold, every mode and corner | not negative | +72.1 ps SS setup, +2.1 ps FF hold | +49.8 ps, +0.6 ps | sign-off |
| top setup and hold, every mode and corner | not negative | +33.3 ps, +5.1 ps | +3.9 ps, +8.0 ps | sign-off |
| top clock pin slew at TT | at most 60 ps | 39.7 ps | 42.5 ps | sign-off |
| flat timing of the hierarchy, insertion, skew, port window and reference | not negative; 600 ps, 100 ps; 30 ps each side | +34.6 ps setup, +2.1 ps hold; 508.2 ps, 43.9 ps; window 32.6 / 34.6 ps | +5.3 ps setup, +3.3 ps hold; 492.6 ps, 49.7 ps; window 41.7 / 35.3 ps | `make flat-timing` |
| SLVT share | at most 32% of each level's cells and of the hierarchy | bank 3.4%, top 21.1%, hierarchy 6.6% | bank 2.4%, top 8.9%, hierarchy 3.6% | `make checks` |
| bank utilization, routed | 54% (grade: within one point) | 53.3% (sign-off; 51.8% placed) | 53.8% (sign-off 54.0%) | `make check-floorplan`, sign-off |
| SRAM read cycle, SRAM inputs (estimate) | not negative | see release-5 | +136.3 / +49.8 ps at 10%, +105.8 / +49.8 ps at 24% | `make GRADE=1250 sram-paths` |
| outline | bank 14,480 um2, top 182,500 um2 | bank 14,403.1 um2, top 181,587 um2 | bank 14,420.2 um2, top 181,636 um2 | sign-off goals |
| channels between partitions | at most 12 um | 11.8 um | 11.7 um | `make check-floorplan` |
| top global route | no overflow | 14 first, 7 repaired (open) | 99 first, 31 repaired (open) | layout |
| static IR drop | 1% bank, 2% top | bank 0.289%, top 0.914% | bank 0.340%, top 1.041% | sign-off |
| power (estimate) | none | bank 24.64 mW, top 209.96 mW with its banks | bank 27.97 mW (SRAMs 14.22, clock 1.48, registers 5.93, logic 6.34), top 238.72 mW with its banks | sign-off |
| line and branch coverage | 90% | top 100% and 99.5% | top 100% and 99.5% | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | bank 26/30, 20/20; top 27/30, 19/20 | bank 26/30, 20/20; top 27/30, 19/20 | sign-off, in CI |
| cells | bank about 21,000, top about 18,000 | 21,509 and 23,661 synthesized | 21,592 and 23,683 synthesized | synthesis |
| ECO on the routed 1.0 top | small, checked as such | 1,059 cells added, none removed, resized or moved | none for the window; the sign-off ECO added 79 cells and resized 432, 408 of them to SLVT on input paths | the stages' own reports |
| withdrawn 256x128 macro | in no netlist or layout | none | none | `make check-withdrawn` |

## Closed and open

Closed:

* specification, interface, bank map, review table and integration notes (doc/), with the protocol
  models (`make model`) and their findings; review cases DR-15 and DR-16 with their runs;
* the full RTL at mission size and two self-checking testbenches: the top's (12 runs, the bench
  figures met), and the bank's own at its ports (11 runs, a full-activity workload among them, which
  gives the bank's power), which is the bank's sign-off bench;
* the register port under resets and the switch behind a render backlog (release-9): the read data
  without reset and an access hold-off after a `gpu_clk` reset, a registered reset for every crossing
  register with its structural check (`make reset-paths`, `make reset-paths-selftest`), the flush
  overlapped with the drain and the port hold on the controller's next state; the corrected switch
  budget in the specification; review cases RF-1 to RF-3 with their runs;
* `cfg_ack` cleared by the synchronized `cfg_clk` reset at its first edge, with the handshake's own
  acknowledge kept on the registered reset (release-10), the sweep of 70 resets over a read in
  `+test=reset_cfg`, and review case RF-4;
* port output groups whole under a falling reset (release-11): only `cfg_ack` and `cmp_rvalid` see
  a reset synchronizer's output, `cfg_rdata` loads and clears on the registered reset, and the beat's
  lanes, tag and data follow the pass delay line; `make reset-paths` checks every output port group,
  with a bad input in its self-test, and review case RF-5;
* constraints by level and mode, synthesis, and the platform copy without the withdrawn macro;
* both levels laid out to GDS with scan chains, clock trees, routing and routed ECO stages: the bank
  with its pin strip kept free and its abstract written open over it, the top with the banks merged;
* sign-off of both levels in every mode and corner in one clean run, SIGNOFF PASS at the bank and
  at the release top (release-5), and the release runs of both levels (release-6; release 1.0 in
  release-4);
* the port-window ECO on the routed 1.0 top, a scripted stage of `make signoff` with its settings
  beside it, its frozen check, the window judged in flat timing at every corner, and a picture of the
  spine with its cells ([runs/tlt_top_eco1_cells.png](runs/tlt_top_eco1_cells.png));
* each SRAM counted once in power, with the power and IR drop of both levels recorded again;
* the worst setup and hold paths of each level, the flat hierarchy and the ports (`make worst-paths`);
* the hand-off views of both levels, each read back (`make handoff`, `make handoff-selftest`);
* coverage and mutants of both levels in CI (`make ci`), each surviving mutant with its argument in
  [runs/release_4.rst](runs/release_4.rst) and [runs/release_5.rst](runs/release_5.rst);
* own checks, each seen to fail on its bad inputs (`make checks-selftest`, `make
  flat-timing-selftest`, `make check-floorplan-faults`): scan shift through all 73 chains of the
  routed netlists, the four-state reset check, the SLVT share, the bump sources, the bank's pin
  strip, the floorplan check with the channel widths, and flat timing of the whole hierarchy with
  insertion, skew, the insertion inside each bank, the port reference and the port window, and the
  worst-path summary (`make worst-paths-selftest`).

* the 1.25 GHz grade (`make GRADE=1250`): its constraints, settings and configurations; its bank
  signed off and recorded (grade-bank-1); the top's levers of the plan read from its first layout's
  port paths (grade-top-1), port buffers kept out of hold repair and SLVT recovered last
  (grade-top-2 to -4); flat timing, worst paths, scan shift, SLVT share, the bump sources and the
  handoff for the grade; the bank's SRAM paths under both derates (`make GRADE=1250 sram-paths`);
  the fuller-bank floorplan check (`make GRADE=1250 check-floorplan-full-bank`); CI's grade steps;
* the grade top's clock slew: a scripted ECO stage on the routed top (grade-top-6) resizes the one
  clock gate copy over the aim and routes only its nets, its own check seen to fail with no rounds
  (`make GRADE=1250 clock-slew-selftest`, given an aim under the worst pin); the grade top's
  sign-off passed and is recorded;
* the grade top's sign-off ECO (release-10): the final layout repaired on sign-off's parasitics and
  constraints (`make GRADE=1250 top-signoff-eco`), a scripted stage of `make signoff`, with the
  threshold trade on the render and compute input paths (release-11);
* the release runs of both banks at aec23b4 (release-8), SIGNOFF PASS with their records;
* every level of both grades laid out again with the mends (release-9, release-10 for the `cfg_ack`
  mend, and release-11 for the tops with the port output mend) and signed off: both banks SIGNOFF
  PASS (recorded in release-9), both tops SIGNOFF PASS recorded in release-11, and the release runs
  of all four levels (release-11, SIGNOFF PASS); flat timing of both grades, worst paths and hand-off of release-11's
  layouts;
* the grade's flat timing of the hierarchy (`make GRADE=1250 flat-timing`), which missed by 4.7 ps at
  SS in release-10 and passes in release-11 with +5.3 ps and a late window of 35.3 ps on the compute
  port.

Open:

* `make signoff` was not run end to end on release-11: its layout steps, sign-off runs, release
  runs and own checks were run one by one in the working tree.
* top mutant 17 (`tlt_top_response.sv:47`, the issue-stage term of `in_flight` stuck at 0) survives.
  It lets the transposers start one edge sooner while a pass waits in the issue register, but that
  pass still reaches its macros before any transposer access, so no port sees a difference other
  than a switch one cycle shorter, which no test pins down ([runs/release_9.rst](runs/release_9.rst)).
* the grade top's global route ends with one-track overflows: 99 on the first route and 31 after its
  repairs in release-11 (release-10: 16 and 6; release-9: 13 and 89; grade-top-4: 3 and 12), on M2,
  M4 and M6, which
  detailed routing clears with no marker left; three changes on grade-top-4 left 7, 1 and 1 at
  the cost of setup ([runs/grade_top_route.rst](runs/grade_top_route.rst),
  [signoff/pending](signoff/pending)).
* the top's global route ends with one-track overflows, 14 on the first route and 7 after repair in
  release-11 (release-10: 23 and 13; release-9: 42 and 22), most in the rows just north of the south
  band, which detailed routing
  clears with no marker left; the plan asks for none. Three changes were tried and recorded
  ([runs/top_route_5.rst](runs/top_route_5.rst), [signoff/pending](signoff/pending)).
* bank mutant 23 (`tlt_bank_write_merge.sv:114`, `writeback_due` stuck at 1) has no test. It changes
  no port and no register value, only opens the pending row's clock gate on edges that reload the
  row's own value, so no test at the bank's ports can see it, and sign-off bars a bench from reaching
  inside the design. Sign-off's proof of its equivalence needs 33 to 42 CPU seconds here and is cut
  at 14, so runs read 26 of 30 (release-5 and release-6) or, where the proof finished, 27 of 30
  (release-4) ([runs/release_5.rst](runs/release_5.rst)). Sign-off's help says that an undecided
  proof gets about a minute and that `patience` multiplies every time-out; a mutants run with
  `patience = 4` still capped that proof at 14 CPU seconds, and survivor 23 stayed
  ([runs/release_6.rst](runs/release_6.rst)). This is a limit of the sign-off command, not of the
  design, and it stays open here.

## Using it

Tools needed on the machine: the sign-off command `signoff` (the project's sign-off; nothing else is
signed off), OpenROAD with OpenSTA, KLayout, Verilator, Python 3, GNU make, Debian's `rumur` for the
protocol models, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/README.rst)
names with their versions. Everything that names those four tools lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks of the top and of the bank with its own bench, the bank through placement with its floorplan check, equivalence of the placed bank with the RTL, early sign-off of both levels; for the 1.25 GHz grade its lock and design checks, its bank through placement and the early sign-off of both its levels |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |
| `make synth` | synthesis of both levels |
| `make layout-bank-backend` | the bank from synthesis to GDS and its views for the top |
| `make layout-top-backend` | the top of release 1.0 from synthesis to GDS, with the banks' GDS merged |
| `make layout-eco1` | the release top: the port-window ECO on the routed 1.0 top, its finish, GDS and pictures, in `build/tlt_top_eco1/` |
| `make GRADE=1250 top-signoff-eco ECO_SPEF_DIR=DIR` | the grade top's last stage: its final layout repaired on the parasitics that a sign-off timing run of it wrote to DIR, then its finish and GDS |
| `make signoff` | every level of both grades from a clean checkout to GDS, ECOs included, then `signoff` and the project's own checks of both grades (`SIGNOFF_RELEASE=1` for the release bars, `SIGNOFF_RECORD=1` to record) |
| `make GRADE=1250 TARGET` | any target below for the 1.25 GHz grade, whose levels `tlt_bank_1250` and `tlt_top_1250` build in their own folders |
| `make GRADE=1250 clock-slew-selftest` | the grade top's clock slew stage run with no rounds, which must fail |
| `make GRADE=1250 check-floorplan-full-bank` | the grade bank's floorplan check on a copy of the routed bank above 55%, which it must fail |
| `make GRADE=1250 sram-paths`, `sram-paths-selftest` | the grade bank's read cycle and SRAM input paths under sign-off's 10% and the kit's 1.24 derate, and the same under 150%, which must fail |
| `make checks` | scan shift through every chain of the routed netlists, the four-state reset check, the SLVT share, the bump sources, the register port's reset paths |
| `make reset-paths`, `reset-paths-selftest` | the structural check that no crossing register of the register port sees a reset synchronizer's output through logic, and the same on two patched copies of the RTL, which it must fail |
| `make checks-selftest` | each of those checks on its bad inputs, which it must fail |
| `make flat-timing-selftest` | the flat timing on a truncated SPEF, an unlinked netlist, a missing file, a tight insertion limit and a port window the layout can't give |
| `make flat-timing` | timing of the whole hierarchy from sign-off's netlists and parasitics, with insertion, skew and the port window |
| `make worst-paths` | the worst setup path at SS and hold path at FF of every mode, for each level, the flat hierarchy and the ports, after `make signoff` |
| `make worst-paths-selftest` | the worst-path summary on damaged reports, which it must fail |
| `make check-floorplan` | the floorplan targets of both levels, channel widths among them |
| `make handoff` | the release views of both levels in `build/handoff/` (abstracts, timing views at SS, TT and FF, GDS, netlists, parasitics, stand-alone constraints by mode and corner), each read back, with `MANIFEST.txt`, then the 1.25 GHz grade's in `build/handoff_1250/`; after `make signoff` |
| `make handoff-selftest` | the handoff's read-back on damaged views, which it must fail |

Build results go to `build/`, which is never committed. Generated files in the repository name their
generator.
