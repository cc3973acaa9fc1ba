Top routing runs
================

The top was taken from placement to GDS on the routed 476 x 835 um tile
(views and GDS as the tile's own sign-off passed them). Each run is a flow
variant under ``build/fts_top``; ``make final-top`` builds the same flow in
``base``. Timing is sign-off's: slow corner setup, worst hold over the
corners, extracted parasitics, 5% OCV.

=======================================  =============  ========  =====  ======  ========  ===  =========
Run                                      Stage reached  WNS (ns)  TNS    Hold    Overflow  DRC  Cell area
=======================================  =============  ========  =====  ======  ========  ===  =========
v2: routing free over the memories       detailed rte   -         -      -       0         416  -
v3a: Metal4 and TopMetal1 blocked        global route   -         -      -       48        -    -
v3b: 15 um pin keep-out                  detailed rte   -         -      -       0         154  -
v3c: Metal5 kept off pin edges           GDS, sign-off  -2.388    -14.1  -0.173  0         0    349,611
v5: Metal5 fitted, row gaps, 3 um sides  GDS, sign-off  -0.396    -0.45  +0.028  0         0    376,043
v6: clock repeaters at far registers     GDS, sign-off  -0.267    -0.42  -0.056  0         0    -
base: registers kept (final flow)        GDS, sign-off  +0.191    0      +0.026  0         0    375,450
eco: sign-off ECO on base                GDS, sign-off  +0.681    0      +0.044  0         0    375,970
=======================================  =============  ========  =====  ======  ========  ===  =========

DRC counts the router's markers at the end of detailed routing. Cell area
is sign-off's (cells without fill, the tiles and memories aside). The die
is 2,240.64 x 2,517.48 um in v3c and 2,240.64 x 2,547.72 um from v5 on, whose
back-to-back memory rows keep a gap. The base run took 20 minutes from
synthesis to GDS on 8 threads (detailed routing 11 minutes), each ECO round
about 8. The first build reused a routed tile from an earlier session; the
last row is ``make signoff`` from a clean checkout, which rebuilt the tile as
well (``runs/fts_tile_signoff.txt``, ``runs/fts_top_signoff.txt``). The v6 row comes from a sign-off run that ended before its DRC step, so it
has no cell area.

Routing over the memories
-------------------------

The first runs left 150 to 420 markers, every one of them over a memory or
at its pin edge. A memory's Metal4 obstructions leave gaps that its
``VDDARRAY!`` bars fill, and the router took them for free tracks. Its
TopMetal1 crossings lie between the block's straps with room for three
wires in 15 um, and the platform's TopMetal1 pitch (2.28 um) is below the
layer's width plus spacing (3.28 um). Metal4 and TopMetal1 are now blocked
over every memory for the router alone, TopMetal1 gets a 3.28 um track
pitch, and the northern coefficient memory faces the hub. With TopMetal1
gone, the BIST strip on the west edge overflowed (48), so it went from 50
to 90 um. The remaining markers sat on the pin edges of the two busiest
coefficient memories, where nets that the global router had run along
Metal5 just inside the memory had to drop to Metal4 inside it. A pin
keep-out of 15 um in place of 6 um halved them, and keeping Metal5 off the
10 um next to each pin edge cleared them::

    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off of v3c
---------------

Routing by itself then passed, apart from one short that detailed routing
does not see: the delay and coefficient memories stood back to back, and
their Metal4 supply bars met at the shared edge, VDD against VSS (routing
and LVS both report it). DRC found 60 ``NW.b1`` markers along the east
side of ``u_dmem3``, where a cell's n-well stood 1.79 um from the memory's
(1.8 um wanted) at the 2 um keep-out.

Slew, load and setup failed on the long nets of the memory column::

    fail slew/func/slow_1p08V_125C: 439 pins over; worst g_delay[2].u_delay_ctrl/_656_/B1 4.577 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 116 pins over; worst u_sequencer/capture[161]$_DFF_P_/Q 553.9 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -2.3878 ns (at least 0), u_bist/sel_delay[0][4]$_DFF_P_/Q to u_bist/bist_dout[12]$_SDFF_PN0_/D

The flow had repaired these nets against estimates that were far too low.
A fit of the extracted capacitance of 2,274 nets longer than 300 um against
their routed length on each layer gave 0.15 to 0.17 fF/um on Metal2 to
Metal4, within 10% of the platform's figures, but 0.196 fF/um on Metal5
against the platform's 0.086. The top runs its long nets on Metal5 (665 mm
of its 2.6 m of wire), so a 2 mm net read 0.26 pF at global route and 0.44
pF extracted. The gated BIST clock had the same cause (551 ps of clock slew
at the typical corner).

