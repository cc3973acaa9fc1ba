Rebuilds: why a build did not repeat, and margins to the limits
================================================================

This record follows release 1.0 (commit c310a4e, runs/release.rst). Each
section is one run that decided something, in the order they ran; runs/runs.rst
has a row for each.

1. Clean rebuild of release 1.0 (the first run of this work)
------------------------------------------------------------

A clean checkout of 9fa6c16, whose flow inputs are equal to c310a4e's (later
commits change only records, pictures and one bad-input case), with an empty
``build/`` and the specification's limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` as one command on 15 cores, in 69
minutes. The tile gave SIGNOFF PASS (30 checks), but not with the release
run's figures. The top gave SIGNOFF FAIL::

    FAIL  electrical   17 of 19 items passed, 74 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cmem3/u_macro/A_DOUT[3] 64.27 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_cmem3/u_macro/A_DOUT[3] 64.27 fF (at most 64)
    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail views/fts_top_scan_chains.txt: differs from build/scan/fts_top_scan_chains.txt
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.81368, recorded as 0.20311 (within 0.174)
    SIGNOFF FAIL fts_top (not signed off): 29 passed; failed: electrical, rebuilt, record; not applicable: frozen, faults

=============================  ===============================  ===========================
Figure                         Release run (runs/signoff.csv)   Clean rebuild of 9fa6c16
=============================  ===============================  ===========================
tile setup / hold (ns)         +0.1868 / +0.0551                +0.1826 / +0.0549
tile wire length (um)          515,590                          515,820
tile synthesized cells         16,083                           16,083
top setup / hold (ns)          +0.2031 / +0.0530                +0.8137 / +0.0577
top cell area (um2)            367,950                          366,970
top wire length (um)           2,614,400                        2,630,700
top power (mW)                 77.93                            77.80
top scan chain 4               as committed in views/           1,907 flops, another order
=============================  ===============================  ===========================

The stage databases' hashes (sha1, first 20 hex digits) of the rebuild equal
those of the release build, kept in its own folder, up to the power grid at
both levels (``2_4_floorplan_pdn``: tile 0af19bc314f67cbd71b2, top
2c2eaa343983a6409e39), and differ from global placement on
(``3_3_place_gp``: tile 905939c1ebd1e15f191b in the release build,
fdf2a5db9e4d1c8be7bd in the rebuild).

2. Global placement of the tile twice from one saved floorplan
--------------------------------------------------------------

Two clones of 9fa6c16 each got a copy of the release build's tile up to its
floorplan, and ran the global placement stage (``make gpl-tile``) side by
side, each at the flow's 8 threads on seven cores of its own.

- ``3_1`` and ``3_2`` equal their input. ``3_3_place_gp.odb`` differed:
  0a4e39e31657914a2a80 against e767f6471fd51be29d0d, and neither equals the
  release build's.
- The two logs are equal line for line but for the elapsed times: every
  iteration of the placer, its overflow and wire length repeat.
- The DEF written from each database is equal, and so is the DEF of the next
  two stages (``3_4``, ``3_5``) run on from each. The databases differ in
  their object numbering: a dump of every net with its id and pins shows net
  421 as ``rst_n_tree_0_72_net`` in one and ``rst_n_tree_0_65_net`` in the
  other.

Cause: the reset's buffer tree, built in the stage's hook
(``build_buffer_tree`` in flow/lib/fanout.tcl), removes the synthesis
buffers' nets in the order of a Tcl array keyed by their database handles.
A handle's text holds the object's memory address, which changes from one
process to the next, so the nets were freed in another order in each run, and
the new tree's nets took the freed numbers in another order. The placement
was the same, but later stages that walk nets by number (clock tree, routing)
can take another path from there.

Fix: the nets go in a list in the order found, and are freed in that order.
The stage was then run again in both clones: ``3_3_place_gp.odb`` was
1612342415dd7364c8b6 in both.

3. The tile to its views, twice
-------------------------------

