=======================
Graffias-FTS block plan
=======================

Graffias-FTS builds the false-target image of the radar target simulator.
Two streams of phase samples from the converter front end are delayed in
per-tile memories, turned into Doppler-shifted and scaled I/Q contributions by
four tiles of range bins, summed per output, and sent back to the DACs. The data
path runs on the compute clock ``clk`` at 115 MHz (8.695 ns). Configuration
arrives on the chip's register ring, which runs on ``ring_clk`` at 25 MHz,
asynchronous to ``clk``.

The block is built in IHP SG13G2 as one hardened tile, ``fts_tile``, placed four
times as ``u_tile0`` to ``u_tile3``, and a top, ``fts_top``, that holds the
tiles, the eight SRAMs and the shared logic. A tile holds ``N_BINS`` range bins,
four in this design (4 to 6 are allowed, and the floorplan section derives the
choice). Both levels take the same default from the package ``fts_pkg``, and the
top never overrides it.

This plan is the specification. The model and the RTL must agree with it bit for
bit. The ports, the registers and the ring frame are specified in the interface
document (Graffias-FTS interface). Figures that come from a flow run name the
run record that gave them.

We number clock edges and cycles together. Edge n begins cycle n, and a register
loaded at edge n holds its new value throughout cycle n.


Data path
=========

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Quantity
     - Bits
     - Format
   * - phase sample
     - 8
     - unsigned, 2π/256 per LSB
   * - phase word
     - 16
     - unsigned modulo 2^16, 2π/65536 per LSB
   * - Doppler step and accumulator
     - 16
     - unsigned modulo 2^16, weight as the phase word
   * - offset
     - 8
     - unsigned, weight 2^8 in the phase word
   * - lookup index
     - 10
     - phase word bits [15:6]
   * - sine and cosine
     - 10
     - two's complement, -511 to 511
   * - gain
     - 10
     - unsigned, 0 to 1023
   * - contribution (I and Q)
     - 20
     - two's complement, sign-extended to 24 bits when added
   * - chain sum
     - 24
     - two's complement, saturating
   * - reduction sum
     - 26
     - two's complement, exact
   * - DAC sample
     - 16
     - two's complement, saturating

The 20-bit contribution never overflows, because 511 x 1023 = 522,753 is below
2^19.

Sine table
----------

The table holds one value for each 10-bit index k::

    S(k) = round(511 * sin(2*pi*(k + 0.5) / 1024)),   k = 0 .. 1023

Rounding is to nearest with ties away from zero, although no entry lands on a
tie. The sine of index k is ``S(k)`` and the cosine is ``S((k + 256) mod 1024)``.
The half-step offset keeps zero out of the table and makes it symmetric, so the
RTL stores only the quarter ``Q(j) = S(j)`` for j = 0 to 255 and unfolds it by
quadrant, with ``q = k[9:8]`` and ``j = k[7:0]``:

===  ==============
q    S(k)
===  ==============
0    ``Q(j)``
1    ``Q(255 - j)``
2    ``-Q(j)``
3    ``-Q(255 - j)``
===  ==============

A few entries to check against: S(0) = 2, S(1) = 5, S(128) = 362, S(255) =
S(256) = 511, S(512) = -2, S(767) = -511.

Bin pipeline
------------

Every bin has the same four registered stages. Let x be the sample that bin b
sees in cycle t (phase, valid and step marker), and let ``eff`` be the bin's
shadow settings when x carries the marker and its active settings otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Stage
     - Registers loaded
   * - t+1
     - phase
     - ``ph = ({x.phase, 8'h00} + acc + {eff.offset, 8'h00}) mod 2^16``,
       gain and valid carried along, ``acc = acc + eff.step`` (every clock, valid
       or not), and the active settings take the shadow when x carries the marker
   * - t+2
     - lookup
     - ``sin = S(ph[15:6])``, ``cos = S((ph[15:6] + 256) mod 1024)``
   * - t+3
     - scale
     - ``I = cos * gain`` and ``Q = sin * gain`` when valid, otherwise 0
   * - t+4
     - sum
     - ``sum = sat24(previous + I)`` and likewise for Q

Here ``sat24(v)`` clamps v to -2^23 .. 2^23 - 1. The previous sum of bin 0 is the
tile's chain input register, and that of bin b > 0 is the sum register of bin
b - 1. The chain output of the tile is the sum register of bin ``N_BINS - 1``. The
accumulator, the active settings, the valid bits, the products and the sums
reset to 0. The phase, table and gain registers are data and have no reset.

The RTL reaches the same outputs with the marker kept out of the arithmetic.
The marker only clocks the active bank, so in every cycle the active bank holds
the settings that the previous cycle's sample must use. The accumulator register
therefore runs one step behind (it holds the Doppler phase minus the active
step) and the phase stage adds the active step to it. The offset is added in the
lookup stage and the gain is taken there, both straight from the active bank.

The Doppler accumulator runs freely across chirps, so the phase progression
between chirps is kept. For example, a bin with step 0, offset 0x40 and gain 700
whose accumulator stands at 0x1234 turns the sample 0x9C into the phase word
0xEE34, index 952, sine -217 and cosine 463, and adds I = 324,100 and
Q = -151,900 to the sum.

Samples, spacing and the step marker
------------------------------------

Samples enter a tile at bin ``N_BINS - 1``, the nearest in range, and run
towards bin 0 against the sum. Between bin b and bin b - 1 stands line b, seven
registers deep (phase, valid and marker), and each line has its own 3-bit
spacing register ``dl_b`` holding d - 1 (reset 0). The spacing d, 1 to 8, is
the difference in total delay between neighbouring bins. In cycle t the line
uses::

    de       = x_b.marker ? d_shadow : dl_b
    x_(b-1)  = (de == 0) ? x_b : L_b[de - 1]

where ``L_b[0]`` takes ``x_b`` every clock and ``L_b[i]`` takes ``L_b[i-1]``.
At the edge that ends a cycle in which ``x_b`` carries the marker, ``dl_b``
takes ``d_shadow``, the tile's shadow copy of d - 1. At d = 1 a sample reaches
every bin in the same cycle and the sum registers alone give the one-sample
resolution. Each line selects the tap for ``d_shadow`` one cycle ahead into a
register of its own, which keeps the fan-out of ``d_shadow`` out of the cycle in
which the marker crosses the lines.

So each line switches to the new spacing exactly when the marker enters it, and
the marker leaves every line exactly once. A bin that the marker has not reached
yet keeps its old settings and sees only samples read under the old step, so
every contribution belongs to exactly one step. When d grows, a few old samples
reach the next bins more than once, and when it shrinks a few are skipped,
always under the old settings. The example below has four bins with d going from
2 to 4 and the marker (``*``) in sample 14 at bin 3 in cycle 14. The entries are
sample numbers.

=====  =====  =====  =====  =====
Cycle  Bin 3  Bin 2  Bin 1  Bin 0
=====  =====  =====  =====  =====
12     12     11     10     9
13     13     12     11     10
14     14*    11     12     11
15     15     12     11     12
16     16     13     12     11
17     17     14*    11     12
18     18     15     12     11
19     19     16     13     12
20     20     17     14*    11
21     21     18     15     12
22     22     19     16     13
23     23     20     17     14*
24     24     21     18     15
=====  =====  =====  =====  =====

A sample that is in the tile's feed register in cycle t contributes through bin
b to the chain output in cycle ``t + 4 + (N_BINS - 1 - b) * d``.

Reduction
---------

Each output o (0 and 1) has a tile mask and a right shift s from 0 to 15. For I
and Q separately, the reduction adds the chain outputs of the tiles in the
mask, rounds, shifts and saturates::

    sum = sum of chain_out_k over the tiles k in the mask     (26 bits, exact)
    r   = sum                                  if s = 0
    r   = (sum + 2^(s-1)) >>> s                if s > 0 and sum >= 0
    r   = (sum + 2^(s-1) - 1) >>> s            if s > 0 and sum < 0
    dac = clamp(r, -32768, 32767)

Here ``>>>`` is the arithmetic shift, which rounds towards minus infinity, so the
two lines give round to nearest with ties away from zero. ``dac*_i`` carries I
and ``dac*_q`` carries Q. From release 1.2 a clamp that changes r for I or Q of
an output also sets that output's sticky saturation flag in ``STATUS``, which the
interface document specifies.

.. list-table::
   :header-rows: 1

   * - sum
     - s
     - sum / 2^s
     - r
     - DAC
   * - 40
     - 4
     - 2.5
     - 3
     - 3
   * - -40
     - 4
     - -2.5
     - -3
     - -3
   * - -39
     - 4
     - -2.4375
     - -2
     - -2
   * - -234,624
     - 8
     - -916.5
     - -917
     - -917
   * - -9,000,000
     - 6
     - -140,625
     - -140,625
     - -32,768

In the fourth row, (-234,624 + 128 - 1) >>> 8 = -234,497 >>> 8 = -917, since
-234,497 / 256 = -916.004 rounds down.

Taken literally, the sum plus the rounding constant needs 27 bits before the
shift, for a sum within 2^(s-1) of the 26-bit limit. The RTL therefore shifts
first and then adds one when the bits shifted out are at least one half (more
than one half for a negative sum). This gives the same r for every 26-bit sum
without a wider adder. In operation the sum stays further inside, because the
loop rule always leaves at least one tile with a zero chain input, whose output
is at most ``N_BINS`` contributions. With four bins the largest sum is
3 x (2^23 - 1) + 4 x 522,753 = 27,256,833, against 2^25 = 33,554,432.

The reduction has three registers: the masked sums, the rounded value r, and
the DAC output registers, which reset to 0.


Delay memories
==============

Each tile has its own two-port 512x16 macro (``RM_IHPSG13_2P_512x16_c2_bm_bist``)
holding 1,024 samples, two to a word. The source of tile k is ``ph0`` or ``ph1``
as its ``SOURCE`` bit selects. The input registers ``ph_q0`` and ``ph_q1`` take
the pins every clock, and the tile's sample in cycle n is ``x_k[n]``, the
selected register. A free-running 10-bit counter ``cnt`` (reset 0) is shared by
all tiles and equals n modulo 1024.

Write and read schedule
-----------------------

