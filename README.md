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

**Release 1.1 (commit acb0269) is signed off and released at both levels. Release 1.2 adds the
1.25 GHz speed grade, laid out at full size at both levels: both grade levels pass sign-off
(grade-bank-1, and grade-top-6 recorded at commit aec23b4), and both banks passed their release runs
at aec23b4 (run release-8), but neither top's release run has passed yet: in release-8 they read
their banks' reports while the banks' own runs held those folders, and their reruns did not fit
in the session ([runs/release_8.rst](runs/release_8.rst)).**

Release 1.0 is commit 602fe49 (run release-4). Release 1.1 keeps its RTL and layout scripts, rebuilds
the 1.0 routed top bit for bit, and adds a scripted ECO on it (`make layout-eco1`): 1,064 delay cells
on the short render and compute input paths, which widen the port window to 37.7 ps early and
53.8 ps late. Runs release-5 (`make signoff` of b2dad81) and release-6 (`signoff run --release` at
acb0269, [runs/release_6.rst](runs/release_6.rst)) signed it off and released it.

The 1.25 GHz grade runs `gpu_clk` at 800 ps with the same RTL, macros, outlines, pins and floorplan,
as the levels `tlt_bank_1250` and `tlt_top_1250` (`make GRADE=1250 ...`), synthesized and laid out
again with their own constraints, settings and build folders. Its render and compute budgets carry
the neighbours' 30 ps window, which the placement's hold repair builds in. The grade's bank passed
sign-off in grade-bank-1 ([runs/grade_bank_1.rst](runs/grade_bank_1.rst)). Its top
([runs/grade_top_1.rst](runs/grade_top_1.rst)) is grade-top-4's routed layout with a scripted
clock slew ECO stage (grade-top-6): the one clock gate copy whose nine registers lay 70 by 58 um
apart goes from ICGx4 to ICGx5 and only its nets are routed again, which takes the worst clock pin at
TT from 61.8 to 55.2 ps at sign-off. Its sign-off passed and was recorded (+8.8 ps setup at SS, +4.2 ps
hold), and the hierarchy passes flat timing with the window at least 41.6 ps early and 37.1 ps late.

