Power recovery
==============

Release 1.0.1 took 77.67 mW on the bench's workload (the top's sign-off
``power``, each tile counted at its own run's 10.72 mW). A third of it went
into the clock networks. Release 1.1 rebuilds both levels' clock trees with
buffers sized to their nets and takes 65.46 mW, with each tile at 9.01 mW,
against the goals of 68.0 mW and 9.5 mW that the sign-off configurations now
carry. The RTL is that of release 1.0.1. Release 1.1.1 adds clock gates on
the coefficient capture registers, which load 0.002 times a cycle, and takes
63.39 mW (Idle registers).

How the tables are made
-----------------------

``make power-tables`` runs ``scripts/power_table.tcl`` on each level's sign-off
run: the final database, the extraction at the typical corner and the
workload's activity, the same inputs as the sign-off's own ``power`` check. It
reads each instance's power from the timer, as the sign-off does, and sorts
the instances into parts by their place in the clock network. The clock
network is followed from each clock port through buffers, inverters, delay
cells and clock gates to the first pins that are none of these. A tree cell's
level is its height above the clock pins (level 1 drives registers), and the
cells that the top's clock plan places by name (root, distributors, trunk
repeaters, taps, gate branch drivers, balance cells and the memory branch) are
counted by their names. A cell with no load on its output is a dummy load.
The tables also give each register group of eight bits or more with how often
its bits change (a lower bound of how often the group loads), and each clock
gate with how often it passes a pulse. ``make power-record`` copies them into
``runs/power/``. Each table's total equals the sign-off's figure to the
microwatt.

At the tree stage the same script runs on the placement estimate with the
activity of the last sign-off run, and gives a cell that the workload did not
see (a new tree buffer) the activity of the clock that drives it.
``scripts/tree_report.tcl`` prints the register clock arrivals, the largest
clock pin transition and the worst slacks on the same estimate, one corner a
session. Every tree below was judged there before it was routed.

Before and after
----------------

The sign-off runs of the release 1.0.1 build (``runs/power/release_1.0.1_*``)
and of the recorded release 1.1 build (the top's tables in
``runs/power/release_1.1_*``, the tile's in ``runs/power/fts_tile_*``, which
release 1.1.1 did not change), in mW at the typical corner. The release 1.1.1
run's tables are ``runs/power/fts_*``. Fill, tap and antenna cells take nothing and are left out.

The top, with each tile at its own run's figure:

====================================  ======  ========  ======  ========
Part                                   Cells        mW   Cells        mW
====================================  ======  ========  ======  ========
tiles (each at its own run)                4     42.86       4     36.06
delay memories                             4     12.54       4     12.54
coefficient memories                       4      0.48       4      0.48
clock root and distributors                4      0.16       4      0.14
clock trunk repeaters                    108      1.33     108      0.82
clock taps                                33      0.35      33      0.20
clock balance delay cells                 83      0.26     134      0.30
memory clock branch                        4      0.20       6      0.20
local tree branches (level 2 and up)     125      3.40     161      1.99
local tree leaves (level 1)              288      5.90     285      2.92
clock dummy loads                        155      0.33       -         -
clock gates and gated trees              162      0.03     158      0.02
registers, free-running                 1655      7.87    1655      7.76
registers, gated                         494      0.04     494      0.04
logic and repair buffers               18548      1.92   18558      2.00
total                                            77.67             65.46
====================================  ======  ========  ======  ========

The tile:

====================================  ======  ========  ======  ========
Part                                   Cells        mW   Cells        mW
====================================  ======  ========  ======  ========
local tree branches (level 2 and up)      52      0.97      53      0.55
local tree leaves (level 1)              140      1.97     140      1.05
clock dummy loads                        118      0.29       -         -
clock gates and gated trees               96      0.01      96      0.01
registers, free-running                  932      5.19     932      5.12
registers, gated                         272      0.03     272      0.03
logic and repair buffers               15867      2.25   15967      2.25
total                                            10.72              9.02
====================================  ======  ========  ======  ========

