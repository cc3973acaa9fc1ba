Release 1.0 run
===============

Release 1.0 is built from commit c310a4e in a clean checkout with an empty
``build/`` linked to a cache folder, on the machine's 15 cores, by the steps of
``make signoff``: the tile to GDS with its views, the top to GDS with its
three-round sign-off ECO, both levels' sign-off runs with the release bars
(``--release``), the project's own checks and the hand-off views with their
check.

It took six starts in that checkout:

1. At da5511a, with ``SIGNOFF_FLAGS=--record``. Both levels were built from
   nothing. The tile gave SIGNOFF PASS (29 checks), and the top passed 30
   checks and failed one, ``rebuilt``: the committed scan chain description
   of the top no longer matched the one built, because the top was placed on
   the tile's new views (now written without the output load) and its scan
   chain 4 was stitched in a new order. Its length was unchanged. The run
   recorded both levels' figures in ``runs/signoff.csv``, and ae21b4b commits
   the description as built.
2. At ae21b4b, with ``SIGNOFF_FLAGS="--record --release"``. The value held a
   space, which escaped the filter that keeps ``SIGNOFF_FLAGS`` out of the
   flow stages' records, so every stage of the tile saw new settings and
   started again. It was stopped in the tile's routing.
3. At ae21b4b, with ``SIGNOFF_FLAGS=--release``. The tile was built again
   from nothing, and since the top's synthesis follows the date of the tile's
   views, the top too. The tile gave SIGNOFF PASS with the release bars (30
   checks). The top's rebuild did not come out bit for bit as the first
   start's: one flop output, ``g_delay[2].u_delay_ctrl/capture_b[2]$_DFF_P_/Q``,
   carried 300.2 fF against its limit of 300 fF at the slow corner, so
   ``electrical`` failed. Its input extraction to the ECO's second round had
   it just under the limit, and that round's own reroutes pushed it over.
   The run was stopped during the top's DRC.
4. At 513953c, whose sign-off ECO runs three rounds instead of two, over the
   same build. Only the ECO stage ran again (``eco.hash: changed settings``).
   The top still failed ``electrical`` on the same pin, because
   ``report_check_types -violators``, which the ECO reads its misses from,
   does not list a miss that small, and ``rebuilt``, since the rebuilt top's
   chain 4 had its own order again. ``record`` failed too: the setup slack
   of this build, +0.203 ns, lay more than 2% of the period from the first
   start's +0.464 ns in ``runs/signoff.csv``.
5. At a7feee8, with ``SIGNOFF_FLAGS="--record --release"`` (the filter now
   keeps every flag out of the stages' records). The ECO now mends the worst
   near miss of the load limit itself. The sign-off refuses ``--record`` with
   ``--release`` ("CI and releases compare figures with the record; write it
   in a run of your own"), and the ECO's first round put 20 buffers on one
   net, because the net keeps its extracted load in the session and the same
   pin stayed the worst. It was stopped.
6. At c310a4e, which mends one near miss a round, over the same build: the
   ECO stage alone ran again (``make eco-top``). Then, by hand, in the order
   that ``make signoff`` follows: the top's figures were recorded in a run of
   their own (``signoff run signoff/fts_top.toml --only bench,placement,size,
   routing,slack,exceptions,constrained,power --record``), the tile's and then
   the top's full sign-off ran with ``--release``, and ``make own-checks``,
   ``make views`` and ``make check-views`` followed.

Summary lines of the sixth start
--------------------------------

::

    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=16083 die_area_um2=3.9777e+05 core_area_um2=3.8623e+05 cell_area_um2=2.2293e+05 wire_length_um=5.1559e+05 power_mw=10.718 period_ns=8.695 setup_slack_ns=0.18681 hold_slack_ns=0.05509 timed_endpoints=6544 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fts_tile: 30 passed; not applicable: frozen, macros, levels, faults
    figures: bench_out_samples_per_cycle=1 bench_latency_cycles=15 bench_cycles=19385 bench_chain_latency_cycles=15 bench_chain4_latency_cycles=18 synth_cells=13835 die_area_um2=5.7085e+06 core_area_um2=5.6068e+06 cell_area_um2=3.6795e+05 wire_length_um=2.6144e+06 power_mw=77.931 period_ns=8.695 setup_slack_ns=0.20311 hold_slack_ns=0.053014 timed_endpoints=12330 exceptions=18 excepted_endpoints=1004 max_delays_ns=48.695
    SIGNOFF PASS fts_top: 32 passed; not applicable: frozen, faults

The own checks (``runs/own_checks.txt``)::

    XSIM PASS control outputs known after every reset, 20 ring beats out, to 14610 ns
    SCAN PASS six chains over 4326 shifts
    FLAT TIMING PASS func slow (sign-off's netlists and parasitics)
    FLAT TIMING PASS func fast (sign-off's netlists and parasitics)
    FLAT TIMING PASS shift slow (sign-off's netlists and parasitics)
    FLAT TIMING PASS shift fast (sign-off's netlists and parasitics)
    clock clk, func slow: top registers spread 0.255 ns, tile registers -0.161 to +0.086 ns from the top's mean
    CLOCK REPORT PASS func slow: no SDC sets set_max_transition -clock_path, so clock slew is not judged
    clock clk, func fast: top registers spread 0.126 ns, tile registers -0.086 to +0.025 ns from the top's mean
    CLOCK REPORT PASS func fast: no SDC sets set_max_transition -clock_path, so clock slew is not judged
    clock clk, shift slow: top registers spread 0.255 ns, tile registers -0.161 to +0.086 ns from the top's mean
    CLOCK REPORT PASS shift slow: no SDC sets set_max_transition -clock_path, so clock slew is not judged
    clock clk, shift fast: top registers spread 0.126 ns, tile registers -0.086 to +0.025 ns from the top's mean
    CLOCK REPORT PASS shift fast: no SDC sets set_max_transition -clock_path, so clock slew is not judged
    own checks passed

The views and their check::

    VIEWS CHECK PASS

Nothing is open: ``signoff/pending`` is empty. Over the final build,
``make -n eco-top views-tile`` runs no flow stage.
