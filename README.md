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

**Both levels signed off.** Both are laid out at full size and routed to GDS with no router marker:
eight banks of 26,211 placed cells and four macros each, and a top of 46,384 cells. The bank's
recorded sign-off run is SIGNOFF PASS (27 checks, judged by the bank's own testbench), and so is the
top's (29 checks, the level check among them). The open items are listed below and in
[signoff/pending](signoff/pending). Figures come from the runs named in the table: the bank's layout
of commit 2d547cf, rebuilt unchanged at 8e01815 (bank-route-3), the top's layout of commit 8e01815
(top-route-4), and the recorded sign-off runs ([runs/signoff.csv](runs/signoff.csv), verdict lines
beside it) of the bank on commit eb1da11 and of the top on commit 6eedfdb. The top's level check
read the bank's run of commit 6eedfdb, on the same layout with both testbenches, which passed too
([runs/bank_bench_1.rst](runs/bank_bench_1.rst)). Figures that rest on the SRAM's typical-only timing
view are estimates.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute load latency | at most 7 cycles | 7 | testbench `+test=workload` and `store`, sign-off bench |
| layout switch of a 32 KB slot | at most 300 cycles | 282 | `+test=workload`, sign-off bench |
| compute bandwidth, conflict free | at least 512 bits a cycle | 512 | `+test=workload`, sign-off bench |
| read-modify-write stores | half rate, 256 bits a cycle | 260 | `+test=store_rate`, sign-off bench |
| bank setup and hold, every mode and corner | not negative | +104.6 ps SS setup, +0.7 ps FF hold (estimate) | sign-off, bank-route-3, eb1da11 |
| top setup and hold, every mode and corner | not negative | +66.7 ps SS setup, +4.1 ps FF hold | sign-off, top-route-4, 6eedfdb |
| flat timing of the hierarchy | not negative | +59.6 ps setup at SS, +2.2 ps hold at FF | `make flat-timing`, top-route-4 |
| gpu_clk insertion, skew across the hierarchy | 600 ps, 100 ps | 490.2 ps, 41.4 ps at SS | `make flat-timing`, top-route-4 |
| insertion inside a bank (plan's budget) | 170 ps | 164.4 ps at SS, from a bank's clock pin to its latest register or SRAM | `make flat-timing`, top-route-4 |
| SLVT share | at most 32% of cells | bank 2.3%, top's own cells 21.4%, hierarchy 5.8% | `make slvt-check`, routed layouts |
| bank utilization, routed | 54% | 53.2% | sign-off, bank-route-3 |
| channels between partitions | at most 12 um | 11.6 um | `make check-floorplan`, top-route-4 |
| static IR drop | 1% bank, 2% top | bank 0.43%; top VDD 1.909%, VSS 1.718%, each rail at its bump grid | sign-off, bank-route-3 and top-route-4 |
| line and branch coverage | 90% | bank 100% and 100%; top 100% and 99.5% | sign-off coverage, in CI |
| mutants caught | 26 of 30, 14 of 20 control | bank 27 of 30 and 20 of 20 by its own bench; top 28 of 30 and 19 of 20 | sign-off, bank and top, in CI |
| cells | bank about 21,000, top about 18,000 | 21,716 and 23,687 synthesized | synthesis |
| withdrawn 256x128 macro | in no netlist or layout | none | `make check-withdrawn` |

## Closed and open

Closed:

* specification, interface, bank map and review table (doc/), with the protocol models (`make model`)
  and their findings;
* the full RTL at mission size and two self-checking testbenches: the top's (12 runs, the bench
  figures met), and the bank's own at its ports (9 runs), which is the bank's sign-off bench;
* constraints by level and mode, synthesis, and the platform copy without the withdrawn macro;
* both levels laid out to GDS with scan chains, clock trees, routing and routed ECO stages: the bank
  with its pin strip kept free and its abstract written open over it, the top with the banks merged;
* sign-off of both levels in every mode and corner, SIGNOFF PASS at the bank and at the top;
* coverage and mutants of both levels in CI (`make ci`);
* own checks, each seen to fail on its bad inputs (`make checks-selftest`, `make
  flat-timing-selftest`, `make check-floorplan-faults`): scan shift through all 73 chains of the
  routed netlists, the four-state reset check, the SLVT share, the bump sources, the bank's pin
  strip, the floorplan check with the channel widths, and flat timing of the whole hierarchy with
  insertion and skew, which also reports the insertion inside each bank.

Open:

* the top's global route leaves 25 one-track overflows after repair (19 on the first route), which
  detailed routing clears with no marker left; the plan asks for none (in
  [signoff/pending](signoff/pending));
* the render path reaches the SRAM or the pending row at edge 5 even in an idle bank, where the
  render table of the specification reads as edge 4; no test judges that edge, and the data and
  ordering checks pass either way ([runs/bank_bench_1.rst](runs/bank_bench_1.rst));
* the top counts each bank's power at the 31.05 mW of the bank's run on the top's bench; the bank's
  own bench gives 35.86 mW (both estimates);
* a complete rebuild from a clean checkout of the final sources. Release-3 (commit 17c41b7) gave
  both final layouts bit for bit and the bank's sign-off, which failed only its record check, since
  that commit predates the recorded figures; its top sign-off and own checks are not reported
  ([runs/release_3.rst](runs/release_3.rst)). Release-2 (commit 7781b63) ran every step and own check
  on the earlier layouts ([runs/release_2.rst](runs/release_2.rst)).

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
