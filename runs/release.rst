Release runs
============

Release 2.0.1
-------------

Release 2.0.1 is built from commit 36b0779 in a new clean checkout with an
empty ``build/`` linked to a cache folder, on the machine's 15 cores, by one
command with nothing done by hand between its steps::

    make signoff SIGNOFF_FLAGS=--release

That is: the tile to GDS with its views and its sign-off, the top to GDS with
its three-round sign-off ECO and its sign-off, both sign-off runs with the
release bars, the own checks on both levels, and the hand-off views with
their check. Release 2.0 was recorded but not released, so 2.0.1 follows
release 1.2.

The figures that the sign-off compares (``record``) were written beforehand
from the record build of ``runs/bist_reset.rst``: a development build folder
that started empty in this session, with the tile built once from the inputs
of 6c72a0c and the top built from synthesis in one start from the inputs of
36b0779, signed off with ``--record`` at both levels after the last flow
input was committed.

One start, 81 minutes, ``rc=0``. The tile gave SIGNOFF PASS with the release
bars (30 checks, ``record`` with 19 of 19 figures as recorded), and the top
too (32 checks: ``levels`` with the tile's run, ``rebuilt`` with its scan
chain description and spare-cell map, ``goals`` with 63.31 mW against at most
68.0 mW, ``record`` with 20 of 20 figures). The own checks passed on both
levels, and the views' check passed on the top's views in both modes. The
view script replaced the slow and typical views' latest clock tree path of
``clk`` in both modes (1.319 ns written against 2.790 ns measured at the slow
corner), as its log says.

``scripts/stage_hashes.py --base`` on this build and the record build finds
every stage equal, the global route databases of both levels included::

    fts_top     5_1_grt.odb                  16b43ad8655cf90be5dd  16b43ad8655cf90be5dd
    fts_top     eco/6_final.gds              ac706c4850355ae7d4c7  ac706c4850355ae7d4c7
    fts_top     fts_top_scan_chains.txt      9dc712f469c30e41831a  9dc712f469c30e41831a
    every stage equal

Without ``--base`` it also lists release 1.2's ECO stages, which neither
build has. The release's figures therefore equal the record build's, given in
``runs/bist_reset.rst`` and in the README's targets table. The sign-off logs
are ``runs/fts_tile_signoff.txt`` and ``runs/fts_top_signoff.txt``.
Afterwards ``make own-checks-bad views-bad`` on the same build showed each own
check failing on its bad input (``runs/own_checks_bad.txt``) and each view
check failing on its planted fault, the truncated spare-cell map included.

Release 1.2
-----------

Release 1.2 is built from commit 5809696 in a new clean checkout with an
empty ``build/`` linked to a cache folder, on the machine's 15 cores, by one
command with nothing done by hand between its steps::

    make signoff SIGNOFF_FLAGS=--release

That is: the tile to GDS with its views and its sign-off, the top to GDS with
its three-round sign-off ECO and its sign-off, the release 1.2 ECO on the
top's final database (``make eco-saturation``) and its sign-off, all three
sign-off runs with the release bars, the own checks on both levels and on the
ECO's top, and the hand-off views of the ECO's top with their check.

The figures that the sign-off compares (``record``) were written beforehand
from another clean build. Its folder started empty at commit 6b469f2, whose
flow inputs equal 9a0c32c's. ``make views-tile eco-top`` built both levels
there, and ``make signoff-tile signoff-top SIGNOFF_FLAGS=--record`` signed
them off at 538f3c7, with the same figures as recorded for release 1.1.1. At
15923e1, whose ECO scripts, patch and configurations equal 5809696's,
``make signoff-top-eco SIGNOFF_FLAGS=--record`` built the ECO, signed it off
and wrote its rows, and ``make own-checks own-checks-eco views check-views``
passed. 5809696 differs from 15923e1 in the recorded ``runs/signoff.csv``,
the documents and records, the picture scripts, ``scripts/stage_hashes.py``
and the prerequisites of the ECO's stage records, none of which changes what
a flow stage reads.

A first start of the release, from 31cb819, stopped after 9 minutes with the
tile signed off: ``make -j3`` read the ECO's route record before the released
top existed (``missing input build/fts_top/eco.stamp``), which the record
build, with its top already built, could not show. The ECO's records now wait
for the stages that write their inputs (5809696), and the release started
again in another new checkout.

