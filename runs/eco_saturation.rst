Release 1.2 ECO: saturation flags
=================================

Release 1.2 adds the two sticky saturation flags of ``STATUS`` (bits 18 and
19) to the signed-off top of release 1.1.1 as an ECO on its routed database.
The plan's "Release 1.2 ECO" section describes the method. This record covers
the four builds that decided it, all in one development build folder over the
released databases of 9a0c32c, and the figures of the last one. The record and
release builds, made from clean checkouts, are in ``runs/release.rst``.

The patch and the cones
-----------------------

``eco/status_flags.patch`` changes three RTL files (``fts_reduction.sv``
gives ``out_clamped``, ``fts_regs.sv`` holds the flags and reads them in bits
18 and 19, ``fts_top.sv`` joins the two), the model and its case generator,
the testbench and one new case folder (``tests/cases/status_flags``). The
patched RTL synthesizes to 13,805 cells (the sign-off's ``size`` count,
memories and tiles aside) against the released 13,852, because ABC maps the
two changed modules afresh (``fts_reduction`` 6,021 against
6,058, ``fts_regs`` 753 against 764). Only the cones below go into the
routed top.

``eco/cones.tcl`` on the patched synthesis::

    cones: 117 gates, 19 buffers joined, 78 boundary nets, 2 new registers
    cones: estimate of cells added 119

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Cone inputs (registers)
   * - ``u_regs/out0_saturated``, ``u_regs/out1_saturated`` (new)
     - ``u_reduction/g_lane[0..3].rounded[25:15]``, ``u_bist/state``, the
       ring bridge's ``cmd_valid``, ``cmd_write`` and ``cmd_addr``, the flags
       themselves
   * - ``u_regs/cmd_rdata[18]``, ``u_regs/cmd_rdata[19]`` (changed)
     - the ring bridge's command registers, ``u_regs/read_stage[2]``,
       ``u_regs/coef_request``, ``u_sequencer/state``, the eight coefficient
       capture bits 18 and 19 of the four memories, the flags

The 117 gates are 24 ``inv_1``, 12 ``nor2_1``, 11 ``o21ai_1``, 11
``nor4_1``, 8 ``nand2_1``, 7 ``nand3_1`` and 44 others of 19 kinds. The cell
goal of the ECO's sign-off (at most 238) is twice the estimate and was set
before the first ECO build.

Builds
------

**Build 1: gates where their pins pull them.** Each new cell started at the
mean of its pins and the legalizer took the nearest free site. The gates that
read the coefficient capture bits landed in and beside the memory column,
between the four memories' channels. The detailed router stopped after its 64
iterations with 26 shorts, all on two of those nets, over ``u_cmem3`` on
Metal5 and Metal4 against the macro grid's straps and the memory blockages::

    violation type: Short
        srcs: net:coef_capture\[83\] net:VDD
        bbox = (309.5000, 1218.0800) - (309.7000, 1220.0800) on Layer Metal5
    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  net:coef_capture\[83\]
        bbox = (357.9800, 1263.2150) - (358.1800, 1273.8600) on Layer Metal4

The swept gates had read bits 82, 83, 146, 147, 210 and 211 through repair
buffers whose branches left the channels at their mouths. The second build
therefore connects a cone to the buffered branch that reached a swept gate
and counts that net at the swept gate's place. The global router also keeps
the ECO's nets off Metal5 over the memories, and the blockage is removed
before detailed routing so that the released nets that cross a memory stay
as they are.

**Build 2: routed, but the new nets open.** The detailed router ended with no
violation and the antenna repair added 13 diodes. The review of the ECO plan
(design review C14) then found all 119 nets that the ECO made without a
wire. The global router had been started in a new session after the edits,
so it routed only the older nets whose wires had been destroyed. A first
sign-off run of that database showed it too::

    fail opens: 119 of 22578 signal nets open: eco_net_5 (eco_cell_1/A1 on Metal1 at 696.900 1479.700 um does not reach eco_cell_7/Y), ...

**Build 3: joining the new nets again.** Disconnecting and connecting every
pin of the new nets after ``global_route -start_incremental`` in the new
session did not give them routes. The route step's new check stopped it::

    Error: route.tcl, 134 ECO: 123 nets without wires, eco_net_6 first

**Build 4: one session.** ``eco/eco.tcl`` now starts the incremental global
router before the edits, saves ``6_2_insert.odb`` once the new cells are
placed and routes in the same session. The same review found five nets over
the fanout limit of eight (C16), so nets that would pass it now get a buffer,
and reset and scan enable nets are chosen only with room::

    fanout of cmd_write: 10 loads, 3 of them to eco_fanout_0
    fanout of cmd_addr\[9\]: 10 loads, 4 of them to eco_fanout_1
    fanout of cmd_addr\[8\]: 9 loads, 4 of them to eco_fanout_2
    fanout of cmd_addr\[3\]: 9 loads, 2 of them to eco_fanout_3
    cells added: 123
    cells removed: 8
    nets to route again: 215

The detailed router went from 1,046 violations to none in five iterations,
one antenna round added 2 diodes, no net was left without a wire, and the
GDS step held every cell once (84 kit and macro cells held twice before, 20
equal via cells under two names) with no XOR difference. The whole ECO took
about 14 minutes on 8 threads. Its sign-off passed every check but
``record``, which had no row for ``fts_top_eco`` yet.

