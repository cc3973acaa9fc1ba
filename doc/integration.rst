==============================
Graffias-FTS integration notes
==============================

Graffias-FTS reaches the chip as one hard block, ``fts_top``, with the four
``fts_tile`` instances and the eight SRAMs inside it. It takes two phase streams
from the converter front end in its notch and returns two I/Q streams to the
front end's DACs, one sample per ``clk`` cycle at 115 MHz. It is configured over
the chip's register ring on ``ring_clk`` (25 MHz) and tested through six scan
chains and one BIST bus. The behaviour at the ports is specified in the
interface document (Graffias-FTS interface) and the design in the block plan
(Graffias-FTS block plan).

Release 2.0.1 is the block that is handed off. It has the ports, outline, pins
and function of release 1.2, with the saturation flags in the base RTL, groups
of spare cells at both levels (Spare cells, below), BIST reads that complete
when ``bist_en`` falls, and ring and BIST ports that refuse transfers from the
first edge after ``rst_n`` falls (Resets and Test, below). Its tile is release
2.0's, and its top a new layout. Release 1.2 was release 1.1.1 with the two
saturation flags of ``STATUS`` added by an ECO on the routed top (the plan's
"Release 1.2 ECO" section).

The figures here come from the release 2.0.1 record build
(``runs/bist_reset.rst``), whose sign-off logs are ``runs/fts_top_signoff.txt``
and ``runs/fts_tile_signoff.txt``, with the project's own checks in
``runs/own_checks.txt`` and the main figures in ``runs/signoff.csv``, unless a
figure names another release.


Outline and placement
=====================

The outline is an L. It is the bounding rectangle with its southeast quarter
notched out for the converter front end's macros. Coordinates are in um, with
the origin at the lower left corner of the bounding rectangle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - bounding rectangle
     - 2,240.64 x 2,547.72
   * - notch (southeast quarter)
     - 1,120.32 x 1,273.86, from (1,120.32, 0) to (2,240.64, 1,273.86)
   * - elbow, the notch's inner corner
     - (1,120.32, 1,273.86)
   * - outline corners
     - (0, 0), (0, 2,547.72), (2,240.64, 2,547.72), (2,240.64, 1,273.86),
       (1,120.32, 1,273.86), (1,120.32, 0)
   * - routing layers of the block
     - Metal1 to Metal5 and TopMetal1
   * - free for the chip
     - TopMetal2 over the whole block, and the notch

The block is placed with the converter front end in the notch, the ring
neighbours and the chirp line to the north, and the memory test controller to
the west. Its TopMetal1 supply straps run vertically, so the chip's TopMetal2
straps must run horizontally over it. A placement turned by 90 degrees would
lay the two grids side by side with no crossing to feed the block. The IR
figures below were computed with the block unmirrored (R0).

Every signal pin sits on the outline, 0.2 um wide and reaching 1.0 um into the
block, on Metal3 on the edges that face west and Metal4 on the edges that face
north. Positions are the pin centres along the edge, and bit 0 of every bus is
at the lower coordinate. Port timing is relative to ``clk`` unless the table
below says otherwise.