One start, 85 minutes, ``rc=0``. The tile gave SIGNOFF PASS with the release
bars (30 checks), the released top too (32 checks, ``record`` with 20 of 20
figures as recorded), and the ECO's top as well (33 checks: ``frozen`` with
its ten listed changes, ``goals`` with 63.42 mW against at most 68.0 mW and
123 cells added against at most 238, ``rebuilt`` with its scan chain
description, ``record`` with 20 of 20 figures). The own checks passed on both
levels and on the ECO's top, and the views' check passed on the views of the
ECO's top in both modes. The view script replaced the slow and typical views'
latest clock tree path figure of ``clk`` in both modes (1.342 ns written
against 2.805 ns measured at the slow corner), as its log says. Afterwards
``make own-checks-bad own-checks-eco-bad views-bad check-views-bad`` on the
same build showed each own check failing on its bad input
(``runs/own_checks_bad.txt``).

Stages
~~~~~~

``scripts/stage_hashes.py`` on this build and the recorded build finds every
stage equal, the ECO's cones, its databases, its GDS and its scan chain
description included, except the two levels' global route databases, whose
pin access numbering follows the router's threads (runs/rebuild.rst)::

    fts_tile    5_1_grt.odb                  a1f9ee7a5f0f98650d7d  4a776ea94fe11f77796f  DIFFERS
    fts_top     5_1_grt.odb                  786f0e2b9e4d58132bdd  82bc15f6186675982b05  DIFFERS
    fts_top_eco cones.tcl                    130562621c198093ef69  130562621c198093ef69
    fts_top_eco saturation/6_2_insert.odb    85dc84b425b3d0216111  85dc84b425b3d0216111
    fts_top_eco saturation/6_final.odb       f57b852237c47197e30c  f57b852237c47197e30c
    fts_top_eco saturation/6_final.gds       b5740e58be617de9e7c6  b5740e58be617de9e7c6
    fts_top_eco fts_top_eco_scan_chains.txt  82d4c816410dbcfffc31  82d4c816410dbcfffc31

With ``--base``, against the release 1.1.1 build of 9a0c32c, every stage of
both levels is equal but the top's global route database, so the released
databases rebuild unchanged::

    fts_top     5_1_grt.odb                  786f0e2b9e4d58132bdd  f3c510944f81024fb0f2  DIFFERS
    fts_top     eco/6_final.odb              2bb552ccb99461174cf3  2bb552ccb99461174cf3
    fts_top     eco/6_final.gds              6dbc804b276a09c4060a  6dbc804b276a09c4060a

Summary lines
~~~~~~~~~~~~~

::

    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=16083 die_area_um2=3.9777e+05 core_area_um2=3.8623e+05 cell_area_um2=2.1918e+05 wire_length_um=5.1638e+05 power_mw=9.0149 period_ns=8.695 setup_slack_ns=0.1435 hold_slack_ns=0.054583 timed_endpoints=6544 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fts_tile: 30 passed; not applicable: frozen, macros, levels, faults
    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=13852 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.5322e+05 wire_length_um=2.6509e+06 power_mw=63.395 period_ns=8.695 setup_slack_ns=0.39848 hold_slack_ns=0.057656 timed_endpoints=12350 exceptions=18 excepted_endpoints=1004 max_delays_ns=48.695
    SIGNOFF PASS fts_top: 32 passed; not applicable: frozen, faults
    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=13805 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.5435e+05 wire_length_um=2.6608e+06 power_mw=63.421 period_ns=8.695 setup_slack_ns=0.39866 hold_slack_ns=0.057252 timed_endpoints=12362 exceptions=18 excepted_endpoints=1008 max_delays_ns=48.695
    SIGNOFF PASS fts_top_eco: 33 passed; not applicable: faults

The sign-off runs' checks are in runs/fts_tile_signoff.txt,
runs/fts_top_signoff.txt and runs/fts_top_eco_signoff.txt, written from their
report.json by ``scripts/signoff_summary.py`` because the three runs print
their lines interleaved in one log. The own checks are in runs/own_checks.txt
and runs/own_checks_eco.txt, and the views' check in runs/views_check.txt
and runs/views_check_shift.txt. From the own checks of the ECO's top::

    XSIM PASS control outputs known after every reset, 20 ring beats out, to 14610 ns
    SCAN PASS six chains over 4338 shifts
    clock clk, func slow: top registers spread 0.172 ns, tile registers -0.215 to +0.187 ns from the top's mean
    clock clk, func fast: top registers spread 0.076 ns, tile registers -0.129 to +0.027 ns from the top's mean

