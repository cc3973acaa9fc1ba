Runs
====

One row a run that decided something. Timing is at the slow corner in the ``func``
mode (setup) and at the fast corner (hold); "-" means not measured in that run.

=====================================  ======  ==============  ========  ========  =========  ========  =====  ===========  ==========================
Run                                    Level   Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Cell area    Record
=====================================  ======  ==============  ========  ========  =========  ========  =====  ===========  ==========================
trial synthesis, 4/5/6 bins            tile    synthesis       -         -         -          -         -      146,844 (4)  sizing.rst
5 bins, no setup repair                tile    detailed place  -1.07     -245      -          -         -      265,289      tile_placement.rst
5 bins, setup repair                   tile    detailed place  -0.30     -136      -          -         -      269,979      tile_placement.rst
6 bins, 612 x 1036 um                  tile    detailed place  -0.11     -80.9     -          -         -      324,409      tile_placement.rst
6 bins, clock tree trial               tile    clock tree      -0.32     -260      -          -         -      350,578      tile_placement.rst
4 bins, 528 x 835 um                   tile    detailed place  +0.08     0         -          -         -      214,057      tile_placement.rst
memories side by side (6-bin tile)     top     global route    +1.385    0         -1.06      2,244     -      -            top_placement.rst
one memory column (6-bin tile)         top     global route    +1.390    0         -1.058     0         -      267,000      top_placement.rst
one memory column (4-bin tile)         top     detailed place  +0.30     0         -          -         -      -            top_placement.rst
4 bins, 528 x 835 um, routed           tile    final           +0.227    0         +0.059     0         0      223,768      tile_placement.rst
4 bins, 476 x 835 um, routed           tile    sign-off PASS   +0.184    0         +0.052     0         0      222,935      rtl_freeze.rst
4-bin tile of 476 um                   top     detailed place  +0.12     0         -          -         -      -            top_placement.rst
routing variant base (528 um tile)     top     detailed route  -         -         -          -         373    -            top_route.rst
routing variant v2 (476 um tile)       top     detailed route  -         -         -          -         416    -            top_route.rst
v3c, Metal4 and TopMetal1 blocked      top     sign-off        -2.388    -14.1     -0.173     0         0      349,611      fts_top_route/record.rst
v5, Metal5 parasitics fitted           top     sign-off        -0.396    -0.45     +0.028     0         0      376,043      fts_top_route/record.rst
v6, clock repeaters                    top     sign-off        -0.267    -0.42     -0.056     0         0      -            fts_top_route/record.rst
base, registers kept (first build)     top     sign-off        +0.191    0         +0.026     0         0      375,450      fts_top_route/record.rst
eco, one round (first build)           top     sign-off        +0.681    0         +0.044     0         0      375,970      fts_top_route/record.rst
clean checkout, tile                   tile    sign-off PASS   +0.200    0         +0.054     0         0      222,930      fts_tile_signoff.txt
clean checkout, two ECO rounds         top     sign-off PASS   +0.187    0         +0.055     0         0      375,290      fts_top_signoff.txt
tree by region, try 4, trial           top     final, no ECO   -         -         -          0         0      -            fts_top_route/clock_tree.rst
tree by region, try 5, trial           top     ECO round 1     +0.221    0         +0.022     0         0      -            fts_top_route/clock_tree.rst
release, tile                          tile    sign-off PASS   +0.187    0         +0.055     0         0      222,930      release.rst
release start 1, top, two ECO rounds   top     sign-off FAIL   +0.464    0         +0.059     0         0      370,598      release.rst
release, top, three ECO rounds         top     sign-off PASS   +0.203    0         +0.053     0         0      367,953      release.rst
clean rebuild of 1.0 (9fa6c16)         top     sign-off FAIL   +0.814    0         +0.058     0         0      366,970      rebuild.rst
tile placement twice, handle order     tile    global place    -         -         -          -         -      -            rebuild.rst
two clean builds, registers moved      top     global route    -         -         -          90        -      -            rebuild.rst
registers moved after placement        top     global route    -         -         -          8         -      -            rebuild.rst
two clean builds, output buffers       both    ECO, equal      -         -         -          0         -      -            rebuild.rst
recorded clean build, tile             tile    sign-off PASS   +0.207    0         +0.053     0         0      222,930      rebuild.rst
recorded clean build, top              top     sign-off PASS   +0.070    0         +0.052     0         0      367,538      rebuild.rst
release 1.0.1 start 1 (5c98289)        both    views FAIL      +0.070    0         +0.052     0         0      367,538      release.rst
release 1.0.1, tile                    tile    sign-off PASS   +0.207    0         +0.053     0         0      222,930      release.rst
release 1.0.1, top                     top     sign-off PASS   +0.070    0         +0.052     0         0      367,538      release.rst
tile trees buf_4/buf_2, no dummies     tile    clock tree      +0.083    0         -          -         -      -            power.rst
tile trees, buffer distance 200 um     tile    clock tree      +0.073    0         -          -         -      -            power.rst
top trees buf_4/buf_2                  top     clock tree      +1.333    0         -          -         -      -            power.rst
top trees buf_8/buf_4                  top     clock tree      +1.462    0         -          -         -      -            power.rst
top trees buf_8/buf_2                  top     clock tree      +1.542    0         -          -         -      -            power.rst
top trees buf_8/buf_2, hub taps 250    top     clock tree      +1.487    0         -          -         -      -            power.rst
capture registers gated                top     global route    -         -         -          1         -      -            power.rst
first 1.1 build, tile                  tile    sign-off        +0.144    0         +0.055     0         0      219,185      power.rst
first 1.1 build, top                   top     own check FAIL  +0.179    0         +0.053     0         0      349,479      power.rst
recorded 1.1 build, tile               tile    sign-off PASS   +0.144    0         +0.055     0         0      219,185      power.rst
recorded 1.1 build, top                top     sign-off PASS   +0.635    0         +0.064     0         0      350,029      power.rst
release 1.1, tile                      tile    sign-off PASS   +0.144    0         +0.055     0         0      219,185      release.rst
release 1.1, top                       top     sign-off PASS   +0.635    0         +0.064     0         0      350,029      release.rst
read registers in placement regions    top     global place    -         -         -          -         -      -            power.rst
read registers held at pins, gated     top     detailed route  +0.031    0         -          0         0      -            power.rst
groups balanced by range middle        top     clock tree      -         -         -          -         -      -            power.rst
early clock pins delayed, gated        top     sign-off FAIL   +0.398    0         +0.058     0         0      353,218      power.rst
recorded 1.1.1 build, tile             tile    sign-off PASS   +0.144    0         +0.055     0         0      219,185      release.rst
recorded 1.1.1 build, top              top     sign-off PASS   +0.398    0         +0.058     0         0      353,218      release.rst
release 1.1.1, tile                    tile    sign-off PASS   +0.144    0         +0.055     0         0      219,185      release.rst
release 1.1.1, top                     top     sign-off PASS   +0.398    0         +0.058     0         0      353,218      release.rst
ECO build 1, gates by their pins       top     detailed route  -         -         -          -         26     -            eco_saturation.rst
ECO build 2, new session               top     sign-off FAIL   -         -         -          0         0      -            eco_saturation.rst
ECO build 3, new nets joined again     top     detailed route  -         -         -          -         0      -            eco_saturation.rst
ECO build 4, one session               top     sign-off FAIL   +0.399    0         +0.057     0         0      354,345      eco_saturation.rst
recorded 1.2 build, ECO                top     sign-off PASS   +0.399    0         +0.057     0         0      354,345      release.rst
release 1.2 start 1 (31cb819)          both    tile sign-off   -         -         -          -         -      -            release.rst
release 1.2, tile                      tile    sign-off PASS   +0.144    0         +0.055     0         0      219,185      release.rst
release 1.2, released top              top     sign-off PASS   +0.398    0         +0.058     0         0      353,218      release.rst
release 1.2, ECO                       top     sign-off PASS   +0.399    0         +0.057     0         0      354,345      release.rst
generalized ECO scripts, 1.2 inputs    top     ECO, equal      -         -         -          -         0      -            eco_saturation.rst
2.0 trial placement, spares            tile    detailed place  +0.071    0         -          -         -      -            spare_cells.rst
2.0 trial placement, spares            top     detailed place  +0.252    0         -          -         -      -            spare_cells.rst
2.0 build 1, groups at memories        top     global route    -         -         -          50        -      -            spare_cells.rst
2.0 build 2, cells over memories       top     global place    -         -         -          -         -      -            spare_cells.rst
2.0 build 3, no parasitics             top     clock tree      -         -         -          -         -      -            spare_cells.rst
2.0 build 4, 20 um margin              top     global route    -         -         -          19        -      -            spare_cells.rst
2.0 builds 5, 6, more rounds           top     global route    -         -         -          11, 12    -      -            spare_cells.rst
2.0 record build, tile                 tile    sign-off PASS   +0.139    0         +0.054     0         0      221,990      spare_cells.rst
2.0 record build, top                  top     sign-off PASS   +0.477    0         +0.047     0         0      364,468      spare_cells.rst
2.0.1 build A, first mend              top     global route    -0.085    -0.1      -          -         -      -            bist_reset.rst
2.0.1 build B, cells in the notch      top     detailed place  -         -         -          -         -      -            bist_reset.rst
2.0.1 build C, rst_n bound             top     global route    -0.286    -0.3      -          0         -      -            bist_reset.rst
2.0.1 record build, tile               tile    sign-off PASS   +0.139    0         +0.054     0         0      221,990      bist_reset.rst
2.0.1 record build, top                top     sign-off PASS   +0.119    0         +0.057     0         0      366,191      bist_reset.rst
release 2.0.1, tile                    tile    sign-off PASS   +0.139    0         +0.054     0         0      221,990      release.rst
release 2.0.1, top                     top     sign-off PASS   +0.119    0         +0.057     0         0      366,191      release.rst
=====================================  ======  ==============  ========  ========  =========  ========  =====  ===========  ==========================