Figures
-------

Build 4 against release 1.1.1 (the sign-off runs ``fts_top_eco`` and
``fts_top``, and ``scripts/hold_cells.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1.1
     - ECO, build 4
   * - setup slack, slow corner
     - +0.398 ns
     - +0.399 ns
   * - hold slack, fast corner
     - +0.058 ns
     - +0.057 ns
   * - block power at the workload
     - 63.39 mW
     - 63.42 mW
   * - top register spread, slow and fast (own clock report)
     - 0.168 ns, 0.074 ns
     - 0.172 ns, 0.076 ns
   * - least slew and load limit in hand, top, slow (own limit margins)
     - 10.39%, 11.22%
     - 10.80%, 11.22%
   * - hold delay cells
     - 2,067
     - 2,067
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - cells added, removed, resized, moved
     -
     - 123 (and 2 antenna diodes), 8, 0, 0
   * - nets rerouted (sign-off ``frozen``)
     -
     - 381
   * - wire length
     - 2,650,936 um
     - 2,660,789 um

The sign-off counts 381 rerouted nets against the ECO's own 215, because the
detailed router also moves released wires that stand in the way of the new
ones. The new flags join the leaves ``clknet_leaf_57`` and ``clknet_leaf_13``
of the hub's tree with 3 and 6 loads before, take their reset from nets of
``xbar_refused``'s reset tree and their scan enable from branches of the
``scan_en`` tree 166 and 290 um away, and enter chain 4 before
``u_ring_bridge/cmd_addr[10]`` and ``u_regs/xbar_select[10]``.

Generalized scripts
-------------------

After the release the scripts in ``eco/`` were made general (plan, Later
ECOs): ``eco/changed.py`` finds the changed registers by proof, and
``eco/cones.tcl`` and ``eco/insert.tcl`` find the clock leaf, reset, scan
chain and scan enable of a new flop by query. They were run on the inputs of
the release 1.2 record build, copied into a build folder of their own: the
released top's final database (``eco/6_final.odb`` of the sign-off ECO), its
synthesis and the patched synthesis. The steps ran in the order that the head
of ``eco/eco.tcl`` gives, with OpenROAD on 4 threads where the record build
had 8. ``eco/changed.py`` on the two syntheses::

    changed: 6748 pins compared, 8 differ
    changed: 2 new, 2 changed, 0 removed, 0 ports
    changed: new u_regs/out0_saturated
    changed: new u_regs/out1_saturated
    changed: changed u_regs/cmd_rdata[18] D
    changed: changed u_regs/cmd_rdata[19] D

These are the four registers of the hand-written list and nothing else.
Although the patched synthesis maps ``fts_reduction`` and ``fts_regs``
afresh, every pin of the other 2,147 flops, the 11 clock gates, the eight
memories and the four tiles proves equal. The cones file equals the record build's in its targets,
gates and boundary nets, and adds the registers whose clock and reset the new
flags share (1,172 on ``clk``, 150 on the compute reset).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 record build
     - Generalized scripts
   * - registers listed
     - 4, by hand
     - 4, found
   * - cone gates, buffers joined, boundary nets
     - 117, 19, 78
     - 117, 19, 78
   * - cells added, removed
     - 123, 8
     - 123, 8
   * - nets in the ECO's list
     - 215
     - 215
   * - antenna rounds, diodes
     - 1, 2
     - 1, 2
   * - detailed route violations, nets without a wire
     - 0, 0
     - 0, 0
   * - time: changed registers, cones, ECO session
     - by hand, 1 s, 4 min 49 s (8 threads)
     - 40 s, 1 s, 9 min 8 s (4 threads)

The insert report (``6_2_insert.txt``) is equal to the record build's byte for
byte, so the clock leaves, resets, scan neighbours, scan enables and fanout
buffers above are chosen again. The filled database (``6_1_fill.odb``) has the
same instances, places and connections as the record build's, and every net
the same wire, compared shape by shape, although the router ran on half the
threads. The GDS, the final report and the sign-off were not run again, since
they read that database.

Each new check was seen to fail on a bad input. The top's synthesis compared
with itself gives ``0 differ`` and an empty list, on which ``eco/cones.tcl``
stops::

    Error: cones.tcl, 51 cones: no changed register in build/eco/bad/same.txt

In a copy of the patched synthesis with one gate of ``u_sequencer`` changed
from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1`` (``_231_``, which reads
``ring_addr[6]``), the finder adds ``changed u_sequencer/ram_addr[6] D``.

The finder compares the two synthesis netlists, not the routed one, whose
scan flops have pins that the new synthesis lacks. The routed top is held to
its own synthesis by the sign-off's equivalence check. This change exercises
neither a new flop without a shared reset (whose tie cell its cone would copy)
nor a changed clock gate or memory pin, nor the stops on a removed register
and on a changed port, clock or reset.

Not done or not checked
-----------------------

The block has no spare cells, so the ECO places new cells and changes the
base layers. The whole cones are rebuilt (117 gates for eight swept), and the
list of changed registers is written by hand, with equivalence the only
guard against a missed one (C24). A tapped branch is routed again whole
(C19). The boundary values of the reduction at shift 15 cannot be reached,
because no 26-bit sum rounds to 32,768 there; the case covers shift 0 and the
rounding ties at shift 1 instead, and checks that no flag rises at shift 15.