Release 1.1.1
-------------

Release 1.1.1 is built from commit 9a0c32c in a new clean checkout with an
empty ``build/`` linked to a cache folder, on the machine's 15 cores, by one
command with nothing done by hand between its steps::

    make signoff SIGNOFF_FLAGS=--release

The figures that the sign-off compares (``record``) were written beforehand
from another clean build, of commit 2480b24 (``make signoff
SIGNOFF_FLAGS=--record``, 87 minutes, SIGNOFF PASS at both levels, own checks
and views' check passing), whose flow inputs equal 9a0c32c's; 9a0c32c adds
only the recorded ``runs/signoff.csv``. The record build ran while the last
trial's sign-off was still running, so it took longer than the release.

One start, 74 minutes, ``rc=0``. The tile gave SIGNOFF PASS with the release
bars (30 checks), the top too (32 checks, ``goals`` with the block's power
goal and ``record`` with 20 of 20 figures as recorded), the own checks passed
and the views' check passed. The view script replaced the slow and typical
views' latest clock tree path figure of ``clk`` (1.341 ns written against
2.800 ns measured at the slow corner), as its log says.

Stages
~~~~~~

``scripts/stage_hashes.py`` on this build and the recorded build finds every
stage of both levels equal, the ECO rounds, the GDS files, the tile's views
and the scan chain descriptions included, except the top's global route
database, whose pin access numbering follows the router's threads
(runs/rebuild.rst)::

    fts_tile  5_1_grt.odb                  a1f9ee7a5f0f98650d7d  a1f9ee7a5f0f98650d7d
    fts_top   5_1_grt.odb                  0b9a8db9224fa513d6de  f3c510944f81024fb0f2  DIFFERS
    fts_top   5_2_route.odb                3c5b29df559e3b83ef45  3c5b29df559e3b83ef45
    fts_top   eco/6_final.odb              2bb552ccb99461174cf3  2bb552ccb99461174cf3
    fts_top   eco/6_final.gds              6dbc804b276a09c4060a  6dbc804b276a09c4060a
    fts_top   fts_top_scan_chains.txt      95ee2ad1fa4c1a2a11b6  95ee2ad1fa4c1a2a11b6

Summary lines
~~~~~~~~~~~~~

::

    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=16083 die_area_um2=3.9777e+05 core_area_um2=3.8623e+05 cell_area_um2=2.1918e+05 wire_length_um=5.1638e+05 power_mw=9.0149 period_ns=8.695 setup_slack_ns=0.1435 hold_slack_ns=0.054583 timed_endpoints=6544 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fts_tile: 30 passed; not applicable: frozen, macros, levels, faults
    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=13852 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.5322e+05 wire_length_um=2.6509e+06 power_mw=63.395 period_ns=8.695 setup_slack_ns=0.39848 hold_slack_ns=0.057656 timed_endpoints=12350 exceptions=18 excepted_endpoints=1004 max_delays_ns=48.695
    SIGNOFF PASS fts_top: 32 passed; not applicable: frozen, faults

The sign-off logs' lines were in runs/fts_tile_signoff.txt and
runs/fts_top_signoff.txt, the own checks in runs/own_checks.txt and the views'
check in runs/views_check.txt at d5a2a59 (release 1.2 has since replaced them),
and the power tables are in runs/power/. From the own checks::

    XSIM PASS control outputs known after every reset, 20 ring beats out, to 14610 ns
    SCAN PASS six chains over 4334 shifts
    clock clk, func slow: top registers spread 0.168 ns, tile registers -0.215 to +0.187 ns from the top's mean
    clock clk, func fast: top registers spread 0.074 ns, tile registers -0.129 to +0.027 ns from the top's mean

Release 1.1
-----------

Release 1.1 is built from commit 5c2dfa7 in a new clean checkout with an empty
``build/`` linked to a cache folder, on the machine's 15 cores, by one command
with nothing done by hand between its steps::

    make signoff SIGNOFF_FLAGS=--release

