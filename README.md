# Graffias-FTS

Graffias-FTS is the false-target image synthesizer of an automotive radar target
simulator. Two streams of 8-bit phase samples from the converter front end are
delayed in per-tile memories, turned into Doppler-shifted, scaled I/Q
contributions by four tiles of range bins, summed per output and returned to the
DACs as 16-bit I/Q, one sample per clock. It is built in IHP SG13G2 at 115 MHz as
one hardened tile (`fts_tile`, four range bins) placed four times and a top
(`fts_top`) that holds the tiles, eight SRAMs, the crossbar, the reduction, the
sequencer and the register-ring node.

![fts_top routed](runs/fts_top_route/fts_top_small.png)

Release 1.0.1 is the build of commit b6f8b44 in a clean checkout with an
empty `build/`, made by one uninterrupted `make signoff SIGNOFF_FLAGS=--release`
(runs/release.rst): both levels built to GDS from the committed files, the
top's three-round sign-off ECO, both levels' sign-off runs with the release
bars (`signoff run --release`), the project's own checks and the hand-off
views with their check, with nothing done by hand between the steps (the
second start; the first, at 5c98289, failed only the views' check). It gives
SIGNOFF PASS with the release bars at both levels (runs/fts_tile_signoff.txt,
runs/fts_top_signoff.txt), with nothing in `signoff/pending`, and the own
checks and the views' check pass. The figures below are that run's; they
equal the ones recorded from another clean build of the same flow inputs
(runs/signoff.csv). The RTL is frozen (runs/rtl_freeze.rst, with the top's
changes after the freeze).

**Repeatable builds.** Three clean builds of these flow inputs give the same
database, bit for bit, at every stage of both levels, the ECO rounds, the GDS
files, the tile's views and the scan chain descriptions included, except the
global route stage's database, which holds the detailed router's pin access
numbered in the order its threads finish; the builds are equal again from
detailed routing on (runs/rebuild.rst). Runs repeat at the flow's fixed 8
threads; other thread counts were not tried.

**Release 1.0 and its rebuild.** Release 1.0 (commit c310a4e) was put together
over six starts in one checkout. A clean rebuild of it with one
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for the tile and
SIGNOFF FAIL for the top on three checks: `electrical` (a coefficient memory's
output at 64.27 fF against 64 fF), `rebuilt` (the top's scan chain
description differed from the committed one) and `record` (setup slack
+0.814 ns against the recorded +0.203 ns). The causes, a buffer tree whose
nets were freed in an order keyed by memory addresses, GDS files dated by the
run, memory outputs driving read registers up to 415 um away, and repair that
stopped at the limits, are fixed in 1.0.1 (runs/rebuild.rst).

## Targets

| Target | Specification | Release 1.0.1 run | Source |
|---|---|---|---|
| Compute clock, setup at the slow corner | 8.695 ns, no negative slack | tile +0.207 ns, top +0.070 ns | sign-off `slack` |
| Hold at the fast corner | no negative slack | tile +0.053 ns, top +0.052 ns | sign-off `slack` |
| Throughput | 1 I/Q sample per output per clock | 1.0 | bench `workload` |
| Latency at minimum delay | at most 22 cycles | 15 cycles (four chained tiles at d = 1: 18) | bench `workload`, `chain` |
| Tile-to-tile hop | one cycle, setup and hold flat | +3.048 ns setup (slow), +0.725 ns hold (fast) | own flat timing |
| Tile outline | 476.16 x 835.38 um, at most 397,800 um2 | 397,775 um2, 57.7% utilization | sign-off `goals` |
| Top outline | L in 2,240.64 x 2,547.72 um, at most 5,708,600 um2 | 5,708,523 um2 | sign-off `goals` |
| Channels between tiles | at most 30 um | 20.16 um | own target check |
| Static IR drop | 1.5% per level | tile 0.065% (0.77 mV), top 0.053% (0.64 mV) | sign-off `ir` |
| Power at the workload | reported | top 77.7 mW: the four tiles 42.9 mW (10.7 mW each, from the tile's own run), the four delay memories 12.5 mW, the four coefficient memories 0.5 mW, the top's own cells 21.8 mW (12.0 mW of it clock) | sign-off `power` and its instance report |
| Top register clock arrivals | spread at most 0.35 ns (slow) | 0.209 ns (2.238 to 2.447 ns); tile registers -0.209 to +0.105 ns from the top's mean, within the 0.35 ns that the clock report allows | own clock report |
| Hold delay cells | count, cause above 500 | 2,093 delay cells in the final top: 1,446 in the ring domain (1.2 ns hold uncertainty), 151 at memory inputs, 496 other | `scripts/hold_cells.tcl`, runs/fts_top_route/clock_tree.rst |
| Memory clock lead | inside its window at each corner | slow 1.11 to 1.29 ns, fast 0.42 to 0.51 ns, inside the part that all eight memories' windows share (0.44 to 4.58 ns slow, 0.20 to 1.62 ns fast) | own flat timing |
| Slew and load limits | every pin inside its limit | least slack in hand at the slow corner: tile 51.4% of a slew limit, 35.7% of a load limit; top 10.4% and 10.1%; the own check fails under 5% | own limit margins |
| Cells | about 16,000 a tile, 10,000 top (ceilings 32,000 and 20,000) | 16,083 a tile, 13,835 top at synthesis; 75,135 placed in all | sign-off `size`, `levels` |
| Mutants | 85% and 70% | top 30/30 and 16/20, tile 26/30 and 18/20 | sign-off `mutants`, runs/bench_mutants.rst |
| Coverage | 90% lines and branches | top 99.3% and 99.3%, tile 100% and 100% | sign-off `coverage` |

"Own" checks are the project's scripts, run by `make own-checks`
(runs/own_checks.txt); each fails on its bad input (runs/own_checks_bad.txt).

## Hand-off views

`make views` writes the set for chip integration into `build/views/` from the
final databases, and `make check-views` compares the top's Liberty and abstract
with the routed top (runs/views_check.txt). `make signoff` ends with both.
doc/integration.rst tells the chip team what the block needs and gives.

| View | Files under `build/views/` |
|---|---|
| GDS | `gds/fts_top.gds` (tiles and memories merged, as DRC and LVS read it), `gds/fts_tile.gds` |
| LEF | `lef/fts_top.lef` (the L with the notch free, pins, TopMetal1 supply straps, antenna areas), `lef/fts_tile.lef` |
| Liberty | `lib/fts_top_slow.lib`, `lib/fts_top_typ.lib`, `lib/fts_top_fast.lib`, one corner a session, tiles and memories timed inside |
| Netlist | `verilog/fts_top.v`, `verilog/fts_top_pwr.v`, `verilog/fts_tile.v`, `verilog/fts_tile_pwr.v` |
| SPEF | `spef/fts_top_CORNER.spef`, `spef/fts_tile_CORNER.spef`, from the sign-off's extraction |
| SDC | `sdc/fts_top_MODE_CORNER.sdc` for `func` and `shift`, plain, port delays resolved |
| Scan | `scan/fts_top_scan_chains.txt`, `scan/fts_tile_scan_chains.txt` (the committed copies in `views/` are compared by the sign-off) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fts_pkg.sv` holds `N_BINS_DEFAULT` |
| `tb/`, `tests/cases/` | self-checking testbench and its cases, generated by `model/gen_cases.py` |
| `model/` | cycle-exact Python reference model |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes (`integration.rst`) |
| `flow/` | Tcl flow library (`lib/`) and per-level setup, floorplan, grid, clock and constraints by mode |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | run records and layout pictures |
| `views/` | scan chain descriptions of both levels, generated by `scripts/scan_chains.py` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, the tile's flow through placement with the early sign-off run and the
floorplan check, the tile's placed views, and the top through placement with its
early run. `make place-tile`, `make place-top` and their neighbours run single
stages; `build/` holds every result and may be a link to a cache folder.

`make signoff` builds the tile and its views, then runs the tile's sign-off
beside the top's flow to GDS and its sign-off ECO (`make eco-top`, three rounds
on the sign-off's own extraction, each mending every pin within 10% of a slew
or load limit), the top's sign-off, the project's own checks (`make
own-checks`; `make own-checks-bad` shows each failing on its bad input) and
the hand-off views with their check. `SIGNOFF_FLAGS` passes flags such as
`--record` and `--release` to both sign-off runs; the sign-off takes them in
separate runs only. `make limit-margins` is the own check of the slew and load
limits: on the sign-off's netlist and extraction of each level, mode and
corner it lists every pin's slack as a percentage of its limit and fails under
5% (`make bad-limit-margins` shows it failing). `make scan-chains-tile
scan-chains-top` renews the committed scan chain descriptions in `views/`, and
`make pictures` the layout pictures in `runs/`. Each flow stage keeps a record
of its inputs' content in `build/` and runs again only when that content
changes or an earlier stage ran, so a new checkout over a kept `build/` runs
nothing (runs/content_stamps.rst). `scripts/stage_hashes.py BUILD1 BUILD2`
compares every stage's result of two builds. On seven cores, at the flow's 8
threads, the tile took 8 minutes to GDS, the top 21 minutes and its ECO about
20; one `make signoff SIGNOFF_FLAGS=--release` on 15 cores took about 70
minutes (runs/release.rst).

Tools needed, all found on the path: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit
in `PDK_ROOT`.

## Open items and what was not checked

- The sign-off's DRC does not check density at block level, and no fill is
  inserted. The top's TopMetal1 straps cover about 15% of its area, under the
  kit's 25% minimum (TM1.c), which the chip's fill must make up.
- The tiles and the kit's memories are black boxes inside the top's DRC and
  LVS; each tile passes its own run.
- The top's GDS holds the kit's cells twice over where the tile's GDS brings
  its own copies: identical shapes on top of each other, which DRC and LVS
  accept.
- Ten mutant survivors (top 96, 106, 108, 110; tile 1, 6, 22, 27, 96, 99) are
  argued from the specification in runs/bench_mutants.rst; the arguments are
  worked by hand, not proved by a tool.
- Hold repair leaves 2,093 delay cells in the top, 1,446 of them in the ring
  domain, whose 1.2 ns hold uncertainty needs about six on every path
  (runs/fts_top_route/clock_tree.rst). 151 stand at memory inputs, 93 of them at
  coefficient memory 3, which with memory 2 hangs latest on the memory clock
  branch; a branch that reaches every memory at the same time was not built.
- The top's setup slack is +0.070 ns at the slow corner (a register-ring
  readback path); release 1.0 had +0.203 ns on another build of the same RTL.
- Tile 0 hangs 0.1 ns early on the top's tree: its registers arrive 0.209 ns
  before the top's mean at the slow corner, inside the 0.35 ns that the clock
  report allows but outside half of it.
- The flow's global route stage does not repeat in its database: the
  detailed router's pin access, which it runs on 8 threads, numbers access
  points in the order the threads finish (shown by three runs of the stage
  from one input, runs/rebuild.rst). The builds are equal again from detailed
  routing on. Repeatability was shown at 8 threads only.
- `write_timing_model` wrote the top's slow view with a latest rising clock
  insertion of 1.319 ns (one tile's clock pin) where the latest register
  arrival is 2.406 ns. The view script replaces every clock tree path figure
  that is more than 1 ps off the arrivals it measures, and says so in its log.
- The views' check compares the top's Liberty with the layout by the same
  timer that wrote it, so it catches wrong conditions, not a different method;
  the Liberty views are of the functional mode only.

`signoff/pending` lists every check that does not pass, with its figure and
cause; it is empty.