.. list-table:: Pins of the routed top (``eco/6_final.odb``)
   :header-rows: 1
   :widths: 22 7 8 20 43

   * - Port
     - Dir
     - Layer
     - Position (um)
     - Partner
   * - **North edge, y = 2,547.72**
     -
     -
     -
     -
   * - ``ring_in[31:0]``
     - in
     - Metal4
     - x 990.72 to 1,103.52
     - previous node of the register ring
   * - ``ring_in_valid``
     - in
     - Metal4
     - x 1,107.36
     - previous ring node
   * - ``ring_in_start``
     - in
     - Metal4
     - x 1,111.20
     - previous ring node
   * - ``ring_clk``
     - in
     - Metal4
     - x 1,114.56
     - ring clock
   * - ``ring_rst_n``
     - in
     - Metal4
     - x 1,118.40
     - ring reset
   * - ``chirp``
     - in
     - Metal4
     - x 1,122.24
     - timing block, across the die
   * - ``ring_out[31:0]``
     - out
     - Metal4
     - x 1,126.08 to 1,242.72
     - next node of the register ring
   * - ``ring_out_valid``
     - out
     - Metal4
     - x 1,246.56
     - next ring node
   * - ``ring_out_start``
     - out
     - Metal4
     - x 1,250.40
     - next ring node
   * - **Notch, north-facing edge, y = 1,273.86**
     -
     -
     -
     -
   * - ``clk``
     - in
     - Metal4
     - x 1,124.16
     - converter front end, at the elbow
   * - ``rst_n``
     - in
     - Metal4
     - x 1,132.32
     - chip reset, beside ``clk``
   * - ``dac0_i[15:0]``
     - out
     - Metal4
     - x 1,160.16 to 1,221.12
     - converter front end, DAC 0
   * - ``dac0_q[15:0]``
     - out
     - Metal4
     - x 1,225.44 to 1,286.40
     - converter front end, DAC 0
   * - ``dac1_i[15:0]``
     - out
     - Metal4
     - x 1,290.24 to 1,351.20
     - converter front end, DAC 1
   * - ``dac1_q[15:0]``
     - out
     - Metal4
     - x 1,355.52 to 1,416.48
     - converter front end, DAC 1
   * - **Notch, west-facing edge, x = 1,120.32**
     -
     -
     -
     -
   * - ``ph0[7:0]``
     - in
     - Metal3
     - y 259.98 to 287.70
     - converter front end, phase channel 0
   * - ``ph1[7:0]``
     - in
     - Metal3
     - y 291.90 to 319.62
     - converter front end, phase channel 1
   * - **West edge, x = 0**
     -
     -
     -
     -
   * - ``bist_en``
     - in
     - Metal3
     - y 20.16
     - memory test controller
   * - ``bist_sel[3:0]``
     - in
     - Metal3
     - y 26.04 to 43.68
     - memory test controller
   * - ``bist_men``
     - in
     - Metal3
     - y 49.56
     - memory test controller
   * - ``bist_wen``
     - in
     - Metal3
     - y 55.44
     - memory test controller
   * - ``bist_ren``
     - in
     - Metal3
     - y 61.32
     - memory test controller
   * - ``bist_addr[8:0]``
     - in
     - Metal3
     - y 67.20 to 114.66
     - memory test controller
   * - ``bist_din[63:0]``
     - in
     - Metal3
     - y 120.54 to 492.24
     - memory test controller
   * - ``bist_bm[63:0]``
     - in
     - Metal3
     - y 498.12 to 870.24
     - memory test controller
   * - ``bist_ready``
     - out
     - Metal3
     - y 876.12
     - memory test controller
   * - ``bist_dout[63:0]``
     - out
     - Metal3
     - y 882.00 to 1,253.70
     - memory test controller
   * - ``scan_en``
     - in
     - Metal3
     - y 1,294.02
     - chip test control
   * - ``test_mode``
     - in
     - Metal3
     - y 1,307.88
     - chip test control
   * - ``scan_in[5:0]``
     - in
     - Metal3
     - y 1,321.74 to 1,390.62
     - chip scan access (``[5]`` on ``ring_clk``)
   * - ``scan_out[5:0]``
     - out
     - Metal3
     - y 1,404.48 to 1,473.78
     - chip scan access (``[5]`` on ``ring_clk``)

These are the 377 signal pins of the routed top, read from the database. The
south and east edges of the bounding rectangle carry no pin.

Spare cells
-----------