Release-7 (`make signoff` of commit 4120905, [runs/release_7.rst](runs/release_7.rst)) rebuilt every
layout from a clean clone; its grade top was grade-top-5 (-2.5 ps) and its release top's sign-off was
killed for memory. Release-8 rebuilt every layout in a clean clone of commit 7522817 with an empty
`build/` and HOME (the layout steps of `make signoff`; the 1.1 levels bit for bit as release-6
recorded them, the grade's as grade-bank-1 and grade-top-6), moved the clone to aec23b4, which adds
only the grade top's record, and ran `signoff run --release` on all four levels and the own checks
that need no sign-off run there. `make signoff` itself was not run end to end at that commit. CI
(`make ci`, 18 steps with the grade's) passed on a clean clone of aec23b4 with an empty HOME in
11 minutes ([runs/release_8.rst](runs/release_8.rst)).

Every level is laid out at full size and routed to GDS with no router marker. Figures that rest on
the SRAM's typical-only timing view are estimates. What stays open is listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Each figure names its run; release 1.1's come from release-5 (commit b2dad81, compared again by
release-6 at acb0269), the grade's from grade-bank-1 (commit 2f314b9) and grade-top-6 (sign-off of
commit 7522817, recorded at aec23b4, and flat timing on that run) unless the row says otherwise;
release-8's bank release runs compared the banks' with the record.

| target | limit | release 1.1, 909 ps | 1.25 GHz grade, 800 ps | by |
|---|---|---|---|---|
| compute load latency | at most 7 cycles | 7 | 7 (bench at `+period_ns=0.8`, grade-top-6) | testbench `+test=workload` and `store` |
| layout switch of a 32 KB slot | at most 300 cycles | 282 | 282 | `+test=workload` |
| compute bandwidth, conflict free | at least 512 bits a cycle | 512 | 512 | `+test=workload` |
| read-modify-write stores | half rate, 256 bits a cycle | 260 | 260 | `+test=store_rate` |
| bank setup and hold, every mode and corner | not negative | +104.6 ps SS setup, +0.7 ps FF hold | +49.5 ps, +2.2 ps | sign-off |
| top setup and hold, every mode and corner | not negative | +72.4 ps, +5.6 ps | +8.8 ps, +4.2 ps (grade-top-4 +9.1 ps; grade-top-5 -2.5 ps) | sign-off |
| top clock pin slew at TT | at most 60 ps | met | 55.2 ps (grade-top-6; grade-top-4 61.8 ps at 5 pins) | sign-off |
| flat timing of the hierarchy | not negative | +65.8 ps setup at SS, +2.2 ps hold at FF | +7.1 ps, +3.3 ps (grade-top-5: -5.6 ps setup) | `make flat-timing` |
| gpu_clk insertion, skew across the hierarchy | 600 ps, 100 ps | 494.0 ps, 34.2 ps at SS | 492.6 ps, 50.6 ps | `make flat-timing` |
| insertion inside a bank (plan's budget) | 170 ps | 164.4 ps at SS | 167.0 to 168.6 ps | `make flat-timing` |
| port window of the render and compute neighbours | 30 ps each side, every corner | 37.7 ps early, 53.8 ps late | 41.6 ps early, 37.1 ps late (30 ps of each held in the budgets; grade-top-5: 24.4 ps late) | `make flat-timing` |
| port reference latency | stated | 451.8, 363.9, 317.7 ps at SS, TT, FF | 443.7, 355.7, 309.4 ps | `make flat-timing` |
| SLVT share | at most 32% of each level's cells and of the hierarchy | bank 2.3%, top 24.2%, hierarchy 6.1% | bank 2.8%, top 8.6%, hierarchy 3.9% | `make checks` |
| bank utilization, routed | 54% (grade: within one point) | 53.2% | 53.7% (sign-off 53.98%) | `make check-floorplan` |
| SRAM read cycle, SRAM inputs (estimate) | not negative | see release-5 | +139.8 / +67.9 ps at 10%, +109.3 / +67.9 ps at 24% | `make GRADE=1250 sram-paths` |
| outline | bank 14,480 um2, top 182,500 um2 | 14,425.9 and 181,652.6 um2 | 14,414.5 and 181,620.0 um2 | sign-off goals |
| channels between partitions | at most 12 um | 11.6 um | 11.6 um | `make check-floorplan` |
| top global route | no overflow | 39 first, 5 repaired (open) | 3 first, 12 repaired (grade-top-4's route, which grade-top-6 keeps; grade-top-5 6 and 3; three tries) (open) | layout |
| static IR drop | 1% bank, 2% top | bank 0.434%; top 0.905% VDD, 0.879% VSS | bank 0.331%; top 1.080% VDD, 1.017% VSS | sign-off |
| power (estimate) | none | bank 24.27 mW, top 214.87 mW | bank 28.05 mW (SRAMs 14.24, clock 1.62, registers 5.95, logic 6.23), top 248.83 mW | sign-off |
| line and branch coverage | 90% | bank 100%, 100%; top 100%, 99.5% | the same | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | bank 26/30, 20/20; top 27/30, 19/20 | bank 26/30, 20/20; top 27/30, 18/20 (two proved equivalent) | sign-off, in CI |
| cells | bank about 21,000, top about 18,000 | 21,716 and 23,702 synthesized | 21,348 and 23,657 synthesized; 27,659 and 48,765 placed | synthesis, layout |
| 1.1 levels unchanged | bit for bit | bank 3461def7..., 1.0 top 25c16e04..., release top e5cccc2b..., as in release-6 | -- | release-7, release-8 |
| ECO on the routed 1.0 top | small, checked as such | 1,064 cells added, none removed, resized or moved | none for the window, which hold repair builds in; the clock slew ECO resizes one clock gate copy and routes its 4 nets again, no other cell changed | the stage's own report |
| withdrawn 256x128 macro | in no netlist or layout | none | none | `make check-withdrawn` |

## Closed and open

Closed:

* specification, interface, bank map, review table and integration notes (doc/), with the protocol
  models (`make model`) and their findings; review cases DR-15 and DR-16 with their runs;
* the full RTL at mission size and two self-checking testbenches: the top's (12 runs, the bench
  figures met), and the bank's own at its ports (10 runs, a full-activity workload among them, which
  gives the bank's power), which is the bank's sign-off bench;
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
  (`make GRADE=1250 clock-slew-selftest`); the grade top's sign-off passed and is recorded;
* the release runs of both banks at aec23b4 (release-8), SIGNOFF PASS with their records.

Open:

* release 1.2 is not released: the release runs of `tlt_top_1250` and `tlt_top_eco1` at aec23b4
  failed on the banks' reports, which the banks' own runs held at the time (power and IR of the
  grade top, levels and the recorded power of the release top; every other check passed), and
  need to run again after the banks', as `make signoff` orders them. The 1.1 GHz flat timing,
  worst paths and the handoff of both grades were not run at that commit.
* `make signoff` was not run end to end at release 1.2's commit: release-8 ran its layout steps in a
  clean clone, then the release runs and own checks by the same targets (release-7 ran `make
  signoff` in full at 4120905, with the results it records).
* the grade top's global route ends with one-track overflows: grade-top-6 keeps grade-top-4's route,
  3 on the first route and 12 after its repairs (grade-top-5: 6 and 3), in the bands just inside the
  spine's edges, which detailed routing clears with no marker left; three changes left 7, 1 and 1
  at the cost of setup ([runs/grade_top_route.rst](runs/grade_top_route.rst),
  [signoff/pending](signoff/pending)).
* the top's global route ends with one-track overflows, 39 on the first route and 5 after repair,
  in the rows just north of the south band, which detailed routing clears with no marker left; the
  plan asks for none. Three changes were tried and recorded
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
| `make signoff` | every level of both grades from a clean checkout to GDS, ECOs included, then `signoff` and the project's own checks of both grades (`SIGNOFF_RELEASE=1` for the release bars, `SIGNOFF_RECORD=1` to record) |
| `make GRADE=1250 TARGET` | any target below for the 1.25 GHz grade, whose levels `tlt_bank_1250` and `tlt_top_1250` build in their own folders |
| `make GRADE=1250 clock-slew-selftest` | the grade top's clock slew stage run with no rounds, which must fail |
| `make GRADE=1250 check-floorplan-full-bank` | the grade bank's floorplan check on a copy of the routed bank above 55%, which it must fail |
| `make GRADE=1250 sram-paths`, `sram-paths-selftest` | the grade bank's read cycle and SRAM input paths under sign-off's 10% and the kit's 1.24 derate, and the same under 150%, which must fail |
| `make checks` | scan shift through every chain of the routed netlists, the four-state reset check, the SLVT share, the bump sources |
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