The top's clock network took 11.95 mW for 2,145 registers, and each tile's
3.24 mW for 1,204. Both had the same cause. The tree builder takes its root,
leaf and characterization buffer from the list that it is given. The top's
local trees were given no list, and the builder then used ``sg13g2_buf_16``,
the strongest clock buffer, for every level; the plan's own trunk repeaters
and taps were ``sg13g2_buf_16`` too. The tile's list began with
``sg13g2_buf_8``, so every tile tree buffer was a ``sg13g2_buf_8``. A leaf of
eight registers within 50 um loads a buffer with about 25 fF, which
``sg13g2_buf_2`` drives inside the clock slew limit. The tile's tree also had
118 dummy loads (31 ``sg13g2_buf_8``, 87 inverters) that balanced its levels,
and each of the eight gated setting-bank nets, 34 registers spread over
165 x 410 um, got 11 buffers. With the dummies that is 406 cells for 1,204
clock pins, one for about three. The gated nets cost nothing, since the banks
load about 0.0008 times a cycle, but the dummy loads took 0.29 mW.

Most of the registers' power is their clock pins': a free-running
``sg13g2_sdfrbpq_1`` takes about 5.6 uW at 115 MHz whether its data changes
or not, and a gated one 0.1 uW.

Trees judged at the tree stage
------------------------------

Each candidate was built from the release's placed database and judged on the
placement estimate with the release's workload activity, which charges
unchanged cells exactly and new clock cells at the clock's rate.

======================================  ============  ===========  ===========  ==================
Tree                                    Estimate      Spread,      Mean,        Outcome
                                        (mW)          slow (ns)    slow (ns)
======================================  ============  ===========  ===========  ==================
tile, release 1.0.1 (buf_8, dummies)    10.85         0.194        1.186        as built
tile, buf_4 branches, buf_2 leaves      9.13          0.305        1.547        kept
tile, the same at 200 um spacing        9.09          0.324        1.391        not routed
top, release 1.0.1 (buf_16)             77.31         0.319        2.344        as built
top, buf_4 branches, buf_2 leaves       70.33         0.515        2.629        rejected
top, buf_8 branches, buf_4 leaves       71.79         0.289        2.389        not taken
top, buf_8 branches, buf_2 leaves       71.43         0.292        2.375        kept
top, the same with hub taps at 250 um   72.24         0.357        2.376        rejected
top, kept tree over the new tile        64.84         0.317        2.618        routed, 0.429 ns
top, the same with the stray rule       64.83         0.310        2.615        release 1.1
======================================  ============  ===========  ===========  ==================

The first seven top rows sit on the release's tile (10.72 mW each), the last
two on the new one (9.01 mW). "Spread" is that of all the level's register
clock pins on the placement estimate; the own clock report, which judges the
routed and extracted top, counts the top's own registers only.

The tile's first candidate saved 1.7 mW and was kept. Its registers spread
0.31 ns at the slow corner against 0.19 ns before, and hold repair put in 189
buffers against 105, which the tile's sign-off accepts with +0.05 ns of hold
slack. A buffer distance of 200 um took one level out of the tree and
0.16 ns out of its insertion delay, for 0.04 mW, which did not justify
another route.

At the top, ``sg13g2_buf_4`` branches spread one tap's registers by up to
0.30 ns (hub part 1, 322 registers) because the branches drive up to 500 um
of wire, and all the top's registers by 0.52 ns at the slow corner, against
the 0.35 ns that the clock report allows after routing. With
``sg13g2_buf_8`` branches and roots the spread fell to 0.29 ns, below the
release's 0.32 ns on the same estimate, and ``sg13g2_buf_2`` leaves cost no
more spread than ``sg13g2_buf_4`` for 0.36 mW less. Taps every 250 um in the
hub in place of 500 um made the spread worse (0.36 ns) and cost 0.8 mW, so the
hub keeps its 500 um parts.

The new tile's insertion delay is 1.411 ns at the slow corner, 0.39 ns more
than before, and the tile taps now come last. The balance therefore delays
every other group to the tiles (106 delay cells at the taps against 66 at the
tree stage, and a mean register arrival of 2.758 ns against 2.372 ns after
the sign-off ECO), and the memory branch gets three delay cells to keep its
1.2 ns lead.

The first routed build of the kept tree signed off but failed the own clock
report: the top's registers spread 0.429 ns at the slow corner against
0.35 ns. One coefficient capture register stood at the west end of a memory
row, 750 um from the other 27 registers of the west strip, and hung on a leaf
wire of that strip's tree that routing made longer still::

    HIGH 3.000753756587926 {u_sequencer/capture\[1\]$_DFF_P_/CLK} west
    HIGH 2.8937012785945626 {g_delay\[2\].u_delay_ctrl/unpacked\[4\]$_DFF_P_/CLK} east

