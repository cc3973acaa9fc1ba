=========================
Graffias-FTS interface
=========================

Graffias-FTS takes two phase streams and returns two I/Q streams every cycle of
``clk``. It is configured over the chip's register ring on ``ring_clk``, and its
SRAMs are tested from the chip's memory test controller over the BIST bus. This
document gives what is seen at the ports of ``fts_top`` and ``fts_tile``, the
register map and the ring frame. The behaviour behind them is specified in the
block plan (Graffias-FTS block plan), which also defines the cycle numbering used
here. Every data port goes straight to or from a register at the block edge,
and every signal is active high unless its name ends in ``_n``.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 13 49

   * - Name
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 8.695 ns in func, 40 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 40 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``ph0``, ``ph1``
     - in
     - 8 each
     - ``clk``
     - phase samples, one per clock each
   * - ``dac0_i``, ``dac0_q``, ``dac1_i``, ``dac1_q``
     - out
     - 16 each
     - ``clk``
     - I and Q of outputs 0 and 1, one sample per clock each
   * - ``chirp``
     - in
     - 1
     - ``clk``
     - chirp trigger, acting on a rising edge between two samples
   * - ``ring_in``
     - in
     - 32
     - ``ring_clk``
     - ring beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in`` carries a beat
   * - ``ring_in_start``
     - in
     - 1
     - ``ring_clk``
     - the beat is the first of a frame
   * - ``ring_out``, ``ring_out_valid``, ``ring_out_start``
     - out
     - 32, 1, 1
     - ``ring_clk``
     - forwarded beats, as on the input side
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - BIST mode request
   * - ``bist_sel``
     - in
     - 4
     - ``clk``
     - 0 to 3 delay memory k port A, 4 to 7 delay memory k port B, 8 to 11
       coefficient memory k, 12 to 15 none
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk``
     - memory, write and read enable of a BIST access
   * - ``bist_addr``
     - in
     - 9
     - ``clk``
     - word address (coefficient memories use bits [7:0])
   * - ``bist_din``
     - in
     - 64
     - ``clk``
     - write data (delay memories use bits [15:0])
   * - ``bist_bm``
     - in
     - 64
     - ``clk``
     - write bit mask, a 1 writes the bit (same widths as ``bist_din``)
   * - ``bist_dout``
     - out
     - 64
     - ``clk``
     - read data (delay memories fill bits [15:0], the rest are 0)
   * - ``bist_ready``
     - out
     - 1
     - ``clk``
     - every macro is in BIST mode and accesses are taken
   * - ``scan_en``
     - in
     - 1
     - static in func
     - selects scan shift
   * - ``test_mode``
     - in
     - 1
     - static
     - opens the clock gates, bypasses the reset synchronizers, disables the
       SRAMs
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - ``clk`` for [4:0], ``ring_clk`` for [5]
     - scan chains 0 to 3 through tiles 0 to 3, 4 top compute, 5 top ring

Port timing is given in the plan's timing budgets, and the place of every port
on the outline in the plan's floorplan.


Tile ports
==========

Every data port of ``fts_tile`` is registered right at the pin. The chain input
registers, ``feed_valid``, ``apply`` and ``coef_valid`` reset to 0, and the other
pin registers hold data only. Every tile port is on the tile's south edge, in the
order that the plan's floorplan gives.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 13 47

   * - Name
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - async
     - synchronized compute reset from the top, not registered at the pin
   * - ``chain_in_i``, ``chain_in_q``
     - in
     - 24 each
     - ``clk``
     - sum into bin 0, from the crossbar
   * - ``chain_out_i``, ``chain_out_q``
     - out
     - 24 each
     - ``clk``
     - sum registers of bin ``N_BINS - 1``
   * - ``feed_phase``
     - in
     - 8
     - ``clk``
     - sample from the tile's delay memory
   * - ``feed_valid``
     - in
     - 1
     - ``clk``
     - the sample is defined (the tile is not muted)
   * - ``apply``
     - in
     - 1
     - ``clk``
     - step marker, set with the first sample read under a new step
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     - a coefficient word is on ``coef_data``
   * - ``coef_addr``
     - in
     - 3
     - ``clk``
     - word number, 0 to 5 bin word, 6 tile word, 7 ignored
   * - ``coef_data``
     - in
     - 34
     - ``clk``
     - bits [33:0] of the coefficient word
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - as at the top, not registered at the pin
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1 each
     - ``clk``
     - the tile's scan chain


