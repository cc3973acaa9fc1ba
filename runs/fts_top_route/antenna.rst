Antenna data across the tile edge
=================================

The tile's abstract from ``write_abstract_lef`` carried no antenna data, so the
top's sign-off judged no net that enters or leaves a tile. Its antenna check
passed with the note::

    PASS  antenna      1 of 1 items passed, 56 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of fts_tile

``scripts/lef_antenna.py`` now writes the tile's abstract again with
``ANTENNAGATEAREA`` on each input (the gate area of every cell input on the
port's net inside the tile, plus ``ANTENNADIFFAREA`` where a diode or a driver
sits on it) and ``ANTENNADIFFAREA`` on each output (its driver's diffusion),
from the routed tile and the kit's cell data. It fails on a pin whose value it
cannot find, never giving zero, and ``make bad-antenna-lef-tile`` shows it
failing on an abstract with a pin that the tile does not have. It runs after
the tile's views (and after the placed views for CI), and the top's flow and
its sign-off read ``fts_tile_antenna.lef``:

=================  ==========================================================
Pins               Antenna data in the tile's abstract
=================  ==========================================================
97 data inputs     gate 0.1807 um2 (``sg13g2_buf_1``)
``test_mode``      gate 0.1807 um2 and diffusion 2.0154 um2 (a diode on the net)
``scan_en``        gate 0.2132 um2
``rst_n``          gate 0.7254 um2
``clk``            gate 1.4508 um2 (two ``sg13g2_buf_8``)
49 outputs         diffusion 0.7068 to 0.7086 um2
=================  ==========================================================

The release run's top sign-off reads these pins as gates and passes with no
note::

    PASS  antenna      1 of 1 items passed, 22 s

The flow's own antenna check after routing, which now judges the tile pins
too, found no violation, with the diodes that the top's routing setup places
beside each tile input as before. The hand-off abstract of the top gets its
own pins' areas the same way, through the tile's abstract for nets that end on
a tile pin. The tile's own wiring behind a pin is not given as partial metal
area.