With that fix, both clones ran on from the global placement to the routed
tile's views and scan chain description (``make views-tile``), side by side
as above. Every stage's database was equal in both (``3_4`` 75c624f355a2a6b9b637,
``4_1_cts`` 9746bff06b44a657b4d2, ``5_2_route`` 17b996df967fe9e49595,
``6_final`` 7a2b57dd9f9978545c0a), and so were the three Liberty views, both
abstracts and the scan chain description. Only ``6_final.gds`` differed.

Cause: the flow's GDS writer dates the library record (BGNLIB) and each
structure record (BGNSTR) with the time of the run. A record-by-record
comparison of the two files found 53 differing records, all of those two
kinds, and nothing else.

Fix: scripts/gds_dates.py gives those records one fixed date
(1970-01-01 00:00:00), in place, after every GDS that the flow writes (the
tile's final stage, the top's final stage and its ECO). With it the two
tiles' GDS files were equal (0a2750a9721df4cdb4ec). The script refuses a
stream that does not parse as whole records (tried on a GDS cut after
1,000 bytes: "a record of 44 bytes at byte 970").

4. The limit margins of the release 1.0 build
---------------------------------------------

``make limit-margins`` (scripts/limit_margins.tcl, margin 5%) on the release
1.0 build's sign-off data, both levels, both modes, three corners. The tile
keeps at least 43% of every limit in hand. The top fails at the slow corner
in both modes; its typical and fast corners pass::

    slew          66371 pins, least slack   0.64% of the limit: u_cmem0/u_macro/A_BIST_BM[31] 0.5914 ns (at most 0.5952)
    capacitance   19496 pins, least slack   0.96% of the limit: u_sequencer/capture[224]$_DFF_P_/Q 0.2971 pF (at most 0.3000)
    LIMIT MARGINS FAIL fts_top func slow: slew: 4 pins within 5% of their limits; capacitance: 7 pins within 5% of their limits

The pins within 5% are memory inputs with slow edges (three bit-mask inputs of
coefficient memory 0, a data input of coefficient memory 3), a coefficient
memory output (``u_cmem3/u_macro/A_DOUT[49]``, 63.3 fF of 64 fF) and cell
outputs driving long nets up to 297 fF of 300 fF. ``make bad-limit-margins``
shows the check failing on its bad input (0.28 pF of wire on one of the
tile's coefficient register outputs)::

    LIMIT MARGINS FAIL fts_tile func slow: capacitance: 1 pins within 5% of their limits
    limit_margins: failed on its bad input

Changes from this:

- Placement: the memory outputs whose read registers global placement
  leaves far from their pins are mended at placement. The first way tried,
  moving the registers beside their pins, overflowed global routing
  (sections 5 and 6); the flow now puts a buffer beside each such pin
  (flow/fts_top/memory_outputs.tcl, section 6).
- Sign-off ECO (flow/fts_top/eco.tcl): each round mends every pin within 10%
  of a slew or load limit on the sign-off's extraction, not only the listed
  misses. This replaces the loop that mended one near miss of the load limit a
  round. A memory read register that already stands beside its pin gets a
  buffer at the pin instead of a move.

5. Both levels from two clean checkouts, first try
--------------------------------------------------

Two clean checkouts of f0c87d9, each with an empty build folder, built the
tile to its views and the top to its ECO side by side (``make views-tile``,
then ``make build/scan/fts_top_scan_chains.txt``), each at the flow's 8
threads on seven cores of its own (scripts/stage_hashes.py compares the two
builds).

- Tile: every stage equal, the GDS and the views too, except the global
  route stage's database ``5_1_grt.odb`` (cfdb8276beb892b8070b against
  4e8f4db98cade31d2a19). The detailed route that follows it was equal again
  (17b996df967fe9e49595), and so was everything after.
- Top: equal through the clock tree (``4_1_cts`` 28646f6cc9d2320a5626); then
  global routing failed in both with the same overflow of 90 (GRT-0116), so
  the top's flow stopped there in both.