Hold missed by up to 0.06 ns on 45 endpoints at the fast corner with the
flow's 0.05 ns margin, and the ring chain's last flop missed its output hold
to ``scan_out[5]`` by 0.17 ns.

Changes for v5: the flow takes the fitted Metal5 and TopMetal1 capacitance
(``parasitics.tcl``), repair keeps 20% of the slew and load limits, 0.2 ns
of setup and 0.12 ns of hold in hand, back-to-back memory rows keep a gap,
and the memories' side keep-outs are 3 um.

Sign-off of v5
--------------

``signoff run signoff/fts_top.toml -j 6 -D run=v5`` passed 26 checks, DRC
and LVS among them, with no router marker, no antenna and 0.08% of static
drop on either rail (feed points where the chip's TopMetal2 straps are
taken to cross). Hold holds at every corner (+0.028 ns at the fast one).
Three checks still fail, all on the long nets of the memory column::

    fail setup/func/slow_1p08V_125C: -0.39609 ns, g_delay[2].u_delay_ctrl/delay_active[7]$_SDFFE_PP0P_/Q to g_delay[2].u_delay_ctrl/ram_a_addr[8]$_DFF_P_/D; 2 of 5968 endpoints miss
    fail slew/func/typ_1p20V_25C: 597.32 ps (at most 150), g_delay[2].u_delay_ctrl/slot_odd[1]$_DFF_P_/CLK; 47 of 2105 pins over
    fail slew/func/slow_1p08V_125C: 25 pins over; worst tile_antenna_13/A 2.834 ns (at most 2.507)

The clock slews come from the register tree. Its branch points over the
memory column are legalized into the hub, so ``clknet_6_37_0_clk_regs``
(0.64 pF) runs from (496, 1499) um down to leaf buffers and registers at
y = 323 to 758 um, and 71 register clock pins hang more than 250 um from
their buffer. The setup miss is on a path that carries eight hold delay
cells, which repair added against the late clock of those same registers.
The tree step now gives each such register a buffer beside its clock pin;
that run (v6) was still routing when this record was written.

Clock plan as built (clean checkout, extracted)
-----------------------------------------------

The tree starts at the clock pin at the elbow. The tree builder puts the
four tile clock pins on a macro tree and balances the registers against
them plus the tiles' insertion delay from their Liberty views (1.088 ns
slow, 0.467 ns fast). The memories' 24 clock pins come off the net before
the tree is built and hang on a branch of their own from the clock port.
The figures come from ``make clock-report`` on the final database with the
sign-off's extraction (``func`` mode, ``runs/own_checks.txt``).

=============================================  ==============  ==============
Figure                                         slow            fast
=============================================  ==============  ==============
mean top register clock arrival                2.190 ns        0.984 ns
top register arrivals, least to most           1.900 to 2.822  0.833 to 1.369
tile clock pins                                0.893 to 1.046  0.398 to 0.441
tile registers (through the tiles' trees)      1.851 to 2.147  0.808 to 0.929
memory clock pins                              0.717 to 0.941  0.319 to 0.444
memory lead over the mean register arrival     1.25 to 1.47    0.54 to 0.67
=============================================  ==============  ==============

The planned memory lead is 1.0 ns at the slow corner (``FTS_SRAM_CLOCK_LEAD``);
the branch gave 1.08 ns at the tree step with no delay cells, and 1.25 to
1.47 ns once extracted. It covers the memories' input hold (up to 1.05 ns at
the slow corner) and moves the read capture by the same amount. Flat timing
over both levels passes with it in both modes at both corners.

Sign-off of v6
--------------

The repeaters took the register clock pins under the slew limit but one,
``u_bist/bus_bm[53]`` (195 ps at the typical corner against 150 ps). Setup
still missed by 0.267 ns from ``u_bist/state[1]`` to the delay controllers'
slot markers, hold by 0.056 ns on the ring chain's first flop behind
``scan_in[5]``, and 12 slew and 8 load misses stood on long nets. The ``rtl``
check failed on register names (below).

Final flow: registers kept
--------------------------

The ``rtl`` check of v3c to v6 failed because synthesis had merged registers
that hold the same value and named the sequencer's unpacked ``feed_word``
array as one 9-bit register (``runs/rtl_freeze.rst``, Changes after the
freeze)::

    fail registers: 80 of 2096 registers' next states differ from the RTL: u_sequencer.feed_word[0], ...
    fail outputs: 1 of 163 outputs differ from the RTL: bist_ready

