The next change: sticky flags cleared by writing one
----------------------------------------------------

In release 2.0 a write of any data to ``STATUS`` clears all four sticky flags
(``late_trigger``, ``xbar_refused``, ``out0_saturated`` and ``out1_saturated``
in bits 16 to 19). An event that comes between a host's read and its clearing
write, about 400 ns later through the ring, is therefore lost unread (C20 in
the design review). The first metal-only change we expect after first
silicon closes that window. A ``STATUS`` write will clear flag k only where bit
k of its data is 1, so a host clears exactly the flags that it has read as set.
An event in the cycle of the write still sets its flag, as today. Release 2.0
keeps the plain write that the interface document specifies, and the change is
worked out here through the spare cells of the 2.0 layout.

Every flag is cleared by the register file's ``STATUS`` write strobe
``late_clear``. ``late_trigger`` is kept in the sequencer, which takes the
strobe across the module boundary, and the other three flags are kept in the
register file. The change gives one input of each flag's own next-state gates
the strobe AND ``cmd_wdata[k]`` in place of the strobe. ``cmd_wdata`` is the
ring bridge's command write data register, which holds the write data in every
cycle in which ``late_clear`` is asserted. A gate input that takes the strobe
itself needs an AND2, or a NAND2 and an inverter. One that takes the inverted
strobe needs a NAND2. No flop is added and no clock or scan connection changes.

Synthesis does not always keep the strobe as one net at a flag. In the trial
placement below, ``out0_saturated`` has the decode built into its own gates.
Its ``sg13g2_o21ai_1`` takes the inverted address decode on A1 and the inverted
write decode on A2, and A1 then receives A1 OR NOT ``cmd_wdata[18]``, which is a
NAND2 of the data bit and A1's complement, an inverter output that is already
there. ``scripts/spare_change.tcl`` finds such inputs in any top database. It
simulates every input of a flag's own gates, with the strobe asserted in half
of 2,048 patterns, against the rule that a ``STATUS`` write with data bit k at 0
leaves flag k as a ``STATUS`` read does. It then takes the spare cells from the
group nearest the flag's register that has them, the fewest cells first, and
checks the result again with the spare cells' own functions.

The figures below come from a trial placement of release 2.0
(``fts_top_3_place.odb``, before the clock tree) and will be replaced by those
of the final layout.

.. list-table:: Change for each flag (trial placement)
   :header-rows: 1

   * - Flag (bit)
     - Gate and input
     - Input now
     - Input after the change
     - Spare cells of group 26
   * - ``late_trigger`` (16)
     - ``u_sequencer/_407_`` (``sg13g2_nand2b_1``), A_N
     - ``late_clear``
     - ``late_clear`` AND ``cmd_wdata[16]``
     - ``and2_1_0``
   * - ``xbar_refused`` (17)
     - ``u_regs/_1157_`` (``sg13g2_a21oi_1``), B1
     - ``late_clear``
     - ``late_clear`` AND ``cmd_wdata[17]``
     - ``nand2_1_0``, ``inv_1_0``
   * - ``out0_saturated`` (18)
     - ``u_regs/_1087_`` (``sg13g2_o21ai_1``), A1
     - ``u_regs/_0208_``
     - NOT (``u_regs/_0209_`` AND ``cmd_wdata[18]``)
     - ``nand2_1_1``
   * - ``out1_saturated`` (19)
     - ``u_regs/_1093_`` (``sg13g2_o21ai_1``), A2
     - ``late_clear``
     - ``late_clear`` AND ``cmd_wdata[19]``
     - ``nand2_1_2``, ``inv_1_1``

All four flags take their cells from group 26, whose centre lies 93 to 130 um
from the flag registers. The group has one AND2, which goes to
``late_trigger``, so ``xbar_refused`` and ``out1_saturated`` each take a NAND2
and an inverter. The change uses six spare cells (one AND2, three NAND2 and two
inverters) of one group, and cuts four pins from their nets. Each spare input
leaves its tie net, ten pins in all, and every tie net of the group keeps at
least four loads.

The data bits come from the bridge's registers near (480, 1340) um, so the
longest new connections run from the group to them. A spare cell joins a net
at its nearest pin once the cut pins have left it, and a later cell on
``late_clear`` joins at the spare pin of an earlier one.

.. list-table:: New connections in um (trial placement)
   :header-rows: 1

   * - Flag
     - To the strobe or its complement
     - To ``cmd_wdata[k]``
     - To the cut input
     - Inside the group
   * - ``late_trigger``
     - 118.6
     - 102.3
     - 107.0
     -
   * - ``xbar_refused``
     - 1.9
     - 171.0
     - 114.3
     - 3.9
   * - ``out0_saturated``
     - 83.5
     - 204.6
     - 113.8
     -
   * - ``out1_saturated``
     - 3.9
     - 150.6
     - 113.5
     - 10.0

The longest new connection is 204.6 um, from the NAND2 of ``out0_saturated``
to ``cmd_wdata[18]``. Each data bit register has three loads, so no new load
takes a net past the fanout limit of eight. The group's two spare antenna
diodes (``sg13g2_antennanp``) can join the two longest new connections,
``cmd_wdata[18]`` and ``cmd_wdata[17]``, 19.4 um from the spare cells' pins. A
net that still fails the antenna check must be repaired by routing, because
the group has no further diode.

Should a later change need a flop at a flag, it would join the nearest leaf of
the free-running ``clk`` tree with room under the fanout limit of eight, and
enter scan chain 4 just before the flop beside it on that leaf. The trial
placement has no tree yet. There the flags stand at positions 890
(``late_trigger``), 894 (``out1_saturated``), 895 (``xbar_refused``) and 1,209
(``out0_saturated``) of chain 4, counted from ``scan_in[4]``.

The change also changes the interface. ``STATUS`` becomes write-one-to-clear
for bits 16 to 19, the note that tells a host to read again after the clearing
write goes, and the testbench's ``STATUS`` cases follow. The new paths from
``cmd_wdata[k]`` through one or two spare gates to the flags have not been
timed. Each is a single-cycle path with about 300 um of new wire.
