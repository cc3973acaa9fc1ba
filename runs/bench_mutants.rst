Bench and mutants
=================

The bench's eleven runs pass bit-exactly against the model on the RTL. The sign-off
command's mutant check draws 30 mutants over all modules and 20 in control logic, and
it draws the same mutants in every run. The release column comes from the full
sign-off runs of release 1.0 (``signoff run --release`` on the build of commit c310a4e)
and of release 1.0.1 (commit b6f8b44, runs/release.rst), which drew the same, and the middle column from ``signoff run signoff/NAME.toml --only
design,bench,coverage,mutants`` on the working tree while the bench was changed.

=========  ======================  ===========================================  ======================
Level      First draw              ``signoff run --only`` on the working tree   Releases 1.0, 1.0.1
=========  ======================  ===========================================  ======================
fts_top    23/30, control 13/20    30/30, control 16/20                         30/30, control 16/20
fts_tile   26/30, control 15/20    26/30, control 18/20                         26/30, control 18/20
=========  ======================  ===========================================  ======================

In the release run the top's control draw had one more mutant proved equivalent by the
command and one set aside, and the tile's full draw one proved equivalent; those do not
count as caught.

For release 1.1 the top's RTL was tried with each coefficient capture register behind a
clock gate (runs/power.rst, Idle registers). On that RTL ``signoff run --only
design,bench,coverage,mutants`` passed with the same draw and the same verdicts (top
30/30, control 16/20) and 99.3% of lines and branches covered. The gates were not taken
into release 1.1, whose RTL is that of release 1.0.1. Release 1.1.1 carries them, and
its full sign-off runs drew the same mutants with the same verdicts (top 30/30, control
16/20, one proved equivalent and one set aside); equivalence passes on the gated RTL.

Coverage stays where it was: 99.3% of the lines and branches at the top (900 of 906
lines, 531 of 535 branches) and 100% of both in the tile. All eleven runs together take
under two seconds of simulation.

The first draw at the top left survivors in the sample lines of tiles 2 and 3
(spacings that no run used there), the BIST bit mask and select decode, and the
data beats of a FETCH after a write. The workload and spacing runs now give every
tile every spacing from 1 to 8, each reached through a marker, the BIST run writes
random masks through all twelve memory ports and reads every word back through
every port, and every FETCH that is not an OK read must carry zero data.

Killed in this round
--------------------

Survivor 29 of the top (``fts_regs.sv:151``, the ``start`` pulse without
``!bist_active``) still answers a ``START`` during BIST with ``BUSY``, but it loads the
first and last step. The interface (Where requests meet, BIST and a ring coefficient
access or ``START``) says that ``START`` keeps them. The BIST run used to write the same
steps that the register already held, so the change never showed. It now writes 0x1E1F
during BIST and reads ``START`` back while BIST is still on::

    ERROR request 38 read 0001: 0000000000001e1f under mask ffffffffffffffff, expected 0000000000000100

The extra request moved the testbench's random numbers, and mutant 16 of the top
(``bus_bm[1]`` stuck at 1 on port A of delay memory 3) then survived, because none of
the four random masks on that port happened to clear bit 1 over a bit that would change.
The masked writes now invert the stored word under their mask, and the writes through a
port come in pairs with inverted masks, so every mask bit of every port is seen set and
clear whatever the random numbers are. Every mutant that the final sign-off caught is
caught again by the same run.

Writing the first_prefetch episode below showed that the model sent the sequencer to
``WAIT`` when a ``START`` acted in the cycle of an accepted trigger. The interface (Where
requests meet) has the trigger apply and ``LOAD`` of the new first step begin, as the
RTL does. The model now follows it. Only one stream of the spacing run's request window
changed, the one in which its ``START`` acts in the trigger's cycle.

Survivors that no legal input can show
--------------------------------------

The ten survivors below change nothing at a port that the specification defines.
We checked each argument against the RTL, and where a run comes close to the case, the
mutant was simulated through it and survived as the argument predicts.

**Top 96** (``fts_ring_bridge.sv:105``, ``drop`` stuck at 0). A request that the
compute side started before a ring reset then raises ``ack`` for one clock when it
completes, since ``req`` is already low. The bridge starts a request only while its
synchronized copy of the ring reset is low, so at most two clocks after ``ring_rst_n``
falls. The longest access is a coefficient read that arrives as a ``LOAD`` begins: 12
cycles of ``LOAD``, the issue, three cycles to the capture register and ``cmd_done``, so
the pulse is over about 190 ns after the fall. The ring reset lasts at least 160 ns
(block plan, Resets, Minimum reset length), the ring node leaves reset through its
two-flop synchronizer at least 40 ns after the release, and its ``ack`` synchronizer is
held at 1 until then. It first samples ``ack`` about 240 ns after the fall at the
earliest, long after the pulse.

**Top 108** (``fts_ring_bridge.sv:126``, the command fields load in every cycle but the
start). The compute side's fields then follow the ring side's request fields one clock
late. Those are held from before ``req`` rises until the handshake has ended (block
plan, Register ring), and the ring node only loads new ones when it accepts a header,
which needs ``ack`` seen low. In normal operation the access is over by then. After a
ring reset the first header is accepted at edge e+4 (interface, Register ring, Ring
resets), at least 320 ns after ``ring_rst_n`` fell, while an abandoned access is over
within about 190 ns as shown for survivor 96. Between accesses the fields reach only
the coefficient memories' idle pins.