**The tile's global route stage.** A dump of both databases' nets, pins,
guides and wires is equal; the route guide files are equal. A dump of the
preferred access points of every cell pin differs in two lines only: the
access points of the two antenna cells ``ANTENNA_1`` and ``ANTENNA_2``, at
the same places, have their numbers (2632 and 2640) swapped. The stage runs
the detailed router's pin access analysis, on the flow's 8 threads, and the
threads number the access points in the order in which they finish. The stage
was then run three times in one checkout from the same saved input
(``4_1_cts.odb`` 9746bff06b44a657b4d2, ``do-5_1_grt`` of the installed flow)::

    run 1 cfdb8276beb892b8070b
    run 2 cfdb8276beb892b8070b
    run 3 4e8f4db98cade31d2a19

So this installed tool stage does not repeat in its object numbering. The
detailed router works its pin access out again, and the results after it
were equal in every build here.

**The top's global route.** The congestion report names the coefficient read
registers' outputs (``coef_capture[...]``), the scan-enable tree's leaves and
scan chain nets in the channels between the memories. The read registers
had been moved beside their pins before repair, after the scan chains and
the scan-enable tree had been built by placement, so each moved register's
chain and enable leaf reached back to where the placer had put it. Moved
right after global placement instead, ahead of the chains and the tree,
the overflow fell to 8, all at the west ends of the channel between
coefficient memories 2 and 3 and at the pins' edges of those two memories.
Section 6 follows this up.

6. Read registers or buffers at the memory outputs
--------------------------------------------------

Both checkouts then moved only the read registers that global placement left
more than 40 um from their pins (95 of 384). Both builds again stopped at
global routing with the same overflow of 8: two gcells at the west mouth of
the channel between coefficient memories 2 and 3, and six where single nets
(``u_regs/_0178_``, ``coef_capture[87]``, ``net6965``) cross the edge of
coefficient memories 2 and 3 in gcells with no vertical track.

Where global placement puts those registers, in the release 1.0 build:
coefficient memory 3's pins face north, and 21 of its registers stood in the
channel south of it, 130 to 170 um below its pins; memory 1's pins face
south, and 30 of its registers stood north of it in that same channel, up
to 330 um away. The feed logic that the registers drive stands there. So a
moved register hands the long route round the memory to its own output, and
brings its scan chain, scan enable and clock with it into the crowded
channels.

The flow now leaves the registers where the placer put them and puts a
buffer (``sg13g2_buf_4``, load limit far above 64 fF) beside each memory
output pin whose register lies more than 40 um away, right after global
placement (flow/fts_top/memory_outputs.tcl). The memory then drives a few
microns, and the buffer drives the long route, which repair can buffer
further. On the release 1.0 build's global placement that gives 97 buffers.

7. Both levels twice, to the end of the ECO
-------------------------------------------

The two checkouts of section 5 went on, each pulled to the commit that puts
buffers at the far memory outputs (e83d87b) and run again by stages; the
stages' content records started the top again from synthesis (its
configuration had changed) and kept the tile, whose inputs had not. Then both
ran through the top's three ECO rounds and the scan chain descriptions, side
by side as before. scripts/stage_hashes.py on the two builds::

    fts_tile  5_1_grt.odb                  cfdb8276beb892b8070b  4e8f4db98cade31d2a19  DIFFERS
    fts_tile  5_2_route.odb                17b996df967fe9e49595  17b996df967fe9e49595
    fts_tile  6_final.odb                  7a2b57dd9f9978545c0a  7a2b57dd9f9978545c0a
    fts_tile  6_final.gds                  0a2750a9721df4cdb4ec  0a2750a9721df4cdb4ec
    fts_tile  fts_tile_slow.lib            fb0c0876344ee35429ac  fb0c0876344ee35429ac
    fts_tile  fts_tile_scan_chains.txt     9aacd24d007ab9d1a54a  9aacd24d007ab9d1a54a
    fts_top   4_1_cts.odb                  22634a4888a76b1526b0  22634a4888a76b1526b0
    fts_top   5_1_grt.odb                  35a56f0db09f5bf0f8b8  3aa9a61d5c13ce230224  DIFFERS
    fts_top   5_2_route.odb                c218a66773dbae855c0b  c218a66773dbae855c0b
    fts_top   6_final.odb                  e317ad8064a51147a7f3  e317ad8064a51147a7f3
    fts_top   6_final.gds                  dd64730313a165e4b91f  dd64730313a165e4b91f
    fts_top   eco1/6_final.odb             b85aed32fdf9b5ebe1e7  b85aed32fdf9b5ebe1e7
    fts_top   eco2/6_final.odb             f5dedd3d3b05efc7a7cf  f5dedd3d3b05efc7a7cf
    fts_top   eco/6_final.odb              4cd21d96eba0e9208cd7  4cd21d96eba0e9208cd7
    fts_top   eco/6_final.gds              73d38949844f210690f4  73d38949844f210690f4
    fts_top   fts_top_scan_chains.txt      2bb30e50dab5c8e1ee66  2bb30e50dab5c8e1ee66