Every other register lay within 0.322 ns. The tree stage now moves a
register that lies more than 200 um from every other register of its region
to the group of the nearest register of another region (here hub part 0,
129 um away). The release build's top registers spread 0.336 ns. The tile's insertion
delay is no longer a set figure in the top's configuration: the tree stage
and the sign-off ECO read it from the log of the tile's slow timing view.

Idle registers
--------------

The register table names three groups at the top that load seldom:
``u_sequencer/capture`` (256 bits, 1.25 mW, bits change 0.002 times a cycle),
``u_ring_bridge/ack_rdata`` and ``cmd_wdata`` (128 bits, 0.60 mW). In the tile
only ``coef_data`` (34 bits, 0.16 mW) does, and the tile's goal was met
without it.

The capture registers were gated first: one ``fts_clock_gate`` for each
coefficient memory, enabled by a flop that is 1 after every edge at which the
memory's functional port is enabled or ``BIST_EN`` is high. The bench's eleven
runs, coverage (99.3% of lines and branches) and the mutant bars (30 of 30,
control 16 of 20, the same draw and verdicts as before) passed on the RTL. The
top built with it failed global routing after the repair that follows it::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The four gates stand beside the hub's distributor, as the clock plan puts
every gate, and their seven taps add trunks down the strip east of the memory
column and along the channels. The congested cells lie along the lower edge of
coefficient memory 3 and in the channel below it, where the read nets of that
memory's far capture registers already turn round the column. The global
router needed 17 extra passes against 15 (347, 104 and 14 overflowing cells
after 5, 10 and 15 passes, against 258, 35 and 4 in release 1.0.1 and 191, 37
and 2 for the same trees without the gates), and the repair's buffers left
one. The gating was taken out of release 1.1; the ring bridge's fields,
which are also the two ends of the ring crossings, were not tried.

The trunks were not the main cause. The congestion reports of that build
name the capture registers' outputs and the read buffers' nets four times as
often as any clock net, and the gated nets had pulled 28 of coefficient
memory 3's capture registers into the channel below its row, while that
memory's pins face the hub, so each of their read nets ran round the row's
end. The plan places every read register beside its memory's output pins,
which the flow had left to the placer. A first fix gave each memory's read
registers a placement region on their pin side, and the global placer
diverged on it::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Release 1.1.1 holds each coefficient memory read register just outside its
memory's pin keep-out, at its pin, while global placement runs, and releases
it to the legalizer afterwards (``flow/fts_top/capture_place.tcl``). Each
gate's registers then lie in one channel, or for memory 3 in the two hub parts
above it, so the gates have five taps instead of seven, and only five memory
outputs (all of delay memories) still need a buffer beside the pin, against
108. Global routing needed 15 passes (275, 49 and 2 overflowing cells after 5,
10 and 15) and ended with none after repair.