Registers
=========

Registers live in the compute domain and are reached over the ring with 16-bit
addresses and 64-bit data. Bits that a field table does not list are ignored on
writes and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Address
     - Name
     - Access
     - Use
   * - 0x0000
     - ``ID``
     - R
     - block identity and bin count
   * - 0x0001
     - ``START``
     - RW
     - first and last step, a write starts the sequencer
   * - 0x0002
     - ``STATUS``
     - R, write clears
     - sequencer, flags, muted tiles
   * - 0x0003
     - ``XBAR``
     - RW
     - crossbar selects
   * - 0x0004
     - ``OUT0``
     - RW
     - tile mask and shift of output 0
   * - 0x0005
     - ``OUT1``
     - RW
     - tile mask and shift of output 1
   * - 0x0006
     - ``SOURCE``
     - RW
     - input of each tile
   * - 0x1000 to 0x13FF
     - coefficient words
     - RW
     - ``0x1000 | tile << 8 | step << 3 | word``

Any other address, and any write to ``ID``, completes with ``BAD_ADDRESS`` and
does nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 14 44

   * - Register
     - Bits
     - Field
     - After reset
     - Meaning
   * - ``ID``
     - [63:0]
     - identity
     - 0x4654_5300 + ``N_BINS``
     - "FTS" and the bin count, 0x4654_5304 for four bins
   * - ``START``
     - [4:0]
     - first
     - 0
     - first step of the scenario
   * - ``START``
     - [12:8]
     - last
     - 0
     - last step, after which the first follows
   * - ``STATUS``
     - [1:0]
     - state
     - 0
     - sequencer: 0 ``IDLE``, 1 ``LOAD``, 2 ``READY``, 3 ``WAIT``
   * - ``STATUS``
     - [12:8]
     - step
     - 0
     - step being loaded, held or applied. In ``IDLE`` it is 0 after reset and
       undefined after BIST.
   * - ``STATUS``
     - [16]
     - late_trigger
     - 0
     - sticky, a trigger came during ``LOAD`` or ``WAIT``
   * - ``STATUS``
     - [17]
     - xbar_refused
     - 0
     - sticky, an ``XBAR`` write was refused
   * - ``STATUS``
     - [18]
     - out0_saturated
     - 0
     - sticky, the clamp changed r for ``dac0_i`` or ``dac0_q``
   * - ``STATUS``
     - [19]
     - out1_saturated
     - 0
     - sticky, the clamp changed r for ``dac1_i`` or ``dac1_q``
   * - ``STATUS``
     - [23:20]
     - muted
     - 0xF
     - bit 20 + k is 1 while tile k's fill counter is below 1,024
   * - ``STATUS``
     - [24]
     - bist_active
     - 0
     - the BIST state is not off
   * - ``XBAR``
     - [4k+2:4k]
     - select of tile k
     - 0
     - chain input of tile k: 0 zero, 1 to 4 the chain output of tile
       select - 1
   * - ``OUT0``, ``OUT1``
     - [3:0]
     - mask
     - 0
     - bit k adds tile k's chain output into the output
   * - ``OUT0``, ``OUT1``
     - [11:8]
     - shift
     - 0
     - right shift s, 0 to 15
   * - ``SOURCE``
     - [3:0]
     - source
     - 0
     - bit k set, tile k takes ``ph1``, otherwise ``ph0``

A read of ``START`` returns the first and last step of the last ``START`` that
was accepted. A write of any data to ``STATUS`` clears all four sticky flags. An
``XBAR`` write with a select of 5 to 7, or with selects that close a loop,
completes with ``REFUSED``, leaves the register unchanged and sets
``xbar_refused``.

The saturation flags are new in release 1.2. Release 1.1.1 reads 0 in bits 18
and 19, and its ``STATUS`` write clears ``late_trigger`` and ``xbar_refused``. A
saturation flag is set at the edge at which a DAC register of its output loads a
sample that the reduction's clamp changed, so it reads 1 from the cycle in which
the DAC pins show that sample. A ``STATUS`` read returns the register values of
the cycle in which the register file starts the access, and a ``STATUS`` write
that starts in cycle s clears the flags at edge s+1. Cycles and edges are
numbered as in the plan.