**Top 106** (``fts_delay_ctrl.sv:128``, port A read enable of delay memory 1 stuck at
1). Each port A write then also reads through, so the macro's output and, one edge
later, the capture register carry the written word. The writes act at edges that begin
odd-count cycles (block plan, Delay memories, Write and read schedule), so the written
word sits in the capture register during even-count cycles only. The unpack takes
``capture_a`` at edges that begin even-count cycles, when the register still holds the
word read at the edge before, and a read always refreshes it before the next such edge.
The other reader of the capture register is the BIST multiplexer. While BIST is on the
functional ports are idle, and ``bist_dout`` is defined only in the third cycle after a
BIST read (interface, BIST bus), which always shows data read by BIST.

**Top 110** (``fts_bist.sv:124``, the BIST bus read enable stuck at 1). Every BIST write
then reads through as well, and the written word reaches ``bist_dout`` three cycles
after the write. That cycle follows no BIST read, so ``bist_dout`` has no defined value
there (interface, BIST bus). The memory contents are unchanged. Functional traffic reads
the memories again before it uses a capture register: ring coefficient reads and the
prefetch read afresh, and every tile is muted for 1,024 cycles after BIST.

**Tile 1** (``fts_tile.sv:85``, the spacing shadow loads whenever the word number is 6,
without ``coef_valid``). The top's feed registers load only with a word, so outside a
prefetch ``coef_addr`` and ``coef_data`` hold the last word sent. When that is the tile
word, the shadow takes the value it already holds. The one difference comes after a
compute reset, when the original shadow is 0 and the mutant's takes the held tile word
again. The shadow spacing is used only with a marker in the lines (block plan, Samples,
spacing and the step marker), a marker comes only from a trigger accepted in ``READY``
(Scenario steps, Applying a step), and no prefetch starts at reset. ``READY`` is reached
only through a whole ``LOAD``, whose last word is the tile word (Scenario steps,
Sequencer), so the shadow is written again before any marker can read it.

**Tile 6 and tile 27** (``fts_tile.sv:62``, the pin registers of ``apply`` and
``coef_valid`` without a reset). Their sources are reset in the top, ``apply`` with the
synchronized reset at once and ``coef_valid`` by ``mem_rst`` one clock later (block plan,
Resets), so both registers hold 0 from the third clock edge of any reset on. A reset
lasts at least 160 ns with both clocks running (block plan, Resets, Minimum reset
length), and until then everything that the two registers drive (the bin shadows and
active settings, the line markers and spacings, the spacing shadow) is held in reset.
At the release they are 0, as in the original.

**Tile 22, 96 and 99** (``fts_bin_line.sv``, the marker lookahead). Each line works out
a cycle ahead where a marker would leave it at the shadow spacing (its shadow tap), and
line 1 also for a marker in the feed register. Mutant 22 lets line 1 use that answer
when no feed marker can reach it, and mutants 96 and 99 pick a wrong shadow tap in lines
3 and 2. Either can show only while an earlier marker is still in the line when a new
marker enters the tile or the line, and only if the line then runs at another spacing
than the shadow. Neither happens:

* Triggers are accepted only in ``READY``, and a ``START`` in the cycle of an accepted
  trigger gives ``READY`` 13 cycles later at the earliest (Scenario steps, Sequencer).
  Markers ride on even read cycles (Applying a step), so they enter the tile at least 14
  cycles apart. A line holds a marker for at most seven cycles.
* ``READY`` begins in the cycle in which the step's tile word reaches the spacing
  shadow, and the trigger's marker is in the feed register seven or eight cycles after
  the trigger. A marker still in a line at that moment entered it after the shadow had
  changed, so the line runs at the shadow spacing and its own and shadow taps agree.
* In line 3 an earlier marker has left long before the next one arrives. In line 2 the
  shadow tap matters only when a marker enters from line 3 at d of 2 or more, and an
  earlier marker entered line 2 at least eight cycles before that and has left.

The first_prefetch run now drives a case near that limit. A ``START`` of step 7 (d = 7)
acts in the cycle of the trigger that applies step 5 (d = 8) or up to five cycles after
it, and the next trigger comes 18 cycles after the first. The marker of step 5 is still
in line 1, which already runs at d = 7, when that of step 7 enters the tile, and the
case generator checks this for every cycle in which the ``START`` may act. Mutants 22,
96 and 99 pass this run.

Unchecked
---------

The arguments are worked by hand from the specification and the RTL, and the command's
own proof left these mutants undecided, so no formal tool has shown them equivalent.
The bench as changed in this round ran in full in the release 1.0 and 1.0.1 sign-off
runs of both levels (the latter's lines are runs/fts_top_signoff.txt and
runs/fts_tile_signoff.txt): the bench, coverage, gate-level simulation (22 of 22 items
at each level) and mutant checks passed there, with the draws in the table above.
