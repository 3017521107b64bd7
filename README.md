# Conch-TLT

Conch-TLT is the tile memory of one GPU shader core: 64 KB, held as two 32 KB tile slots, each in either
the pixel-interleaved layout that rendering writes or the planar per-attachment layout that compute threads
load, with an in-place switch between the two. It is built on ASAP7 at 1.1 GHz as eight identical
`tlt_bank` partitions (8 KB each, on four 256x64 SRAM macros) under one top, `tlt_top`, which holds the
256-bit render port, the 512-bit compute port, the per-lane remapper, the crossbar, the barrier scoreboard,
the switch controller and the register port on its own clock.

![Routed release top: eight banks in two rows around the spine](runs/tlt_top_eco1_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the bank map for the GPU architects is
[doc/bank_map.rst](doc/bank_map.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Status

**Release 1.1 (commit acb0269) is signed off and released at both levels.** Release 1.0 is
commit 602fe49 (run release-4). Release 1.1 keeps its RTL and layout scripts, rebuilds the 1.0 routed
top bit for bit, and adds a scripted ECO on it (`make layout-eco1`, `flow/top_eco1.tcl`): 1,064 delay
cells on the short render and compute input paths, sized from each path's slack, with no other cell
resized or moved. That widens the window in which the neighbouring registers may be clocked from
7.7 ps to 37.7 ps on the early side (53.8 ps late), against the 30 ps asked at every corner. Each
SRAM now counts once in the power analysis: a bank reads 24.27 mW at full activity, and the top's
static drop falls to 0.905%.

Run release-5 rebuilt every level from a clean checkout with an empty `build/` and HOME
(`make signoff` of commit b2dad81, whose design files are those of acb0269) and gave SIGNOFF PASS
at the bank and at the release top `tlt_top_eco1`, whose frozen check compares it with the routed
1.0 top, with every own check passing (`signoff: 0 failed`), and recorded the figures. Run
release-6, on commit acb0269, which holds that record, rebuilt the layouts in a clean clone bit for
bit and passed both release runs (`signoff run --release`: bank 29 checks, release top 31), the own
checks, flat timing with the window, and the hand-off views from the ECO's top, each read back
([runs/release_6.rst](runs/release_6.rst)). Both levels are laid out
at full size and routed to GDS with no router marker: eight banks of 26,211 placed cells and four
macros each, and a top of 44,051 cells. Every figure below comes from release-5
([runs/release_5.rst](runs/release_5.rst), recorded in [runs/signoff.csv](runs/signoff.csv) with the
verdict lines beside it) and was compared again by release-6's release runs, unless the row names
release-4; figures that rest on the SRAM's typical-only timing view are estimates. What stays open
is listed below and in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | measured, release-5 (commit b2dad81; release-6, acb0269, the same) | by |
|---|---|---|---|
| compute load latency | at most 7 cycles | 7 | testbench `+test=workload` and `store` |
| layout switch of a 32 KB slot | at most 300 cycles | 282 | `+test=workload` |
| compute bandwidth, conflict free | at least 512 bits a cycle | 512 | `+test=workload` |
| read-modify-write stores | half rate, 256 bits a cycle | 260 | `+test=store_rate` |
| render rate | one row a cycle | 1,024 writes in 1,024 cycles on a raster walk; 3 in 5 to one bank | `+test=review` |
| bank setup and hold, every mode and corner | not negative | +104.6 ps SS setup, +0.7 ps FF hold (estimate) | sign-off |
| top setup and hold, every mode and corner | not negative | +72.4 ps SS setup, +5.6 ps FF hold (release-4: +94.0, +1.3) | sign-off |
| flat timing of the hierarchy | not negative | +65.8 ps setup at SS, +2.2 ps hold at FF | `make flat-timing` |
| gpu_clk insertion, skew across the hierarchy | 600 ps, 100 ps | 494.0 ps, 34.2 ps at SS | `make flat-timing` |
| insertion inside a bank (plan's budget) | 170 ps | 164.4 ps at SS, from a bank's clock pin to its latest register or SRAM | `make flat-timing` |
| port window of the render and compute neighbours | 30 ps each side, every corner | 37.7 ps early, 53.8 ps late (release-4: 7.7 and 53.8); register port 28.8 and 42.2 ps, given only | `make flat-timing` |
| port reference latency | stated | 451.8, 363.9, 317.7 ps at SS, TT, FF | `make flat-timing` |
| SLVT share | at most 32% of cells | bank 2.3%, top's own cells 24.2%, hierarchy 6.1% | `make checks` |
| bank utilization, routed | 54% | 53.2% | sign-off |
| outline | bank 14,480 um2, top 182,500 um2 | 14,425.9 um2 and 181,652.6 um2 | sign-off goals |
| channels between partitions | at most 12 um | 11.6 um | `make worst-paths` | the worst setup path at SS and hold path at FF of every mode, for each level, the flat hierarchy and the ports, after `make signoff` |
| `make worst-paths-selftest` | the worst-path summary on damaged reports, which it must fail |
| `make check-floorplan` |
| static IR drop | 1% bank, 2% top | bank 0.434%; top VDD 0.905%, VSS 0.879%, banks at 24.27 mW, each rail at its bump grid | sign-off |
| power (estimate) | none | bank 24.27 mW at full activity (SRAMs 12.60, clock tree 1.29, registers 5.15, logic 5.23; leakage 0.58 of these), top 214.87 mW with its banks | sign-off |
| line and branch coverage | 90% | bank 100% and 100%; top 100% and 99.5% | sign-off, in CI |
| mutants caught | 26 of 30, 14 of 20 control | bank 26 of 30 and 20 of 20; top 27 of 30 and 19 of 20; every survivor argued, bank survivor 23 without a test (see Open) | sign-off, in CI |
| cells | bank about 21,000, top about 18,000 | 21,716 and 23,702 synthesized | synthesis |
| ECO on the routed 1.0 top | small, checked as such | 1,064 cells added; none removed, resized or moved; 2,279 nets rerouted; ports, pins, outline, logic and clock tree unchanged | sign-off's frozen check |
| withdrawn 256x128 macro | in no netlist or layout | none | `make check-withdrawn` |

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

Open:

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks of the top and of the bank with its own bench, the bank through placement with its floorplan check, equivalence of the placed bank with the RTL, early sign-off of both levels |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |
| `make synth` | synthesis of both levels |
| `make layout-bank-backend` | the bank from synthesis to GDS and its views for the top |
| `make layout-top-backend` | the top of release 1.0 from synthesis to GDS, with the banks' GDS merged |
| `make layout-eco1` | the release top: the port-window ECO on the routed 1.0 top, its finish, GDS and pictures, in `build/tlt_top_eco1/` |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff` and the project's own checks |
| `make checks` | scan shift through every chain of the routed netlists, the four-state reset check, the SLVT share, the bump sources |
| `make checks-selftest` | each of those checks on its bad inputs, which it must fail |
| `make flat-timing-selftest` | the flat timing on a truncated SPEF, an unlinked netlist, a missing file, a tight insertion limit and a port window the layout can't give |
| `make flat-timing` | timing of the whole hierarchy from sign-off's netlists and parasitics, with insertion, skew and the port window |
| `make worst-paths` | the worst setup path at SS and hold path at FF of every mode, for each level, the flat hierarchy and the ports, after `make signoff` |
| `make worst-paths-selftest` | the worst-path summary on damaged reports, which it must fail |
| `make check-floorplan` | the floorplan targets of both levels, channel widths among them |
| `make handoff` | the release views of both levels in `build/handoff/` (abstracts, timing views at SS, TT and FF, GDS, netlists, parasitics, stand-alone constraints by mode and corner), each read back, with `MANIFEST.txt`; after `make signoff` |
| `make handoff-selftest` | the handoff's read-back on damaged views, which it must fail |

Build results go to `build/`, which is never committed. Generated files in the repository name their
generator.
