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

**Not signed off.** Both levels are laid out at full size: eight banks of 26,041 placed cells and four macros each, and a
top of 42,281 cells, routed to GDS with no router marker. The bank passes every layout, timing and
electrical check of sign-off. The top has not yet had a full sign-off run, and neither level has a
SIGNOFF PASS; the open items are listed below and in [signoff/pending](signoff/pending). Figures come
from the runs named in the table, on the commits given there; those that rest on the SRAM's
typical-only timing view are estimates.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute load latency | at most 7 cycles | 7 | testbench `+test=workload` and `store`, 0ce520f |
| layout switch of a 32 KB slot | at most 300 cycles | 282 | `+test=workload`, 0ce520f |
| compute bandwidth, conflict free | at least 512 bits a cycle | 512 | `+test=workload`, 0ce520f |
| read-modify-write stores | half rate, 256 bits a cycle | 260 | `+test=store_rate`, 0ce520f |
| bank setup and hold, every mode and corner | not negative | +111.9 ps SS, +1.3 ps FF hold (estimate) | sign-off, bank-route-2, 8c21761 |
| top setup and hold | not negative | func passes at every corner; shift hold -41 ps at four to six chain heads | sign-off (logic, timing and layout groups), top-route-2, 0ce520f |
| gpu_clk insertion, skew across the hierarchy | 600 ps, 100 ps | 482 ps, 69 ps at SS (flow's report, not the flat script) | top-route-2, 0ce520f |
| insertion inside a bank (plan's budget) | 170 ps | 153 ps mean, 175 ps late at SS | sign-off and flat script, bank-route-2 |
| SLVT share | at most 32% of cells | bank 2.4%, top's own cells 25.3% | bank-route-2, top-route-2 |
| bank utilization, routed | 54% | 53.1% | bank-route-2 |
| channels between partitions | at most 12 um | 11.6 um | floorplan check, top-route-2 |
| static IR drop | 1% bank, 2% top | bank 0.50% (VDD); top 1.38% (VDD) fed over its M9 pin shapes, not yet over the bump grids | sign-off, bank-route-2 and top-route-2 |
| cells | bank about 21,000, top about 18,000 | 21,720 and 23,655 synthesized | synthesis, 0ce520f |
| withdrawn 256x128 macro | in no netlist or layout | none | `make check-withdrawn` |

## Closed and open

Closed:

* specification, interface, bank map and review table (doc/), with the protocol models (`make model`)
  and their findings;
* the full RTL at mission size and the self-checking testbench: 12 runs, the three bench figures met;
* constraints by level and mode, synthesis, the platform copy without the withdrawn macro, and the
  CI flow of the bank through placement with its floorplan check and equivalence to the RTL;
* both levels laid out to GDS: the bank with its ECO and views, the top with the banks merged;
* own checks: scan shift through all 73 chains of the placed netlists, the four-state reset check,
  SLVT share, the floorplan check, flat timing on the bank.

Open (each stands in [signoff/pending](signoff/pending)):

* bank sign-off: gate-level simulation stops at 1 ns on an assertion judged before reset has acted
  (Verilator starts every register at random); no recorded figures yet;
* top sign-off: a run of its logic, timing and layout groups on top-route-2 passed size, equiv, rtl,
  placement, parasitics, electrical, corners, power, grid, macros, ir, clocks, sdc, constrained and
  exceptions, and failed shift hold at the heads of the top's own chains (-41 ps), the crossing entry
  for the banks' scan inputs and the reserved register bits (both listed since); routing, DRC, LVS and
  gate-level simulation of the top are not yet run, so neither level has SIGNOFF PASS;
* the top's IR share is shown only with the grid fed over its M9 pin shapes, not over the bump grids;
* flat timing of the whole hierarchy is not yet run (the bank alone passes it);
* the top's global route leaves 76 one-track overflows after repair, which detailed routing clears;
* the top's layout reads a copy of the bank abstract with its pin strip opened; the bank should write
  its abstract that way itself.

## Using it

Tools needed on the machine: the sign-off command `signoff` (the project's sign-off; nothing else is
signed off), OpenROAD with OpenSTA, KLayout, Verilator, Python 3, GNU make, Debian's `rumur` for the
protocol models, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/README.rst)
names with their versions. Everything that names those four tools lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks at both levels, the bank through placement with its floorplan check, equivalence of the placed bank with the RTL, early sign-off of both levels |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |
| `make synth` | synthesis of both levels |
| `make layout-bank-backend` | the bank from synthesis to GDS and its views for the top |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff` and the project's own checks |
| `make checks` | scan shift through every chain, the four-state reset check, the SLVT share |

Build results go to `build/`, which is never committed. Generated files in the repository name their
generator.