From release 2.0 both levels carry groups of spare cells for fixes in the
metal layers alone. Every group holds the same 23 cells on two abutting rows,
about 42 x 7.6 um: two scan flops with reset (``sg13g2_sdfrbpq_1``), three
``inv_1``, two each of ``nand2_1`` and ``nor2_1``, one each of ``and2_1``,
``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1`` and ``buf_8``, two
``antennanp`` diodes and five ``tielo`` cells. Every input is tied low by the
group's own tie cells, at most eight on one, and every output is open. A
spare flop has its clock, reset, scan enable and scan data low, so it is no
clock sink, holds 0 and is in no scan chain. The chains and their lengths are
those of the table under Test.

The groups lie where the logic lies, so that every register and logic cell
of a level is within 200 um (Manhattan) of a group's centre, and keep out of
the channels between tiles, 30 um from every edge with pins and 20 um from
every macro. Cells are named ``spare_GG_KIND_N`` and tie nets
``spare_GG_tie_N``, with groups numbered from south to north and then west to
east. ``views/fts_tile_spares.txt`` and ``views/fts_top_spares.txt`` give each
group's corners and cells, and ``make views`` copies them with the other
views. The tile's groups stand at the same places in all four tiles, mirrored
with tiles 2 and 3. The plan's Spare cells section describes how a change
uses them.


Power
=====

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide, with
each net repeating every 30 um. Each net has 74 straps: 37 west of the elbow
that run almost the full height (y 10.7 to 2,537.0) and 37 above the notch
(y 1,275.5 to 2,537.0). The VDD pin also holds one short piece at x = 503.48
(y 1,692.81 to 1,708.78), in the channel between ``u_tile0`` and ``u_tile1``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Net
     - Straps at
     - Span of centres (um)
   * - VDD
     - x = 30.08 + 30 k um
     - 30.08 to 2,220.08
   * - VSS
     - x = 15.08 + 30 k um
     - 15.08 to 2,205.08

The chip feeds the block where its TopMetal2 straps cross these. A TopVia2 is
0.9 um wide and needs 0.5 um of TopMetal1 around it, so one column of vias fits
across each 2.2 um strap. The top's IR figure rests on horizontal
TopMetal2 straps, one of each net every 100 um, with VDD at y = 50 + 100 k um
and VSS at y = 100 k um, fed at every crossing at least 1 um from the end of a
TopMetal1 strap. That gives 1,369 VDD points on 74 straps and 1,406 VSS points
on 74 straps (``scripts/power_sources.py``, the ``[power]`` table of the top's
sign-off configuration). A chip grid that is sparser or placed elsewhere
invalidates the top's figure, and the top's IR check must be run again with
the real crossings.

The block has no TopMetal2 shape. Over it the chip must keep the kit's rule
TM2.bR: TopMetal2 lines at least 5.0 um apart where one of them is wider than
5.0 um and they run side by side for more than 50 um (SG13G2 layout rules,
section 5.25, TopMetal2). Narrower lines keep the 2.0 um of TM2.b.

The static drop limit of 3% per net is shared as 1.5% in the tile and 1.5% in
the top, because the drops add. The figures are static, at the power of the
workload, with ideal supplies at the feed points (top) or on the tile's 22
Metal5 pin straps of each net (tile), in percent of the 1.20 V supply.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 14 10 14 14 30 18

   * - Level
     - Net
     - Drop (%)
     - Drop (mV)
     - Worst instance (um)
     - Run
   * - ``fts_top``
     - VDD
     - 0.043
     - 0.516
     - ``wire9960`` (921.56, 921.87)
     - top sign-off, check ``ir``
   * - ``fts_top``
     - VSS
     - 0.049
     - 0.586
     - ``sram_clock_coefficient`` (921.84, 925.71)
     - top sign-off, check ``ir``
   * - ``fts_tile``
     - VDD
     - 0.057
     - 0.682
     - ``hold3297`` (464.61, 22.51)
     - tile sign-off, check ``ir``
   * - ``fts_tile``
     - VSS
     - 0.046
     - 0.555
     - ``clkbuf_leaf_84_clk_regs`` (463.86, 26.15)
     - tile sign-off, check ``ir``