Synthesis now keeps every register, which also restores one set of
coefficient feed registers beside each tile (2,145 flops against 2,105). The
flow is otherwise that of v6. Its sign-off run (``base``) passes ``rtl``, DRC,
LVS, slack (setup +0.191 ns, hold +0.026 ns) and drop, and leaves::

    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_cmem2/u_macro/A_BIST_BM[6] 1.831 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_cmem3/u_macro/A_DOUT[8] 80.97 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 167.59 ps (at most 150), u_sequencer/g_tile[3].feed_data[6]$_DFF_P_/CLK; 7 of 2145 pins over

The slow memory inputs hang on nets that the flow buffered once for all
memories of the column, such as ``net10860`` (0.55 pF, 1.5 ns at
``u_cmem0/u_macro/A_DIN[59]``), and the extracted wire of those nets is about
three times their estimate.

Sign-off ECO
------------

``make eco-top`` (``flow/fts_top/eco.tcl``) takes the routed base through two
rounds. Each round extracts its input with the sign-off's own parasitics and
repairs on them in this order:

1. Each clock net whose register clock pins see more than 0.17 ns of slew at
   the slow corner (about 140 ps at the typical one) gets a buffer at the
   centre of those pins.
2. Each memory input over its slew limit gets a buffer just outside the
   memory's pin edge. An overloaded memory output gets its capture register
   moved beside the pin. Any other overloaded output, or one whose net
   reaches a cell input with a slow edge, gets a buffer halfway along its net.
3. In the first round only, ``repair_design``; then setup and hold repair.

The new and resized cells are legalized around the rest, which stand still,
the changed nets are routed again, and the antenna repair runs in rounds until
``check_antennas`` is clean.

On the first build one round was enough: its sign-off run passed every check,
setup +0.681 ns and hold +0.044 ns. A first version that left step 2 to
``repair_design`` had mended none of the memory pins, because the resizer
judges a net that it has changed by estimate, which read those nets as
mended. From the clean checkout the single round left 32 slow pins (worst
3.67 ns against 2.507 ns, on diodes and cell inputs of nets that the round had
routed again) and one load miss. A second round with ``repair_design`` left 8
pins up to 0.11 ns over on fanout buffers that it had added, so the second
round now mends only what the extraction lists:

=====================================  ===========================  ===========================
Clean checkout                         Round 1 (``eco1``)           Round 2 (``eco``)
=====================================  ===========================  ===========================
clock nets buffered (register pins)    2 (8)                        0
memory inputs buffered                 10                           4
memory outputs, registers moved        2                            0
outputs split halfway                  15                           2
repair_design                          12 buffers, 20 resized       not run
timing repair                          4 hold buffers               3 resized, 2 hold buffers
nets routed again                      141                          18
antenna diodes (rounds)                23 (1)                       3 (1)
=====================================  ===========================  ===========================

The extraction of round 1 read setup at -2.153 ns on 19 endpoints, the
register file's read data behind long ``buf_1`` nets, which round 2's timing
repair mended by upsizing three buffers. The final sign-off run gives SIGNOFF
PASS with setup +0.187 ns and hold +0.055 ns.

Worst paths of the final top
----------------------------

From the clean checkout's sign-off run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` in its folder):

========================  ==========  =================================================================
Check                     Slack (ns)  Path
========================  ==========  =================================================================
setup, func, slow         +0.187      ``u_ring_bridge/cmd_addr[9]`` to ``u_regs/cmd_rdata[2]``
setup, func, slow         +0.324      ``u_ring_bridge/cmd_addr[9]`` to ``u_regs/cmd_rdata[0]``
hold, func, fast          +0.055      ``u_ring_node/beat[30]`` to ``u_ring_node/beat[27]``
hold, func, fast          +0.069      ``u_ring_bridge/cmd_wdata[21]`` to ``u_sequencer/ram_din[21]``
hold, shift, fast         +0.071      ``scan_in[5]`` to ``u_ring_node/req_addr[2]``
========================  ==========  =================================================================

The worst setup path decodes the register address and selects the read data
across the hub on nets that placement buffered with ``buf_1`` cells, which the
ECO upsized. The first build's worst paths were the BIST port budget
(+0.682 ns) and hold on the BIST bus registers (+0.044 ns).

The register tree's arrivals spread by 0.92 ns at the slow corner (1.90 to
2.82 ns), and the flow's hold repair after the tree added 2,081 delay cells
against that spread and the 0.12 ns margin. Timing closes with it, but the
spread is larger than a balanced tree would give and is the first thing to
tighten in a later pass.

Open items
----------

None. The clean checkout's sign-off run (``runs/fts_top_signoff.txt``) gives
SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``. Its DRC
notes that density was not checked, and that the tiles and the kit's memories
are black boxes inside the top's DRC and LVS (each tile passes its own run).
The project's own checks pass on the final data (``runs/own_checks.txt``):
flat timing over both levels, the scan shift through all six chains, the
four-state run, the clock report and the targets.