The controller works in pairs of cycles. The macro pins are driven from
registers, so a request decided in cycle n reaches the pin registers at edge
n+1 and the macro acts at edge n+2.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Cycle n
     - Pin registers loaded at edge n+1
     - Macro at edge n+2
   * - ``cnt[0] = 1``
     - port A write, address ``cnt[9:1]``, data ``{x_k[n], x_k[n-1]}`` (high
       byte, low byte), all mask bits set
     - writes, at an edge that begins an odd-count cycle
   * - ``cnt[0] = 0``
     - with ``s = (cnt - 2 - c) mod 1024``, port B reads word ``s[9:1]`` and
       port A reads word ``(s[9:1] + 1) mod 512``
     - both ports read, at an edge that begins an even-count cycle

A write and a read therefore never meet on one edge, and the macro's missing
conflict handling never matters. Word w holds sample 2w in its low byte and
sample 2w + 1 in its high byte. The previous sample ``x_k[n-1]`` comes from a
holding register that takes ``x_k`` every clock. Port B only ever reads, so its
write enable and data are tied to 0 and its read enable to 1, and the bit masks
of port A and of the coefficient memories are tied to all ones. ``test_mode``
gates every memory enable after its pin register.

The read words are captured at edge n+3 by registers beside the macro's output
pins, with no logic in between. The unpack then gives two samples in a row:

* At edge n+4, ``u`` takes sample s, that is ``cap_b[15:8]`` if s is odd and
  ``cap_b[7:0]`` if s is even, while a second register takes sample s + 1,
  ``cap_a[7:0]`` if s is odd and ``cap_b[15:8]`` if s is even.
* At edge n+5, ``u`` takes the second register.

So ``u`` holds ``x_k[n - 6 - c]`` in every cycle n, whatever the parity of c,
and a switch between an even and an odd delay still yields one sample per
clock. The top's feed register follows ``u``, and the tile's own feed register
follows that.

Coarse delay range
------------------

The coarse delay c runs from 0 to 1,021. A tile word that asks for 1,022 or
1,023 acts as 1,021, and the limit is applied when the active delay takes the
shadow.

A read for sample s reaches the macro at edge s + c + 4. The word holding s is
written at edge s + 3 if s is even and s + 2 if s is odd, and it is written
again with sample s + 1,024 at edge s + 1,027 or s + 1,026 respectively. Since
s and c have the same parity, an odd c must satisfy s + c + 4 < s + 1,026,
which gives c at most 1,021, and an even c may go to 1,022. We keep one bound
for both parities. At the low end, c = 0 reads the word one edge after it is
written, and for odd s the port A word holding s + 1 is written at edge s + 4
and read at s + 5 at the earliest.

Latency
-------

Latency is the number of cycles from the edge at which the phase input register
takes a sample to the edge at which the DAC register launches its result. At the
minimum delay setting (c = 0, nearest bin) it is 15 cycles. The table follows an
even sample n. An odd sample skips the holding register and waits one clock in
the second unpack register instead, which gives the same count.

====  ==================================================
Edge  Register loaded
====  ==================================================
n     phase input register
n+1   holding register
n+2   port A pin registers (write)
n+3   macro write, and port B read pin registers
n+4   macro read
n+5   capture register beside the macro
n+6   unpack register ``u``
n+7   top feed register
n+8   tile feed register
n+9   phase
n+10  lookup
n+11  scale
n+12  sum of bin ``N_BINS - 1``, the chain output
n+13  reduction sum
n+14  rounding
n+15  DAC output register
====  ==================================================

Counted as clocked stages from pin to pin, the phase input register and the
memory included, the path has 16. Either count is well inside the 22-cycle
limit, which applies to this nearest bin at c = 0.

In general, bin b of a single tile reaches the DAC register
``15 + c + (N_BINS - 1 - b) * d`` cycles after its sample was taken. With four
bins at c = 0 and d = 8, for example, bin 0 comes 15 + 3 x 8 = 39 cycles after
its sample.

Muting until the memory is filled
---------------------------------

After reset the delay memory holds no defined samples, so a tile's bins add zero
until it has been written through once. Each tile has a fill counter (11 bits)
that counts up by one each clock and stops at 1,024. A read in cycle n marks both
of its samples valid exactly when the fill counter reads 1,024 in cycle n and the
read reaches the memory (it does not during reset or BIST). A bin with an invalid
sample adds zero. The fill counter is 0:

* in the first cycle after reset (cycle 0, defined under Resets)
* in the cycle in which the tile's ``SOURCE`` bit first holds a new value
* in the cycle after any cycle in which BIST is not off

It counts up from there, so after any of these events the tile stays muted for
1,024 cycles.


Scenario steps
==============

A tile's coefficient memory (``RM_IHPSG13_1P_256x64_c2_bm_bist``) holds 32
scenario steps of eight 64-bit words. Words 0 to 5 are bin words, word b for
bin b, and words at or above ``N_BINS`` are ignored (words 4 and 5 with four
bins). Word 6 is the tile word with the coarse delay c and the spacing d, and
word 7 is reserved. The memory address of a word is ``step << 3 | word``. The
fields are listed in the interface document.

Sequencer
---------

One sequencer serves all four tiles. It has four states: ``IDLE`` (after reset),
``LOAD``, ``READY`` and ``WAIT``. A write to the ``START`` register names the first
and last step, sets the current step to the first and enters ``LOAD`` from any
state. ``LOAD`` reads words 0 to 6 of the current step from all four memories,
one word a clock, and sends them over each tile's coefficient feed (``coef_valid``,
``coef_addr``, ``coef_data``). The tile loads the bin words into its bin shadows
and the spacing into its shadow d, while the top keeps the coarse delay in its
own shadow ``c_shadow``. Each shadow takes its word as it arrives, so the shadows
change one by one during ``LOAD``. Word i of a ``LOAD`` that begins at edge w is
in the bin shadows and the tile's spacing shadow from edge w+i+6, and the tile
word's c in ``c_shadow`` from edge w+11. Then the sequencer waits in ``READY``
for a trigger.

The feed carries only bits [33:0] of each word. They hold every field of a bin
word and of the tile word, and the other 30 bits would be 120 unused nets at
the elbow.

The chirp pin is registered, and a trigger occurs in cycle T when the register
holds 1 and held 0 in cycle T - 1. A trigger is accepted only in ``READY``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycles
     - Sequencer
   * - T
     - ``READY``, trigger accepted
   * - T+1 to T+64
     - ``WAIT``, while the marker runs through the tiles
   * - T+65 to T+76
     - ``LOAD`` of the next step, exactly 12 cycles
   * - from T+77
     - ``READY``, every shadow holds the next step

At the end of ``WAIT`` the current step becomes the first step if it was the
last, and otherwise the next one modulo 32 (with first 30 and last 1 the order is
30, 31, 0, 1, 30). A ``START`` write that takes effect at edge w gives ``LOAD``
in cycles w to w+11 and ``READY`` from w+12. ``LOAD`` always takes 12 cycles,
and the RTL pads it if its pipeline is shorter. Triggers must therefore be at
least 77 cycles apart to be accepted every time.

A trigger in ``LOAD`` or ``WAIT`` is ignored and sets the sticky flag
``late_trigger``. The shadows finish loading, and the next accepted trigger
applies them. A trigger in ``IDLE`` is ignored without a flag. No prefetch
starts at reset, so nothing is applied before the first ``START``.

Applying a step
---------------

When a trigger is accepted in cycle T, every tile's active coarse delay takes
its shadow at edge T+1. The first read cycle at or after T+1 with ``cnt[0] = 0``
uses the new c and marks its first sample only. That sample is the step marker.
It travels with the samples through the top's feed register into the tile
(``apply``), and each bin copies its shadow into its active settings in the
cycle in which the marker reaches it. Each line takes the new spacing at the same
moment, as described above. If BIST has begun and that first read does not
reach the memory, the marker waits for the first read that does.

The marker is in the tile's feed register by cycle T+8 and passes bin 0 by
T+8+7(N_BINS - 1), which is T+29 with four bins and T+43 with the six that the
word format allows. The next ``LOAD`` starts at T+65, so no shadow changes while
a marker is still on its way.

Coefficient memory access
-------------------------

The sequencer's prefetch has priority on the coefficient memories. A ring read
or write is issued in the first cycle after it starts in which the sequencer is
not in ``LOAD``,
and it takes the memory port for that one clock. If a ring write to any word of
the step held in the shadows is issued in cycle W while the sequencer is in
``READY``, the sequencer runs ``LOAD`` again for that step in cycles W+1 to
W+12, and ``READY`` follows. A write to that step issued during ``WAIT`` is
stored and used the next time the step comes round. The outcome when the write
meets a trigger in the same cycle is given in the interface document.


Crossbar and chained targets
============================

Each tile's chain input register is loaded from the chain output of any other
tile or with zero, as the ``XBAR`` register selects. The path from one tile's
last sum register through the crossbar to another tile's chain input register is
one clock, register to register, with no logic inside either tile. All four
selects stand in one register and change together. A write that names a
select value of 5 to 7, or a set of selects that closes a loop (following the
selects from any tile leads back to it, itself included), is refused and leaves
the register unchanged.

A contribution takes N_BINS + 1 cycles from the chain output of an upstream tile
U to the chain output of the downstream tile D (the chain input register, then
one sum register per bin). To continue D's spacing across the hop, U's nearest
bin must follow D's farthest bin by d cycles, which gives::

    c_U = c_D + N_BINS * (d - 1) - 1

For d of 2 or more, the near end of the chain has the same latency as a single
tile's nearest bin. At d = 1 the formula gives ``c_U = c_D - 1``, so a tile's
coarse delay must be at least the number of tiles chained upstream of it, and the
near end of such a chain comes that many cycles later than a single tile's.
Normally only the last tile of a chain is in the output mask, because the
contributions of the tiles upstream already arrive through it.

For example, with four bins and d = 3, tile 0 feeds tile 1 (``XBAR`` = 0x010)
and output 0 takes tile 1 alone. With c = 100 in tile 1, tile 0 needs
c = 100 + 8 - 1 = 107. With d = 1, tile 0 feeding tile 1 feeding tile 2
(``XBAR`` = 0x210) needs c = 1 in tile 1 and c = 0 in tile 0 for the
smallest setting c = 2 in tile 2.