Added through both levels, the drop is 0.100% on VDD and 0.095% on VSS, against
1.5% for each level. The chip's own grid and package come on top of that.

Power is measured on the bench's workload (168.8 us with ``clk`` at 115 MHz and
``ring_clk`` at 25 MHz) at the typical corner (1.20 V, 25 C), with activity from
a simulation without cell delays, so glitch power is left out. The top counts
each tile with the power of the tile's own run, and its other groups hold the
top's own cells only. Release 2.0.1 takes 63.31 mW in all and 9.01 mW a tile.
The parts below are release 1.1.1's (``runs/power.rst``).

.. list-table:: Power on the workload (mW), release 1.1.1
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - ``fts_top``
     - ``fts_tile``
   * - total
     - 63.39
     - 9.01
   * - clock network
     - 5.72
     - 1.61
   * - registers
     - 6.61
     - 5.15
   * - combinational logic
     - 1.99
     - 2.25
   * - macros (four tiles at 9.01 each and eight SRAMs)
     - 49.08
     -
   * - average current at 1.20 V
     - 53 mA
     - 7.5 mA


Clocks
======

``clk`` enters at the elbow and ``ring_clk`` on the north edge over the spine.
They are asynchronous to each other, and every path between them ends at a
two-flop synchronizer or at a field register held stable by the handshake. The
block's trees are built and extracted, so the chip sees each clock pin as a sink
with the insertion delay below.

.. list-table:: Clock arrival inside the block (ns)
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Run
   * - ``clk``, mean over the top's registers
     - 2.734
     - 1.709
     - 1.151
     - top sign-off
   * - ``clk``, top registers, least to most
     - 2.598 to 2.831
     -
     - 1.084 to 1.190
     - own checks
   * - ``clk``, tile registers through the tiles' trees
     - 2.554 to 2.942
     -
     - 1.039 to 1.183
     - own checks
   * - ``clk``, tile clock pins
     - 1.334 to 1.373
     -
     - 0.551 to 0.570
     - own checks
   * - ``clk``, SRAM clock pins
     - 1.146 to 1.283
     -
     - 0.532 to 0.583
     - own checks
   * - ``clk``, the tile's own tree, mean (its timing views)
     - 1.397
     - 0.860
     - 0.565
     - tile views
   * - ``ring_clk``, mean over the ring registers
     - 0.848
     - 0.523
     - 0.342
     - top sign-off
   * - ``ring_clk``, ring registers, least to most
     - 0.634 to 0.961
     -
     - 0.258 to 0.384
     - own checks

"Own checks" is the clock report in ``runs/own_checks.txt``, and "tile views" the
lines ``Insertion delay of clk`` in the tile's views logs (``6_9_views_*.log``).
The SRAM clocks hang on a branch of their own from the ``clk`` pin, so they lead
the top's mean register arrival by 1.24 to 1.38 ns at the slow corner and 0.48
to 0.53 ns at the fast one, inside the windows that the block plan derives (the
part that all eight share is 0.38 to 4.55 ns and 0.20 to 1.62 ns in this run).
The lead gives the late SRAM read data more time and covers the SRAMs' input
hold. It is inside the block, and flat timing checks both ends of its window.

The port budgets count from the mean clock arrival at the block's port
registers. Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF in the
sign-off, and a weaker driver or a heavier load needs the timing run again.

.. list-table:: Port budgets (ns)
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Mode
     - Input delay min / max
     - Output delay min / max
   * - ``ph0``, ``ph1``
     - func
     - 0 / 3.1
     -
   * - ``dac*``
     - func
     -
     - 0 / 3.5
   * - ``chirp``
     - func
     - 0 / 4.3
     -
   * - ``bist_*``
     - func
     - 0 / 4.3
     - 0 / 4.3
   * - ``ring_*`` (on ``ring_clk``)
     - func and shift
     - 0 / 18
     - 0 / 18
   * - ``scan_in``, ``scan_out``
     - func
     - 0 / 4.3
     - 0 / 4.3
   * - ``scan_in``, ``scan_out`` and every data port
     - shift
     - 0 / 18
     - 0 / 18

