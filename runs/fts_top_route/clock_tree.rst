Top clock tree rebuilt by region
================================

Diagnosis of the first tree
---------------------------

The clean-checkout build of 28e58ce spread the top's 1,907 register arrivals
over 0.922 ns at the slow corner (1.900 to 2.822 ns, ``make clock-report`` on
the sign-off's extraction), against 0.210 ns inside each tile, and hold repair
after the tree added 2,081 delay cells. The built tree was read back sink by
sink, with each register's clock path and the place of every buffer on it
(placement estimate after the tree, and the flow's own extraction of the final
database).

The tree builder saw one register net and built a 14 to 15 level H-tree of
``sg13g2_buf_16`` from the elbow, with a buffer every 100 um. Three things made
its sinks late:

* Clusters that span the memory column. The branch buffer
  ``clkbuf_6_38_0_clk_regs`` was legalized to (549, 779) in the channel below
  ``u_cmem2`` and drove leaf buffers on both sides of that memory row. The tree
  builder estimated 0.161 pF on its net; routed, it carried 0.579 pF, because a
  net over a memory can only use Metal5, which runs horizontally, so the route
  went round the end of the row. The registers below it arrived at 2.90 ns,
  0.63 ns of it on that one net.
* Gated branches. Each clock gate was a sink of the macro tree, and its output
  net had no leaf buffer. The 37 feed registers of tile 1 hung on one
  ``slgcp_1`` output with 719 um of average sink wire, and the sign-off ECO
  then gave the slowest of them a buffer of their own. They arrived at 2.66 to
  2.97 ns.
* Repeaters beside far registers. The tree stage gave 76 registers a buffer of
  their own when they stood over 250 um from their driver, which made exactly
  those registers one stage late.

The early registers were the hub's, next to the root, at 2.0 ns. Hold repair
placed 1,468 of its 2,081 delay cells in the ring domain, whose clock carries
the specification's 1.2 ns of hold uncertainty (about six cells for each of
its 238 registers), and most of the rest on paths between registers whose
arrivals differed by the spread above.

Tree by region
--------------

The new tree (``flow/fts_top/clock_prepare.tcl``, ``clock.tcl`` and
``clock_balance.tcl``, described in the plan's Clock plan) splits the top's
registers into groups that never span a memory row, gives each group a tap
buffer fed by a trunk through free ground, lets the tree builder build only the
local trees below the taps (``-clk_nets``), and balances the taps by delay cells
at their inputs. Each attempt was judged at the tree stage on the placement
estimate, on the placement of the clean-checkout build, before routing.

=====  ==========================================================  ================================  ==========================
Try    Change                                                      Group means before balance (ns)   Latest group, cause
=====  ==========================================================  ================================  ==========================
1      taps for the hub, three channels, both strips, each gate    1.24 to 2.98                      BIST bus branch: gate in a
       where it stood; trunks every 250 um                                                           channel, 1,500 um of trunk
2      hub in parts 500 um wide, gates moved beside the root,      1.01 to 3.17                      BIST bus on the west strip:
       gated registers split by region                                                               ``slgcp_1`` drove its
                                                                                                     branches, 0.49 ns and a
                                                                                                     0.62 ns edge
3      BIST bus gate at the top of the west strip, paths by side   1.01 to 2.65                      one tap for the four tile
                                                                                                     pins, 2 mm apart
4      ``buf_16`` beside each gate, a tap for each tile            1.06 to 2.32                      BIST bus, west strip
5      the spine's register a group of its own                     0.98 to 2.34                      BIST bus, west strip
=====  ==========================================================  ================================  ==========================

Try 1 balanced to within 0.25 ns, but at 3.2 ns of latency, since every group
had to wait for the latest. Try 4 was routed: extracted, its top registers
arrived from 2.094 to 2.548 ns (late arrivals, the flow's own extraction),
because the hub part that held the single register at the top of the spine
had its tree rooted 500 um up the spine. Try 5 cured that: routed and
extracted before the sign-off ECO, the top's registers arrived from 2.350 to
2.547 ns, a spread of 0.197 ns. Its ECO then balanced the taps again on the
sign-off's extraction with a tolerance of 40 ps, and since the smallest step
adds about 0.12 ns, most groups overshot, and one register on a gated branch
whose tap stood at its channel's mouth, 680 um away, got a clock-pin buffer:
the spread after the ECO was 0.368 ns. The final tree places a channel's tap
above its registers' centre and lets the ECO step only where a group is more
than 70 ps early.

Result
------

Release run (``make signoff`` from a clean checkout, runs/release.rst),
``make clock-report`` on the sign-off's extraction of the final database,
latency at the register clock pins (ns):

==========================================  ===============  ===============
Figure                                      28e58ce          release run
==========================================  ===============  ===============
top registers, slow corner                  1.900 to 2.822   2.272 to 2.528
spread, slow corner (target 0.35)           0.922            0.255
top registers, fast corner                  0.833 to 1.369   0.961 to 1.087
spread, fast corner                         0.536            0.126
tile registers from the top's mean, slow    -0.339 to -0.043 -0.161 to +0.086
tile registers from the top's mean, fast    -0.167 to -0.080 -0.086 to +0.025
hold delay cells, tree stage                2,081            1,968
hold delay cells, final database            2,539            2,118
memory lead, slow (flat timing)             1.09 to 1.31     1.20 to 1.38
memory lead, fast (flat timing)             0.47 to 0.59     0.48 to 0.56
tile-to-tile hop, setup slow / hold fast    +3.09 / +0.72    +2.94 / +0.69
top setup / hold at sign-off                +0.187 / +0.055  +0.203 / +0.053
==========================================  ===============  ===============

The tile registers lie within 0.175 ns (half the spread limit) of the top's
mean at both corners. On the first start of the release run, whose top was
placed and routed once more since, they reached 0.177 ns early at the slow
corner: the tiles' own trees spread their registers over 0.211 ns, and the
taps are aimed at a tile insertion delay of 1.05 ns where the flat figure is
1.03 ns, so the tiles arrive a little early.

Hold delay cells
----------------

Hold repair after the tree added 1,968 delay cells (``[INFO RSZ-0032]`` in the
tree stage's log), and the final database holds 2,118 (2,539 before), counted
as the cells that the repairs named for hold. 1,467 of them are in the ring
domain, whose hold uncertainty of 1.2 ns the specification sets: about six
``sg13g2_dlygate4sd3_1`` on each path between its 238 registers, however well
its tree is balanced. The compute domain's share fell from about 1,070 to 651.
Of those, 126 stand at memory inputs (33 before): the coefficient memories
nearest the hub, ``u_cmem2`` and ``u_cmem3``, hang late on the memory branch,
and on the first start of the release run they led by only 1.08 ns at the slow
corner and 0.40 ns at the fast one, so the tree stage gave their inputs delay
at the fast corner. A branch that reaches every memory at the same time would
remove them; it was not built.
