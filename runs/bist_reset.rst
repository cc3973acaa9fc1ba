Release 2.0.1: BIST exit reads and the ports' response to a compute reset
===========================================================================

Release 2.0.1 mends three faults of the top's RTL that directed tests at the
ports found in release 2.0, and lays the top out again. The tile's RTL, its
flow inputs and its layout are those of release 2.0. This record covers the
faults, the review of the first mend, the four top builds that the change
took, and the figures before and after. The RTL change itself is listed in
``runs/rtl_freeze.rst``.

Faults
------

The locked bench gained a check for each fault. On the RTL of release 2.0
three of its twelve runs fail (``make bench-cases`` and ``signoff run
signoff/fts_top.toml --only lock,design,bench``)::

    fail run/test=bist: BENCH FAIL (2 errors), after: [50028000] ERROR BIST read 693: bist_dout 000000000000e062, expected 0000000000000d22
    fail run/test=reset_write,seed=1: BENCH FAIL (7 errors), after: [12324000] ERROR position 0: header taken 25.7 ns after rst_n fell got status 01, expected IN_RESET
    fail run/test=reset_read,seed=2: BENCH FAIL (7 errors), after: [12325000] ERROR position 0: header taken 25.7 ns after rst_n fell got status 01, expected IN_RESET

The ``reset_write`` log also holds ``bist_ready 1 in a cycle that began after
rst_n fell`` and reads of words written after the fall.

* A BIST read taken at edge b or b+1, after ``bist_en`` was taken low at b,
  never reached ``bist_dout``. The bus clock gate, which clocks the pin
  registers, the delayed select and ``bist_dout``, closed as the state went to
  ``OFF`` at b+2, while those reads need the clock until b+3 and b+4. Its
  enable now also holds for the two cycles after ``OFF`` (``active_delay``).
* A ``WRITE`` or ``READ`` header taken at the first ring edge after ``rst_n``
  fell was ``ACCEPTED``. The ring side saw the compute reset only through its
  two-flop synchronizer of ``cmp_in_reset``. The synchronized compute reset
  now sets the first stage at once (``fts_sync2_set``).
* BIST accesses were taken at the two ``clk`` edges after ``rst_n`` fell. The
  BIST state was cleared by ``mem_rst``, one flop after the reset
  synchronizer, and ``BIST_EN`` and ``bist_ready`` followed the state one edge
  later. They now clear at the first edge after the fall, from a reset
  synchronizer of the BIST bus's own.

With the change all twelve runs pass, and so do coverage and the mutant bars
on both levels (``make ci-function``).

Review of the first mend
------------------------

The first form of the mend set both stages of the ring side's copy of
``cmp_in_reset`` and cleared the BIST state, ``BIST_EN`` and ``bist_ready``
from the main synchronized reset. A review of that RTL, made before any
layout of it was kept, found four faults (design review E1 to E4). The
serious one, E1: the copy then rose between ``ring_clk`` edges into the next
state of 38 ring registers, so a fall just before an edge could leave ``req``
high with the node in ``RELEASE`` and hang the handshake. A copy of the RTL
with 0.5 ns more on the ``req`` path showed it. The set now reaches the first
stage only, and the ring logic sees the change at one edge. E2: the BIST state,
its two output registers and ``mem_rst`` each sampled the fall, and a split
gave a functional access at the first edge at which a macro saw ``BIST_EN``
low. The state now follows ``mem_rst`` alone. E3 is a row that the interface's
BIST table lacked, and E4 the chain lengths.

Builds
------

All four top builds ran in one development build folder over the tile of
release 2.0, which rebuilt bit for bit equal in its spare map and scan chain
description and signed off with the recorded figures.

**Build A (first mend).** The global route stage's repair stopped at
-0.183 ns, then -0.085 ns, on the BIST state::

    10* |  1 |  8 |  0 | 0 | 0 | +0.0% | -0.183 | -0.2 | -1.4 | 129 | u_bist/state\[1\]$_SDFFE_PP0P_/D

The state sampled the fall of ``rst_sync_n``, the net that the reset
synchronizer drives to every reset pin of the block, at the west edge. The
build was stopped after the review, and the BIST bus took a synchronizer of
its own.

