Release 2.0: spare cells
========================

Release 2.0 carries groups of spare cells at both levels (the plan's "Spare
cells" section). This record covers the builds that decided the method, all
in one development build folder, and the before-and-after table against
release 1.2. The record and release builds, made from clean checkouts, are
in ``runs/release.rst``.

Trial placements
----------------

The first step placed groups of 28 cells (348 um2, two scan flops, twelve
gates, a ``buf_8``, two diodes and six ties) after global placement, on a
diamond lattice of 170 um pitch, moved towards their cells and thinned until
every logic cell lay within 190 um of a group's centre. The lattice alone
needed 51 to 59 groups in the top, 6.4% of its cell area, against the 5% that
the plan allows, so the thinning is needed. Both placements were legal and
the timing cost at placement was small (slow corner, ideal clocks)::

    Spare cells: 9 groups, 252 cells, 3135 um2 (1.5% of standard-cell area), farthest logic cell 189.7 um from a group, lattice pitch 170 um
    Spare cells: 38 groups, 1064 cells, 13238 um2 (4.6% of standard-cell area), farthest logic cell 189.4 um from a group, lattice pitch 170 um

.. list-table::
   :header-rows: 1

   * - Placement, register to register
     - Without spares
     - With spares
   * - tile
     - +1.092 ns
     - +1.053 ns
   * - top
     - +1.246 ns
     - +1.246 ns

The tile without spares came out bit for bit equal to release 1.2's placed
tile, so the tile's difference is the spares alone.

Builds
------

**Build 1: cells added after the spares.** The first full build placed 39
groups in the top (4.7%). The floorplan check then found a repair buffer of
the placement's ``repair_design`` on the feed net of delay controller 3,
``wire7646``, 265 um from the nearest group in the east half of the hub, where
global placement had no logic. A trial tree stage showed the same for the
trunk repeaters and taps of tiles 2 and 3 (``trunk_u_tile3_4`` at 384 um).
The step therefore runs again at the end of the top's place stage and in its
tree stage, keeps the groups in place and adds a group for the farthest cell
out of reach until none is left.

The same build's global route stopped with 50 overflows between the two
upper coefficient memories, ``u_cmem2`` and ``u_cmem3``::

    Metal3          417589        121340           29.06%             1 /  1 /  2
    Metal4          428136         70544           16.48%             1 /  1 / 37
    Metal5          643431         95842           14.90%             1 /  1 / 11
    [ERROR GRT-0116] Global routing finished with congestion.

Two of the overflow's sources were tie nets of a group beside ``u_cmem3``, and
five groups stood in that channel, two of them 17 um from ``u_cmem2``'s pin
edge. Groups now keep 20 um from every macro.

**Top-up on the first tree.** A top-up of the first build's tree-stage
database added 12 groups, one for each lone trunk buffer, tap and repeater,
and reached 51 groups and 5.1%, over the limit::

    Error: spare cells take 5.1% of the standard-cell area

The group was cut to 23 cells (312 um2): two of each two-input gate rather
than three, three inverters, no ``nand3_1`` and five ties for its 39 inputs.

**Build 2: cells over a memory.** With the 20 um margin, global placement
left cells over ``u_dmem3`` that no legal place could reach::

    Error: global_place.tcl, 78 logic cells near 575.7 516.3 um have no legal place for a spare group within 190.0 um

Such a cell now counts at the nearest edge of the macro, where the legalizer
takes it, as a cell in the notch counts at the core's edge.

**Build 3: parasitics after the top-up.** The tree stage's top-up added eight
groups (47, 4.7%), and timing repair then stopped on the new cells with
``[ERROR EST-0104] inconsistent parasitics state``. The parasitics are
estimated again after the top-up.

**Build 4: the memory channel.** The global route overflowed by 19 (Metal4
18), at ``u_cmem2``'s pin edge and ``u_cmem3``'s south edge, with no spare net
among the sources. The design review (D9) routed one tree-stage placement
three ways:

.. list-table::
   :header-rows: 1

   * - Spare groups
     - Overflow after 30 rounds
   * - none
     - 32
   * - with the 20 um margin
     - 34
   * - as in build 1
     - 47

The channel overflows without any spare cell, and release 1.2's placement
needed 16 of the 30 rounds there, so 2.0's placements of the changed RTL
simply land on the other side of the margin. The same review found three ring
node cells 200 to 202 um from their group after the tree stage's repair had
pushed a tie cell 28 um aside (D3), so the tree stage's top-up moved after
the repair.

**Builds 5 and 6: rounds are no cure.** With 100 rounds and any last overflow
left to the detailed router (``-allow_congestion``), the router still ended
with 11 overflows, and the incremental global route after the stage's
``repair_design`` then ran for over 20 minutes on one thread without
finishing: with congestion left, it widens the set of nets it routes again
round the overflow, round after round. Without Metal4's 10% reserve and with
the stock 30 rounds, 12 overflows remained, and the incremental route had not
finished after 12 minutes. Both runs were stopped. The report named where::

    Horizontal congestion (878.4, 1123.2) - (885.6, 1130.4)  capacity:24 usage:25 overflow:1
    Vertical congestion (583.2, 1152.0) - (590.4, 1159.2)  capacity:0 usage:1 overflow:1  net:coef_data[68]

The horizontal overflows sit at the two mouths of the channel between
``u_cmem2`` and ``u_cmem3``, one track short, and the vertical ones are single
nets that the router then sent straight across a memory, where no vertical
layer is free. The mouths' capacity is mostly Metal3, of which the route setup
kept 30%. A global route of the same tree-stage placement with 20% kept on
Metal3 ended with no overflow at all:

.. list-table::
   :header-rows: 1

   * - Reserve on Metal3 and Metal4
     - Overflow after 30 rounds
   * - 30% and 0%
     - 11 (Metal3 3, Metal4 8)
   * - 20% and 0%
     - 0

The route setup keeps 20% of Metal3 and none of Metal4, and the router has
its stock arguments again, so congestion stops the flow as before.

**Build 7: the record build.** The record build is a clean checkout of
8156d62 with an empty ``build/``, whose top was stopped in its global route
stage, as above, and continued with the Metal3 reserve of 9aed2e4. Every
earlier stage's record held, so only the top's route stage and the stages
after it ran again. The global route ended without overflow and its
incremental routes took seconds::

    Total          1963438        353157           17.99%             0 /  0 /  0
    Took 6 seconds: global_route -end_incremental ...

The spare step placed 38 groups after global placement, the place stage's
top-up one more and the tree stage's top-up nine, 48 in the final top::

    Spare cells: 10 groups, 230 cells, 3121 um2 (1.4% of standard-cell area), farthest logic cell 189.8 um from a group, lattice pitch 170 um
    Spare cells: 38 groups, 874 cells, 11859 um2 (4.1% of standard-cell area), farthest logic cell 189.7 um from a group, lattice pitch 170 um
    Spare cells: 39 groups, 897 cells, 12171 um2 (4.2% of standard-cell area), farthest logic cell 189.7 um from a group, lattice pitch 170 um
    Spare cells: 48 groups, 1104 cells, 14980 um2 (4.4% of standard-cell area), farthest logic cell 189.9 um from a group, lattice pitch 170 um

On the final databases the floorplan check finds every logic cell within
reach, the farthest 193.0 um (tile, a clock leaf buffer) and 192.0 um (top,
``wire9764``), with 1.41% and 4.11% of the standard-cell area in spares. Both
sign-off runs give SIGNOFF PASS (``runs/fts_tile_signoff.txt``,
``runs/fts_top_signoff.txt``), and their figures are recorded in
``runs/signoff.csv``. The tile of the record build equals the development
build's at every stage, the global route database included.

Before and after
----------------

Release 1.2 is its release run (the top after its ECO); release 2.0 is the
record build. Cells are counted on the final databases by
``scripts/cell_table.py``, and ``logic`` is every cell that is not a
register, hold delay cell, spare, antenna diode, fill or tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.2
     - Tile 2.0
     - Top 1.2
     - Top 2.0
   * - setup slack, slow (ns)
     - +0.144
     - +0.139
     - +0.399
     - +0.477
   * - hold slack, fast (ns)
     - +0.055
     - +0.054
     - +0.057
     - +0.047
   * - power at the workload (mW)
     - 9.01
     - 9.01
     - 63.42
     - 63.47
   * - registers
     - 1,212
     - 1,212
     - 2,162
     - 2,162
   * - logic cells
     - 16,232
     - 16,215
     - 17,565
     - 17,308
   * - spare cells (groups)
     - 0
     - 230 (10)
     - 0
     - 1,104 (48)
   * - hold delay cells
     - 16
     - 4
     - 2,067
     - 2,024
   * - antenna diodes
     - 3
     - 3
     - 1,198
     - 1,227
   * - fill cells
     - 21,855
     - 21,581
     - 106,908
     - 106,066
   * - taps
     - 0
     - 0
     - 0
     - 0
   * - standard-cell area (um2)
     - 219,185
     - 221,990
     - 354,345
     - 364,468
   * - utilization
     - 56.75%
     - 57.48% (56.67% without spares)
     - 47.66%
     - 47.84%
   * - spare share of the cell area
     - 
     - 1.41%
     - 
     - 4.11%
   * - signal wire length (um)
     - 516,385
     - 518,806
     - 2,660,789
     - 2,585,375
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - top register spread, slow / fast (ns)
     - 
     - 
     - 0.172 / 0.076
     - SPREAD_20
   * - least slew / load limit in hand, slow
     - 47.3% / 48.7%
     - MARGIN_TILE_20
     - 10.8% / 11.2%
     - MARGIN_TOP_20

The top's utilization is the sign-off's, cells over the core with the memories
and tiles. The top's wire is 2.8% shorter in 2.0, because the global route
without the Metal3 reserve takes fewer detours through the memory channels.

Not run
-------

The release build (one ``make signoff SIGNOFF_FLAGS=--release`` in a new
clean checkout) was not run in this record. On the record build the own
checks pass (``runs/own_checks.txt``) and each fails on its bad input, the
group removed among them (``runs/own_checks_bad.txt``), and the hand-off
views, the spare-cell maps with them, pass their check in both modes
(``runs/views_check.txt``, ``runs/views_check_shift.txt``). ``make
views-bad`` fails on each of its planted faults, a spare-cell map short of
its last group among them::

    FAIL  build/views/bad/fts_top_spares.txt differs from build/spares/fts_top_spares.txt
