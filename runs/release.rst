Release 1.0.1 run
=================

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
------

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
2. At b6f8b44, in another new clean checkout: RESULT.

Stages
------

scripts/stage_hashes.py on this build and the recorded clean build of
runs/rebuild.rst section 7: STAGES.

Summary lines
-------------

SUMMARY

Release 1.0
-----------

Release 1.0 (commit c310a4e) was put together over six starts in one
checkout: the first recorded the figures, later ones added the third ECO
round and a mend of near misses of the load limit, and the last ran the ECO
again over the kept build and the sign-off steps by hand. It gave SIGNOFF
PASS at both levels, but a clean rebuild of it failed at the top on
``electrical``, ``rebuilt`` and ``record``. runs/rebuild.rst has that rebuild
and the causes, and git history has the full record of the six starts.