.. list-table:: Latency of each bin, from phase input register to DAC register
   :header-rows: 1

   * - Case
     - Tile
     - c
     - Bins 3, 2, 1, 0
   * - d = 3
     - 1
     - 100
     - 115, 118, 121, 124
   * - d = 3
     - 0
     - 107
     - 127, 130, 133, 136
   * - d = 1
     - 2
     - 2
     - 17, 18, 19, 20
   * - d = 1
     - 1
     - 1
     - 21, 22, 23, 24
   * - d = 1
     - 0
     - 0
     - 25, 26, 27, 28


Register ring
=============

The block is one node of the chip's daisy-chained register ring. Every beat
that arrives on ``ring_in`` leaves ``ring_out`` two ``ring_clk`` cycles later,
whether the frame is for this node or not. For a frame addressed to this node
the header's status byte is replaced on the way through, and a ``FETCH`` frame
also gets the read data in its two data beats. Frames for other nodes pass
unchanged. The frame, the commands and the status and result codes are given in
the interface document.

A ``WRITE`` or ``READ`` becomes a request to the compute side, where the
registers and the coefficient memories live. The request crosses through one
four-phase handshake with two-flop synchronizers (``fts_sync2``) on ``req`` and
``ack``. The request fields are ring-domain registers. The command (one bit,
``req_write``) and the address load when the header is accepted, the write data
with the data beats, and ``req`` rises one ``ring_clk`` cycle after the last
field has loaded. The fields stay stable until the handshake ends. The compute
side copies them into its own registers when it starts the access, and returns
its result and read data in registers that are held until ``req`` falls. None of
these field registers has a reset. Only ``req``, ``ack`` and the handshake state
do, so a reset on either side never turns a request in flight into a different
one. The ring side copies the result when it sees ``ack``, lowers ``req``, and is
free for a new request once it sees ``ack`` low again.

On the compute side a register access completes in the cycle after it starts,
and a register write takes effect at that edge. A coefficient write completes
one cycle after it is issued to the memory, and a coefficient read four cycles
after, once the word has passed the pin register, the macro and the capture
register. Writes and refused accesses return read data 0.

The status is decided when the header arrives. A ``WRITE`` accepted at its
header becomes a request when its last beat arrives. A second request while one
is in flight is answered ``BUSY`` and does nothing. The result of the last
request is collected with a ``FETCH`` frame, which returns ``PENDING`` until the
result has reached the ring side. The result stays available to further
``FETCH`` frames until the next request is accepted.

The synchronized compute reset sets the first stage of the ring side's copy of
``cmp_in_reset`` asynchronously (``fts_sync2_set``), so the ring side sees the
reset from the first ``ring_clk`` edge after ``rst_n`` falls. The release passes
both stages, so the ring side sees the compute side in reset until two
``ring_clk`` edges after ``cmp_in_reset`` falls. While it does, ``WRITE`` and
``READ`` headers are answered ``IN_RESET`` and do nothing, and ``req`` is never
raised. A header taken at an earlier edge is answered as usual. If it is
accepted, its request is finished with the result ``LOST`` once the ring side
sees the reset, like every request in flight then, including one that was
accepted but had not yet raised ``req``. An accepted ``WRITE`` becomes a
request at its last beat, so it is ``LOST`` if the ring side still sees the
compute reset then and is served otherwise. The fall reaches the first stage
through the block's reset network, so a fall that comes less than that delay
and the flop's setup time before an edge is seen one edge later, and a header
taken at that edge is treated as one taken before the fall. Only the second
stage samples the asynchronous set, so every ring register sees the change at
the same edge. ``LOST`` means that the outcome is
unknown, and a write may have taken effect. If the answer and the compute reset
are seen in the same ``ring_clk`` cycle, the answer is taken. After its own reset
the compute side waits for ``req`` to be low before it takes a request, so a
request raised before the reset is never started.

The compute side sees a ring reset through a two-flop synchronizer on ``clk``.
When the ring side is reset, the compute side drops a request that it has not
started. A request it has started (a register write or a memory access issued)
completes, and no ``ack`` is raised for it. ``req`` and the ring reset cross
through separate synchronizers, so a request whose ``req`` rose before
``ring_rst_n`` fell can still start in the ``clk`` cycle that begins at the
second edge after the fall, and then completes without ``ack``. The synchronized copies of ``ack`` and
of the compute reset on the ring side, and of the ring reset on the compute side,
reset to 1. The compute side's copy of ``req`` has no reset, because a reset value
of 0 would let a request that is still high start again.

Every path between the two clock domains ends at a synchronizer or at a field
register that is held while the other side reads it. These paths are
constrained to a maximum delay of one compute period (8.695 ns), which is
shorter than the two synchronizer edges between launch and use.


Resets
======

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both are asserted asynchronously and released
through a two-flop reset synchronizer at the top (``fts_reset_sync``), which
``test_mode`` bypasses. The BIST bus has a second copy of the compute one
(``u_bist_reset_sync``, output ``bist_rst_n``) beside it, because the main
synchronizer drives the reset network of the whole block and its fall reaches
the west edge too late for the first edge after ``rst_n`` falls. The synchronized compute reset goes straight to the
tiles' ``rst_n`` pins, not through a port register, so the whole compute domain
leaves reset on one edge. Flat timing checks this release as a recovery path
across the hierarchy.

The logic that drives SRAM pins is reset synchronously. The ``BIST_EN`` and
``bist_ready`` registers take ``bist_rst_n`` at the first edge after ``rst_n``
falls, so no BIST access is taken from that edge on. The rest, the BIST state
included, follow ``mem_rst``, a copy of the synchronized reset delayed by one
more flop. The SRAM pin registers
themselves have no reset, so an SRAM pin only changes at a clock edge and an
access that is in flight when a reset comes completes as issued.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Reset
     - Registers
   * - ``bist_rst_n``, synchronous
     - ``BIST_EN`` and ``bist_ready``
   * - ``rst_sync_n``, asynchronous
     - the tiles' registers that have a reset, the valid and marker flags of
       the delay controllers and feed registers, the chirp pin registers, the
       configuration registers, the saturation flags, ``cmd_done`` and the DAC
       registers
   * - ``mem_rst``, synchronous
     - the sample counter ``cnt``, the fill counters, ``c_act``, ``c_shadow``,
       the pending marker, the sequencer, the coefficient request, the compute
       half of the ring handshake and the BIST state
   * - ``ring_rst_sync_n``, asynchronous
     - the ring node's beat flags, frame position, handshake state, ``req``
       and the flag that a result is held
   * - ``ring_rst_sync_n`` and ``rst_sync_n``, asynchronous
     - the first stage of the ring side's copy of ``cmp_in_reset``, set to 1
   * - none
     - pin registers (phase inputs, BIST bus including ``bist_en``, SRAM
       pins), capture registers and the ``ram_access`` flags that clock them,
       and data registers

Cycle 0
-------

The model counts cycles from reset. If ``rst_n`` is first seen high at edge e,
the synchronizer releases after edge e+1, and cycle 0 is the cycle that begins
at edge e+2. In cycle 0 ``cnt`` is 0 and every fill counter is 0. The tiles, the
crossbar and the reduction also load their first values at edge e+2, while the
synchronously reset memory-side logic (``cnt``, the fill counters, the sequencer
and the BIST state) first moves at edge e+3. The accumulators, the active
settings and the shadows are 0, so no bin has a Doppler step or a gain until
the first step is applied.

Each reset alone and both together
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour
   * - ``rst_n`` alone
     - Every compute register takes its reset value (the register map, the
       sequencer in ``IDLE``, the crossbar selects and masks at 0, the DAC
       outputs at 0, chirp ignored). BIST is off, and ``BIST_EN`` and
       ``bist_ready`` fall at the first ``clk`` edge after ``rst_n`` falls. The coefficient memories
       keep their contents, but a new ``START`` is needed. The ring node keeps
       forwarding frames, answers ``WRITE`` and ``READ`` with ``IN_RESET`` from
       the fall of ``rst_n`` and finishes a request in flight as ``LOST`` unless
       its answer has arrived.
       After release every tile is muted until its delay memory is filled.
   * - ``ring_rst_n`` alone
     - The ring node forwards nothing (``ring_out_valid`` and ``ring_out_start``
       are 0), and frames that arrive are lost. The data path and the
       registers are untouched. A request that the compute side has not started
       is dropped, and one that it has started completes without ``ack``. After
       release a ``FETCH`` returns ``NONE``, and the first ``WRITE`` and ``READ``
       headers are answered ``IN_RESET`` and then ``BUSY`` (the interface gives
       the ring cycles).
   * - both
     - Both of the above. After release the two sides may leave reset in either
       order.

Minimum reset length
--------------------

Either reset must stay asserted for at least 160 ns, alone or together, and may
start at any time. Both clocks must run while it is asserted. The length is
four periods of the slower clock, so every register of either domain sees at
least three edges of its own clock inside any reset, and each side needs less.
The ring side sees a compute reset at the first ``ring_clk`` edge after the fall
and acts on it (marks the request ``LOST`` and drops ``req``) at the next one. The compute side sees a
ring reset through a two-flop synchronizer on ``clk``, which takes one edge that
may miss the change, two edges through the synchronizer and one edge to act,
four ``clk`` periods (34.8 ns) in all. That count also covers the one-flop delay
of the synchronous memory-side reset.


BIST
====

The macros' BIST ports are driven from one BIST bus at the west edge. Its inputs
are registered there, and the registers drive the BIST pins of every macro
directly. Only the macro and port named by the registered ``bist_sel`` gets the
registered ``bist_men`` as its BIST enable. Read data returns through a registered
multiplexer from the capture registers that sit beside every macro, and the
multiplexer uses ``bist_sel`` delayed by two clocks along with the access. One
register drives the ``BIST_EN`` pins of all eight macros, and ``bist_ready`` is a
second register with the same input (state ``ON``). The kit requires the
functional ports of a macro to be idle in the clock before and the clock after
its ``BIST_EN`` changes, and the BIST state machine (``OFF``, ``QUIET``, ``ON``,
``EXIT``) provides exactly that.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Action
   * - a
     - the ``bist_en`` pin register first takes 1
   * - a+1
     - state ``QUIET``
   * - a+2
     - state ``ON``, functional pin registers idle from here on, the
       sequencer goes to ``IDLE``, the DAC registers and fill counters load 0
   * - a+3
     - every ``BIST_EN`` pin and ``bist_ready`` go to 1
   * - b
     - the ``bist_en`` pin register first takes 0
   * - b+1
     - state ``EXIT``
   * - b+2
     - state ``OFF``, every ``BIST_EN`` pin and ``bist_ready`` go to 0,
       functional pin registers still idle, fill counters and DAC registers
       at 0
   * - b+3
     - functional pin registers load requests again