That is: the tile to GDS with its views, the tile's sign-off beside the top's
flow to GDS and its three-round sign-off ECO, the top's sign-off, both with
the release bars, the project's own checks and the hand-off views with their
check. The figures that the sign-off compares (``record``) were written
beforehand from another clean build, of commit e8b8450
(``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS at both levels), whose
flow inputs equal 5c2dfa7's; 5c2dfa7 adds only the recorded
``runs/signoff.csv``.

One start, 69 minutes, ``rc=0``. The tile gave SIGNOFF PASS with the release
bars (30 checks), the top too (32 checks, ``goals`` with the block's power
goal and ``record`` with 20 of 20 figures as recorded), the own checks passed
and the views' check passed. The view script replaced no clock tree path
figure.

Stages
~~~~~~

``scripts/stage_hashes.py`` on this build and the recorded build finds every
stage of both levels equal, the ECO rounds, the GDS files, the tile's views
and the scan chain descriptions included, except the top's global route
database, whose pin access numbering follows the router's threads
(runs/rebuild.rst)::

    fts_tile  5_1_grt.odb                  4a776ea94fe11f77796f  4a776ea94fe11f77796f
    fts_top   5_1_grt.odb                  429d9184295a51abf8b3  cff9bd44d1d43831adbf  DIFFERS
    fts_top   eco/6_final.odb              945563d22bf694642254  945563d22bf694642254
    fts_top   eco/6_final.gds              c1ee7826e32ea16bbd35  c1ee7826e32ea16bbd35

Summary lines
~~~~~~~~~~~~~

::

    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=16083 die_area_um2=3.9777e+05 core_area_um2=3.8623e+05 cell_area_um2=2.1918e+05 wire_length_um=5.1638e+05 power_mw=9.0149 period_ns=8.695 setup_slack_ns=0.1435 hold_slack_ns=0.054583 timed_endpoints=6544 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fts_tile: 30 passed; not applicable: frozen, macros, levels, faults
    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=13835 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.5003e+05 wire_length_um=2.5981e+06 power_mw=65.457 period_ns=8.695 setup_slack_ns=0.63519 hold_slack_ns=0.064228 timed_endpoints=12330 exceptions=18 excepted_endpoints=1004 max_delays_ns=48.695
    SIGNOFF PASS fts_top: 32 passed; not applicable: frozen, faults

The sign-off logs' lines are in runs/fts_tile_signoff.txt and
runs/fts_top_signoff.txt, the own checks in runs/own_checks.txt, the views'
check in runs/views_check.txt and the power tables in runs/power/. From the
own checks::

    XSIM PASS control outputs known after every reset, 20 ring beats out, to 14610 ns
    SCAN PASS six chains over 4326 shifts
    clock clk, func slow: top registers spread 0.336 ns, tile registers -0.202 to +0.178 ns from the top's mean
    clock clk, func fast: top registers spread 0.139 ns, tile registers -0.121 to +0.023 ns from the top's mean
    hop setup     2.915 ns (func slow)
    hop hold      0.735 ns (func fast)
    LIMIT MARGINS PASS fts_top func slow: every pin at least 5% inside its slew and load limits
    own checks passed

``make own-checks-bad`` was not run again: the check scripts did not change
since release 1.0.1, whose recorded build shows each failing on its bad input
(runs/own_checks_bad.txt).

Nothing is open in ``signoff/pending``.

Release 1.0.1
-------------

Release 1.0.1 is built from commit b6f8b44 in a new clean checkout with an
empty ``build/`` linked to a cache folder, on the machine's 15 cores, by one
command with nothing done by hand between its steps::

    make signoff SIGNOFF_FLAGS=--release

That is: the tile to GDS with its views, the tile's sign-off beside the top's
flow to GDS and its three-round sign-off ECO, the top's sign-off, both with
the release bars, the project's own checks and the hand-off views with their
check. The figures that the sign-off compares (``record``) were written
beforehand from another clean build of the same flow inputs
(``signoff run --record``, runs/rebuild.rst section 7 and runs/signoff.csv),
since the command refuses ``--record`` together with ``--release``.

Starts
~~~~~~