Note that a clearing write clears every clamp since the last read as well.
From a ``STATUS`` read to the write that clears the flags, a host needs at
least a ``FETCH`` and a ``WRITE`` frame and two crossings of the handshake,
about ten ``ring_clk`` periods (400 ns). A clamp in that window sets a flag
that the write then clears unread. A host that must see every clamp should
read ``STATUS`` again after the write.

Coefficient words
-----------------

A coefficient word is stored and read back with all 64 bits. The memories are
not cleared by reset, so a word that was never written reads back undefined
data. The sequencer uses these fields:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Word
     - Bits
     - Field
   * - 0 to 5, bin word of bin b
     - [15:0]
     - Doppler step
   * -
     - [23:16]
     - offset
   * -
     - [33:24]
     - gain
   * - 6, tile word
     - [9:0]
     - coarse delay c, limited as the plan's coarse delay range states
   * -
     - [12:10]
     - spacing d - 1
   * - 7
     -
     - reserved, never used

Bin words at or above ``N_BINS`` are stored and read back but never used, so
with four bins words 4 and 5 of every step have no effect.


Register ring
=============

Frame
-----

A frame is three valid beats on ``ring_in``, the first with ``ring_in_start``
set. Cycles with ``ring_in_valid`` low may fall between the beats.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Beat
     - Bits
     - Field
   * - 0
     - [31:28]
     - node, 0x5 for this block
   * - 0
     - [27:24]
     - command: 0 none, 1 ``WRITE``, 2 ``READ``, 3 ``FETCH``
   * - 0
     - [23:16]
     - status, replaced by this node for its own frames
   * - 0
     - [15:0]
     - register address
   * - 1
     - [31:0]
     - data [63:32]
   * - 2
     - [31:0]
     - data [31:0]

A beat that is taken from ``ring_in`` at a ``ring_clk`` edge r is driven on
``ring_out`` from edge r+1 to edge r+2, with its ``ring_out_valid`` and
``ring_out_start``, so every beat leaves two cycles after it arrived.
``ring_out`` is meaningful only while ``ring_out_valid`` is set. A beat with
``ring_in_start`` set always begins a new frame. A ``WRITE`` cut short by it
before its last beat makes no request, and because its header was accepted, a
``FETCH`` returns ``NONE`` until another request is accepted. Frames for other
nodes, frames with command 0 and beats without ``ring_in_start`` outside a
frame pass unchanged. Beats 1 and 2 of a ``WRITE`` or ``READ`` frame pass
unchanged.

Status
------

For a frame of its own the node writes one of these codes into the header's
status field. The first line that applies is used.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Code
     - Name
     - Case
   * - 0x07
     - ``BAD_COMMAND``
     - command 4 to 15, nothing done
   * - 0x03
     - ``IN_RESET``
     - ``WRITE`` or ``READ`` while the ring side sees the compute side in reset,
       which it does from the first ``ring_clk`` edge after ``rst_n`` falls,
       nothing done
   * - 0x02
     - ``BUSY``
     - ``WRITE`` or ``READ`` while a request is in flight, nothing done
   * - 0x01
     - ``ACCEPTED``
     - ``WRITE`` or ``READ`` taken as the new request
   * - 0x05
     - ``PENDING``
     - ``FETCH`` before the last request's result has reached the ring side
   * - result code
     -
     - ``FETCH`` after the last request has completed
   * - 0x06
     - ``NONE``
     - ``FETCH`` with no result held, because no request was accepted since the
       ring reset or the last accepted ``WRITE`` was cut short

A ``FETCH`` that returns a result code leaves with its beats 1 and 2 holding the
read data when the result is ``OK`` for a ``READ``, and 0 for every other
result. With ``PENDING`` or ``NONE`` its data beats pass unchanged. A ``FETCH``
is answered from the ring side, also while the compute side is in reset, and the
same result can be fetched again until a new request is accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Result
     - Name
     - Meaning
   * - 0x10
     - ``OK``
     - done
   * - 0x11
     - ``BUSY``
     - a coefficient word access or a ``START`` write while BIST is active, not
       done
   * - 0x12
     - ``BAD_ADDRESS``
     - no such register, or a write to ``ID``, not done
   * - 0x13
     - ``REFUSED``
     - ``XBAR`` write refused, register unchanged
   * - 0x14
     - ``LOST``
     - the compute side was reset during the request, which may or may not
       have taken effect (a coefficient write must be repeated)

