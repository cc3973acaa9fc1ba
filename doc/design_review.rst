===========================
Graffias-FTS design review
===========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each
finding below is a case that failed, with the change made to the plan and the
check that covers it. R1 to R12 come from the first review, S1 to S5 from the
review of the revised plan. I1 to I3 are faults of the plan that came to light
while the RTL, the model and the testbench were written, and P1 is one that the
top's placement runs showed. C1 to C5 come from the review of the clock plan's
changes for release 1.1 (trees sized to their nets, and clock gates on the
coefficient capture registers), made before the changed top was built. C6 to
C10 come from the review of the gated top with its read registers held at the
pins, made on its first routed build, and C11 to C13 from the review of the
delay in front of early clock pins, made before the release build. C14 to C24
come from the review of the release 1.2 ECO plan, made on its first ECO
database and before the record and release builds. D1 to D9 come from the
review of release 2.0's spare-cell plan and of the change worked on paper,
made on the first placements and tree of both levels, before the first
routed build. E1 to E4 come from the review of the mended BIST read path and
of the ports' response to the fall of ``rst_n`` (release 2.0.1), made on the
RTL before its layout run. Bench runs are named as
the testbench selects them (``+test=NAME``), and run records by their file in
``runs/``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Samples and sums ran the same way, so the nearest bin's contribution
       crossed every later bin. A target chained from tile 0 into tile 1 at five
       bins needed 24 register stages against the limit of 22, and each further
       tile added 6.
     - serious
     - Samples enter at bin ``N_BINS - 1`` and run against the sum with d - 1
       registers per line. The latency at c = 0 is 15 cycles for any
       ``N_BINS``, and an upstream tile takes
       ``c_U = c_D + N_BINS * (d - 1) - 1``.
     - workload, chain
   * - R2
     - BIST of delay memory 0 port B while port A kept writing samples. About
       half of a March background was overwritten, so a good macro failed, and a
       BIST write could meet a functional read on one edge. The kit also wants
       the functional ports idle around every ``BIST_EN`` change.
     - serious
     - BIST stops all of the block's memory traffic. The ``QUIET`` and ``EXIT``
       states keep the functional ports idle in the clock before and after each
       ``BIST_EN`` change, ring coefficient accesses return ``BUSY`` and the DAC
       outputs carry zero.
     - bist
   * - R3
     - ``ring_rst_n`` fell after the compute side had synchronized a request but
       before it acted. The reset cleared the request fields, so the compute
       side wrote zero to address zero or a mix of old and cleared bits. A
       compute reset did the same to read data.
     - serious
     - The request fields and read data registers have no reset. Only ``req``,
       ``ack`` and the handshake state do, and the ring side waits for ``ack``
       low before a new request.
     - reset_alone, reset_write, reset_read, ring
   * - R4
     - Reset, then steps 0 and 1 loaded over the ring, then the first chirp. No
       prefetch had run, so the chirp applied reset values and every later
       chirp was one step behind. A rewrite of the step in the shadows took
       effect 32 chirps later.
     - serious
     - A ``START`` write names the first step and starts the prefetch. A ring
       write to the step in the shadows runs ``LOAD`` again. No prefetch starts
       at reset.
     - first_prefetch, chirp
   * - R5
     - The tile grid was Metal5 only. Metal5 and the Metal1 rails both run
       horizontally, so with straps 50 um apart 13 of every 14 rails reached no
       strap, which fails the grid check and IR.
     - serious
     - Vertical Metal4 straps tie the rails to the Metal5 pin straps, and their
       tracks are counted in the tile's routing budget.
     - floorplan check of the placed tile, whose grid is built as above
       (``tile_placement.rst``), then the routed tile's grid and IR checks
   * - R6
     - The latency table counted the delay memory path as 4 stages, which is 5
       if the unpack has its own register.
     - minor
     - The plan derives the latency edge by edge from the read schedule, 15
       cycles at c = 0.
     - workload
   * - R7
     - At a step change from c = 100 to c = 200 with d = 8, the far bins
       combined samples read under the old delay with the new gain and Doppler
       for about 41 clocks, a target that belongs to neither step.
     - minor
     - A step marker travels with the first sample read under the new delay, and
       each bin takes its new settings when the marker reaches it.
     - chirp, spacing
   * - R8
     - After reset with c = 1000, port B read about 1,000 words that had never
       been written, so undefined data reached the DACs for about 9 us and the
       bit-exact comparison failed.
     - minor
     - Each tile's bins add zero until its fill counter shows the delay memory
       written through once.
     - reset_alone, workload
   * - R9
     - Registering every tile port would delay the tiles' reset release by one
       clock, so a chirp in the first cycle after reset reached the delay
       controller but not the tiles.
     - minor
     - ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` are not registered at
       the tile pins. The reset release is timed as a recovery path across the
       hierarchy.
     - reset_alone, flat timing
   * - R10
     - Tile 0 into tile 1 together with tile 1 into tile 0 closes a loop of 12
       sum registers, and any output with either tile went to full scale.
       Reversing a chain with two ring writes passed through that state for
       about 30 clocks.
     - minor
     - The four selects stand in one ``XBAR`` register written at once, and a
       set that closes a loop is refused with ``REFUSED``.
     - chain, saturate
   * - R11
     - With 30% of the period kept inside the tile at each port, the
       tile-to-tile hop left the top 40% of the period, not the 70% stated.
     - minor
     - The tile keeps 15% on each side of a port, so its input and output
       delays are 85% of the period and the top gets 70% for the hop.
     - tile port budgets in the tile's sign-off configuration, the hop at
       placement in ``top_placement.rst`` (3.39 of 6.09 ns), then flat timing
       after the clock tree
   * - R12
     - 250,000 um² at 58% is 431,000 um², not 500,000, and at that size the 1P
       and 2P macros no longer fit side by side in the southwest quarter.
     - minor
     - The 58% is the final placed utilization. The outline is derived from
       the flow's synthesized area (194,117 um² at four bins), 9.3% for scan
       flops and 17% growth, which gives a core of 518.4 x 827.82 um. The
       memories stand in one column (P1), which fits the southwest quarter.
     - ``tile_placement.rst`` (four-bin outline, placed at 49.9%),
       ``top_placement.rst`` (four-bin top placed on the derived outline), the
       plan's tile outline
   * - S1
     - With the spacing d as a ring register, a change while samples were in the
       lines gave the bins a mix of two spacings for up to 7 (N_BINS - 1)
       clocks, and the change could not be tied to a chirp.
     - minor
     - d is part of the step's tile word. Each line has its own spacing register,
       which takes the new d when the step marker enters the line.
     - spacing
   * - S2
     - An asynchronous reset of the logic that drives the SRAM pins could change
       a macro's enables between clock edges, in the middle of an access, and
       the coefficient memories keep their contents across reset.
     - serious
     - The SRAM pin registers have no reset, the memory-side control is reset
       synchronously one clock after the rest, and an access in flight completes
       as issued.
     - reset_write, reset_read, reset_alone
   * - S3
     - After BIST the delay memories hold test patterns and the shadows may hold
       a half-loaded step. Leaving BIST straight into operation sent the
       patterns to the DACs as samples and applied a mixed step on the next
       chirp.
     - minor
     - The end of BIST restarts every tile's fill counter, and the sequencer
       stays in ``IDLE`` until the next ``START``.
     - bist
   * - S4
     - With one read a word per two clocks, an odd coarse delay needs samples
       from two different words in consecutive cycles, so odd delays and every
       switch between an even and an odd delay lost or repeated samples.
     - serious
     - Both ports read on the read edge, port B the word of sample s and port A
       the next word.
     - spacing (coarse delay switches from even to odd and back)
   * - S5
     - At d = 1 the chain formula gives ``c_U = c_D - 1``, which is negative
       for c_D = 0, so the claim that a chain's near end has a single tile's
       latency fails.
     - minor
     - At d = 1 a tile's coarse delay must be at least the number of tiles
       chained upstream, and the near end is that many cycles later.
     - chain (two tiles at d = 1 with c = 0 and 1, near end at 16 cycles,
       and four tiles at d = 1 with c = 0 to 3 from the far end, one
       contiguous target of 16 bins with its near end at 18 cycles,
       ``chain4_latency_cycles``)
   * - I1
     - With c = 1,023 the read of an odd sample s reaches the macro at edge
       s + 1,027, one edge after sample s + 1,024 has overwritten its word, so
       the tile returns a sample 1,024 clocks too new. The architecture's range
       of 0 to 1,023 does not hold for the packed memory.
     - minor
     - The coarse delay runs from 0 to 1,021, and a tile word of 1,022 or 1,023
       acts as 1,021.
     - spacing (steps with c = 1,021 and 1,023)
   * - I2
     - The architecture's latency table counted 14 or 15 register stages and
       left out the SRAM pin registers. Traced through the read schedule, a
       sample passes 16 clock edges from the phase input register to the DAC
       register.
     - minor
     - The plan defines the latency as the cycles from the edge that captures
       a phase sample to the edge that launches its DAC sample and derives it
       edge by edge. It is 15 cycles at c = 0 for any ``N_BINS``, inside the
       limit of 22.
     - workload (``latency_cycles``), chain (``chain_latency_cycles``)
   * - I3
     - The reduction adds 2^(s-1) to the 26-bit sum before the shift. For a sum
       within 2^(s-1) of the 26-bit limit (above 33,538,047 at s = 15) that
       needs 27 bits, and a 26-bit adder would turn the output negative.
     - minor
     - The RTL shifts first and then adds one when the bits shifted out reach
       one half (more than one half for a negative sum), which is exact for
       every 26-bit sum. The loop rule also keeps the sum at or below
       27,256,833 with four bins, so the case cannot arise in operation.
     - saturate (ties at s = 1, saturation in both signs). No run drives the
       sum near the 26-bit limit, which operation cannot reach.
   * - P1
     - The plan put each tile's 1P and 2P memories side by side in four
       stacked strips, 1,187 um wide. In the top's placement run global
       routing overflowed by 2,244 (1,121 on Metal4 and 944 on TopMetal1)
       where the memories' nets leave the southwest quarter for the hub,
       because the strips left the channels no open end.
     - serious
     - The eight memories stand in one column, about 810 um wide, with the
       delay memories two to a row and the coefficient memories nearest the
       hub. Rows face each other in pairs across three channels that open east
       into the control region, so the nets reach the hub without crossing a
       macro.
     - ``top_placement.rst``: overflow 2,244, then 210 with the first column
       and 0 with the tile's real abstract (six-bin tile). Global routing of
       the four-bin top is still to run.
   * - C1
     - With ``sg13g2_buf_8`` branches a local tree spreads its registers by
       about 0.2 ns on the placement estimate, and the balanced groups' means
       lie up to 0.1 ns apart, so the top's register spread could pass the
       0.35 ns that the clock report allows once routing has stretched the
       tree, as it did once before (``fts_top_route/clock_tree.rst``).
     - moderate
     - The tree stage prints the spread (``scripts/tree_report.tcl``) so that
       a miss shows before routing. Branches of ``sg13g2_buf_4`` (0.52 ns) and
       taps every 250 um (0.36 ns) were tried there and rejected for the
       ``sg13g2_buf_8`` branches (0.29 ns, below the release's 0.32 ns).
     - ``power.rst`` (tree-stage table), then the clock report in the own
       checks: 0.429 ns in the first routed build, from one register 750 um
       from the rest of its region, and 0.336 ns in the release 1.1 build
       once such a register joins the nearest region's tree
   * - C2
     - The tile's tree has no dummy loads, and only its mean insertion reaches
       the top. Its slow-to-fast ratio rises from 2.30 to 2.47 against the
       top's 2.31, so with the taps balanced at the slow corner the tiles
       arrive about 0.04 ns early at the fast corner, which comes off the
       hold margin of paths from the top into the tiles.
     - moderate
     - None in the plan. The balance stays at the slow corner, where setup
       binds, and the hop and port paths keep their margins.
     - the clock report (tile registers against the top's mean at both
       corners), flat timing (hop hold at the fast corner) and the tile's
       sign-off hold: in release 1.1 the tile registers lie -0.202 to
       +0.178 ns from the top's mean at the slow corner and -0.121 to
       +0.023 ns at the fast one, hop hold +0.735 ns, tile hold +0.055 ns
   * - C3
     - The plan's clock plan gave ``sg13g2_buf_16`` trunks and taps and a set
       1.05 ns for the tile's insertion delay, and the integration notes the
       old tile tree's figures.
     - minor
     - The plan's clock plan and the integration notes' clock and power
       figures now come from the release 1.1 build.
     - the views' check, which compares the Liberty views' insertion figures
       with the routed top
   * - C4
     - A clock gate that only saves power gives mutants of its enable that no
       bench run can catch (the enable held at 1), and the top's control draw
       stood at 16 of 20 against a floor of 14.
     - minor
     - None needed: the command proves such a mutant equivalent. The draw on
       the gated RTL was the same as before, with the same verdicts.
     - ``signoff run --only design,bench,coverage,mutants`` on the gated RTL
       (``bench_mutants.rst``)
   * - C5
     - The capture registers' four gates stand beside the hub's distributor,
       as every gate does, so their seven taps add trunks down the strip east
       of the memory column and along the channels, where the read nets of
       the far capture registers already turn round the column.
     - serious
     - The top built with the gates failed global routing (GRT-0232, one
       overflowing cell at the lower edge of coefficient memory 3 after the
       repair that follows routing), so release 1.1 went out without them.
       The cause was the read nets more than the trunks: the gated nets
       pulled 28 of memory 3's capture registers behind its row. Release
       1.1.1 holds every coefficient memory read register beside its pin
       during global placement, as the plan places them, which leaves each
       gate's registers in one channel (five capture taps instead of seven)
       and routes with no overflow.
     - ``power.rst`` (Idle registers), global routing of the top in the
       release 1.1.1 build; a gate placed in its registers' channel, fed by
       that channel's trunk, is not built
   * - C6
     - With the read registers held at the pins, the first gated build that
       routed spread the top's registers 0.318 ns at the tree stage, and its
       first ECO round measured 0.282 ns on the flow's extraction where
       release 1.1 measured 0.200 ns. Scaled to the clock report that is
       about 0.42 ns (estimate). The early end is eight lone registers that
       the tree builder hangs on short branches near their taps, 0.14 to
       0.20 ns before their groups' means.
     - moderate
     - A register more than 0.1 ns before its group's mean gets a buffer in
       front of its clock pin, at the tree stage and in the sign-off ECO's
       first round. The eight registers got one each, and the tree-stage
       spread fell to 0.206 ns.
     - the clock report in the own checks (release 1.1.1: 0.168 ns at
       the slow corner)
   * - C7
     - The held spots are not on the row and site grid, so the legalizer
       moves the registers 2.5 um on average and 18 um at most, and two of
       memory 1's registers end 48.7 um from their pins.
     - minor
     - None. Their read nets carry 11.5 fF at most against 64 fF.
     - the sign-off's load check at the memory outputs
   * - C8
     - Memory 3's register row crosses the boundary between hub parts 0 and
       1, so its gate keeps two taps, and the gates of memories 0 and 1 still
       run about 850 um trunks from the hub to channel 1.
     - minor
     - None. The top routes with them (C5).
     - global routing of the top
   * - C9
     - The header of ``memory_outputs.tcl`` said that registers beside their
       pins overflowed global routing, and its buffer rows lay on the held
       rows.
     - minor
     - The script now buffers only the delay memories' outputs, and its
       header says why.
     - the place log (5 buffers, all at delay memories)
   * - C10
     - The run records, the plan's resets table, clock plan and chain 4
       length and the design review still described release 1.1.
     - minor
     - Updated from the release 1.1.1 build after its sign-off.
     - the views' check and the scan chain description that the sign-off
       compares
   * - C11
     - ``delay_early_registers`` takes ``sg13g2_buf_1`` above 0.2 ns, which in
       front of one clock pin is the smaller step (0.100 ns against 0.127 ns
       for ``sg13g2_buf_4`` at the slow corner), and a register still early
       after three cells is passed over without an error.
     - minor
     - Every cell is now a ``sg13g2_buf_4`` (0.125 to 0.136 ns against 0.097
       to 0.106 ns for ``sg13g2_buf_1`` in front of release 1.2's eight early
       registers). A register still over the threshold after its last allowed
       cell stops the tree stage, or the sign-off ECO's first round, with an
       error that names its clock pin and its figures.
     - the tree-stage log (``Clock pin ... delay cells``) and the clock
       report. The error was seen on release 1.2's tree database with one
       cell allowed and a 0.05 ns threshold.
   * - C12
     - On another placement a whole leaf net could pass the threshold and get
       one cell for each register, with no limit on the count, and a leaf
       that straddles the threshold ends with neighbours about 0.125 ns
       apart, which hold repair then pays for.
     - minor
     - A leaf net whose registers take more cells than the clock plan allows
       stops the tree stage with an error that names the leaf and the count.
       A leaf that straddles the threshold still ends with neighbours about
       one step apart, which hold repair pays for.
     - the tree-stage log (``Early registers``) and the hold cell count. The
       error was seen on release 1.2's tree database with a limit of one
       cell a leaf.
   * - C13
     - The commit that adds the early-register delay changed no document.
     - minor
     - The plan's clock plan and this table now describe it.
     - reading

   * - C14
     - The ECO's first database left all 119 nets that it made without a wire.
       The incremental global router was started in a new session after the
       edits, so it gave guides only to the older nets whose wires were
       destroyed, and the detailed router reported 0 violations with the new
       nets open.
     - serious
     - The edits and the routing run in one session after
       ``global_route -start_incremental`` (``eco/eco.tcl``), and the step stops
       when any signal net with two or more pins has no wire.
     - the ECO log, sign-off ``routing`` and ``lvs`` (``runs/eco_saturation.rst``)
   * - C15
     - The ``[frozen]`` except list was empty, so the check would fail on the
       two new clock sinks and the eight swept gates.
     - serious
     - The ten names are listed with the reason.
     - sign-off ``frozen``
   * - C16
     - The cones read registers straight from their nets, and reset and scan
       enable were chosen by distance alone. Five nets went over the fanout
       limit of eight (``cmd_addr[9]`` and ``cmd_write`` to 10, the flags'
       reset buffer to 9) and two ``scan_en`` branches to 9.
     - serious
     - A net that would pass the limit gets a buffer for the new loads and,
       where it was full, for the old loads farthest from its driver. Reset
       and scan enable nets are chosen only with room.
     - the ECO log (``fanout of``), sign-off ``electrical``
   * - C17
     - The project's own checks judged only the released top, so the ECO's
       chain 4 was never shifted and its flat timing never run.
     - serious
     - ``make own-checks-eco`` runs every own check on the ECO's top, and
       ``make signoff`` runs it.
     - ``runs/own_checks_eco.txt``
   * - C18
     - The ECO's scan chain description was not committed, and the plan gave
       the released length of chain 4.
     - minor
     - ``views/fts_top_eco_scan_chains.txt`` is committed, and the plan gives
       both lengths (1,911 and 1,913).
     - sign-off ``rebuilt``
   * - C19
     - A tapped buffered branch is routed again whole. ``net9915`` went from
       1,074 um on Metal2 to TopMetal1 to 1,053 um on Metal2 and Metal3, took 12
       of the 13 diodes, and its extracted load rose from 141 to 178 fF.
     - minor
     - None. The router can only route a changed net whole. The tile feed path
       on that branch keeps 4.90 ns of setup slack (4.95 before).
     - sign-off ``electrical``, own limit margins
   * - C20
     - Any ``STATUS`` write clears the flags, so a clamp between the read and
       the clearing write, about 400 ns later through the ring, is lost
       unread.
     - minor
     - None in the design, since the specified behaviour is a plain write.
       The interface states the window and tells the host to read again after
       the write.
     - reading
   * - C21
     - The interface said that a ring reset alone keeps the flags, but a
       ``STATUS`` write that had started on the compute side completes
       without ``ack`` and clears them.
     - minor
     - The row names that case.
     - reading
   * - C22
     - The plan said that the new shift paths have no skew. Only the path
       from each new flop to its neighbour is on one leaf. The path into it
       comes from the chain's previous flop on another leaf (fast-corner
       arrivals 1.107 against 1.215 ns, and 1.090 against 1.226 ns).
     - minor
     - The plan says so. Hold on those paths is timed in the shift mode like
       any other.
     - sign-off ``slack`` in the shift mode
   * - C23
     - The Metal5 blockage over the memories was gone during the antenna
       rounds, whose global routes could then cross a memory on Metal5.
     - minor
     - The blockage is put back for each incremental global route and taken
       away before each detailed route.
     - the ECO log and sign-off ``drc``
   * - C24
     - The cones rebuild the whole ``STATUS`` decode (117 gates) to replace
       eight, and the list of changed registers is written by hand, with
       equivalence the only guard.
     - minor
     - None for release 1.2. The estimate and its goal count the whole cones,
       and equivalence proves every register of the ECO's netlist against the
       patched synthesis. After the release the scripts in ``eco/`` find the
       list by proof (plan, Later ECOs).
     - sign-off ``equiv``, ``rtl`` and ``goals``; the generalized scripts on
       the release 1.2 inputs (``runs/eco_saturation.rst``)

   * - D1
     - The worked ``STATUS`` change used three NAND2 of one group, but a group
       holds two. With the smaller group the script spread the four flags over
       three groups and the longest new wire grew from 205 um to 503 um.
     - serious
     - ``scripts/spare_change.tcl`` also tries the forms that the mux2,
       a21oi and o21ai give, prefers one group for the whole change, and the
       plan's tables are its output on the final layout.
     - ``make spare-change`` on the final top (plan, The next change)
   * - D2
     - The plan gave a group as 27 cells. The table sums to 23.
     - minor
     - Corrected.
     - floorplan check ``spares``
   * - D3
     - After the tree stage's top-up, timing and hold repair added 1,949
       cells and pushed a ring node tie cell 28 um aside, so three ring node
       cells ended 200 to 202 um from their group.
     - serious
     - The tree stage's top-up runs after the repair. Cells that the
       global-route repair and the ECO rounds add are not covered by a
       top-up, and the own check on the final database judges them.
     - floorplan check ``spare coverage`` on the final databases
       (``runs/own_checks.txt``)
   * - D4
     - A spare flop used for a new state bit needs a clock leaf, a reset and
       a scan enable with room. 262 of 267 scan-enable nets and 11 of 16
       reset nets of the top already drive eight loads, and far from the
       flags the nearest leaf with room is up to 316 um away. A synchronous
       flag such as ``late_trigger`` needs ``RESET_B`` high, and the group
       has no tie-high cell.
     - serious
     - The plan states the procedure. The flop takes over one load of a full
       net and the group's ``buf_8`` drives that load and the flop's pin, a
       spare inverter on a tie-low net gives the constant 1, and the flop
       joins the chain of its nearest neighbour, so the chain description
       and its length change with the fix.
     - plan (Spare cells, Using a spare flop); not exercised in a layout
   * - D5
     - The own checks fail a layout with any spare cell in use, because a
       used input leaves its tie net and a used output is connected.
     - serious
     - A metal change renames each spare cell it uses out of the ``spare_``
       pattern (``eco_`` in front), so that the checks and the map treat it
       as logic and judge the group by what is left. The map and the check
       of the group's content must then allow a partly used group, which is
       left to that change.
     - plan (Spare cells, Using a spare flop); not exercised
   * - D6
     - One group (near 963, 1648 um) is the only group in reach of the
       crossbar's whole select decode, which a fix would repeat for four
       destinations. The group's single ``mux2_1`` serves one of them.
     - minor
     - None. The other copies can be built from the group's NAND2, NOR2 and
       AOI cells or taken from the next group at about 290 um, and the plan
       says so.
     - plan (Spare cells, Group contents)
   * - D7
     - Manhattan distance can name a group across a memory. Four cells on the
       hub side of ``u_cmem3`` are nearest to a group in the channel below
       it, which a wire reaches only round the column (over 400 um).
     - minor
     - None. Coverage still holds round the memory (168 to 186 um). The
       change script measures straight across too, and the plan notes it.
     - plan (Spare cells, Coverage and placement)
   * - D8
     - The plan bounded a group at about 330 um2 from about fifty groups, but
       50 x 330 um2 is 5.3% of the top's cell area at the tree stage, and four
       of 47 groups reach no cell alone.
     - minor
     - The bound is stated from the measured figures. Groups are not pruned
       after a top-up.
     - floorplan check ``spare area``
   * - D9
     - The plan said that groups beside the memories made the top's global
       route overflow. A global route of one placement without spare cells
       overflowed by 32 in the same channel, and with the 20 um margin by 34.
     - serious
     - The margin stays, because it keeps the capture rows free, but the
       channel's overflow is treated on its own: the global router gets more
       rounds and leaves the last overflows to the detailed router.
     - the top's global and detailed route (``runs/spare_cells.rst``), sign-off
       ``routing``
   * - E1
     - With both stages of the ring side's copy of ``cmp_in_reset`` set by the
       compute reset, the copy rose between ``ring_clk`` edges into the next
       state of 38 ring registers. A fall 0.3 ns before an edge, with the
       ``req`` path 0.5 ns slower than the state path, left the node in
       ``RELEASE`` with ``req`` high, and the bridge waited in ``SETTLE`` for
       good. A header could also leave ``ACCEPTED`` while the node stayed idle.
     - serious
     - The set reaches the first stage only (``fts_sync2_set``), so the ring
       logic sees the change at one edge. A header taken at the first edge
       after the fall is still answered ``IN_RESET``.
     - ``+test=reset_write``, ``+test=reset_read`` (zero-delay RTL, so the
       skew itself is argued, not simulated)
   * - E2
     - The BIST state, ``BIST_EN``, ``bist_ready`` and ``mem_rst`` each sampled
       the fall. If the state saw it at e+1 and ``mem_rst`` and ``BIST_EN``
       only at e+2, delay memory port A took a functional access at e+3, the
       first edge at which it saw ``BIST_EN`` low.
     - minor
     - The state follows ``mem_rst`` alone, so the functional ports stay idle
       until ``mem_rst`` holds them. ``BIST_EN`` and ``bist_ready`` may still
       clear one edge apart for a fall within a setup time of an edge, which
       the plan states.
     - ``+test=reset_write``, ``+test=reset_read`` (``bist_reset_writes``)
   * - E3
     - With ``bist_en`` taken low at b and high again at b+1, ``bist_ready``
       is 1 from b+5, not from a+3 as the BIST table gave.
     - minor
     - The interface's BIST table has a row for it. The case existed before
       the change.
     - none, the locked bench has no such run
   * - E4
     - The two ``active_delay`` flops make the top's compute chain longer than
       the documents and the committed chain description give.
     - minor
     - Chain lengths are updated from the rebuilt top, which also holds the
       two flops of the BIST bus's own reset synchronizer.
     - sign-off ``rebuilt``, own scan simulation

Cases that held
===============

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Covered by
   * - The sample lines give an output spacing of d for every d from 1 to 8.
     - spacing, workload
   * - The packed delay memory, with writes and reads on edges of opposite
       parity, covers the coarse delay range.
     - spacing
   * - Throughput is one sample in per input and one I/Q sample out per output
       every clock.
     - workload
   * - The slow-corner SRAM read times leave about 1 ns of setup slack with the
       capture registers at the pins.
     - ``top_placement.rst`` (delay memory read +1.39 ns, coefficient memory
       read +2.40 ns, six-bin tile, ideal clocks), then top sign-off timing
   * - Pin counts fit every edge, and the hub's horizontal tracks carry the
       elbow nets.
     - the plan's floorplan, ``top_placement.rst`` (no overflow in global
       routing with the six-bin tile)
   * - The 1.5% and 1.5% split of the IR drop limit is consistent.
     - tile and top IR checks after routing
   * - A clamp in the cycle of a ``STATUS`` write keeps its flag, and a read
       in the cycle in which a flag rises returns 0, as the interface says.
     - ``+test=status_flags`` on the patched RTL
   * - The compute reset clears the flags, and no clamp can come in the
       reset's minimum length because the masks reset and ``rounded`` flushes
       in two cycles.
     - ``+test=status_flags``
   * - The new flops have hold margin at the fast corner on the leaves they
       join: 0.230 and 0.226 ns into D, 0.227 and 0.164 ns into SCD, on the
       first ECO database without wires on the new nets.
     - sign-off ``slack`` on the routed ECO
   * - The read path keeps setup margin at the slow corner: 4.49 and 4.86 ns
       into ``cmd_rdata[18]`` and ``[19]``, 7.32 and 7.23 ns into the ring
       bridge's result registers, and the held-data crossing covers both
       bits.
     - sign-off ``slack`` and ``crossings`` on the routed ECO
   * - A crossbar fix near the elbow, the rounding registers (about 1120,
       1291 um), reaches three groups at 109 to 183 um, and the hop keeps
       about 2.9 ns of setup slack for a spare gate and its wire.
     - the review's reading of the tree-stage top database
   * - Each memory channel keeps three or four groups 20 um clear of the
       memories, and going round the memories no cell of the placed or
       tree-stage top is beyond 200 um.
     - floorplan check ``spare coverage``
   * - A fix in a tile bin keeps 3.2 ns (sum) and 4.2 ns (accumulator) of
       setup slack at the slow corner for a spare gate and about 400 um of
       wire. The saturation of bins 2 and 3 reaches only one group, which
       holds one fix of each kind.
     - the review's timing of the trial tile
   * - A group's 39 inputs sit on five ties with 8, 8, 8, 8 and 7 loads. A fix
       that empties a tie net leaves a tie cell with no load, and no spare
       input floats.
     - floorplan check ``spare ties``
   * - Write-one-to-clear as the change gives it clears exactly the flags
       written with 1 and lets a set in the same cycle win. ``cmd_wdata`` is
       held through the strobe, and the flags' inputs keep 3.6 to 4.7 ns of
       setup slack for the new wires.
     - the review's timing of the tree-stage top; ``make spare-change``
