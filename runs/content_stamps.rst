Stage stamps by content
=======================

The flow used to decide what to run from file dates. Our stamps
(``settings.stamp``, ``clock.stamp``, ``route.stamp``, ``views.stamp``) were
compared with the dates of the scripts and settings, and ORFS compares its
results with the RTL, the SDC and the libraries in the same way. A new checkout
over a kept ``build/`` has every source newer than every result, so both levels
started again from synthesis. With the old Makefile over the signed-off build,
after a fresh checkout, ``make -n synth-tile place-top`` gave::

    rm -rf build/fts_tile/results build/fts_tile/logs build/fts_tile/reports build/fts_tile/objects
    make --no-print-directory --file=/opt/orfs/flow/Makefile DESIGN_CONFIG=flow/fts_tile/config.mk synth
    rm -rf build/fts_top/results build/fts_top/logs build/fts_top/reports build/fts_top/objects
    make --no-print-directory --file=/opt/orfs/flow/Makefile DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 synth

and ORFS's own ``place`` target, asked directly, wanted ``do-yosys`` and every
step after it.

How the stamps work now
-----------------------

Each stage of each level (tile: synth, floorplan, gpl, place, cts, route,
final, views; top: synth, floorplan, place, cts, route, final, eco) has two
files in its ``build/`` folder. ``STAGE.hash`` is a record of the stage's
inputs: a SHA-256 of every input file and a settings line.
``scripts/content_stamp.py`` writes it on every run of make. ``STAGE.stamp``
is a copy of the record that the stage last ran with. The script dates the
record after the stamp only while the two differ, and sets it back to the
stamp's date once they agree again, so a dry run that saw a change which was
later undone leaves nothing behind. A stage runs when its record is newer than
its stamp or when the stage before it ran. It first removes its own results and
those of every later stage (by ORFS step number, with the tile's views and the
top's ECO rounds), then calls ORFS through its ``do-`` targets, which skip
ORFS's own date checks.

The inputs of a stage are the files that its hooks read. Files that every
session reads (``config.mk``, ``setup.tcl`` and the libraries it sources, the
SDC, the RTL as the configuration lists it) count for synthesis. The top's
synthesis also reads the tile's LEF and Liberty views and the tile's port
netlist, its final stage the tile's GDS, and its ECO ``eco.tcl``,
``route_setup.tcl`` and the list of rounds. The settings line holds
``FLOW_HOME``, ``PDK_ROOT``, the ORFS arguments of the level (the top's
``NUM_CORES=8``) and every variable given on make's command line except
``TILE_PLACED``, ``CI_CORES`` and ``CI_OUT``. The exports in
``flow/checks.mk`` have records of their own (the export script and the
database path). A missing input stops make::

    content_stamp: build/fts_top/floorplan.hash: missing input flow/fts_top/io.tcl
    make: *** [flow/fts_top/top.mk:50: build/fts_top/floorplan.hash] Error 1

Once the routed tile's views exist, the top's synthesis also follows the date
of ``views.stamp``. The content of new views is known only after they have
been written, and this date dependency lets ``make -n`` show the top running
again after the tile. A tile run that writes identical views therefore also
runs the top again.

A build from before the records has no stamps, and its dates say nothing. We
took over the kept build once with ``make adopt-build``, which makes each
stage's current record its stamp, in flow order. It refuses a build that has
stamps with records already.

Results
-------

All cases ran over a copy of the signed-off build from the clean checkout, with
every tracked file touched first as a new checkout would leave it.

============================================  ===============================  =======================================
Case                                          Date stamps                      Content records
============================================  ===============================  =======================================
new checkout, ``make eco-top views-tile``     tile and top from synthesis      nothing runs, 2.5 s
blank line in ``flow/fts_top/floorplan.tcl``  top from synthesis               top from floorplan, tile not run
blank line in ``rtl/fts_bin.sv``              tile from synthesis, then top    tile from synthesis, then top
``touch`` of every source file                tile and top from synthesis      nothing runs
============================================  ===============================  =======================================

For the new checkout, ``make -n eco-top views-tile`` printed only the record
checks and ``make: Nothing to be done for 'views-tile'``. ``make -q`` returned
0, and the real ``make eco-top views-tile`` took 2.5 s and ran no ORFS step.

With a blank line added to the top's floorplan script, ``make -n eco-top
views-tile`` gave, in this order (ORFS call shortened)::

    content_stamp: build/fts_top/floorplan.hash: changed flow/fts_top/floorplan.tcl
    $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 do-floorplan
    $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 do-place
    $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 do-cts
    $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 do-route
    $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 do-finish do-gds
      signoff run signoff/fts_top.toml -D run=$source --only parasitics -j 4 --out build/fts_top/eco_parasitics || exit 1; \
      $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 FLOW_VARIANT=$round do-6_report || exit 1; \
    $(ORFS) DESIGN_CONFIG=flow/fts_top/config.mk NUM_CORES=8 FLOW_VARIANT=eco do-gds
    make: Nothing to be done for 'views-tile'.

A blank line in ``rtl/fts_bin.sv`` gave
``content_stamp: build/fts_tile/synth.hash: changed rtl/fts_bin.sv``, then the
tile's ``synth``, ``do-floorplan``, global placement, the rest of placement,
``do-cts``, ``do-route``, ``do-finish do-gds`` and the three view sessions,
then the top's ``synth`` through its two ECO rounds. After each file was
restored, ``make -n`` showed nothing to run again.

We also ran ORFS with ``-n`` on each goal list that the stages use
(``do-2_1_floorplan`` to ``do-2_floorplan.sdc``, global placement, the rest of
placement, ``do-4_1_cts do-4_cts``, the route steps, the finish steps and the
GDS merge). Over the older results, each printed only its own steps.

Not checked
-----------

- No flow stage ran for real through the new rules. The top's flow is pinned
  at 8 threads, so the floorplan case was left at the dry run.
- The kit and the installed tools enter the records by path only. The sign-off
  configuration, which the ECO's extraction reads, is not part of the ECO's
  record.
- ``make abstract-tile`` over a routed build replaces the routed views and
  removes their stamp, so the next ``make eco-top`` writes the routed views
  again and runs the top from synthesis. ``make ci`` starts from an empty
  build and is not affected.