A request is in flight from the end of its frame (the header of a ``READ``, the
last beat of a ``WRITE``) until the handshake between the clocks has returned to
idle, which is after its result has reached the ring side and ``ack`` has been
seen low. Because the request crosses clock domains, the cycle of ``clk`` in
which a write takes effect is not fixed by the frame. It lies after the frame's
last beat and before a ``FETCH`` returns the result.

Ring resets
-----------

While ``ring_rst_n`` is low the node forwards nothing and ``ring_out_valid`` and
``ring_out_start`` are 0. If ``ring_rst_n`` is first seen high at edge e, the
first beat taken is the one at edge e+2. From there the node forwards every beat
it takes, but acts only on frames whose first beat it took, so the rest of a
frame cut by the reset leaves as beats without a start. A ``WRITE`` or ``READ``
header taken at edge e+2 is answered ``IN_RESET``, one taken at e+3 ``BUSY``,
and from e+4 a header is accepted, as long as the compute side is out of reset
and has lowered ``ack``. A ``WRITE`` or ``READ`` header taken at the first
``ring_clk`` edge after ``rst_n`` falls, or later, is answered ``IN_RESET``. A
fall that comes less than a few nanoseconds before an edge (the reset's path
through the block and a setup time) is seen one edge later. After a compute
reset ends, the ring side stops answering ``IN_RESET`` within five ``ring_clk``
periods of the rise of ``rst_n``. The reset lengths and the behaviour of each
reset are specified in the plan.


BIST bus
========

BIST is entered by raising ``bist_en`` and left by lowering it. While it is
active, the block's own memory traffic stops and the DAC outputs carry zero.
After it ends every tile is muted until its delay memory has been refilled.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Response
   * - ``bist_en`` taken high at edge a
     - ``bist_ready`` is 1 from cycle a+3
   * - ``bist_en`` taken low at edge b
     - ``bist_ready`` is 0 from cycle b+2
   * - ``bist_en`` taken low at edge a+1
     - ``bist_ready`` is 1 in cycle a+3 only
   * - ``bist_en`` taken low at edge b and high again at b+1
     - ``bist_ready`` is 0 in cycles b+2 to b+4 and 1 from cycle b+5
   * - ``rst_n`` falls in cycle e
     - ``bist_ready`` is 0 from cycle e+1, and no access is taken from edge e+1
   * - write taken at edge e
     - the selected macro and port writes at edge e+1
   * - read taken at edge e
     - ``bist_dout`` holds the data in cycle e+3