A macro acts one edge after its pin registers load, so the macros see no
functional access at edges a+3 to b+3. They first see ``BIST_EN`` high at edge
a+4 and low again at edge b+3, which leaves an idle clock on either side of
each change (a+3 and a+4, b+2 and b+3). While the state is not ``OFF``, the
whole block stops its own memory traffic, triggers are ignored without setting
``late_trigger``, ring coefficient accesses and ``START`` complete with the
result ``BUSY`` and change nothing, and the DAC outputs carry zero. After
``EXIT`` the memories hold test patterns, so every tile is muted again until its
memory is refilled, and the sequencer stays in ``IDLE`` until the next
``START``. The SRAMs' ``A_DLY`` and ``B_DLY`` pins are tied high and their BIST
clock pins take ``clk``. The port-level protocol is given in the interface
document.

The bus pin registers, the delayed select and ``bist_dout`` share one clock
gate. Its enable is the ``bist_en`` pin register, a state other than ``OFF``, or
either of the two cycles after the state is ``OFF``, so the last reads (taken at
edges b and b+1, or at a+3 for a ``bist_en`` pulse of one cycle) still reach
``bist_dout`` three edges later.

A compute reset ends BIST at the first edge after ``rst_n`` falls. If it falls
in cycle e, ``BIST_EN`` and ``bist_ready`` go to 0 at edge e+1, so an access
taken at edge e or earlier completes as issued and none is taken from e+1 on.
The state stays ``ON`` until ``mem_rst`` clears it at e+2, so the functional
pin registers stay idle on both sides of that ``BIST_EN`` change, and
``mem_rst`` holds them from then on. ``BIST_EN`` and ``bist_ready`` are two
registers, so if ``rst_n`` falls within a setup time of edge e+1 one of them
may clear one edge later than the other. For that cycle the port and the
macros then disagree on whether the access taken at e+1 is done.


Test mode and scan
==================