That build's first ECO round measured a wider register spread than release
1.1 on the same extraction (0.282 ns against 0.200 ns), and its tree stage
spread the top's registers 0.318 ns. The early end was eight lone registers
that the tree builder had hung on short branches near their taps, 0.14 to
0.20 ns before their groups' means. The tree stage now puts a buffer in front
of the clock pin of any register more than 0.1 ns before its group's mean
(``delay_early_registers`` in ``flow/fts_top/clock_balance.tcl``, which the
sign-off ECO's first round runs again on the extraction). The eight registers
got one buffer each, and the routed top's registers spread 0.168 ns at the
slow corner, half of release 1.1's 0.336 ns. That build's top sign-off run
failed only ``rebuilt`` (the committed scan chain description was still
release 1.1's), ``levels`` (its tile sign-off was copied from the release 1.1
build, which predates the RTL change) and ``record`` (the figures recorded
for release 1.1), and passed the other 29 checks. Balancing each group by the
middle of its range instead of its mean was also tried at the tree stage
(0.303 ns against 0.318 ns) and dropped for this.

With the gates the capture registers' clock pins take 0.07 mW instead of
1.25 mW, and the gated branches below them are idle too:

=========================================  =========  =========
Part of the top (mW)                       Release    Release
                                           1.1        1.1.1
=========================================  =========  =========
free-running registers                     7.758      6.540
gated registers                            0.035      0.067
free local tree leaves                     2.916      2.370
free local tree branches (level 2 and up)  1.986      1.602
gated local trees                          0.007      0.019
clock network above the local trees        1.667      1.726
block total                                65.457     63.395
=========================================  =========  =========

Each capture gate passes 0.0078 pulses a cycle in the workload. The block
takes 2.06 mW less, 63.39 mW against the goal of 68.0 mW.

What each change gained
-----------------------

===============================================  =========  ==========
Change                                           Tile (mW)  Block (mW)
===============================================  =========  ==========
tile tree: buf_4 branches, buf_2 leaves, no      -1.70      -6.80
dummy loads
top local trees: buf_8 branches, buf_2 leaves,   -          -4.72
no dummy loads
top trunk repeaters and taps buf_8               -          -0.66
balance delay cells, more groups delayed to      -          +0.04
the later tiles
root, distributors, memory branch and gates      -          -0.03
registers and logic                              -          -0.03
total                                            -1.70      -12.21
===============================================  =========  ==========

The tile's 1.70 mW are 0.42 mW of branches, 0.92 mW of leaves, 0.29 mW of
dummy loads and 0.07 mW of registers, whose clock pins see sharper edges. At
the top the local trees gave 1.41 mW of branches, 2.98 mW of leaves and
0.33 mW of dummy loads, and the top's own clock network went from 11.96 mW to
6.59 mW. The tile's extra hold buffers cost no measurable power, and the top's
logic rose by 0.08 mW.

Everything else
---------------

Figures of the release 1.0.1 build against the recorded release 1.1 and
1.1.1 builds, from the sign-off (``slack``, ``clocks``),
``scripts/hold_cells.tcl``, the own clock report and flat timing, and the logs
of the timing view sessions.

================================================  =====================  =====================  =====================
Figure                                            Release 1.0.1          Release 1.1            Release 1.1.1
================================================  =====================  =====================  =====================
top setup slack, slow (ns)                        +0.070                 +0.635                 +0.398
tile setup slack, slow (ns)                       +0.207                 +0.144                 +0.144
hold slack, fast, top and tile (ns)               +0.052, +0.053         +0.064, +0.055         +0.058, +0.055
hold delay cells in the top                       2,093                  2,133                  2,067
of them in the ring domain                        1,446                  1,450                  1,454
of them at memory inputs                          151                    119                    85
top registers' spread, slow and fast (ns)         0.209, 0.124           0.336, 0.139           0.168, 0.074
tile registers from the top's mean, slow (ns)     -0.209 to +0.105       -0.202 to +0.178       -0.215 to +0.187
memory clock lead, slow (ns)                      1.11 to 1.29           1.24 to 1.45           1.30 to 1.46
memory clock lead, fast (ns)                      0.42 to 0.51           0.46 to 0.57           0.50 to 0.58
clock pin transition, typical, top and tile (ps)  79.4, 65.1             107.1, 101.6           107.0, 101.6
``clk`` insertion in the top's views (ns)         2.310, 1.466, 1.006    2.698, 1.686, 1.138    2.700, 1.688, 1.138
``ring_clk`` insertion in the top's views (ns)    0.608, 0.395, 0.278    0.725, 0.454, 0.305    0.732, 0.460, 0.310
``clk`` insertion in the tile's views (ns)        1.020, 0.648, 0.443    1.411, 0.870, 0.572    1.411, 0.870, 0.572
cell area, top and tile (um2)                     367,538, 222,930       350,029, 219,185       353,218, 219,185
================================================  =====================  =====================  =====================

View insertions are slow, typical and fast. The memory leads stay inside
their windows (release 1.1.1: slow 0.50 to 4.56 ns, fast 0.23 to 1.63 ns). In
releases 1.0.1 and 1.1 the worst setup path was the register-ring readback
from ``u_ring_bridge/cmd_addr[9]`` to ``u_regs/cmd_rdata``, whose data path
was 6.95 ns in release 1.1 against 7.70 ns, from the timing repair of another
placement. In release 1.1.1 it is a BIST readback path, from
``u_bist/sel_delay[0][4]`` to ``u_bist/bist_dout[2]`` (+0.398 ns). Release
1.1's top registers spread 0.336 ns, close to the 0.35 ns that the clock
report allows at the slow corner, because the local trees' ``sg13g2_buf_8``
branches and ``sg13g2_buf_2`` leaves left a few lone registers on short
branches, up to 0.2 ns early. Release 1.1.1 delays those clock pins and
spreads the registers 0.168 ns.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power is
left out, as in the sign-off. The tree-stage estimates charge a new clock
cell at the full clock rate, which is exact for free-running trees only.