An access is taken at edge e when the ``bist_men`` pin register loads 1 at edge
e (``bist_men`` driven in cycle e-1) and ``bist_ready`` is 1 in cycle e. Once
``bist_ready`` has been seen high, every access presented while ``bist_en``
stays high is therefore taken, one per clock, to any memory and port
in any order. ``bist_wen`` and ``bist_ren`` must not both be 1 in one access.
The ``bist_dout`` multiplexer follows the access, so reads from different
memories can follow each other every clock. ``bist_sel`` 12 to 15 selects no
memory, and its reads return 0. In cycles that follow no BIST read,
``bist_dout`` has no defined value. A read whose data is due after ``rst_n``
falls has no defined data either. A write and a later read of the same word
may follow each other on consecutive edges.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ring read or write of a coefficient memory during a prefetch (``LOAD``)
     - The prefetch goes first. The ring access is issued in the first cycle
       outside ``LOAD`` and takes one clock.
   * - ring write to the step held in the shadows, in ``LOAD`` or ``READY``
     - The write waits for ``LOAD`` and is stored. Issued in cycle W, it gives
       ``LOAD`` of that step in cycles W+1 to W+12.
   * - ring write to the step held in the shadows, in ``WAIT``
     - Stored, no new ``LOAD``. It is used the next time the step is loaded.
   * - ring write to the step held in the shadows, issued in the cycle of an
       accepted trigger
     - The trigger wins and the sequencer goes to ``WAIT`` with no new
       ``LOAD``. The write is stored and used the next time the step is
       loaded.
   * - delay memory write and reads
     - Port A writes on edges that begin a cycle with ``cnt`` odd, both ports
       read on the other edges, so a write never meets a read.
   * - chirp trigger in ``LOAD`` or ``WAIT``
     - Ignored, ``late_trigger`` is set.
   * - chirp trigger in ``LOAD`` or ``WAIT`` and a ``STATUS`` write in the same
       cycle
     - ``late_trigger`` stays set.
   * - clamped DAC sample and a ``STATUS`` write that starts in cycle s
     - A clamped sample loaded at edge s+1, where the write takes effect, sets
       its flag, which stays set. One loaded at edge s or earlier is cleared.
   * - ``STATUS`` read that starts in cycle s, and a saturation flag that rises
     - A flag that rises at edge s+1 (the clamped sample is on the DAC pins from
       cycle s+1) reads 0. One that rose at edge s reads 1.
   * - clamped DAC sample and BIST
     - The DAC registers load zero from edge a+2 of the plan's BIST sequence
       until BIST has ended, so a sample loaded at edge a+1 is the last that can
       set a flag before BIST. The flags keep their values through BIST.
   * - chirp trigger in ``IDLE``
     - Ignored, no flag.
   * - ``START`` write during ``LOAD``
     - ``LOAD`` starts again from word 0 with the new first step.
   * - ``START`` write in ``WAIT``, or in the same cycle as an accepted trigger
     - The trigger still applies (the marker is sent and the coarse delay
       switches), and ``LOAD`` of the new first step begins. The shadows take
       the new words one by one while the marker is on its way, so a bin that
       the marker reaches after its word has arrived takes the new first step's
       settings. ``START`` should therefore be written only while no chirps
       arrive.
   * - ``XBAR``, ``OUT0``, ``OUT1`` written while data flows
     - Effective from the next clock edge. One output sample can carry the old
       mask with the new shift.
   * - ``SOURCE`` written while data flows
     - The tile takes the new input from the next clock, and its fill counter
       starts again from 0, so the tile is muted until the memory is refilled.
   * - a step's settings (Doppler step, offset, gain, c, d)
     - Change only when the step marker passes, never from a ring write.
   * - ``WRITE`` or ``READ`` while a request is in flight
     - Status ``BUSY``, nothing done.
   * - ``WRITE`` or ``READ`` while the compute side is in reset
     - Status ``IN_RESET``, nothing done, for every header taken at the first
       ``ring_clk`` edge after ``rst_n`` falls or later (Ring resets). A header
       taken earlier is answered as usual, and an accepted request then ends
       ``LOST``.
   * - compute reset between the header and the last beat of an accepted
       ``WRITE``
     - The ``WRITE`` becomes a request at its last beat. It is ``LOST`` if the
       ring side still sees the compute reset then, and served otherwise.
   * - compute reset during a request
     - Result ``LOST``, unless the answer reached the ring side first or in the
       same ``ring_clk`` cycle. After the reset the compute side takes no
       request until ``req`` has been low.
   * - ring reset during a request
     - A request not yet started is dropped. A started one completes and no
       ``ack`` is raised. ``req`` and the ring reset reach the compute side
       through separate synchronizers, so a request whose ``req`` rose before
       ``ring_rst_n`` fell can still start in the ``clk`` cycle that begins at
       the second edge after the fall, and then completes without ``ack``.
   * - compute reset and the saturation flags
     - Both flags are 0 from the reset until the first clamped sample after it.
   * - ring reset alone and the saturation flags
     - The flags keep their values, unless a ``STATUS`` write had already
       started on the compute side. That write completes without ``ack`` and
       clears them.
   * - new frame header before the last beat of an accepted ``WRITE``
     - The ``WRITE`` makes no request. Until another request is accepted, a
       ``FETCH`` returns ``NONE``.
   * - BIST and a ring coefficient access or ``START``
     - Result ``BUSY``, nothing done (``START`` keeps the first and last step).
       Other register accesses work normally.
   * - BIST and the prefetch
     - The sequencer goes to ``IDLE`` and a ``LOAD`` in progress is abandoned. A
       new ``START`` is needed after BIST.
   * - BIST and a chirp trigger
     - Ignored, no flag.
   * - BIST entered before the marker of an accepted trigger has been read
     - The coarse delay has switched, and the marker goes with the first read
       after BIST.
   * - BIST and the delay memories
     - Writes and reads stop, the fill counters stay at 0 and the DAC outputs
       carry zero.
   * - BIST and a compute reset
     - BIST ends at the first ``clk`` edge after ``rst_n`` falls, where
       ``bist_ready`` goes to 0. An access taken at an earlier edge completes as
       issued. If ``bist_en`` is still high after the reset, BIST is entered
       again.