Every flop is a mux-D scan flop inserted by the flow. ``scan_en`` selects shift.
``test_mode`` holds every clock gate open (the gate's ``SCE`` input), bypasses both
reset synchronizers and forces the functional and BIST enables of every SRAM to
0, after their pin registers. With the gates open the setting banks and the
other gated registers load every clock, so the block does not compute while
``test_mode`` is 1. In the ``shift`` mode both clocks run at 25 MHz.

There are six chains, and none crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Length
   * - 0 to 3
     - tile 0 to tile 3, through the tile's ``scan_in`` and ``scan_out``
     - ``clk``
     - 1,204 flops each
   * - 4
     - top compute domain
     - ``clk``
     - 1,917 flops (1,913 in releases 1.2 and 2.0)
   * - 5
     - top ring domain
     - ``ring_clk``
     - 238 flops

In the RTL the tiles' ``scan_out`` and the top's ``scan_out[5:4]`` are tied to
0, and the flow stitches the chains after global placement, in placement order.
The lengths are those of the routed databases, and the order of every chain
is in ``views/fts_tile_scan_chains.txt`` and ``views/fts_top_scan_chains.txt``
(``make scan-chains-tile scan-chains-top``). A shift through the longest chain
takes 1,917 cycles of the 25 MHz shift clock, about 77 us. Release 1.2's ECO
added its two flags to chain 4 by hand. From release 2.0 they are in the base
RTL, and the flow stitches them like every other flop. The spare flops
(Spare cells) are in no chain.


Clock plan
==========

``clk`` enters at the elbow, the notch's inner corner, next to the converter
front end that sends it. The top's tree starts there and is built by region,
because the memory rows leave only Metal5, which runs horizontally, over
their area. A tree net that joins registers on both sides of a row is routed
round the row's end and comes out several times longer than the tree builder
estimates (``runs/fts_top_route/clock_tree.rst``).

The top's registers are therefore split into groups that never span a memory
row: the hub in parts 500 um wide, the spine between tile 1 and tile 2, each
channel between the memory rows, and the strips west and east of the memory
column. Each group gets a tap buffer, and the tree builder builds a local tree
below each tap only. The taps are fed by trunks of ``sg13g2_buf_8`` every
250 um or less that run through free ground alone: along the hub's lower edge,
down the strip east of the column (or west of it, for paths that start on that
side) and along a channel from its mouth. The root at the port feeds three
distributors, for the hub, the column and the west strip, so that no net
exceeds the fanout limit of 8. Each tile clock pin has a tap of its own, aimed
ahead of the top's registers by the tile's insertion delay, so that the tile's
registers arrive with the top's. The tile's insertion delay is the figure that
the session of the tile's slow timing view measures, 1.411 ns in the release
1.1.1 run (``runs/release.rst``) and 1.020 ns in release 1.0.1, so it follows
the tile's own tree.

Every buffer is sized to the net it drives. A local tree's leaves are
``sg13g2_buf_2`` with at most eight clock pins within 50 um, and its branches
and root are ``sg13g2_buf_8``. Taps and trunk repeaters are ``sg13g2_buf_8``,
and only the root, the three distributors, the gates' branch drivers and the
memory branch stay ``sg13g2_buf_16``. The tree builder adds no dummy loads.
Release 1.0.1 had ``sg13g2_buf_16`` at every level, because the tree builder
takes its root, leaf and characterization buffer from its list and was given
none, and its clock network took 12.0 mW of the top's 21.8 mW
(``runs/power.rst``). The tile's tree has ``sg13g2_buf_4`` branches and root
and ``sg13g2_buf_2`` leaves, with no dummy loads.

Clock gates are the kit's integrated gate ``sg13g2_slgcp_1`` behind the
wrapper ``fts_clock_gate``, with ``test_mode`` on ``SCE``. The shadow and
active setting banks are gated by their load enables. Each coefficient
memory's 64-bit capture register is gated by ``ram_access``, a flag that is 1
after every edge at which the memory's functional port or, while ``BIST_EN``
is high, its BIST port is enabled, since the memory's output changes only at
such an edge. In the workload these registers load 0.002 times a cycle
(``runs/power.rst``). Until the first access after power-up or after
``test_mode`` falls, a capture register holds a stale word, which nothing
reads. Every gate stands beside the root, except the BIST bus gate, most of
whose registers are on the west strip, which stands at the top of that strip.
A ``sg13g2_buf_16`` beside each gate drives its branches, and the gated
registers are split by region in the same way, each region's part with a tap
of its own fed from the gate.

The taps are balanced twice. After the tree is built, each group's mean
latency at the slow corner is timed on the placement estimate, and every group
that arrives early gets delay cells at its tap's input until it lies within
50 ps of the latest group. Before that, a register that arrives more than
0.1 ns before its group's mean gets ``sg13g2_buf_4`` cells in front of its
clock pin, one at a time, each adding about 0.13 ns at the slow corner. The
tree builder hangs a few lone registers on short branches near their tap, and
these would otherwise set the early end of the spread. A register may take
three cells, and the registers of one leaf net four in all, half the eight
clock pins that a leaf may drive. In release 1.2 eight registers took one
cell each and no leaf took more than two. A register still early after its
third cell, or a leaf that needs more than four cells, stops the tree stage
with an error. Either points to a fault of the tree, such as a leaf that
arrives early as a whole, which must be mended in the tree itself. The first
round of the sign-off ECO does both again on the sign-off's own extraction,
with the same limits, for registers more than 0.1 ns and groups more than
70 ps early. The smallest step, a ``sg13g2_buf_4`` before a tap, adds about
0.12 ns. The target is a spread of the top's register arrivals of at most
0.35 ns at the slow corner, with every tile register within 0.35 ns of the
top's mean, which ``make clock-report`` checks on the extracted final
database. The plan first gave 0.175 ns for the tiles, which no release has
met (release 1.0.1 -0.209 ns, release 1.1 -0.202 to +0.178 ns). In the release
1.1.1 run (``runs/release.rst``) the tile registers lie -0.215 to +0.187 ns
from the top's mean at the slow corner, and the top's registers spread
0.168 ns. The delay in front of early clock pins halved that spread from the
0.336 ns of release 1.1.

``ring_clk`` enters on the north edge at the spine between tile 1 and tile 2.
Its 238 registers get one tree from the tree builder. Its uncertainty of
1.2 ns also applies to hold, so every path between ring registers needs about
six delay cells, and the ring domain takes most of the flow's hold repair.

Memory clock lead
-----------------

The SRAM read ports are the tightest paths. At the slow corner the 512x16
delivers its data about 6.5 ns after the clock and the 256x64 about 5.3 ns. Each
read port is therefore captured by a register placed beside its output pins
with no logic in between (the flow holds the coefficient memories' read
registers there during global placement), and the memories' clock leads the
top's registers. The memory clock pins are taken off the net before the tree
is built and hang on a branch of their own from the clock port, with delay
cells at its root that bring the lead to ``FTS_SRAM_CLOCK_LEAD`` (1.2 ns at the
slow corner on the placement estimate).

The lead L of a memory is the mean latency at the top's register clock pins
less the latency at the memory's clock pins. A longer lead helps the memory
inputs' hold and hurts the read capture's hold, so L must lie in a window at
each corner:

* Low end, from the memory inputs. A pin register launches at the registers'
  latency and its data reaches the memory pin after its clock-to-output and the
  wire, while the memory samples it L earlier and needs its hold time after
  that. So L must be at least the memory's hold time plus the hold uncertainty
  less the register's shortest clock-to-output and wire. With the Liberty
  figures (hold up to 1.38 ns at the slow corner and 0.64 ns at the fast
  corner at the largest slews, clock-to-output of ``sg13g2_sdfrbpq_1`` about
  0.35 ns and 0.13 ns) this is at most about 1.05 ns at the slow corner and
  0.55 ns at the fast corner.
* High end, from the read capture. The memory launches L before the capture
  register's clock, its earliest data comes out after its shortest access
  time (5.15 ns and 1.88 ns for the 256x64, 6.36 ns and 2.32 ns for the
  512x16), and the register needs its hold time plus the uncertainty. So L may
  be at most the shortest access time plus the wire less the register's hold
  time and the uncertainty, about 5.0 ns at the slow corner and 1.8 ns at the
  fast corner.

The setup checks of both sides bound L far outside this window. Flat timing
finds each end exactly, per memory and corner, from the worst hold slack of
the memory's input paths and of its read paths: the low end is L less the
first, the high end L plus the second. It reports the lead of every memory and
fails where one lies outside its window. In the release 1.1.1 run
(``runs/release.rst``) the leads and windows are, in ns:

========  ============  ==============  ============  ==============
Memory    Lead, slow    Window, slow    Lead, fast    Window, fast
========  ============  ==============  ============  ==============
u_cmem0   1.352         0.504 to 4.556  0.539         0.233 to 1.629
u_cmem1   1.352         0.503 to 4.663  0.540         0.232 to 1.677
u_cmem2   1.307         0.185 to 4.600  0.508         0.077 to 1.643
u_cmem3   1.297         0.264 to 4.607  0.502         0.114 to 1.638
u_dmem0   1.420         0.313 to 5.655  0.542         0.164 to 2.033
u_dmem1   1.462         0.364 to 5.672  0.576         0.167 to 2.036
u_dmem2   1.420         0.224 to 5.665  0.542         0.144 to 2.035
u_dmem3   1.451         0.301 to 5.674  0.567         0.170 to 2.034
========  ============  ==============  ============  ==============

The measured low ends lie below the Liberty estimate because the pin registers'
paths are longer than a bare clock-to-output and hold repair has added delay
cells on the memory inputs.

The lead is aimed so that the fast corner, where the window is narrowest,
keeps margin at both ends: about 0.3 ns above the low end and 1.1 ns below
the high end. In the release 1.1.1 run the least margins at the fast corner
are 0.31 ns above the low end and 1.09 ns below the high end, both at
``u_cmem0``. The branch is aimed at the slow corner on the placement estimate,
so its leads there (1.30 to 1.46 ns once routed in the release 1.1.1 run) rise
with the registers' mean arrival, which the later tile taps of release 1.1
pushed from 2.37 ns to 2.76 ns (``runs/power.rst``).


Floorplan
=========

The outline is an L, a polygon die of 2,240.64 x 2,547.72 um whose southeast
quarter, 1,120.32 x 1,273.86 um, is notched out for the converter macros. The
elbow, the notch's inner corner, is at (1,120.32, 1,273.86). The four tiles
stand in one row along the north edge with their chain, feed and coefficient
pins on their south edges. The hub runs below them and holds the top's feed
registers beside the tile pins, the crossbar near the elbow and the reduction
above the DAC pins. The southwest quarter holds the BIST registers along the
west edge, the eight memories in one column, and the memory control and phase
input registers east of the column. The routed top is shown in
``runs/fts_top_route/fts_top_route.png``.

::

    2547.72 +--------+-+--------+-------+--------+-+--------+
            | tile 0 | | tile 1 | spine | tile 2 | | tile 3 |
            |   R0   | |   R0   |       |   MY   | |   MY   |
    1701.00 +--------+-+--------+-------+--------+-+--------+
            |  hub: feed registers, crossbar, reduction     |
    1273.86 +-+---------+----------+------------------------+
            |B| memory  | control  |  clk, rst_n and DAC pins above
            |I| column  |          |  ph0 and ph1 pins to the west
            |S|         |          |
          0 +-+---------+----------+         notch
            0                   1120.32                2240.64

The floorplan script derives every dimension from the tile and memory views, so
it follows any change of the tile. Each half of the outline is as wide and as
tall as the larger of what the north half and the southwest quarter need,
rounded up to the site grid (0.48 um) or the row grid (3.78 um). The core keeps
a margin of 10.08 um at the sides and 11.34 um at the top and bottom.

.. list-table::
   :header-rows: 1
   :widths: 16 36 36 12

   * - Half
     - North half needs (um)
     - Southwest quarter needs (um)
     - Result (um)
   * - width
     - 10.08 + 2 x 476.16 (tiles) + 20.16 (channel) + 80 (half of the 160 um
       minimum spine) = 1,062.56
     - 10.08 + 90.24 (BIST strip) + 809.54 (memory column) + 200 (control east
       of it) + 10.08 = 1,119.94
     - 1,120.32
   * - height
     - 11.34 + 835.38 (tile) + 240 (minimum hub) = 1,086.72
     - 11.34 + 929.78 (memories and two row gaps) + 3 x 110 (minimum channels)
       = 1,271.12
     - 1,273.86

So the southwest quarter sets both the width and the height. The spine gets the
width left over, 275.52 um, and the hub the height left over, 427.14 um. The
three memory channels get 109.62 um each.

The placer treats the notch only as a region without rows, so it can leave
cells there. The feed nets from ``u_dmem3`` to the eastern tiles cross it, and
in the first build of release 2.0.1 it left 24 of their cells in the notch, one
of them 225 um inside, where the legalizer found no free site within its reach
of 240 um. After global placement every cell whose centre lies in the notch is
moved to the nearer of the notch's two inner edges, and the legalizer takes it
from there.

Tile row
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner (um)
     - Orientation
   * - ``u_tile0``
     - 10.08, 1,701.00
     - R0
   * - ``u_tile1``
     - 506.40, 1,701.00
     - R0
   * - ``u_tile2``
     - 1,258.08, 1,701.00
     - MY
   * - ``u_tile3``
     - 1,754.40, 1,701.00
     - MY

Every tile turns the end of its pin edge with the chain output and the sample
feed towards the elbow, so the two tiles east of the spine are mirrored about
their upright axis. The plain channels between tile 0 and tile 1 and between
tile 2 and tile 3 are 20.16 um wide, inside the 30 um limit, and have no rows.
Each tile keeps 5 um free of cells on its west, south and east sides for pin
access.

The spine between tile 1 and tile 2 is 275.52 um wide, below the ring and chirp
pins. It has no fence, because a fence for the ring node made the placer
diverge, and the ring node's cells find room there without one.

The hub carries about 580 nets along its length: each tile's 48-bit sum in and
out, its 10-bit sample feed and its 38-bit coefficient feed (valid, a 3-bit
address and 34 data bits). Metal3 and Metal5 run horizontally on a 0.42 um
pitch, so the 427 um of the hub give about 2,030 tracks. A tile's south edge
carries 150 pins, far below the 990 Metal2 tracks of its 476 um width.

Memory column
-------------

Both macros have all their signal pins on one long edge in Metal2 and their
supply pins as vertical Metal4 bars. The 2P macro is 402.61 x 219.77 um and the
1P macro 784.48 x 118.78 um. The column stands at x = 100.32 um, east of the
BIST strip, and is about 810 um wide, the width of two delay memories side by
side. Its lower rows face each other in pairs across three channels, so every
macro has its pins on a channel or on the hub, and the channels hold the pin
and capture registers.

.. list-table::
   :header-rows: 1

   * - Row, south to north
     - Macros
     - Orientation
     - Pins face
     - y (um)
   * - 1
     - ``u_dmem0``, ``u_dmem1``
     - MX
     - north
     - 15.22 to 234.99
   * - 2
     - ``u_dmem2``, ``u_dmem3``
     - R0
     - south
     - 344.61 to 564.38
   * - 3
     - ``u_cmem0``
     - MX
     - north
     - 571.94 to 690.72
   * - 4
     - ``u_cmem1``
     - R0
     - south
     - 800.34 to 919.12
   * - 5
     - ``u_cmem2``
     - MX
     - north
     - 926.68 to 1,045.46
   * - 6
     - ``u_cmem3``
     - MX
     - north
     - 1,155.08 to 1,273.86

The delay memories sit at the south end, and the phase input pins on the notch's
west-facing edge are level with the channel between their rows. The coefficient
memories, whose read data go to the tiles, sit nearest the hub, and ``u_cmem3``
faces the hub itself: facing south, it sent its nets back over itself on
TopMetal1, which the router could not clear. Rows that stand back to back keep
a gap of 7.56 um, because the memories' Metal4 supply bars run to their edges,
VDD of one against VSS of the next. Each macro keeps 3 um free of cells around
it and 15 um on its pin side, through which its 330 or so pins leave on Metal2
and Metal3.

The router may not use Metal4 or TopMetal1 over a memory, nor Metal5 within
10 um of its pin edge. A memory's Metal4 obstructions leave gaps that its
``VDDARRAY!`` bars fill, and its TopMetal1 crossings lie between the top's
straps with room for about three wires, so the router took both for free tracks
and left shorts there (``runs/fts_top_route/record.rst``).

The first floorplan put each tile's 1P and 2P macros side by side in strips,
1,187 um wide and stacked four high. Global routing then overflowed by 2,244
(1,121 on Metal4 and 944 on TopMetal1) where the memories' nets climb out of the
southwest quarter towards the hub, because the strips left the channels no open
end. In one column the channels open east into the control region, through which
the nets reach the hub without crossing a macro (``runs/top_placement.rst``).
The column holds 914.66 um of macros, about the 915 um that the architecture
gives for stacked macros.

Pins
----

Inside a tile the bins stand side by side along the south edge, with the chain
input at the bin 0 end and the chain output and sample feed at the other end, so
each bin-to-bin hop is short. Every tile pin is on the south edge in Metal2,
spread evenly over its stretch, each on its own track. A mirrored tile shows the
order east to west.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Tile pins, west to east
     - Pins
     - Stretch of the south edge
   * - ``scan_in``, ``chain_in_i``, ``chain_in_q`` (bin 0 end)
     - 49
     - 2% to 22% (10.56 to 116.16 um)
   * - ``coef_valid``, ``coef_addr``, ``coef_data[16:0]``
     - 21
     - 26% to 46% (137.28 to 242.88 um)
   * - ``test_mode``, ``rst_n``, ``clk``, ``scan_en``
     - 4
     - 48.5% to 51.5% (256.08 to 271.92 um)
   * - ``coef_data[33:17]``
     - 17
     - 54% to 74% (285.12 to 390.72 um)
   * - ``chain_out_i``, ``chain_out_q``, ``feed_phase``, ``feed_valid``,
       ``apply``, ``scan_out`` (end of bin ``N_BINS - 1``)
     - 59
     - 78% to 98% (411.84 to 517.44 um)

The top's pins are placed by script. ``place_pins`` crashes with region
constraints on a polygon die, so the pins on the notch's edges are put on tracks
directly. The stretches below are those of the routed top (pin centres, read
from its final DEF).

.. list-table::
   :header-rows: 1
   :widths: 34 28 10 28

   * - Top ports
     - Edge
     - Layer
     - Stretch (um)
   * - ``ph0``, ``ph1`` (16)
     - notch, west-facing edge
     - Metal3
     - y 260.0 to 319.6, level with the delay memories' write pins
   * - ``clk``, ``rst_n``
     - notch, north-facing edge, at the elbow
     - Metal4
     - x 1,124.2 and 1,132.3
   * - ``dac0_*``, ``dac1_*`` (64)
     - notch, north-facing edge
     - Metal4
     - x 1,160.2 to 1,416.5, 4 um apart
   * - ``ring_in``, ``ring_in_valid``, ``ring_in_start``, ``ring_clk``,
       ``ring_rst_n`` (36)
     - north, over the spine, west of x = 1,120.32
     - Metal4
     - x 990.7 to 1,118.4
   * - ``chirp``, ``ring_out``, ``ring_out_valid``, ``ring_out_start`` (35)
     - north, over the spine, east of x = 1,120.32
     - Metal4
     - x 1,122.2 to 1,250.4
   * - ``bist_*`` (210)
     - west, along the southwest quarter
     - Metal3
     - y 20.2 to 1,253.7, inputs to the south, outputs to the north
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (14)
     - west, at the hub
     - Metal3
     - y 1,294.0 to 1,473.8

``clk`` and ``rst_n`` enter at the elbow, where the top's clock tree starts.

Bin count
---------

The architecture allows four to six bins a tile and estimates about 16,000
cells a tile and about 10,000 for the top's own logic. The tile was synthesized
in two ways (``runs/sizing.rst``).

.. list-table::
   :header-rows: 1

   * - ``N_BINS``
     - Trial synthesis, cells
     - Flow's synthesis, cells
   * - 4
     - 9,979
     - 16,083
   * - 5
     - 12,542
     -
   * - 6
     - 15,066
     - 24,245

The trial is flat Yosys with ABC against the slow library, and ABC merges the
bins' logic freely. The flow's synthesis is hierarchical and maps the adders and
the sine tables without that restructuring, which costs about 60% more cells.
The flow's netlist is the one that is placed, scanned and signed off, so its
count decides. Four bins give 16,083 cells, within 1% of the estimate, while six
would be 52% over, so ``N_BINS_DEFAULT`` in ``fts_pkg`` is 4. The trial alone
would have pointed to six.

The top's own logic, without the tiles and the SRAMs, is planned at the
13,852 cells that the flow's synthesis gives with ``N_BINS`` = 4. This is the
netlist that the clean checkout's sign-off run of the top took
(``runs/fts_top_signoff.txt``, figure ``synth_cells`` in ``runs/signoff.csv``),
and the figure replaces the first estimate of about 10,000. The count of 13,777
in the sizing record is from the synthesis at RTL freeze, before synthesis was
set to keep every RTL register (``runs/rtl_freeze.rst``). The trial gave 7,908
for the same logic.

.. list-table:: Top's own logic by unit, flow's synthesis of the signed-off netlist
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Instances
     - Cells
   * - reduction
     - 1
     - 6,058
   * - delay controllers
     - 4
     - 2,072 (518 each)
   * - crossbar
     - 1
     - 1,697
   * - ring node and bridge, with their four synchronizers
     - 1
     - 1,268
   * - BIST bus, with its clock gate
     - 1
     - 1,151
   * - register file, with its clock gate
     - 1
     - 765
   * - sequencer, with its nine clock gates
     - 1
     - 746
   * - reset synchronizers
     - 2
     - 14
   * - memory wrappers, macros aside
     - 8
     - 8
   * - logic at the top level itself
     -
     - 73
   * - total
     -
     - 13,852

The reduction alone takes 6,058 cells. Each of its four lanes (I and Q of both
outputs) adds four 24-bit chain outputs into 26 bits with three adders, shifts
by 0 to 15 with rounding, saturates, and holds 68 flops. The other units come to
7,794 cells together, within the estimate. The reduction's adders and shifters,
mapped without restructuring as in the tile, make up the rest. Nothing was added
or left out to move either count.

Tile outline
------------

The 58% utilization is the final placed utilization of the tile core, counting
every cell but fill. The outline was fixed at RTL freeze in two passes. The first
took the synthesized area, 9.3% for the scan flops and a growth allowance of 17%
for the clock tree, hold and timing repair. The routed tile then showed how much
the cells really grow, and the second pass sized the core from that.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value
   * - cell area at synthesis, A_syn
     - flow's synthesis, ``N_BINS`` = 4
     - 194,117 um²
   * - first core
     - A_syn x 1.093 x 1.17 / 0.58, 1,080 sites by 219 rows
     - 518.40 x 827.82 um
   * - routed cell area in the first core
     - every cell but fill
     - 223,768 um² (52.1%)
   * - measured growth over synthesis
     - 223,768 / 194,117
     - 15.3%
   * - core needed for 58%
     - 223,768 / 0.58
     - 385,800 um²
   * - core at RTL freeze
     - 972 sites by 219 rows
     - 466.56 x 827.82 um (386,228 um²)
   * - die
     - core plus 4.80 um at the sides and 3.78 um at the top and bottom
     - 476.16 x 835.38 um
   * - placed utilization
     - detailed placement
     - 55.5% (214,201 um²)
   * - final utilization
     - routed tile, every cell but fill
     - 57.7% (222,935 um²)

The height was kept and the width narrowed, because the memory column already
sets the top's half height (1,166 um against 1,087 um for the tile row with the
minimum hub), so a narrower tile shrinks the die without making it taller.
Before the clock tree the floorplan check accepts a placed utilization from
49.6% (58% / 1.17) to 58%.


