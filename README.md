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

## Targets

| Target | Specification | Release 2.0.1 | Source |
|---|---|---|---|
| Compute clock, setup at the slow corner | 8.695 ns, no negative slack | tile +0.139 ns, top +0.119 ns (2.0: +0.139, +0.477 ns) | sign-off `slack` |
| Hold at the fast corner | no negative slack | tile +0.054 ns, top +0.057 ns (2.0: +0.054, +0.047 ns) | sign-off `slack` |
| Throughput | 1 I/Q sample per output per clock | 1.0 | bench `workload` |
| Latency at minimum delay | at most 22 cycles | 15 cycles (four chained tiles at d = 1: 18) | bench `workload`, `chain` |
| Tile-to-tile hop | one cycle, setup and hold flat | +2.985 ns setup (slow), +0.673 ns hold (fast) | own flat timing |
| Tile outline | 476.16 x 835.38 um, at most 397,800 um2 | 397,775 um2, 57.5% utilization (56.7% without the spare cells) | sign-off `goals`, own floorplan check |
| Top outline | L in 2,240.64 x 2,547.72 um, at most 5,708,600 um2 | 5,708,523 um2 | sign-off `goals` |
| Channels between tiles | at most 30 um | 20.16 um | own target check |
| Static IR drop | 1.5% per level | tile 0.057% (0.68 mV), top 0.049% (0.59 mV) | sign-off `ir` |
| Power at the workload | block at most 68.0 mW, tile at most 9.5 mW (goals of release 1.1) | block 63.31 mW, tile 9.01 mW (2.0: 63.47 and 9.01 mW) | sign-off `power` and `goals` (runs/power.rst; the tables by part are release 1.1.1's) |
| Top register clock arrivals | spread at most 0.35 ns (slow) | 0.233 ns at slow (2.0: 0.311 ns), 0.106 ns at fast; tile registers -0.180 to +0.208 ns from the top's mean | own clock report |
| Hold delay cells | count, cause above 500 | 2,086 delay cells in the final top (2.0: 2,024): 1,449 in the ring domain (1.2 ns hold uncertainty), 171 at memory inputs, 466 other; 4 in the tile | `scripts/hold_cells.tcl` on the final top, runs/fts_top_route/clock_tree.rst |
| Slew and load limits | every pin inside its limit | least slack in hand at the slow corner: tile 52.7% of a slew limit, 38.2% of a load limit; top 10.0% and 10.3% (2.0: 10.2% and 10.9%); the own check fails under 5% | own limit margins |
| Spare cells | every register and logic cell within 200 um of a group, at most 5% of the standard-cell area | tile 10 groups, farthest cell 193.0 um, 1.41%; top 49 groups, 186.5 um, 4.18% | own floorplan check |
| Cells | about 16,000 a tile, 10,000 top (ceilings 32,000 and 20,000) | 16,083 a tile, 13,820 top at synthesis; in the final layouts 17,664 a tile and 23,945 top with 230 and 1,127 spare cells, fill and tap cells aside | sign-off `size`, `levels`; `scripts/cell_table.py` |
| Mutants | 85% and 70% | top 30/30 and 16/20, tile 26/30 and 18/20 | sign-off `mutants`, runs/bench_mutants.rst |
| Coverage | 90% lines and branches | top 99.4% and 99.3%, tile 100% and 100% | sign-off `coverage` |

The figures are those of release 2.0.1, built from commit 36b0779 by one
uninterrupted `make signoff SIGNOFF_FLAGS=--release` in a new clean checkout
(runs/release.rst). It gives SIGNOFF PASS with the release bars at both levels
(runs/fts_tile_signoff.txt, runs/fts_top_signoff.txt), with nothing in
`signoff/pending`, and equals at every stage the record build of
runs/bist_reset.rst, whose figures are in runs/signoff.csv. The top's
setup slack, +0.119 ns, is the `STATUS` read of the BIST state
(`u_bist/state[0]` to `u_regs/cmd_rdata[54]`), from the west edge to the hub.
"Own" checks are the project's scripts, run by `make own-checks` on both
levels (runs/own_checks.txt, all passing, and each failing on its bad input
in runs/own_checks_bad.txt).

## Releases

**Release 2.0.1: BIST exit reads and the ports after a compute reset.**
Release 2.0.1 mends three faults of the top's RTL that directed tests at the
ports found in release 2.0, and the bench holds a check for each
(runs/bist_reset.rst). A BIST read taken at either of the two edges after
`bist_en` falls never reached `bist_dout`, because the bus clock gate closed
with the BIST state; the gate now stays open for two more cycles. A ring
`WRITE` or `READ` header taken at the first ring edge after `rst_n` fell was
`ACCEPTED`, and BIST accesses were still taken at the two `clk` edges after
the fall. The ring side's copy of the compute reset now has its first stage
set by the reset itself, and `BIST_EN` and `bist_ready` clear at the first
edge after the fall, from a reset synchronizer of the BIST bus's own. The
tile is unchanged. The top was laid out again by the flow, which now also
moves cells that global placement leaves in the notch to its inner edges and
bounds `rst_n` from the mean clock arrival (runs/bist_reset.rst, Builds).
Release 2.0 was recorded but not released.

**Release 2.0: spare cells.** Release 2.0 is a new base revision: release
1.2's saturation flags are in the RTL, model and bench (runs/rtl_freeze.rst),
and both levels carry groups of spare cells, so that a fix after first
silicon can be made in the metal layers alone. Every group holds 23 cells on
two rows (two scan flops with reset, eleven gates, a `buf_8`, two antenna
diodes and five tie cells), with every input tied low, every output open and
no spare flop on a clock or in a scan chain. `flow/lib/spares.tcl` places
them after global placement where each level's logic lies, so that every
register and logic cell is within 200 um of a group, and tops them up in the
top's place and tree stages for the cells that repair and the clock tree add
where no logic was (the plan's "Spare cells"; runs/spare_cells.rst, with the
builds that decided the method). The floorplan check holds coverage, area
(at most 5% of the standard-cell area), content, ties and placement on the
placed design in CI and on the final databases in the own checks, and
`views/fts_tile_spares.txt` and `views/fts_top_spares.txt` map the groups.
The plan also works the first expected metal change, the `STATUS` flags made
write-one-to-clear, through the groups of the layout (`make spare-change`);
release 2.0 keeps the plain write.

Release 1.2's ECO targets and its sign-off configuration left the main line
with the flags, so the ECO, its patch and `signoff/fts_top_eco.toml` are
built and run from release 1.2's commit (5809696), and the paragraphs below
that name them describe that commit.

The ECO scripts in `eco/` are now general, for a later functional change to
the routed top. `eco/changed.py` finds the registers that a new synthesis
adds or changes by proof against the top's own synthesis, `eco/cones.tcl`
takes their cones, and `eco/eco.tcl` builds them into the routed top in one
session, with every clock leaf, reset, scan chain and scan enable found by
query. The head of `eco/eco.tcl` gives the steps, and the plan's section
Later ECOs the method. On release 1.2's inputs they list the same four
registers and give the same cells, places and connections as the release
(runs/eco_saturation.rst, Generalized scripts).

**Release 1.2: saturation flags.** Release 1.2 is release 1.1.1 with two
sticky flags in `STATUS` (bit 18 `out0_saturated`, bit 19 `out1_saturated`),
set when the reduction clamps an output's I or Q to 16 bits and cleared by a
`STATUS` write. It is made the way a released block is changed, as an ECO on
the routed top of release 1.1.1. The released RTL, bench, model, flow scripts
and sign-off configurations (`signoff/fts_tile.toml`, `signoff/fts_top.toml`)
are as in 9a0c32c, so `make` still rebuilds release 1.1.1's databases
(`scripts/stage_hashes.py --base` finds them equal to a build of 9a0c32c but
for the global route databases), and both keep their recorded figures. Of
`flow/`, only the make files of the own checks and the hand-off views changed
(`flow/checks.mk`, `flow/views.mk`, `flow/views_check.mk`), which no flow
stage reads. `eco/status_flags.patch` holds every change to the RTL, the
model, the testbench and its cases, which `make eco-src` applies to a copy
under `build/eco/src`. `make eco-saturation` synthesizes the patched RTL,
copies the fan-in cones of the two new flags and of `STATUS` bits 18 and 19
into the top's final database (`eco/cones.tcl`, `eco/eco.tcl`), places the new
cells in free sites beside the cells they connect to with every released cell
fixed, stitches the two new scan flops into chain 4 on existing clock leaves,
routes only the changed nets and writes the GDS. Its own sign-off
configuration, `signoff/fts_top_eco.toml`, has the top's limits, a `[frozen]`
table that keeps ports, pins, pin order, outline, placement and clock tree,
and goals on power and cells added (runs/eco_saturation.rst, with the layout
picture runs/fts_top_eco_route/fts_top_eco_route.png, the ECO's cells in red).
The block has no spare cells, so this ECO placed new cells and changed every
layer from the base up. A change like it after masks would need new base
layers.

Release 1.2 is the build of commit 5809696 in a new clean checkout with an
empty `build/`, made by one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` in 85 minutes on 15 cores (runs/release.rst): both
levels and the released top's sign-off ECO, the release 1.2 ECO, the three
sign-off runs with the release bars, the own checks on both levels and on
the ECO's top, and the hand-off views of the ECO's top with their check. It
gives SIGNOFF PASS with the release bars for `fts_tile`, `fts_top` and
`fts_top_eco` (runs/fts_tile_signoff.txt, runs/fts_top_signoff.txt,
runs/fts_top_eco_signoff.txt), with nothing in `signoff/pending`, and the
own checks and the views' check pass. The figures in the targets table are
that run's; they equal the ones recorded beforehand from another clean build
(runs/signoff.csv), which the release build equals at every stage but the
global route databases.

Release 1.1.1 is the build of commit 9a0c32c in a clean checkout with an
empty `build/`, made by one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` (runs/release.rst): both levels built to GDS from the
committed files, the top's three-round sign-off ECO, both levels' sign-off
runs with the release bars (`signoff run --release`), the project's own checks
and the hand-off views with their check, with nothing done by hand between
the steps. It gives SIGNOFF PASS with the release bars at both levels
(its sign-off outputs are kept in its records commit, d5a2a59), with nothing in
`signoff/pending`, the two power goals of the sign-off configurations met
(block at most 68.0 mW, tile at most 9.5 mW), and the own checks and the
views' check pass. Its figures equal the ones recorded from another clean
build of the same flow inputs (runs/signoff.csv), and those of the tile and
the released top stand unchanged in the release 1.2 run. The RTL changes of
1.1.1 are listed in runs/rtl_freeze.rst.

**Release 1.1.1: idle registers.** Release 1.1.1 puts a clock gate in front
of each coefficient memory's capture register, which loads 0.002 times a
cycle in the workload, and takes 63.39 mW against release 1.1's 65.46 mW.
Built into release 1.1, the gates had made the top fail global routing,
because the gated nets pulled capture registers behind a memory row, away
from their pins. The flow now holds every coefficient memory read register
beside its pin during global placement, as the plan places them, and delays
the clock of any register that the tree builder leaves more than 0.1 ns ahead
of its tap group, which halves the top's register spread (0.168 ns against
0.336 ns) (runs/power.rst, Idle registers).

**Release 1.1: power.** Release 1.0.1 took 77.67 mW at the workload, a third
of it in the clock networks, whose buffers were `sg13g2_buf_16` at every level
of the top's trees and `sg13g2_buf_8` in the tile's, with dummy loads for
balance. Release 1.1 (commit 5c2dfa7) sizes every tree buffer to its net
(leaves `sg13g2_buf_2`, branches `sg13g2_buf_8` at the top and `sg13g2_buf_4`
in the tile, trunks and taps `sg13g2_buf_8`, no dummy loads) and takes
65.46 mW, each tile 9.01 mW (runs/power.rst, with the power tables by part
that `make power-tables` writes from the sign-off runs into `runs/power/`).

Releases 1.1.1 (commit 9a0c32c), 1.1 (commit 5c2dfa7) and 1.0.1 (commit
b6f8b44) stay buildable from their commits, and their figures are in
runs/release.rst.

**Repeatable builds.** Clean builds of the same flow inputs give the same
database, bit for bit, at every stage of both levels, the ECO rounds, the GDS
files, the tile's views and the scan chain descriptions included, except the
global route stage's database, which holds the detailed router's pin access
numbered in the order its threads finish; the builds are equal again from
detailed routing on (runs/rebuild.rst). This held for three builds of release
1.0.1 and for the recorded and the release builds of 1.1 and of 1.1.1
(runs/release.rst).
Runs repeat at the flow's fixed 8 threads; other thread counts were not tried.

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

## Hand-off views

`make views` writes the set for chip integration into `build/views/` from the
final databases, and `make check-views` compares the top's Liberty in both
modes and its abstract with the routed top (runs/views_check.txt and
runs/views_check_shift.txt). `make signoff` ends with both.
doc/integration.rst tells the chip team what the block needs and gives.

| View | Files under `build/views/` |
|---|---|
| GDS | `gds/fts_top.gds` (tiles and memories merged, each cell held once, the GDS that DRC and LVS read), `gds/fts_tile.gds` |
| LEF | `lef/fts_top.lef` (the L with the notch free, pins, TopMetal1 supply straps, antenna areas), `lef/fts_tile.lef` |
| Liberty | `lib/fts_top_slow.lib`, `lib/fts_top_typ.lib`, `lib/fts_top_fast.lib` in `func` mode and `lib/fts_top_shift_CORNER.lib` in `shift` mode, one corner a session, tiles and memories timed inside |
| Netlist | `verilog/fts_top.v`, `verilog/fts_top_pwr.v`, `verilog/fts_tile.v`, `verilog/fts_tile_pwr.v` |
| SPEF | `spef/fts_top_CORNER.spef`, `spef/fts_tile_CORNER.spef`, from the sign-off's extraction |
| SDC | `sdc/fts_top_MODE_CORNER.sdc` for `func` and `shift`, plain, port delays resolved |
| Scan | `scan/fts_top_scan_chains.txt`, `scan/fts_tile_scan_chains.txt` (the committed copies in `views/` are compared by the sign-off) |
| Spare cells | `views/fts_top_spares.txt`, `views/fts_tile_spares.txt`: each spare group's number, corners and cells, compared by the sign-off with the maps built from the final databases |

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
| `views/` | scan chain descriptions and spare-cell maps of both levels, generated by `scripts/scan_chains.py` and `scripts/spare_map.py` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the project's four-state run of the RTL in Icarus Verilog (`make
xsim`: no control output X or Z once a reset has acted) and shows it failing
on both its bad inputs (`make bad-xsim`), the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the tile's flow through placement with the early sign-off run and the
floorplan check, the tile's placed views, and the top through placement with its
early run and floorplan check, which holds both placed levels to the spare-cell
targets too. The testbench, as locked, reads its cases from
`build/eco/src/tests/cases`, the folder where release 1.2's ECO patched a copy
of the project, so `make bench-cases` copies `tests/cases` there before every
bench run. The second bad input of `make bad-xsim` leaves `scan_out[5]`
undriven in the RTL. Of the checks in CI, only the four-state run shows that
fault: the sign-off bench runs in Verilator, which reads the floating port as
0, and the scan stitch drives the port in every netlist. The release 2.0.1
record of the bad inputs (runs/own_checks_bad.txt) predates that second input. `make place-tile`, `make place-top` and their
neighbours run single stages; `build/` holds every result and may be a link to a
cache folder.

`make signoff` builds the tile and its views, then runs the tile's sign-off
beside the top's flow to GDS and its sign-off ECO (`make eco-top`, three rounds
on the sign-off's own extraction, each mending every pin within 10% of a slew
or load limit), the top's sign-off, the project's own checks (`make
own-checks`; `make own-checks-bad` shows each failing on its bad input) and
the hand-off views with their check. `SIGNOFF_FLAGS` passes flags such as
`--record` and `--release` to both sign-off runs; the sign-off takes
them in separate runs only. `make limit-margins` is the own check of the slew and load
limits: on the sign-off's netlist and extraction of each level, mode and
corner it lists every pin's slack as a percentage of its limit and fails under
5% (`make bad-limit-margins` shows it failing). `make scan-chains-tile
scan-chains-top` renews the committed scan chain descriptions in `views/`,
`make spare-maps-views` the spare-cell maps there, and `make pictures` the
layout pictures in `runs/`, with the spare groups in red. `make
spare-change` works the write-one-to-clear change of the `STATUS` flags
through the spare groups of the newest top database (the plan's "The next
change"). `make power-tables` sorts
each level's sign-off power run into parts (clock network by role and tree
level, registers gated and free-running, logic, memories), register groups
and clock gates, and `make power-record` copies the tables into `runs/power/`;
`scripts/tree_report.tcl` prints a tree's register arrivals, clock pin
transition and slacks at the tree stage, on the placement estimate. Each flow stage keeps a record
of its inputs' content in `build/` and runs again only when that content
changes or an earlier stage ran, so a new checkout over a kept `build/` runs
nothing (runs/content_stamps.rst). `scripts/stage_hashes.py BUILD1 BUILD2`
compares every stage's result of two builds. One `make signoff
SIGNOFF_FLAGS=--release` on 15 cores, at the flow's 8 threads, took 81
minutes for release 2.0.1 (runs/release.rst).

Tools needed, all found on the path: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit
in `PDK_ROOT`.

## Open items and what was not checked

- Release 2.0.1 is released from 36b0779 (runs/release.rst). Its top is a
  new layout, so the release 1.2 ECO and the 2.0 record build no longer
  describe the handed-off top, and the integration notes' power parts are
  release 1.1.1's.
- The review of the 2.0.1 mend (design review E1, E2) showed ring and BIST
  registers deciding apart on a fall of `rst_n` just before an edge. The
  mend leaves one register of each side to sample the fall, but the cases
  need register skew, so they were worked by hand and on a delayed copy of
  the RTL, not in the project's bench, and the layout's reset paths are not
  simulated with their delays. `BIST_EN` and `bist_ready` remain two
  registers, so a fall within a setup time of an edge may clear them an edge
  apart (plan, BIST). The gap of one cycle in `bist_en` (E3) is in the
  interface, but the locked bench has no run of it.
- Spare-cell coverage is measured straight across, so a cell beside a memory
  can count a group on the memory's far side (design review D7), and the
  cells that the global-route repair and the ECO rounds add get no top-up;
  the own check on the final databases found them all in reach. One group
  serves the crossbar's whole select decode (D6).
- Using a spare flop (clock leaf, reset and scan enable with room, chain
  description) and the own checks of a layout with used spare cells are
  described in the plan but not exercised (D4, D5). The change worked on
  paper (`make spare-change`, runs/spare_change.rst) has not been timed on
  extracted parasitics, and its change points come from 2,048 simulated
  patterns, not from a proof.
- The top's register spread at the slow corner is 0.233 ns in 2.0.1, 0.311 ns
  in 2.0 and 0.172 ns in release 1.2, inside the 0.35 ns limit. The causes
  of the changes were not traced, nor the rise of the hold cells at memory
  inputs from 89 in 2.0 to 171.
- The top's global route keeps 20% of Metal3 in place of 30% to route the
  channel between the two upper coefficient memories (runs/spare_cells.rst).
- The sign-off's DRC does not check density at block level, and no fill is
  inserted. The top's TopMetal1 straps cover about 15% of its area, under the
  kit's 25% minimum (TM1.c), which the chip's fill must make up.
- The tiles and the kit's memories are black boxes inside the top's DRC and
  LVS; each tile passes its own run.
- Release 1.1.1's top GDS holds the kit's cells twice over where the tile's
  GDS brings its own copies. From release 2.0 the top's own GDS stage (the
  last ECO round) holds each cell once and fails unless an XOR shows it equal
  in geometry to the merged GDS; the routed base before the ECO rounds keeps
  the merged GDS.
- Release 1.2's ECO rebuilt the whole cones of the four changed registers (117 gates
  to replace eight), and its list of changed registers was written by hand,
  with equivalence the only guard against a missed one (design review C24).
  The scripts in `eco/` now find the list by proof, on the two synthesis
  netlists, and have run only on this change: a new flop without a shared
  reset, a changed clock gate or memory pin, and their stops on a removed
  register or a changed port, clock or reset are not exercised yet. A
  buffered branch that a new cone taps is routed again whole (C19), and the
  new flags take their scan enable from branches of the `scan_en` tree 166
  and 290 um away, because the nearer ones are at the fanout limit.
- A `STATUS` write clears every clamp since the last read, and from a read to
  the clearing write about 400 ns pass through the ring. A clamp in that
  window is lost unread; the interface tells the host to read again after
  the write (C20).
- The reduction's boundaries cannot be reached at shift 15 (no 26-bit sum
  rounds to 32,768 there), so `+test=status_flags` covers shift 0 and the
  rounding ties at shift 1, and at shift 15 checks only that no flag rises.
  Of its reads, the timed ones are pinned to the exact cycle; the boundary,
  BIST and post-reset reads land in a window in which the model shows the
  value steady.
- The released model (`model/fts_model.py`) applies `XBAR` and `OUT` writes
  one cycle early and sets `late_trigger` one cycle early against the RTL.
  No released case depends on it, and every released case regenerates byte
  for byte from the patched model, which has both corrected; the released
  model stays as it is.
- Ten mutant survivors (top 96, 106, 108, 110; tile 1, 6, 22, 27, 96, 99) are
  argued from the specification in runs/bench_mutants.rst; the arguments are
  worked by hand, not proved by a tool.
- Hold repair leaves 2,086 delay cells in the top, 1,449 of them in the ring
  domain, whose 1.2 ns hold uncertainty needs about six on every path
  (runs/fts_top_route/clock_tree.rst), and 171 at memory inputs.
- The delay in front of early clock pins works one register at a time. A
  leaf that straddles its 0.1 ns threshold ends with neighbours about 0.13 ns
  apart, which hold repair pays for, and a placement that needs more cells
  than the clock plan allows stops the tree stage rather than being mended
  there (design review C11, C12). In release 1.2 eight registers needed one
  cell each.
- `flow/lib/spares.tcl` repeats its seven-line stop for a cell that no legal
  place can reach in the top-up and in the first placement of groups; it was
  left as release 2.0's record build read it, to keep the flow inputs of that build.
- Repeated lines that the duplicate search finds in the release 1.2 code
  were left as built, to keep the release's flow inputs:
  `eco/route.tcl` repeats the antenna round of `flow/fts_top/eco.tcl` (which
  stays as released), and `scripts/gds_unique_cells.py` reads GDS records as
  `scripts/gds_dates.py` does and trims shapes and instances in two loops of
  one shape.
- `flow/fts_top/capture_place.tcl` repeats the nine-line walk from a memory
  output to its register that `memory_outputs.tcl` also has; the two were not
  merged after the release build, to keep its flow inputs.
- The coefficient read registers are held at spots off the row grid, so the
  legalizer moves them up to 18 um, and two end 48.7 um from their pins (read
  nets 11.5 fF against 64 fF; design review C7).
- The tile's own clock spread (0.317 ns) is bounded by no check, and only its
  mean insertion reaches the top. Its insertion delay grows faster with the
  corner than the top's, so with the taps balanced at the slow corner the
  tiles' registers arrive up to 0.129 ns before the top's mean at the fast
  corner (hold from the top into the tiles keeps its margin: hop hold
  +0.707 ns).
- The ring bridge's command and response fields (0.60 mW), which load seldom
  too but are also ends of the ring crossings, are not gated (runs/power.rst).
- The flow's global route stage does not repeat in its database: the
  detailed router's pin access, which it runs on 8 threads, numbers access
  points in the order the threads finish (shown by three runs of the stage
  from one input, runs/rebuild.rst). The builds are equal again from detailed
  routing on. Repeatability was shown at 8 threads only.
- `write_timing_model` wrote release 1.0.1's slow view with a latest rising
  clock insertion of 1.319 ns (one tile's clock pin) where the latest register
  arrival is 2.406 ns. The view script replaces every clock tree path figure
  that is more than 1 ps off the arrivals it measures, and says so in its log;
  in release 2.0.1 it replaced the slow and typical views' latest clock tree
  path of `clk` in both modes (1.319 ns written, 2.790 ns measured at the
  slow corner).
- The views' check compares the top's Liberty with the layout by the same
  timer that wrote it, so it catches wrong conditions, not a different method.
  The shift-mode views have no capture timing, since capture at speed is no
  constraint mode.
- Neither the LEF nor the SDC views have been read by a commercial tool.

`signoff/pending` lists every check that does not pass, with its figure and
cause; it is empty.
