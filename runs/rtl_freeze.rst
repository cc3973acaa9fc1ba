RTL freeze
==========

The RTL is frozen at the commit that adds this record. From here on a change
of function is an ECO: a patch under ``eco/`` applied to a copy, with its own
sign-off configuration, while ``make`` still rebuilds the frozen design.

What the freeze rests on:

- The bench passes its eleven runs bit-exactly against the model, with
  coverage of 99.3% of lines and branches at the top and 100% in the tile, and
  the mutant bars met at both levels (top 29 of 30 and 16 of 20, tile 26 of 30
  and 18 of 20).
- The tile (``N_BINS`` = 4) signs off in full (``runs/fts_tile_signoff.txt``):
  SIGNOFF PASS, setup +0.18 ns and hold +0.05 ns, DRC and LVS clean.
- The top places with setup met at the slow corner (+0.12 ns, ideal clocks).
  The project's flat timing, run on the routed tile of the earlier 528 um
  outline and the top after its clock tree with estimated parasitics, passes in
  both modes at both corners, the hop included (setup +3.30 ns at the slow
  corner, hold +0.75 ns at the fast one).
- No run up to the freeze had called for an RTL change.

The tile's synthesized cell area is 194,117 um2 (16,083 cells). Its outline at
58% utilization is a core of 466.56 x 827.82 um and a die of 476.16 x 835.38 um,
derived in the plan's Tile outline section from the growth that the routed tile
showed (15.3% over synthesis). The routed tile sits at 57.7%.

Not yet run when the RTL was frozen: the top's detailed routing, GDS and full
sign-off.

Changes after the freeze
------------------------

The first full sign-off of the routed top failed its comparison with the RTL
(check ``rtl``): 80 of 2,096 registers and the output ``bist_ready`` had no
partner in the layout, and 47 RTL registers were missing from it. Synthesis had
merged registers that hold the same value, and had named the sequencer's
unpacked ``feed_word`` array as one 9-bit register. Three changes to the top's
RTL and synthesis followed, none of which changes what the design does:

=================================  ==========================================================
File                               Change
=================================  ==========================================================
``flow/fts_top/synth_keep.tcl``    synthesis keeps every RTL register, so the per-tile
                                   coefficient feed registers stay four sets beside the four
                                   tiles, and ``bist_ready``, the sample hold and the second
                                   valid flag keep their own flops
``rtl/fts_sequencer.sv``           ``feed_word`` is a packed array, whose bits the netlist
                                   and the RTL name alike
``rtl/fts_regs.sv``                only the two low bits of the result code are registered;
                                   the upper six are the constant 0x10 of every code the
                                   register file returns
=================================  ==========================================================

The bench, coverage and equivalence pass as before, and the next run's ``rtl``
check passes (``runs/fts_top_route/record.rst``). The tile's RTL did not
change, so its outline stands. Rebuilt from a clean checkout, it signs off
again (``runs/fts_tile_signoff.txt``).

Release 1.1
-----------