The chip's tree must therefore balance each partner's registers against the
block's port registers, not against the clock pin. For ``clk`` that means
counting the block as a sink 2.734 ns deep at the slow corner, 1.709 ns at the
typical one and 1.151 ns at the fast one, and for ``ring_clk`` 0.848, 0.523 and
0.342 ns. For example, the converter front end must launch ``ph0`` so that it
arrives at most 3.1 ns after a ``clk`` edge reaches the block's phase registers,
which at the slow corner is 2.734 ns after the edge at the ``clk`` pin. The
block's own registers lie from 0.136 ns before to 0.097 ns after that mean at
the slow corner, and the sign-off checks the budgets against the real arrival
at every port register. The Liberty views of ``fts_top`` carry the range of
each clock pin's insertion delay as clock tree path arcs.


Resets
======

Each clock has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer inside the block, which ``test_mode`` bypasses.
The chip may release the resets at any time and in either order, because each
side waits for the other through its handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Reset
     - Minimum length
     - Clears
     - After release
   * - ``rst_n``
     - 160 ns, with both clocks running
     - every compute register with a reset: the register map, the sequencer
       (to ``IDLE``), the crossbar selects and output masks, the DAC outputs
       (to 0), BIST (off), the compute half of the ring handshake. The SRAM
       contents are kept.
     - if ``rst_n`` is first seen high at edge e, cycle 0 begins at edge e+2.
       Every tile is muted until its delay memory has been written through
       (1,024 samples), and the sequencer waits for a ``START`` write.
   * - ``ring_rst_n``
     - 160 ns, with both clocks running
     - the ring node's beat flags, frame position, handshake state and held
       result. A request that the compute side has not started is dropped, and
       one that it has started completes without ``ack``.
     - if ``ring_rst_n`` is first seen high at edge e, the first beat is taken
       at edge e+2. A ``WRITE`` or ``READ`` header taken at e+2 is answered
       ``IN_RESET``, one at e+3 ``BUSY``, and headers are accepted from e+4
       once the compute side is out of reset and has lowered ``ack``.
   * - both
     - 160 ns
     - both of the above
     - either order

The length is four periods of the slower clock. While ``rst_n`` is low the ring
node keeps forwarding frames and answers ``WRITE`` and ``READ`` with
``IN_RESET`` from the first ``ring_clk`` edge after the fall, and it stops
doing so within five ``ring_clk`` periods after ``rst_n`` rises. While
``ring_rst_n`` is low the node forwards nothing, and ``ring_out_valid`` and
``ring_out_start`` are 0. The plan's Resets section and the interface's Ring
resets section give the cycle-exact behaviour.


Test
====

Every flop is a mux-D scan flop, and there are six chains. No chain crosses a
clock domain, and the SRAMs are not in any chain (``test_mode`` disables them).

.. list-table:: Scan chains (``views/fts_top_scan_chains.txt``)
   :header-rows: 1
   :widths: 16 40 14 14

   * - Chain
     - Contents
     - Clock
     - Flops
   * - 0 to 3
     - ``u_tile0`` to ``u_tile3``, through each tile's own chain
     - ``clk``
     - 1,204 each
   * - 4
     - top, compute domain
     - ``clk``
     - 1,917 (1,913 in releases 1.2 and 2.0)
   * - 5
     - top, ring domain
     - ``ring_clk``
     - 238

The order of every flop is in ``views/fts_top_scan_chains.txt`` and, for the
tile's chain, ``views/fts_tile_scan_chains.txt`` (``make scan-chains-tile
scan-chains-top``), with the first flop listed nearest the scan input. Those
files are release 2.0.1's. Release 1.2's top description is
``views/fts_top_eco_scan_chains.txt`` of its commit.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks and use
   * - func
     - 0
     - 0
     - ``clk`` at 8.695 ns, ``ring_clk`` at 40 ns, normal operation
   * - shift
     - 1
     - 1
     - both clocks at 40 ns (25 MHz). The longest chain (1,917 flops) shifts
       in about 77 us.