**Build B (mend after review).** Detailed placement failed::

    [INFO DPL-0035]  g_delay\[3\].u_delay_ctrl/unpacked\[7\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left 24 cells of delay controller 3's feed path, whose
nets run from ``u_dmem3`` to tile 3, in the notch, up to 640 um from its
edges. The legalizer reaches 500 sites (240 um) and 100 rows (378 um) from a
cell, and it took all of them but this register, 225 um inside the notch,
beside a strip that its neighbours had filled. After global placement the
flow now moves every cell whose centre lies in the notch to the nearer of the
notch's inner edges (``flow/fts_top/scan_stitch.tcl``), which took 21 cells
in build C and 17 in build D.

**Build C.** Global routing had no overflow, but its repair stopped at
-0.286 ns on ``u_bist/macro_enable_reg``. On the placement estimate the path
was::

    4.300    7.043 ^ input external delay
    ...      8.310 ^ u_bist/macro_enable_reg$_DFF_P_/D (sg13g2_sdfrbpq_1)
             8.695   max_delay
    -0.402   8.293   library setup time
                    -0.016   slack (VIOLATED)

The port delay of ``rst_n`` counts from the mean clock arrival (2.743 ns
there), while its bound, a maximum delay without clock latency as every
asynchronous input has, counted from zero. That left 1.25 ns from the pin to
a register at the next edge. Registers that take the reset's fall at the next
edge get the clock at the mean arrival too, so the bound now adds the mean
arrival at the slow corner, less 0.35 ns by which a register may lead it
(``flow/fts_top/func.sdc``). The same path then had +1.909 ns.

**Build D.** The build that is recorded. Global routing had no overflow and
its repair left -0.028 ns on ``u_regs/cmd_rdata[53]``, the usual pessimism of
that stage.
On the routed top the sign-off gives SIGNOFF PASS (31 checks, and the tile
29), ``crossings`` with the two new reset crossings listed, and the rst_n
bound at 11.079 ns at the slow corner. The setup slack of +0.119 ns is the
``STATUS`` read of the BIST state, ``u_bist/state[0]`` to
``u_regs/cmd_rdata[54]``, which runs from the west edge to the hub::

    setup/func/slow_1p08V_125C  0.11922 ns (at least 0), u_bist/state[0]$_SDFFE_PP0P_/Q to u_regs/cmd_rdata[54]$_SDFF_PP0_/D
    hold/func/fast_1p32V_m40C   0.056797 ns (at least 0), u_ring_bridge/cmd_wdata[26]$_DFFE_PP_/Q to u_sequencer/ram_din[26]$_DFF_P_/D

``make own-checks`` passes on both levels (``runs/own_checks.txt``).

Before and after
----------------

Release 2.0 is its record build (``runs/spare_cells.rst``), 2.0.1 the record
build of this change. The tile is the same layout in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.0.1
   * - Setup, top / tile (slow)
     - +0.477 / +0.139 ns
     - +0.119 / +0.139 ns
   * - Hold, top / tile (fast)
     - +0.047 / +0.054 ns
     - +0.057 / +0.054 ns
   * - Hop, setup (slow) / hold (fast)
     - +2.969 / +0.704 ns
     - +2.985 / +0.673 ns
   * - Top register spread, slow / fast
     - 0.311 / 0.139 ns
     - 0.233 / 0.106 ns
   * - Least limit margin, top, slew / load
     - 10.2% / 10.9%
     - 10.0% / 10.3%
   * - Power, block
     - 63.47 mW
     - 63.31 mW
   * - Top cells at synthesis
     - 13,805
     - 13,820
   * - Top standard-cell area
     - 364,468 um2
     - 366,191 um2
   * - Hold delay cells, top (ring, memory inputs, other)
     - 2,024 (1,427, 89, 508)
     - 2,086 (1,449, 171, 466)
   * - Spare groups, top, share and farthest cell
     - 48, 4.11%, 192.0 um
     - 49, 4.18%, 186.5 um
   * - Top wire
     - 2,585,375 um
     - 2,606,340 um
   * - Chain 4
     - 1,913 flops
     - 1,917 flops
   * - Static IR drop, top
     - 0.049%
     - 0.049%
   * - DRC, LVS
     - 0, clean
     - 0, clean

Not checked
-----------

* The splits that the review showed (E1, E2) need a skew between registers
  that a zero-delay RTL bench cannot make. They were worked by hand and on a
  copy of the RTL with added delays, not in the project's bench, and the
  layout's reset paths are not simulated with their delays.
* ``BIST_EN`` and ``bist_ready`` are two registers, so a fall of ``rst_n``
  within a setup time of an edge can clear them an edge apart. The plan states
  it, and no run exercises it.
* The gap of one cycle in ``bist_en`` (design review E3) is stated in the
  interface, but the locked bench has no run of it.
* The memory-input hold cells rose from 89 to 171 and the register spread
  fell from 0.311 to 0.233 ns with the new placement; neither change was traced
  to a cause.