Release 1.1 tried one RTL change for power, with the power table of release
1.0.1 as its reason (``runs/power.rst``, Idle registers): the four 64-bit
coefficient capture registers of ``fts_sequencer`` behind a clock gate each
(``fts_clock_gate``, ``test_mode`` on the gate's test pin), enabled by a flop
(``ram_access``) that is 1 after every edge at which the memory's functional
port is enabled or ``BIST_EN`` is high. In the workload these registers change
0.002 times a cycle and took 1.25 mW. On that RTL the bench's eleven runs,
coverage (99.3% of lines and branches) and the mutant bars (top 30/30 and
16/20, the same draw and verdicts) passed, but the top built from it failed
global routing, so release 1.1 went out without it.

Release 1.1.1
-------------

Release 1.1.1 carries the same change, unaltered. The routing failure came
from the floorplan, not from the RTL: the gated nets pulled each memory's
capture registers together, and 28 of coefficient memory 3's stood behind its
row, away from its pins. The flow now holds every coefficient memory read
register beside its pin during global placement, as the plan places them
(``runs/power.rst``, Idle registers), and the top routes. The sign-off runs of
release 1.1.1 pass the bench, coverage, mutants and equivalence on the gated
RTL (``runs/fts_top_signoff.txt``).

=================================  ==========================================================
File                               Change
=================================  ==========================================================
``rtl/fts_sequencer.sv``           ``ram_access``, a flop per coefficient memory, and a clock
                                   gate in front of each 64-bit capture register
``rtl/fts_top.sv``                 ``macro_bist_en`` declared ahead of the sequencer, which
                                   now reads it
=================================  ==========================================================

Release 1.2
-----------

Release 1.2 adds two sticky flags to ``STATUS`` so that a host can tell a
scenario whose gains and shifts overflow the DAC range from one that fits.
Until then the reduction clamped each output's I and Q to 16 bits without any
trace at the ports or in the registers. The released RTL is not edited. The
change is a patch in ``eco/`` that ``make`` applies to a copy under
``build/eco/src``, and it reaches the layout as an ECO on the routed top
(``runs/eco_saturation.rst``). The patched RTL passes the bench's twelve runs,
coverage (99.35% of lines, 99.26% of branches) and the mutant bars (30/30 and
16/20, the same four control survivors as release 1.1.1), and the ECO's
netlist is proved against its synthesis (``runs/fts_top_eco_signoff.txt``).

=================================  ==========================================================
File                               Change
=================================  ==========================================================
``rtl/fts_reduction.sv``           ``out_clamped``, one bit an output, set in the cycle before
                                   a DAC register of the output loads a clamped value
``rtl/fts_regs.sv``                ``out0_saturated`` and ``out1_saturated`` on the compute
                                   reset, cleared by a ``STATUS`` write unless a clamp comes
                                   in the same cycle, and read in ``STATUS`` bits 18 and 19
``rtl/fts_top.sv``                 ``out_clamped`` from the reduction to the register file
=================================  ==========================================================

Release 2.0
-----------

Release 2.0 is a new base revision, so the saturation flags of release 1.2
enter the base RTL. The change is release 1.2's patch applied as it stood
(``rtl/fts_reduction.sv``, ``rtl/fts_regs.sv`` and ``rtl/fts_top.sv`` as in
the table above), with the model, the bench and the ``status_flags`` case
that came with it. The tile's RTL is unchanged. Release 1.2's ECO targets and
its sign-off configuration left the main line with the patch, and release 1.2
is built from its own commit (5809696).

Release 2.0.1
-------------

Three faults of the top's RTL were found by directed tests at the ports after
the release 2.0 record build, and the bench now holds a check for each. A BIST
read taken at either of the two edges after ``bist_en`` falls, or the read of a
``bist_en`` pulse of one cycle, never reached ``bist_dout``, because the read
path's clock gate closed when the state went to ``OFF``. A ``WRITE`` or ``READ``
header taken at the first ring edge after ``rst_n`` fell was ``ACCEPTED``,
because the ring side saw the compute reset only through its two-flop
synchronizer. BIST accesses were still taken at the two ``clk`` edges after
``rst_n`` fell, because the BIST state was cleared by ``mem_rst`` and
``bist_ready`` and ``BIST_EN`` followed the state one edge later. With the RTL
of 2.0 the ``bist``, ``reset_write`` and ``reset_read`` runs fail (the
``BIST read 693: bist_dout 000000000000e062, expected 0000000000000d22`` and
``header taken 25.7 ns after rst_n fell got status 01, expected IN_RESET``
lines of their logs), and with the change all twelve runs pass. The tile's
RTL is unchanged, and so are the model and the cases, in which none of the
changed behaviour is visible.

The first form of the change set both stages of the ring side's copy of
``cmp_in_reset`` and cleared the BIST state on the early reset too. A review
of it (design review E1 and E2) showed that ring registers could then decide
differently on a fall just before an edge, and that the functional ports could
meet a ``BIST_EN`` change, so the set reaches the first stage only and the
state follows ``mem_rst`` as before. Its first top build also missed setup by
0.18 ns at global route on the BIST state, which sampled the main reset
network's fall at the west edge, so the BIST bus has a reset synchronizer of
its own.

=================================  ==========================================================
File                               Change
=================================  ==========================================================
``rtl/fts_bist.sv``                the bus clock runs two more cycles after ``OFF``
                                   (``active_delay``); ``BIST_EN`` and ``bist_ready`` clear
                                   on ``bist_rst_n`` at the first edge after the fall
``rtl/fts_sync2_set.sv``           new: two-flop synchronizer whose first stage an outside
                                   reset also sets
``rtl/fts_ring_node.sv``           the ring side's copy of ``cmp_in_reset`` is an
                                   ``fts_sync2_set``, set by the synchronized compute reset
``rtl/fts_top.sv``                 ``u_bist_reset_sync`` for the BIST bus, and the
                                   synchronized compute reset to the ring node
=================================  ==========================================================