Power plan
==========

The static IR drop limit of 3% per rail is split into 1.5% inside a tile and
1.5% in the top, because the drops of the two levels add.

A tile routes signals on Metal1 to Metal4, and its grid uses Metal1, Metal4 and
Metal5. Each net's straps repeat at the pitch below, and the VDD and VSS straps
of a layer alternate half a pitch apart.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 34

   * - Tile layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - every row
     - cell rails
   * - Metal4
     - vertical
     - 1.20
     - 50.40
     - ties every rail to the Metal5 straps
   * - Metal5
     - horizontal
     - 2.40
     - 37.80
     - straps, the tile's supply pins (22 of each net)

The Metal1 rails and the Metal5 straps both run horizontally, so the Metal4
straps join them, each rail meeting about ten straps of its net. They take about
7% of the Metal4 tracks, which the tile's routing budget counts. The Metal5
pitch is ten rows.

The top routes signals on Metal2 to TopMetal1, with Metal1 for cell pins and
rails. Its grid is a set of vertical TopMetal1 straps over the whole block,
which are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 34

   * - Top layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - every row
     - rails of the top's own cells, tied straight up to TopMetal1
   * - Metal5
     - horizontal
     - 2.0
     - 36.0
     - stripes over each memory, crossing its Metal4 supply bars
   * - TopMetal1
     - vertical
     - 2.2
     - 30.0
     - straps, the block's supply pins, VDD and VSS 15 um apart