``test_mode`` holds every clock gate open, bypasses both reset synchronizers
and forces the functional and BIST enables of every SRAM low. Capture with
``scan_en`` = 0 and ``test_mode`` = 1 is not a constraint mode of its own, so
capture at speed is not timed. The project's scan simulation shifts a pattern
through all six chains of the final netlists (``runs/own_checks.txt``).

The SRAMs are tested over the BIST bus from the chip's memory test controller,
on ``clk`` with the budgets above. Raising ``bist_en`` stops all of the block's
own memory traffic and sets the DAC outputs to zero.

.. list-table:: BIST protocol, in ``clk`` edges
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Response
   * - ``bist_en`` taken high at edge a
     - ``bist_ready`` is 1 from cycle a+3
   * - access taken at edge e (the ``bist_men`` pin register loads 1 at edge e,
       with ``bist_men`` driven in cycle e-1, and ``bist_ready`` is 1 in cycle e)
     - a write lands at edge e+1, read data is on ``bist_dout`` in cycle e+3
   * - ``bist_en`` taken low at edge b
     - ``bist_ready`` is 0 from cycle b+2, and accesses taken at b and b+1
       complete
   * - ``rst_n`` falls in cycle e
     - ``bist_ready`` is 0 from cycle e+1 and no access is taken from edge e+1

``bist_sel`` names the memory and port: 0 to 3 delay memory k port A, 4 to 7
delay memory k port B, 8 to 11 coefficient memory k, 12 to 15 none (reads
return 0). Accesses may follow each other every clock, to any memory in any
order, and ``bist_wen`` and ``bist_ren`` must not both be 1. The kit wants a
macro's functional ports idle in the clock before and the clock after its
``BIST_EN`` changes. The block provides these guard clocks itself, so the macros
see no functional access from edge a+3 to edge b+3, ``BIST_EN`` high from a+4
and low again at b+3. After BIST every tile is muted until its delay memory is
refilled, and a new ``START`` write is needed. A compute reset ends BIST at the
first ``clk`` edge after ``rst_n`` falls, and BIST is entered again if ``bist_en``
is still high after the reset.


What was checked
================

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Check
     - Result
     - Limits of the check
   * - setup and hold, both modes, slow, typical and fast corners
     - top +0.119 ns setup (slow) and +0.057 ns hold (fast), tile +0.139 ns
       and +0.054 ns
     - extracted parasitics and 5% OCV. The kit's extraction rules are nominal,
       so maximum and minimum RC are their capacitance times 1.12 and 0.88.
   * - flat timing through both levels
     - tile-to-tile hop +2.985 ns setup (slow), +0.673 ns hold (fast); the
       memory clock lead inside its window at both corners
     - the project's own check (``runs/own_checks.txt``)
   * - DRC
     - 0 markers of the kit's 862 KLayout rules at each level
     - density rules were not checked and no metal fill was inserted. The
       tiles and the SRAMs are black boxes inside the top's DRC, and each tile
       is checked in its own run.
   * - LVS
     - clean at each level
     - the tiles and the SRAMs are black boxes inside the top's LVS, and each
       tile is checked in its own run. The SRAMs are the kit's.
   * - antennas
     - 0 violations at each level
     - the top reads the tile's abstract with the gate area behind each input
       and the driver's diffusion on each output, written from the routed tile
       by ``scripts/lef_antenna.py``. The tile's own wiring has no partial
       metal areas in it.
   * - static IR drop
     - table above
     - ideal supplies at the assumed feed points
   * - power
     - 63.31 mW for the top with its tiles
     - workload at the typical corner, glitch power left out
   * - slew and load limits
     - at the slow corner at least 10.0% of every limit in hand at the top and
       38.2% in the tile
     - the project's own check (``make limit-margins``) on the sign-off's
       netlists and extraction, both modes, three corners; it fails under 5%
   * - TopMetal2
     - no shape, so no TM2.bR pair
     - the project's own check on the top's GDS
   * - scan shift
     - six chains pass
     - the project's own simulation on the final netlists
   * - equivalence and RTL comparison
     - pass
     - with ``scan_en`` = 0 and ``test_mode`` = 0 only
   * - clock domain crossings
     - pass
     - structure only. The ``shift`` mode was not searched.

