"""Cycle model of Graffias-FTS at the DAC pins."""

import math

N_TILES = 4
LINE_REGS = 7
DELAY_MAX = 1021
FILL_DONE = 1024
LOAD_CYCLES = 12
APPLY_WAIT = 64
TILE_WORD = 6
WORD_CYCLES = 6
ID_VALUE = 0x4654_5300

# register map
ADDR_ID = 0x0000
ADDR_START = 0x0001
ADDR_STATUS = 0x0002
ADDR_XBAR = 0x0003
ADDR_OUT0 = 0x0004
ADDR_OUT1 = 0x0005
ADDR_SOURCE = 0x0006
ADDR_COEF = 0x1000

# request results
RES_OK = 0x10
RES_BUSY = 0x11
RES_BAD_ADDRESS = 0x12
RES_REFUSED = 0x13

# sequencer and BIST states
IDLE, LOAD, READY, WAIT = 0, 1, 2, 3
BIST_OFF, BIST_QUIET, BIST_ON, BIST_EXIT = 0, 1, 2, 3


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


SINE = [round_half_away(511 * math.sin(2 * math.pi * (k + 0.5) / 1024)) for k in range(1024)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return (value + half - 1) >> shift


def bin_fields(word):
    return (word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 0x3FF)


def coef_address(tile, step, word):
    return ADDR_COEF | (tile << 8) | (step << 3) | word


def xbar_legal(value):
    selects = [(value >> (4 * k)) & 7 for k in range(N_TILES)]
    if any(sel > 4 for sel in selects):
        return False
    for start in range(N_TILES):
        tile = start
        for _ in range(N_TILES):
            sel = selects[tile]
            if sel == 0:
                break
            tile = sel - 1
            if tile == start:
                return False
    return True


class Sample:
    __slots__ = ("phase", "valid", "marker")

    def __init__(self, phase=0, valid=0, marker=0):
        self.phase = phase
        self.valid = valid
        self.marker = marker


ZERO_SAMPLE = Sample()


class Bin:
    def __init__(self):
        self.acc = 0
        self.active = (0, 0, 0)
        self.shadow = (0, 0, 0)
        self.ph = 0
        self.gp = 0
        self.vp = 0
        self.sn = 0
        self.cs = 0
        self.gl = 0
        self.vl = 0
        self.ci = 0
        self.cq = 0
        self.sum_i = 0
        self.sum_q = 0


class Tile:
    def __init__(self, n_bins):
        self.n_bins = n_bins
        self.feed = ZERO_SAMPLE
        self.chain_in_i = 0
        self.chain_in_q = 0
        self.bins = [Bin() for _ in range(n_bins)]
        # line b sits between bin b and bin b-1
        self.lines = [[ZERO_SAMPLE] * LINE_REGS for _ in range(n_bins)]
        self.spacing = [0] * n_bins
        self.d_shadow = 0

    def chain_out(self):
        last = self.bins[-1]
        return last.sum_i, last.sum_q

    def clock(self, feed_next, chain_next):
        n = self.n_bins
        samples = [None] * n
        samples[n - 1] = self.feed
        for b in range(n - 1, 0, -1):
            x = samples[b]
            spacing = self.d_shadow if x.marker else self.spacing[b]
            samples[b - 1] = x if spacing == 0 else self.lines[b][spacing - 1]

        for b in range(n - 1, 0, -1):
            x = samples[b]
            self.lines[b] = [x] + self.lines[b][:-1]
            if x.marker:
                self.spacing[b] = self.d_shadow

        prev_i, prev_q = self.chain_in_i, self.chain_in_q
        for b in range(n):
            cell = self.bins[b]
            x = samples[b]
            settings = cell.shadow if x.marker else cell.active
            step, offset, gain = settings
            old_sum_i, old_sum_q = cell.sum_i, cell.sum_q

            cell.sum_i = saturate(prev_i + cell.ci, 24)
            cell.sum_q = saturate(prev_q + cell.cq, 24)
            cell.ci = cell.cs * cell.gl if cell.vl else 0
            cell.cq = cell.sn * cell.gl if cell.vl else 0
            index = cell.ph >> 6
            cell.sn = SINE[index]
            cell.cs = SINE[(index + 256) & 1023]
            cell.gl = cell.gp
            cell.vl = cell.vp
            cell.ph = ((x.phase << 8) + cell.acc + (offset << 8)) & 0xFFFF
            cell.gp = gain
            cell.vp = x.valid
            cell.acc = (cell.acc + step) & 0xFFFF
            if x.marker:
                cell.active = cell.shadow

            prev_i, prev_q = old_sum_i, old_sum_q

        self.feed = feed_next
        self.chain_in_i, self.chain_in_q = chain_next


class DelayControl:
    def __init__(self):
        self.sample = 0
        self.hold = 0
        self.words = [None] * 512
        self.fill = 0
        self.c_act = 0
        self.c_shadow = 0
        self.pend = 0
        self.slots = {}
        self.unpack = ZERO_SAMPLE
        self.top_feed = ZERO_SAMPLE


class Model:
    """Compute domain of fts_top, one call of clock() per cycle.

    Cycle 0 is the first cycle with the free-running counter at zero after the
    compute reset, so even cycles are read cycles.  The inputs of a cycle are the
    values held by the pin registers in that cycle.  The saturation flags of a
    cycle include the clamped samples on the DAC pins in that cycle.
    """

    def __init__(self, n_bins, image=None):
        self.n_bins = n_bins
        self.cycle = 0
        self.image = [list(image[k]) if image else [0] * 256 for k in range(N_TILES)]
        self.tiles = [Tile(n_bins) for _ in range(N_TILES)]
        self.delay = [DelayControl() for _ in range(N_TILES)]

        self.xbar = 0
        self.out_mask = [0, 0]
        self.out_shift = [0, 0]
        self.source = 0
        self.first = 0
        self.last = 0

        self.seq_state = IDLE
        self.step = 0
        self.wait_left = 0
        self.load_left = 0
        self.load_started = False
        self.start_written = False
        self.late = 0
        self.refused = 0
        self.saturated = [0, 0]
        self.flags_cleared = False

        self.bist_state = BIST_OFF
        self.chirp_prev = 0

        self.stage1 = [(0, 0), (0, 0)]
        self.stage2 = [(0, 0), (0, 0)]
        self.dac = [(0, 0), (0, 0)]

        self.pending = []
        self.results = []
        self.applied = []
        self.words_due = {}

    # register access

    def status(self):
        muted = 0
        for k in range(N_TILES):
            if self.delay[k].fill < FILL_DONE:
                muted |= 1 << k
        value = self.seq_state | (self.step << 8) | (self.late << 16) | (self.refused << 17)
        value |= (self.saturated[0] << 18) | (self.saturated[1] << 19)
        value |= muted << 20
        value |= (1 if self.bist_state != BIST_OFF else 0) << 24
        return value

    def _start_load(self):
        self.seq_state = LOAD
        self.load_left = LOAD_CYCLES
        self.load_started = True

    def access(self, write, address, data):
        """One ring request as the register file performs it in this cycle."""
        if address >= ADDR_COEF and address < ADDR_COEF + 0x400:
            if self.bist_state != BIST_OFF:
                return RES_BUSY, 0
            tile = (address >> 8) & 3
            word = address & 0xFF
            if not write:
                return RES_OK, self.image[tile][word]
            self.image[tile][word] = data & ((1 << 64) - 1)
            if (word >> 3) == self.step and self.seq_state in (LOAD, READY):
                self._start_load()
            return RES_OK, 0

        if address == ADDR_ID:
            if write:
                return RES_BAD_ADDRESS, 0
            return RES_OK, ID_VALUE + self.n_bins
        if address == ADDR_START:
            if not write:
                return RES_OK, self.first | (self.last << 8)
            if self.bist_state != BIST_OFF:
                return RES_BUSY, 0
            self.first = data & 0x1F
            self.last = (data >> 8) & 0x1F
            self.step = self.first
            self._start_load()
            self.start_written = True
            return RES_OK, 0
        if address == ADDR_STATUS:
            if not write:
                return RES_OK, self.status()
            self.late = 0
            self.refused = 0
            self.flags_cleared = True
            return RES_OK, 0
        if address == ADDR_XBAR:
            if not write:
                return RES_OK, self.xbar
            value = data & 0x7777
            if not xbar_legal(value):
                self.refused = 1
                return RES_REFUSED, 0
            self.xbar = value
            return RES_OK, 0
        if address in (ADDR_OUT0, ADDR_OUT1):
            out = address - ADDR_OUT0
            if not write:
                return RES_OK, self.out_mask[out] | (self.out_shift[out] << 8)
            self.out_mask[out] = data & 0xF
            self.out_shift[out] = (data >> 8) & 0xF
            return RES_OK, 0
        if address == ADDR_SOURCE:
            if not write:
                return RES_OK, self.source
            self.source = data & 0xF
            return RES_OK, 0
        return RES_BAD_ADDRESS, 0

    def request(self, cycle, write, address, data, tag=None):
        """Queue a ring request whose compute-side access is due at a cycle."""
        self.pending.append((cycle, write, address, data, tag))

    def _service(self):
        if not self.pending:
            return
        cycle, write, address, data, tag = self.pending[0]
        if cycle > self.cycle:
            return
        coefficient = ADDR_COEF <= address < ADDR_COEF + 0x400
        if coefficient and self.seq_state == LOAD and self.bist_state == BIST_OFF:
            return
        self.pending.pop(0)
        result, rdata = self.access(write, address, data)
        self.results.append((tag, self.cycle, result, rdata))

    # one clock

    def clock(self, ph0, ph1, chirp, bist_en=0):
        n = self.cycle
        outputs = self.dac

        # A prefetch word reaches its shadow six cycles after the sequencer asks
        # for it, so the shadows change one by one, possibly under a marker.
        for k, word, value in self.words_due.pop(n, []):
            self._load_word(k, word, value)
        timer = LOAD_CYCLES - self.load_left
        if self.seq_state == LOAD and self.bist_state == BIST_OFF and timer <= TILE_WORD:
            address = (self.step << 3) | timer
            self.words_due[n + WORD_CYCLES] = [(k, timer, self.image[k][address]) for k in range(N_TILES)]

        for k in range(N_TILES):
            ctrl = self.delay[k]
            ctrl.hold = ctrl.sample
            ctrl.sample = ph1 if (self.source >> k) & 1 else ph0

        trigger = chirp and not self.chirp_prev
        accepted = False
        late = False
        if self.bist_state == BIST_OFF and trigger:
            if self.seq_state == READY:
                accepted = True
            elif self.seq_state in (LOAD, WAIT):
                late = True

        # A request in this cycle is one that the register file starts in it.
        # Its writes act from the next edge, and a read returns the registers
        # of this cycle.
        old_source = self.source
        xbar = self.xbar
        out_mask = list(self.out_mask)
        out_shift = list(self.out_shift)
        held_step = self.step
        self.load_started = False
        self.start_written = False
        self._service()
        if late:
            self.late = 1

        # Port A writes a word of two samples on odd cycles, and both ports read
        # on even cycles, so a read sees every write issued before it.
        bist_quiet = self.bist_state != BIST_OFF
        for k in range(N_TILES):
            ctrl = self.delay[k]
            if n % 2 == 1:
                if not bist_quiet:
                    ctrl.words[(n >> 1) & 511] = (ctrl.sample << 8) | ctrl.hold
            elif bist_quiet:
                ctrl.slots[n + 4] = ZERO_SAMPLE
                ctrl.slots[n + 5] = ZERO_SAMPLE
            else:
                c = min(ctrl.c_act, DELAY_MAX)
                s = (n - 2 - c) & 1023
                valid = 1 if ctrl.fill == FILL_DONE else 0
                word_b = ctrl.words[s >> 1]
                word_a = ctrl.words[((s >> 1) + 1) & 511]
                if valid:
                    assert word_a is not None and word_b is not None
                else:
                    word_a = word_a or 0
                    word_b = word_b or 0
                if s & 1:
                    first, second = word_b >> 8, word_a & 0xFF
                else:
                    first, second = word_b & 0xFF, word_b >> 8
                ctrl.slots[n + 4] = Sample(first, valid, ctrl.pend)
                ctrl.slots[n + 5] = Sample(second, valid, 0)
                ctrl.pend = 0

        # tiles, crossbar and feed
        chain_outs = [tile.chain_out() for tile in self.tiles]
        for k in range(N_TILES):
            ctrl = self.delay[k]
            sel = (xbar >> (4 * k)) & 7
            chain_next = chain_outs[sel - 1] if sel else (0, 0)
            self.tiles[k].clock(ctrl.top_feed, chain_next)
            ctrl.top_feed = ctrl.unpack
            ctrl.unpack = ctrl.slots.pop(n + 1, ZERO_SAMPLE)

        # reduction
        stage1 = []
        for out in range(2):
            total_i = 0
            total_q = 0
            for k in range(N_TILES):
                if (out_mask[out] >> k) & 1:
                    total_i += chain_outs[k][0]
                    total_q += chain_outs[k][1]
            stage1.append((total_i, total_q))
        dac = []
        for out in range(2):
            if self.bist_state != BIST_OFF:
                dac.append((0, 0))
            else:
                dac.append((saturate(self.stage2[out][0], 16), saturate(self.stage2[out][1], 16)))

        # A STATUS write in this cycle clears the flags at the next edge, where
        # a clamped sample loaded at that same edge sets its flag again.
        for out in range(2):
            clamped = self.bist_state == BIST_OFF and dac[out] != self.stage2[out]
            kept = self.saturated[out] and not self.flags_cleared
            self.saturated[out] = 1 if kept or clamped else 0
        self.flags_cleared = False
        self.stage2 = [(round_shift(self.stage1[out][0], out_shift[out]),
                        round_shift(self.stage1[out][1], out_shift[out])) for out in range(2)]
        self.stage1 = stage1
        self.dac = dac

        # fill counters
        for k in range(N_TILES):
            ctrl = self.delay[k]
            changed = ((old_source ^ self.source) >> k) & 1
            if self.bist_state != BIST_OFF or changed:
                ctrl.fill = 0
            else:
                ctrl.fill = min(ctrl.fill + 1, FILL_DONE)

        # sequencer
        # A START in the cycle of an accepted trigger lets the trigger apply and
        # still loads its first step, while a rewrite of the step in the shadows
        # loses to the trigger.
        if accepted:
            self.applied.append((n, held_step))
            for ctrl in self.delay:
                ctrl.c_act = ctrl.c_shadow
                ctrl.pend = 1
            if not self.start_written:
                self.seq_state = WAIT
                self.wait_left = APPLY_WAIT
        elif self.load_started:
            pass
        elif self.seq_state == WAIT:
            self.wait_left -= 1
            if self.wait_left == 0:
                self.step = self.first if self.step == self.last else (self.step + 1) & 0x1F
                self._start_load()
        elif self.seq_state == LOAD:
            self.load_left -= 1
            if self.load_left == 0:
                self._finish_load()

        # BIST
        if self.bist_state == BIST_OFF:
            self.bist_state = BIST_QUIET if bist_en else BIST_OFF
        elif self.bist_state == BIST_QUIET:
            self.bist_state = BIST_ON
        elif self.bist_state == BIST_ON:
            self.bist_state = BIST_ON if bist_en else BIST_EXIT
        else:
            self.bist_state = BIST_OFF
        if self.bist_state != BIST_OFF:
            self.seq_state = IDLE

        self.chirp_prev = chirp
        self.cycle += 1
        return outputs

    def _finish_load(self):
        self.seq_state = READY

    def _load_word(self, k, word, value):
        tile = self.tiles[k]
        if word < self.n_bins:
            tile.bins[word].shadow = bin_fields(value)
        elif word == TILE_WORD:
            tile.d_shadow = (value >> 10) & 7
            self.delay[k].c_shadow = value & 0x3FF