(Every row not shown, from synthesis on, is equal too.) The two builds are
equal at every stage of both levels, the ECO rounds, the GDS files, the
tile's views and both scan chain descriptions included, except the global
route stage's database at each level, and they are equal again from the
detailed route on. For the top's global route database, the dumps of nets,
pins, guides and preferred access points are equal; the file of the second
build is 16 bytes longer, with one more number in a list of access points,
which fits the same cause as the tile's. Only the tile's stage was run again
from one saved input (section 5).

Not shown: that the build repeats at another thread count. The flow's
stages run at 8 threads, fixed in both levels' configurations.

8. Figures recorded from the first of the two builds
----------------------------------------------------

On the first build of section 7, ``make scan-chains-tile scan-chains-top``
renewed the scan chain descriptions in ``views/`` (the tile's was unchanged,
the top's chain order was new), and ``make -j2 signoff-levels
SIGNOFF_FLAGS=--record`` ran both levels' sign-off and wrote their figures
into runs/signoff.csv::

    figures: ... synth_cells=16083 die_area_um2=3.9777e+05 core_area_um2=3.8623e+05 cell_area_um2=2.2293e+05 wire_length_um=5.1564e+05 power_mw=10.716 period_ns=8.695 setup_slack_ns=0.2068 hold_slack_ns=0.052664 timed_endpoints=6544 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fts_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
    figures: ... synth_cells=13835 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.6754e+05 wire_length_um=2.6183e+06 power_mw=77.672 period_ns=8.695 setup_slack_ns=0.069922 hold_slack_ns=0.051883 timed_endpoints=12330 exceptions=18 excepted_endpoints=1004 max_delays_ns=48.695
    SIGNOFF PASS fts_top: 31 passed; not applicable: frozen, faults, record

``make limit-margins`` on that build passed at every level, mode and corner.
The least slack in hand, as a share of the limit, at the slow corner (the
typical and fast corners keep more)::

    fts_tile slew          55974 pins, least slack  51.40% of the limit: g_bin[1].u_bin/shadow_offset[0]$_DFF_PN0_/D 1.2185 ns (at most 2.5074)
    fts_tile capacitance   16957 pins, least slack  35.68% of the limit: coef_data_reg[16]$_DFF_P_/Q 0.1929 pF (at most 0.3000)
    fts_top  slew          66392 pins, least slack  10.44% of the limit: u_cmem1/u_macro/A_BIST_DIN[46] 0.5331 ns (at most 0.5952)
    fts_top  capacitance   19472 pins, least slack  10.10% of the limit: u_sequencer/capture[146]$_DFF_P_/Q 0.2697 pF (at most 0.3000)

The top's least margins sit just above the ECO's 10%, as they should: each
ECO round mends every pin under 10% on the sign-off's extraction, and the last
round found none left (``ECO nets to route again: 0``).

The memory outputs: 95 got a buffer beside the pin after global placement.
The most loaded of the 384 at the slow corner now carries 15.9 fF of its
64 fF (``u_dmem0/u_macro/B_DOUT[9]``, 75% in hand); in the release 1.0 build
it was 63.3 fF (``u_cmem3/u_macro/A_DOUT[49]``) and in its rebuild 64.27 fF.

The top's setup slack fell from +0.203 ns (release 1.0) to +0.070 ns. The
worst path is a register-ring readback (``u_ring_bridge/cmd_addr[9]`` to
``u_regs/cmd_rdata[0]``), not a memory path; it is met, and listed in the
README.