Density is the chip's to close. Its fill must bring every layer over the block
into the kit's density windows. For example, the TopMetal1 straps cover about
15% of the area (2 x 2.2 um in 30 um), below the 25% minimum of TM1.c.


Hand-off views
==============

``make views`` writes the hand-off set under ``build/views/`` from the final
databases of both levels as signed off, and ``make check-views`` compares the Liberty of ``fts_top`` in both
modes and its LEF with the routed top (ports, arcs and insertion delay, pin
names, layers and positions). Nothing under ``build/`` is committed. Each
view is checked as it is written, and ``make views-bad`` and
``make check-views-bad`` show each check failing on a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File under ``build/views/``
     - Contents
   * - GDS
     - ``gds/fts_top.gds``, ``gds/fts_tile.gds``
     - ``fts_top`` with the four tiles and the kit's SRAMs merged, and the
       tile's own GDS. The flow's merge holds every kit cell that the tile
       uses twice over and brings the two SRAMs' equal via cells under two
       names, so the top's GDS stage holds each cell once and fails unless an
       XOR shows the result equal in geometry to the merged GDS. The hand-off
       GDS is that file, which the sign-off's DRC and LVS read.
   * - LEF
     - ``lef/fts_top.lef``, ``lef/fts_tile.lef``
     - abstract of ``fts_top``: the L outline with the notch free, every
       signal pin, the TopMetal1 straps as VDD and VSS pins, and antenna data.
       The tile's abstract as the top uses it.
   * - Liberty
     - ``lib/fts_top_slow.lib``, ``lib/fts_top_typ.lib``,
       ``lib/fts_top_fast.lib`` for ``func``, and
       ``lib/fts_top_shift_slow.lib``, ``lib/fts_top_shift_typ.lib``,
       ``lib/fts_top_shift_fast.lib`` for ``shift``
     - ``fts_top`` at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, with the tiles and SRAMs timed inside.
       Each library is named as its file. The shift views differ from the
       functional ones in the reset inputs, which reach the flops directly
       while ``test_mode`` is high (``rst_n`` setup 0.214 ns rising and
       -0.395 ns falling against ``clk`` and 0.823 ns against ``ring_clk``,
       whose copy of the compute reset it sets, and ``ring_rst_n`` 1.134 ns,
       at the slow corner of the release 2.0.1 run).
   * - netlist
     - ``verilog/fts_top.v``, ``verilog/fts_top_pwr.v``, ``verilog/fts_tile.v``,
       ``verilog/fts_tile_pwr.v``
     - both levels, without and with supply pins
   * - SPEF
     - ``spef/fts_top_<corner>.spef``, ``spef/fts_tile_<corner>.spef``, with
       the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - each level at each corner, from the sign-off's extraction
   * - SDC
     - ``sdc/fts_top_<mode>_<corner>.sdc`` for the modes ``func`` and
       ``shift`` at the three corners
     - plain SDC that reads alone, with the port delays resolved to numbers
       against the clock at the block's port (so one file per corner, since
       the tree's delay differs by corner) and a reason beside every exception
   * - scan
     - ``scan/fts_top_scan_chains.txt``, ``scan/fts_tile_scan_chains.txt``
     - the chain description, as built from the final databases; the copies
       in ``views/`` are compared with it by the sign-off

To build them from a clean checkout, run ``make signoff`` (or the stages up to
the top's ECO), then ``make views`` and ``make check-views``.
