# Conch-TLT

Conch-TLT is the tile memory of one GPU shader core: 64 KB, held as two 32 KB tile slots, each in either
the pixel-interleaved layout that rendering writes or the planar per-attachment layout that compute threads
load, with an in-place switch between the two. It is built on ASAP7 at 1.1 GHz as eight identical
`tlt_bank` partitions (8 KB each, on four 256x64 SRAM macros) under one top, `tlt_top`, which holds the
256-bit render port, the 512-bit compute port, the per-lane remapper, the crossbar, the barrier scoreboard,
the switch controller and the register port on its own clock.

![Routed top: eight banks in two rows around the spine](runs/tlt_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the bank map for the GPU architects is
[doc/bank_map.rst](doc/bank_map.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Status

**Both levels signed off in one clean run.** Release-4 rebuilt every level from a clean checkout of
commit 602fe49 with an empty `build/` and HOME (`make signoff`), and gave SIGNOFF PASS at the bank
(27 checks) and at the top (28 checks, the level check among them), with every own check passing:
scan shift through all 73 chains, the four-state reset check, flat timing of the hierarchy with
insertion and skew, the SLVT share, the floorplan and channels, the bump sources and the withdrawn
macro. Both are laid out at full size and routed to GDS with no router marker: eight banks of 26,211
placed cells and four macros each, and a top of 42,987 cells. The release runs
(`signoff run --release`) pass at both levels, 28 and 29 checks.
The hand-off views are built and read back (`make handoff`). Every figure below comes from
release-4 on commit 602fe49 ([runs/release_4.rst](runs/release_4.rst), recorded in
[runs/signoff.csv](runs/signoff.csv) with the verdict lines beside it), and figures that rest on the
SRAM's typical-only timing view are estimates. One item stays open, in
[signoff/pending](signoff/pending).

## Targets and results

| target | limit | measured, release-4 (commit 602fe49) | by |
|---|---|---|---|
| compute load latency | at most 7 cycles | 7 | testbench `+test=workload` and `store` |
| layout switch of a 32 KB slot | at most 300 cycles | 282 | `+test=workload` |
| compute bandwidth, conflict free | at least 512 bits a cycle | 512 | `+test=workload` |
| read-modify-write stores | half rate, 256 bits a cycle | 260 | `+test=store_rate` |
| render rate | one row a cycle | 1,024 writes in 1,024 cycles on a raster walk; 3 in 5 to one bank | `+test=review` |
| bank setup and hold, every mode and corner | not negative | +104.6 ps SS setup, +0.7 ps FF hold (estimate) | sign-off |
| top setup and hold, every mode and corner | not negative | +94.0 ps SS setup, +1.3 ps FF hold | sign-off |
| flat timing of the hierarchy | not negative | +87.5 ps setup at SS, +2.2 ps hold at FF | `make flat-timing` |
| gpu_clk insertion, skew across the hierarchy | 600 ps, 100 ps | 494.0 ps, 34.2 ps at SS | `make flat-timing` |
| insertion inside a bank (plan's budget) | 170 ps | 164.4 ps at SS, from a bank's clock pin to its latest register or SRAM | `make flat-timing` |
| port reference latency and window | stated | 451.8, 363.8, 317.7 ps at SS, TT, FF; neighbours within 7.7 ps early and 53.8 ps late | `make flat-timing` |
| SLVT share | at most 32% of cells | bank 2.3%, top's own cells 24.8%, hierarchy 6.1% | `make checks` |
| bank utilization, routed | 54% | 53.2% | sign-off |
| outline | bank 14,480 um2, top 182,500 um2 | 14,425.9 um2 and 181,652.6 um2 | sign-off goals |
| channels between partitions | at most 12 um | 11.6 um | `make check-floorplan` |
| static IR drop | 1% bank, 2% top | bank 0.43%; top VDD 1.352%, VSS 1.311%, banks at 36.27 mW, each rail at its bump grid | sign-off |
| power (estimate) | none | bank 36.27 mW at full activity, top 310.7 mW with its banks | sign-off |
| line and branch coverage | 90% | bank 100% and 100%; top 100% and 99.5% | sign-off, in CI |
| mutants caught | 26 of 30, 14 of 20 control | bank 27 of 30 and 20 of 20; top 27 of 30 and 19 of 20; every survivor argued | sign-off, in CI |
| cells | bank about 21,000, top about 18,000 | 21,716 and 23,702 synthesized | synthesis |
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
  at the top, and both release runs;
* the hand-off views of both levels, each read back (`make handoff`, `make handoff-selftest`);
* coverage and mutants of both levels in CI (`make ci`), each surviving mutant with its argument in
  [runs/release_4.rst](runs/release_4.rst);
* own checks, each seen to fail on its bad inputs (`make checks-selftest`, `make
  flat-timing-selftest`, `make check-floorplan-faults`): scan shift through all 73 chains of the
  routed netlists, the four-state reset check, the SLVT share, the bump sources, the bank's pin
  strip, the floorplan check with the channel widths, and flat timing of the whole hierarchy with
  insertion, skew, the insertion inside each bank and the port reference.

Open:

* the top's global route ends with one-track overflows, 39 on the first route and 5 after repair,
  in the rows just north of the south band, which detailed routing clears with no marker left; the
  plan asks for none. Three changes were tried and recorded
  ([runs/top_route_5.rst](runs/top_route_5.rst), [signoff/pending](signoff/pending)).
* the lock check reads N/A in release-4's own folder, which has no locked copy beside it; it passes
  in the project's checkout.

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
| `make layout-top-backend` | the top from synthesis to GDS, with the banks' GDS merged |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff` and the project's own checks |
| `make checks` | scan shift through every chain of the routed netlists, the four-state reset check, the SLVT share, the bump sources |
| `make checks-selftest` | each of those checks on its bad inputs, which it must fail |
| `make flat-timing-selftest` | the flat timing on a truncated SPEF, an unlinked netlist, a missing file and a tight insertion limit |
| `make flat-timing` | timing of the whole hierarchy from sign-off's netlists and parasitics, with insertion and skew |
| `make check-floorplan` | the floorplan targets of both levels, channel widths among them |
| `make handoff` | the release views of both levels in `build/handoff/` (abstracts, timing views at SS, TT and FF, GDS, netlists, parasitics, stand-alone constraints by mode and corner), each read back, with `MANIFEST.txt`; after `make signoff` |
| `make handoff-selftest` | the handoff's read-back on damaged views, which it must fail |

Build results go to `build/`, which is never committed. Generated files in the repository name their
generator.