1. At 5c98289, in a new clean checkout, 70 minutes. The tile gave SIGNOFF
   PASS with the release bars (30 checks) and the top too (32 checks); the own
   checks passed, the limit margins among them. The views' check failed::

       slow  insertion delay, latest        4 compared, worst -1087.22 ps clk rise                  FAIL
         slow: insertion delay, latest clk rise against clk: Liberty 1.3193 ns, layout 2.4065 ns, off by -1087.2 ps
       VIEWS CHECK FAIL

   ``write_timing_model`` had written the slow view's latest rising insertion
   delay of ``clk`` as the arrival at one tile's clock pin (``u_tile1/clk``,
   1.319 ns without derates), not at the latest register (2.406 ns); its
   falling figure (2.442 ns) and the other corners were right. b6f8b44 makes
   the view script measure the earliest and latest arrival at every register
   and macro clock pin of each clock under the view's conditions and replace
   any clock tree path figure that is more than 1 ps off, with a line in its
   log. Run on the first start's build, it replaced that one figure and the
   views' check passed.
2. At b6f8b44, in another new clean checkout, 67 minutes (``rc=0``). The tile gave SIGNOFF
   PASS with the release bars (30 checks), the top too (32 checks, ``record``
   among them: 20 of 20 figures as recorded), the own checks passed, and the
   views' check passed after the view script replaced the same one figure::

       Clock tree path of clk, max_clock_tree_path rise at slow: the view had 1.31925 ns, the latest register and macro arrivals give 2.40647 ns; replaced
       VIEWS CHECK PASS

Stages
~~~~~~

scripts/stage_hashes.py on this build and the recorded clean build of
runs/rebuild.rst section 7 finds every stage of both levels equal, the ECO
rounds, the GDS files, the tile's views and the scan chain descriptions
included, except the global route stage's database, as in section 7 there::

    fts_tile  5_1_grt.odb                  cfdb8276beb892b8070b  4e8f4db98cade31d2a19  DIFFERS
    fts_top   5_1_grt.odb                  35a56f0db09f5bf0f8b8  52044cc39d12016a4536  DIFFERS

The final top database is 4cd21d96eba0e9208cd7 and its GDS
73d38949844f210690f4 in both (sha1, first 20 hex digits).

Summary lines
~~~~~~~~~~~~~

::

    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=16083 die_area_um2=3.9777e+05 core_area_um2=3.8623e+05 cell_area_um2=2.2293e+05 wire_length_um=5.1564e+05 power_mw=10.716 period_ns=8.695 setup_slack_ns=0.2068 hold_slack_ns=0.052664 timed_endpoints=6544 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fts_tile: 30 passed; not applicable: frozen, macros, levels, faults
    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=13835 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.6754e+05 wire_length_um=2.6183e+06 power_mw=77.672 period_ns=8.695 setup_slack_ns=0.069922 hold_slack_ns=0.051883 timed_endpoints=12330 exceptions=18 excepted_endpoints=1004 max_delays_ns=48.695
    SIGNOFF PASS fts_top: 32 passed; not applicable: frozen, faults

The sign-off logs' lines, the own checks and the views' check of that run were
committed with it as runs/fts_tile_signoff.txt, runs/fts_top_signoff.txt,
runs/own_checks.txt and runs/views_check.txt at 9e79d6c; release 1.1's
replace them. From the own checks::

    XSIM PASS control outputs known after every reset, 20 ring beats out, to 14610 ns
    SCAN PASS six chains over 4326 shifts
    clock clk, func slow: top registers spread 0.209 ns, tile registers -0.209 to +0.105 ns from the top's mean
    clock clk, func fast: top registers spread 0.124 ns, tile registers -0.089 to +0.028 ns from the top's mean
    PASS  hop setup slow: 3.048 ns
    PASS  hop hold fast: 0.725 ns
    LIMIT MARGINS PASS fts_top func slow: every pin at least 5% inside its slew and load limits
    own checks passed

``make own-checks-bad`` ran on the recorded build (runs/own_checks_bad.txt):
every check failed on its bad input, the limit margins' among them.

Nothing is open in ``signoff/pending``.

Release 1.0
-----------

Release 1.0 (commit c310a4e) was put together over six starts in one
checkout: the first recorded the figures, later ones added the third ECO
round and a mend of near misses of the load limit, and the last ran the ECO
again over the kept build and the sign-off steps by hand. It gave SIGNOFF
PASS at both levels, but a clean rebuild of it failed at the top on
``electrical``, ``rebuilt`` and ``record``. runs/rebuild.rst has that rebuild
and the causes, and git history has the full record of the six starts.