The top's own rows need no Metal4 or Metal5 straps, because a rail meets a
TopMetal1 strap of its net every 30 um. The straps are close enough that every
row in the spine and beside a memory meets both nets. The TopMetal1
straps cross the tiles' Metal5 straps and connect to them at every crossing.
Over the memories, the Metal5 stripes cross the macros' Metal4 supply bars
(``VDD!``, ``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` joined to VDD) and
connect up to TopMetal1. The shortest bar is 38.8 um long, so every bar meets a
stripe of its net.

The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1
straps, and the top's IR drop is computed with ideal supplies at those
crossings. We take the chip's straps as horizontal, one of each net every
100 um, in the block's coordinates:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - Chip's TopMetal2 straps at
     - Feed points
   * - VDD
     - y = 50 + 100 k um
     - 1,369, on 74 straps
   * - VSS
     - y = 100 k um
     - 1,406, on 74 straps

A TopMetal1 strap is fed at every such crossing that lies at least 1 um from
its ends. ``scripts/power_sources.py`` writes the points from the routed top
into the ``[power]`` table of the top's sign-off configuration, and it holds the
pitch and offsets above. A chip grid that is sparser or placed differently
changes the top's drop, so the check must then be run again with the chip's
real straps.

TopMetal2 belongs to the chip, and the block holds no shape on it. Over the
block the chip must keep the kit's rule TM2.bR: TopMetal2 lines stand at least
5.0 um apart where one of them is wider than 5.0 um and they run side by side
for more than 50 um (SG13G2 layout rules, section 5.25, TopMetal2). Narrower
lines need the 2.0 um of TM2.b. A TopVia2 (0.9 um, with 0.5 um of TopMetal1
around it) fits once across the 2.2 um width of a block strap.


Timing budgets
==============

Setup is closed at the slow corner (1.08 V, 125 C, maximum RC) and hold at both
the slow and the fast corner (minimum RC at fast), with 5% OCV on cells and
nets. Port delays count from the
mean clock arrival at the port registers, and every port goes straight to or
from a register at its edge. Inputs are driven by ``sg13g2_buf_4`` and outputs
load 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay min / max
     - Output delay min / max
   * - ``ph0``, ``ph1``
     - func
     - 0 / 3.1 ns
     -
   * - ``dac*``
     - func
     -
     - 0 / 3.5 ns
   * - ``chirp``
     - func
     - 0 / 4.3 ns
     -
   * - ``ring_*``
     - func and shift
     - 0 / 18 ns
     - 0 / 18 ns
   * - ``bist_*``
     - func
     - 0 / 4.3 ns
     - 0 / 4.3 ns
   * - ``scan_*``, ``test_mode``
     - shift
     - 0 / 18 ns
     - 0 / 18 ns
   * - tile data ports
     - func
     - 0 / 7.391 ns
     - 0 / 7.391 ns
   * - tile ``rst_n``
     - func
     - 0 / 5.217 ns
     -

The BIST bus comes from the chip's memory test controller across the die, so it
has the chirp trigger's budget. Scan ports are budgeted like the ring, the other
25 MHz interface.

Every tile data port is registered inside the tile with no logic between pin and
flop. The exceptions are ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``. The
tile keeps 15% of the period on each side of a port, so its sign-off
configuration sets input and output delays of 85% of the period (7.391 ns). The
hop from one tile's sum register through the crossbar to another tile's chain
input register then leaves 70% of the period (6.087 ns) to the top, for the
crossbar multiplexer and the wire across the elbow. Flat timing across the
hierarchy checks the real hop at both corners.

The tile's ``rst_n`` is not a data port. It comes straight from the top's reset
synchronizer and reaches every flop of the tile, so the tile keeps 40% of the
period for its buffer tree and its input delay is 60% of the period
(5.217 ns).

The top's ``rst_n`` has the 4.3 ns input delay of every other input, counted
from the mean clock arrival. Its fall is taken at the next edge by ``mem_rst``
and by the BIST bus's ``BIST_EN`` and ``bist_ready`` registers. As an
asynchronous input it is bounded by a maximum delay that leaves out clock
latency, so the bound counts from the same mean arrival: one period plus the
mean arrival at the slow corner, less 0.35 ns by which a register may lead the
mean (11.079 ns at the slow corner in release 2.0.1). ``ring_rst_n`` is bounded
to one ``ring_clk`` period. Neither has a hold check.


Spare cells
===========

From release 2.0 both levels carry groups of spare cells, so that a fix after
first silicon can be made in the metal layers alone. The base layers of every
group are in place and tied off, and a fix cuts the wires of the gates it
changes and joins them to spare cells nearby. Release 1.2 could not be made
that way, because the block held no spare cells and its ECO had to place new
ones.

Group contents
--------------

The contents follow from what fixes take. Release 1.2's cones held 117 gates
(24 ``inv_1``, 12 ``nor2_1``, 11 ``o21ai_1``, 11 ``nor4_1``, 8 ``nand2_1``,
7 ``nand3_1`` and 44 cells of 19 other kinds), but they rebuilt the whole
``STATUS`` read decode from new cells. A metal fix changes the gates next to
the fault instead, and the first change expected after first silicon (below)
takes one or two small gates for each flag. So every group has a few of the
common small gates, one each of the complex gates that most fixes can be
mapped into, two flops for a new state bit, a strong buffer and two diodes.
The top needs about 47 groups, and 5% of its cell area at the tree stage
(about 297,000 um2) allows about 15,600 um2, so a group must stay near
330 um2. Each group therefore holds two of each two-input gate rather than
three and no ``nand3_1``, whose work an ``a21oi_1`` or ``o21ai_1`` with an
inverter can do. A fix repeated over many copies of one decode, such as the
crossbar's four destinations, takes the other copies from the group's NAND2,
NOR2 and AOI cells or from the next group.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new state bit, the scan flop with reset that scan insertion uses
   * - ``sg13g2_inv_1``
     - 3
     - polarity
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a new term or a gated clear
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - the same without an inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a set or clear term added to an enable
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or an inverted bit
   * - ``sg13g2_buf_8``
     - 1
     - a new net of up to a millimetre
   * - ``sg13g2_antennanp``
     - 2
     - antenna protection of a new net
   * - ``sg13g2_tielo``
     - 5
     - the ties of the group's 39 inputs, at most 8 on each

A group of 23 cells takes 312 um2 on two abutting rows, about 42 um wide. Every input,
the diodes' included, is tied low by a tie cell of its own group, at most
eight inputs on one tie cell so that the fanout limit holds. The flops take
the first two tie cells, so each flop has its clock, reset, scan enable, scan
data and data pins low. With its clock low it adds no sink to a clock tree,
and with its reset low it holds 0. Outputs are left open. Instances are named
``spare_GG_KIND_N`` (group number, kit cell without ``sg13g2_``, count in the
group), and the tie nets ``spare_GG_tie_N``.

Coverage and placement
----------------------

Every register and every logic cell of a level lies within 200 um of a
group's centre (Manhattan distance from the cell's centre). This covers the
whole bin chain in the tile and, in the top, the hub at the elbow, the memory
column's read and capture registers, the ring node and the BIST logic.

``flow/lib/spares.tcl`` places the groups at the end of the global placement
hook of both levels, after the scan chains are stitched, so no chain can
take a spare flop. It reads where the logic lies from the global placement,
gathers the cells into 10 um bins and seeds groups on a diamond lattice of
170 um pitch, whose Manhattan balls tile the plane. Each group then moves to
the legal place that best reaches its bins, groups are added while a bin is
out of reach, and groups that others can replace are dropped. Groups are
chosen for 190 um, which leaves 10 um for the legalizer. A legal place is a
pair of abutting rows clear of placement blockages, fixed cells, the plain
channels between tiles, a band of 30 um along every die edge that holds pins
and 20 um round every macro. The last keeps the rows along a memory's edge for
its capture registers and for the wires that run along it. It does not decide
the global route: the channel between the two upper coefficient memories
overflows by about 30 in 2.0's placements with or without spare cells, which
the route stage handles (runs/spare_cells.rst). Distance is measured straight
across, so a cell beside a memory can be nearest to a group on the memory's
other side, which a wire reaches only round the column. Every such cell
found is also within 200 um of a group on its own side.

The top's repair and clock tree put cells where the placement had no logic:
repair buffers on the long feed nets and the trunk repeaters and taps of the
tiles' clocks across the empty east half of the hub. The step therefore runs
again at the end of the top's place stage and in its tree stage, before
timing repair. It then keeps every group in place, adds a group at the legal
place nearest to the farthest cell out of reach until none is left, and
numbers all groups again in placement order. The tree stage's top-up comes
after its timing and hold repair, whose cells push their neighbours aside.
Cells that the global-route repair and the ECO rounds add later get no
top-up, and the own check judges them on the final database.

Using a spare cell
------------------

A metal change cuts a spare gate's inputs from its tie net and joins them,
and its output, to the nets of the fix. A spare inverter whose input stays on
its tie net gives a constant 1. The change renames every spare cell that it
uses out of the ``spare_`` pattern (``eco_`` in front), so that the map and
the own checks treat it as logic, and the map's check must then accept the
group's remaining cells. Tie nets and spare cells other than flops are
``dont_touch``, which a change script clears first.

A spare flop is clocked from the nearest leaf of its clock's tree with room
under the fanout limit of eight. Near the ``STATUS`` flags such a leaf is 9 to
22 um away, elsewhere up to about 300 um. Most reset and scan-enable nets
already drive eight loads, so the flop takes over one load of the nearest
such net, and the group's ``buf_8``, joined to that net, drives the load and
the flop's pin. A flop with a synchronous reset only keeps ``RESET_B`` high
from a spare inverter. The flop enters the scan chain of its nearest
neighbour just ahead of it, so the chain description and the chain's length
change with the fix, and the shift path into it is timed like any other. Spare cells are fixed, and every spare cell but the flops and every
tie net is ``dont_touch`` (a ``dont_touch`` flop stops the tree builder). The
legalizer then places the logic round them.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare area
     - Share of the standard-cell area
     - Farthest logic cell
   * - ``fts_tile``
     - 10
     - 230
     - 3,121 um2
     - 1.41%
     - 193.0 um
   * - ``fts_top``
     - 48
     - 1,104
     - 14,980 um2
     - 4.11%
     - 192.0 um

Spare cells take at most 5% of a level's standard-cell area (fill and taps
aside). The tile's outline and both die area goals do not change. The tile's
cells fill 57.48% of its core with the spares and 56.67% without
them, within the 58% that fixed the outline.

The next change: sticky flags cleared by writing one
----------------------------------------------------

In release 2.0.1 a write of any data to ``STATUS`` clears all four sticky flags
(``late_trigger``, ``xbar_refused``, ``out0_saturated`` and ``out1_saturated``
in bits 16 to 19). An event that comes between a host's read and its clearing
write, about 400 ns later through the ring, is therefore lost unread (C20 in
the design review). The first metal-only change we expect after first
silicon closes that window. A ``STATUS`` write will clear flag k only where bit
k of its data is 1, so a host clears exactly the flags that it has read as set.
An event in the cycle of the write still sets its flag, as today. Release 2.0.1
keeps the plain write that the interface document specifies, and the change is
worked out here through the spare cells of the 2.0.1 layout.

Every flag is cleared by the register file's ``STATUS`` write strobe
``late_clear``. ``late_trigger`` is kept in the sequencer, which takes the
strobe across the module boundary, and the other three flags are kept in the
register file. The change gives one input of each flag's own next-state gates
the strobe AND ``cmd_wdata[k]`` in place of the strobe. ``cmd_wdata`` is the
ring bridge's command write data register, which holds the write data in every
cycle in which ``late_clear`` is asserted. A gate input that takes the strobe
itself needs the AND of the strobe and the data bit, and one that takes the
inverted strobe needs a NAND. No flop is added and no clock or scan connection
changes.

Synthesis does not always keep the strobe as one net at a flag. In the
placement below, ``out0_saturated`` has the decode built into its own gates.
Its ``sg13g2_o21ai_1`` takes the inverted address decode on A1 and the inverted
write decode on A2, and A1 then receives A1 OR NOT ``cmd_wdata[18]``, which is a
NAND2 of the data bit and A1's complement, an inverter output that is already
there. ``scripts/spare_change.tcl`` finds such inputs in any top database. It
simulates every input of a flag's own gates, with the strobe asserted in half
of 2,048 patterns, against the rule that a ``STATUS`` write with data bit k at 0
leaves flag k as a ``STATUS`` read does.

A group has one AND2 and two NAND2, so the script also uses the other gates
with an input left on its tie net, which holds it low. A ``mux2_1`` with A0 low
gives S AND A1, an ``a21oi_1`` with B1 low and an ``o21ai_1`` with A2 low each
give a NAND2, and a ``nor2_1`` with one input low, or an ``a21oi_1`` with A1
and A2 low, is an inverter. The script finds every circuit of up to three of
the group's gates from their Liberty functions in this way. Of the five groups
nearest the four flag registers, by the mean distance from the group's centre,
it takes the one that holds the whole change with the least new wire, because
the write data come from the ring bridge, away from the flags. On the 2.0.1
layout the nearest group (37) holds it with 3,621 um of new wire against
1,950 um in group 29, 0.9 um farther on average. Only when no group can hold
all four flags does each flag take the group nearest its own register. Every change is then simulated again with the
spare cells' own functions. Group numbers change from stage to stage, so
``make spare-change``, which runs the script on the newest top database, names
a group by its number and its lower-left corner and lists the loads that each
of its tie nets keeps.

The figures below come from the final top of the release 2.0.1 record build,
whose whole report is ``runs/spare_change.rst``.

.. list-table:: Change for each flag
   :header-rows: 1

   * - Flag (bit)
     - Gate and input
     - Input now
     - Input after the change
     - Spare cells of group 29
   * - ``late_trigger`` (16)
     - ``u_sequencer/_407_`` (``sg13g2_nand2b_1``), A_N
     - ``late_clear``
     - ``late_clear`` AND ``cmd_wdata[16]``
     - ``mux2_1_0`` (A0 low)
   * - ``xbar_refused`` (17)
     - ``u_regs/_1157_`` (``sg13g2_a21oi_1``), B1
     - ``late_clear``
     - ``late_clear`` AND ``cmd_wdata[17]``
     - ``and2_1_0``
   * - ``out0_saturated`` (18)
     - ``u_regs/_1087_`` (``sg13g2_o21ai_1``), A1
     - ``u_regs/_0208_``
     - NOT (``u_regs/_0209_`` AND ``cmd_wdata[18]``)
     - ``o21ai_1_0`` (A2 low)
   * - ``out1_saturated`` (19)
     - ``u_regs/_1093_`` (``sg13g2_o21ai_1``), A2
     - ``late_clear``
     - ``late_clear`` AND ``cmd_wdata[19]``
     - ``nand2_1_0``, then ``a21oi_1_0`` as an inverter (A1 and A2 low)

All four flags take their cells from group 29, whose lower-left corner is at
(529.0, 1440.2) um and whose centre lies 176 um from the flag registers on
average. The change uses five spare cells of the group and cuts four pins from
their nets. Nine spare inputs and two antenna diodes leave their tie nets, and
every tie net of the group keeps at least three loads.

The data bits come from the bridge's registers near (465, 1330) um, so the
longest new connections run from the group to them. A spare cell joins a net
at its nearest pin once the cut pins have left it, and a later cell on
``late_clear`` joins at the spare pin of an earlier one.

.. list-table:: New connections in um
   :header-rows: 1

   * - Flag
     - To the strobe or its complement
     - To ``cmd_wdata[k]``
     - To the cut input
     - Inside the group
   * - ``late_trigger``
     - 151.9
     - 188.8
     - 144.8
     -
   * - ``xbar_refused``
     - 5.7
     - 191.3
     - 186.4
     -
   * - ``out0_saturated``
     - 83.1
     - 183.7
     - 123.7
     -
   * - ``out1_saturated``
     - 9.2
     - 206.5
     - 167.1
     - 5.2

The longest new connection is 206.5 um, from the NAND2 of ``out1_saturated``
to ``cmd_wdata[19]``. Each data bit register has three loads, so no new load
takes a net past the fanout limit of eight. The group's two spare antenna
diodes (``sg13g2_antennanp``) can join the two longest new connections,
``cmd_wdata[19]`` and ``cmd_wdata[17]``, 17.0 and 13.2 um from the spare
cells' pins. A net that still fails the antenna check must be
repaired by routing, because the group has no further diode.

Should a later change need a flop at a flag, it would join the nearest leaf of
the free-running ``clk`` tree with room under the fanout limit of eight, and
enter scan chain 4 just before the flop beside it on that leaf. For
``late_trigger``, ``xbar_refused`` and ``out1_saturated`` that is their own
leaf (``clknet_leaf_14`` of the ``hub1`` tap, three loads), and for
``out0_saturated`` ``clknet_leaf_11`` (three loads), beside
``u_ring_bridge/state[2]`` 16.8 um away. The flags stand at positions 878
(``late_trigger``), 876 (``xbar_refused``), 877 (``out1_saturated``) and
1,213 (``u_ring_bridge/state[2]``, beside ``out0_saturated``) of chain 4,
counted from ``scan_in[4]``.

The change also changes the interface. ``STATUS`` becomes write-one-to-clear
for bits 16 to 19, the note that tells a host to read again after the clearing
write goes, and the testbench's ``STATUS`` cases follow. The new paths from
``cmd_wdata[k]`` through one or two spare gates to the flags have not been
timed. Each is a single-cycle path with 310 to 380 um of new wire.


A spare-cell map of each level (group, place, cells) is written from the
final database by ``scripts/spare_map.py`` into ``views/fts_tile_spares.txt``
and ``views/fts_top_spares.txt``, and the sign-off compares it with the one
just built. The floorplan check measures coverage and area on the placed
design in CI and on the final databases in the own checks.

Release 1.2 ECO
===============

Release 1.2 adds the two saturation flags of ``STATUS`` to the signed-off top of
release 1.1.1. The change is made as an ECO on the routed top, so that the
released RTL, scripts and sign-off configurations stay as they are and ``make``
still rebuilds release 1.1.1's databases. The tile does not change and no port
changes. The scripts in ``eco/`` were generalized after the release (see Later
ECOs below), and this section describes them as release 1.2 ran them.

The change
----------

The reduction flags each output whose I or Q DAC register loads a clamped value
at the next edge (``out_clamped``), and the register file keeps two sticky flags,
``out0_saturated`` and ``out1_saturated``, with the compute reset
``rst_sync_n``. A ``STATUS`` write clears them with the other two sticky flags,
but a clamp in the same cycle wins. The read multiplexer shows them in bits 18
and 19. Every change to the RTL, the model, the testbench and its cases is one
patch in ``eco/``, which ``make`` applies to a copy of the project under
``build/eco/src``.

Four registers change: the two new flags and the read data registers
``cmd_rdata[18]`` and ``cmd_rdata[19]``, whose next-state functions now include
the flags. The patched RTL is synthesized with the top's own flow settings, and
the fan-in cones of these four registers in that netlist run back to registers
only. They hold 117 gates and 19 buffers between modules, which the ECO leaves
out, so the estimate is 119 new cells with the two flops. The sign-off goal on
cells added is twice that (238).

Building the cones in the routed top
------------------------------------

The ECO starts from the final database of the top's sign-off ECO and keeps every
cell of it in place (``eco/insert.tcl``).

1. The data pins of ``cmd_rdata[18]`` and ``cmd_rdata[19]`` are cut from their
   old nets, and every gate left without a load is removed, back to the
   registers that feed it. In the first build these are eight gates of the old
   read multiplexer.
2. The cones are built from new cells. A cone input that comes from a register
   connects to that register's net. Where the swept gates read the register
   through buffers, the new gate reads the same buffered branch, which keeps
   the new wires where the old ones ran.
3. Each new cell starts at the mean of the pins it connects to, with a tapped
   net counted at the swept gates' places. A few rounds pull each cone
   together, and the legalizer then puts the new cells into the nearest free
   sites while every other cell is locked.
4. The two flags are scan flops with reset (``sg13g2_sdfrbpq_1``). Each joins
   the nearest leaf of the free-running ``clk`` tree that has at most six loads,
   so that a leaf keeps within the fanout limit of eight. Each takes its reset
   from the nearest register on the buffer tree that resets ``xbar_refused``,
   and enters the scan chain just before the flop beside it on the same leaf.
   The shift path from the new flop to that flop therefore has no skew. The
   path into the new flop comes from the chain's previous flop, which can sit
   on another leaf, so its hold is timed like any other shift path. The scan
   enable comes from the nearest branch of the ``scan_en`` tree with room.
5. A net that would go over the fanout limit of eight gets a buffer, which
   takes the new loads and, where the net was full, the old loads farthest from
   the driver. Reset and scan enable nets are only chosen with room.

Only the nets whose pins changed are routed again (``eco/route.tcl``), in the
same session as the edits (``eco/eco.tcl``), because the incremental global
router routes only the nets that change after it starts. Over a memory, Metal5
between the macro grid's straps has too few clean tracks for a new net to
cross, so the global router keeps the ECO's nets off Metal5 over the
memories. The detailed router then routes them with every other wire in place.
Antenna repair and fill follow with every other cell locked, and the GDS is
written as for the released top, with each kit cell held once.

What the sign-off holds
-----------------------

The ECO has its own sign-off configuration, ``fts_top_eco``, with the top's
limits. Its ``[frozen]`` table compares the final database with the start and
keeps ports, pins, pin order, outline, placement and clock tree. The new flops
are named there, because each adds a sink to a clock leaf, and so is each swept
gate, because it is a start cell that is removed. Equivalence and the RTL
comparison prove the ECO's netlist against the patched synthesis and RTL. Power
has the released top's goal, and cells added the goal above, while nets
rerouted and cells resized are recorded.

The block has no spare cells. The ECO therefore places new cells and changes
every layer from the base up, and a change like this after masks would need
new base layers. Release 2.0 adds spare cells to both levels
(Spare cells).

Later ECOs
----------

After release 1.2 the scripts in ``eco/`` were made general, so that a later
functional change to the routed top can use them as they are. They find every
object by query:

- ``eco/changed.py`` lists the changed registers. It cuts the routed top's own
  synthesis netlist and the new one at every flop, clock gate, memory and tile,
  names each cut point by its instance and pin, and has Yosys prove each input
  pin's function of the cut points and ports equal or not. A register is listed
  when it is new or when one of its pins differs. Every other register loads
  the same value from the same state, so rebuilding the listed pins gives the
  new netlist register by register.
- ``eco/cones.tcl`` takes the cones of the listed pins from the new synthesis.
  It stops on an empty list, on a removed register and on a changed port,
  clock or reset, which the ECO does not rebuild.
- ``eco/eco.tcl``, ``eco/insert.tcl`` and ``eco/route.tcl`` build the cones in
  one session as above. A new flop joins the nearest leaf of its clock's tree
  that has room for every new flop, takes its reset from the nearest net with
  room on the trees that reset the registers sharing its reset in the new
  synthesis, enters the chain before a flop of its leaf and takes its scan
  enable from that flop's tree. The fanout buffers, the Metal5 blockage over the
  memories, the antenna rounds and the stop on a net without a wire are kept.

A later change synthesizes its RTL with the top's flow settings and runs the
three steps in the order that the head of ``eco/eco.tcl`` gives, with make
targets, a patch and a sign-off configuration of its own, as release 1.2 had.
On release 1.2's inputs the scripts list exactly the four registers above and
build the same cells, places and connections as the release.
