Top clock tree and routing attempts
===================================

The top's clock tree starts at the elbow and is built so that the memories'
clock pins lead their capture registers by a planned 1.00 ns. The tree builder
reported the lead at the slow corner as built:

======================================  =================  ==================
Run (flow variant)                      Memory clock lead  Die (um)
======================================  =================  ==================
base, 528 um tile                       1.042 ns           2332.80 x 2517.48
v2, 476 um tile                         1.050 ns           2160.96 x 2517.48
v3, 476 um tile                         1.064 ns           2240.64 x 2517.48
======================================  =================  ==================

These dies are taller than the 2336 um that ``make place-top`` gives in CI
from the committed scripts; the variants were run with floorplan settings that
were still being changed. The detailed router did not finish clean in any of them. Its
last iteration left these markers (from ``5_2_route.log``):

=======  ==============================================================
Run      Markers at the end of detailed routing
=======  ==============================================================
base     373: shorts on Metal4 (249) and Metal5 (59), spacing on Metal4
         and Metal5, 6 cut spacing on Via4
v2       416: shorts on Metal4 (104), Metal5 (88) and TopMetal1 (94),
         spacing on TopMetal1 (108)
=======  ==============================================================

The marker report of v2 (``5_route_drc.rpt``) places 438 markers, and they are
not spread over the grid: 381 of them lie in one patch about
300 x 300 um at x = 300 to 700 um, y = 1,000 to 1,300 um, where the hub meets the
north end of the memory column. Half are on TopMetal1 (218), the rest on Metal4
(112) and Metal5 (102). Besides the supply nets, the nets most often named are
the coefficient write data (``coef_ram_din``), the command write data
(``cmd_wdata``) and the gated clocks of the sequencer's and register file's
banks (``din_clk``, ``rdata_clk``). So the fault is local congestion: the 64-bit
buses of the register file and the sequencer fan out to the four coefficient
memories from one cluster of cells, and the router spills them onto Metal5 and
TopMetal1, where the grid's stripes leave few tracks.

The next step follows from that: place the coefficient write-data registers
beside each memory's pins instead of in one cluster, and keep a soft placement
blockage over the patch so that the cells of the register file spread along the
hub. No run reached GDS, and the top's full sign-off has not been run. A third
variant (v3) ended its detailed routing with 148 markers (shorts on Metal4 116 and
Metal5 29) while this record was written.

The markers turned out to lie over the memories and at their pin edges rather
than in the register file's cluster: the router had taken gaps in the memories'
Metal4 obstructions and their TopMetal1 crossings for free tracks. Blocking
those layers over the memories cleared them, and the runs that followed reached
GDS and a full sign-off (``runs/fts_top_route/record.rst``).
