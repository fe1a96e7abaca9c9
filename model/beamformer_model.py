#!/usr/bin/env python3
# ------------------------------------------------------------------
# beamformer_model.py    bit-exact port-level model of the beamformer
# ------------------------------------------------------------------
"""Bit-exact model of the receive beamformer at its ports.

The core side is modelled cycle by cycle. Call ``Beamformer.step`` once for
every ``clk`` cycle with that cycle's inputs. It returns the beam stream
outputs that the block shows in the same cycle, which depend only on earlier
cycles. A beam sample that the specification places in cycle s(k) + 20 + b
is returned by the call for that cycle.

The AHB side is modelled by transaction, because the number of ``hclk`` wait
states and the ``clk`` cycle in which the core acts on a request are not
fixed. Call ``Beamformer.access`` in the cycle in which the core acts on a
request, before that cycle's ``step``. It returns OKAY with read data, ERROR,
or WAIT when the core would hold the request (a table access during a start
phase), in which case the caller repeats it in a later cycle.

Cycle numbers are the caller's own count of ``step`` calls, starting at 0.
The model uses Python integers throughout and no floating point.

Where the specification leaves a choice, the model reads it as follows:

- a beam whose gate is empty still steers while k < close(b),
- ID carries E as a binary number,
- a core that is out of reset serves every request. The bus side answers
  ERROR for a while after a core reset (up to 12 ``hclk`` cycles), which the
  caller must keep apart.

The module can be imported, or run from the command line to evaluate one
firing that a JSON file describes (``python3 beamformer_model.py --help``).
"""

import argparse
import json
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Constants of the specification
# ------------------------------------------------------------------

FRAME_CYCLES = 6
START_FRAMES = 12
FIRE_SETUP_CYCLES = 4
DRAIN_FRAMES = 4
OUTPUT_DELAY = 20
HISTORY_SAMPLES = 256
RESET_RELEASE_CYCLES = 2

ELEMENTS = 32
ROWS = 4
COLUMNS = 8
BEAMS = 6
BEAM_ROWS = ROWS * BEAMS
SEGMENTS = 4
SAMPLE_BITS = 12
DELAY_MAX = 2047
TERM_SHIFT = 12

BASE_BITS = 24
SLOPE_BITS = 20
CURV_BITS = 16
DBASE_BITS = 17
DSLOPE_BITS = 15
DCURV_BITS = 13
LENGTH_BITS = 12
GATE_BITS = 16
WEIGHT_BITS = 3
BEAM_SUM_BITS = 19

# Register map
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_IRQ_ENABLE = 0x008
ADDR_BANK_VALID = 0x00C
ADDR_TABLE = 0x800
ID_BASE = 0x42460100

# STATUS fields
STATUS_OVERFLOW = 0x03F
STATUS_STROBE_ERROR = 1 << 8
STATUS_FIRE_REJECTED = 1 << 9
STATUS_BANK_CONFLICT = 1 << 10
STATUS_STICKY = STATUS_OVERFLOW | STATUS_STROBE_ERROR | STATUS_FIRE_REJECTED | STATUS_BANK_CONFLICT
STATUS_FIRING = 1 << 16
STATUS_ACTIVE_BANK = 1 << 17
CONFLICT_SHIFT = 24
CONFLICT_MAX = 255
IRQ_ENABLE_MASK = 0x7FF
BANK_VALID_MASK = 0x3

# Table layout, in 64-bit words of one bank
TABLE_WORDS = 128
WORD_SEGMENT = 24
WORD_GATE = 120
WORD_WEIGHT = 126

OKAY = "OKAY"
ERROR = "ERROR"
WAIT = "WAIT"


class UndefinedTableWord(Exception):
    """A firing used a table half word that holds no defined value."""


# ------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------

def signed(value, bits):
    """Return ``value`` read as a two's complement number of ``bits`` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap(value, bits):
    """Return ``value`` reduced to ``bits`` bits, as an unsigned number."""
    return value & ((1 << bits) - 1)


def field_of(word, low, bits):
    """Return the unsigned field of ``bits`` bits at ``low`` in ``word``."""
    return (word >> low) & ((1 << bits) - 1)


def element_sample(word, element):
    """Return the signed 12-bit sample of ``element`` in a 384-bit sample word."""
    return signed(word >> (SAMPLE_BITS * element), SAMPLE_BITS)


def delay_raw(base, slope, curv, column):
    """Return D_raw in eighth samples for one column (specification 5.1).

    The terms are the stored unsigned values of their widths. The sum is
    formed exactly and floored, also for negative sums.
    """
    total = (signed(base, BASE_BITS)
             + signed(slope, SLOPE_BITS) * column
             + signed(curv, CURV_BITS) * column * column)
    return total >> TERM_SHIFT


def split_delay(raw):
    """Return (D_int, f, out_of_range) for a raw delay (specification 5.1)."""
    clamped = min(max(raw, 0), DELAY_MAX)
    return clamped >> 3, clamped & 7, not 0 <= raw <= DELAY_MAX


def interpolate(x0, x1, fraction):
    """Return x0 + floor(((x1 - x0) * f + 4) / 8), rounded half up (specification 7.1)."""
    return x0 + (((x1 - x0) * fraction + 4) >> 3)


def weigh(sample, code):
    """Return the weighted sample in quarter LSB, min(code, 4) times the sample."""
    return sample * min(code, 4)


def window_holds(position, lo, hi, depth):
    """Return True when a window at ``position`` holds (specification 4.2).

    ``lo`` and ``hi`` are the smallest and largest integer delays of the
    steering beams, or None when no beam steers.
    """
    if lo is None:
        return False
    return position < HISTORY_SAMPLES - 1 and lo + hi >= 2 * position + depth


def _period(length):
    return length if length else 1 << LENGTH_BITS


def segment_starts(lengths, row):
    """Return the first frames B(0) to B(3) of the four segments (specification 5.3).

    ``lengths`` are the stored 12-bit L(0) to L(2), where 0 stands for 4096.
    """
    starts = [0, 4 * _period(lengths[0]) + row]
    for n in (1, 2):
        starts.append(starts[-1] + 4 * _period(lengths[n]))
    return starts


# ------------------------------------------------------------------
# Table words
# ------------------------------------------------------------------

def pack_start(base, slope, curv):
    """Return the 64-bit start record for signed term values."""
    return (wrap(base, BASE_BITS)
            | wrap(slope, SLOPE_BITS) << 24
            | wrap(curv, CURV_BITS) << 44)


def pack_segment(dbase, dslope, dcurv, length):
    """Return the 64-bit segment word for signed increments and a 12-bit length."""
    return (wrap(dbase, DBASE_BITS)
            | wrap(dslope, DSLOPE_BITS) << 17
            | wrap(dcurv, DCURV_BITS) << 32
            | wrap(length, LENGTH_BITS) << 45)


def pack_gate(open_frame, close_frame):
    """Return the 64-bit gate word of one beam."""
    return wrap(open_frame, GATE_BITS) | wrap(close_frame, GATE_BITS) << 16


def pack_weights(codes):
    """Return the two 64-bit weight words (126 and 127) for 32 codes."""
    words = [0, 0]
    for element, code in enumerate(codes):
        words[element // 16] |= wrap(code, WEIGHT_BITS) << (WEIGHT_BITS * (element % 16))
    return words


def table_address(bank, word, half):
    """Return the AHB byte address of one half of a table word."""
    return ADDR_TABLE | bank << 10 | word << 3 | half << 2


@dataclass
class FiringTable:
    """The contents of one bank, decoded as a firing uses them."""

    starts: list
    segments: list
    gates: list
    weights: list

    @classmethod
    def decode(cls, word):
        """Decode a bank through ``word(n)``, which returns a 64-bit word or raises."""
        starts = []
        for q in range(BEAM_ROWS):
            value = word(q)
            starts.append((field_of(value, 0, BASE_BITS),
                           field_of(value, 24, SLOPE_BITS),
                           field_of(value, 44, CURV_BITS)))
        segments = [[_LazySegment(word, WORD_SEGMENT + 4 * q + n) for n in range(SEGMENTS)]
                    for q in range(BEAM_ROWS)]
        gates = []
        for b in range(BEAMS):
            value = word(WORD_GATE + b)
            gates.append((field_of(value, 0, GATE_BITS), field_of(value, 16, GATE_BITS)))
        codes = []
        for element in range(ELEMENTS):
            value = word(WORD_WEIGHT + element // 16)
            codes.append(field_of(value, WEIGHT_BITS * (element % 16), WEIGHT_BITS))
        return cls(starts, segments, gates, codes)


class _LazySegment:
    """A segment word that is decoded only when the firing needs it."""

    def __init__(self, word, number):
        self._word = word
        self._number = number
        self._fields = None

    def fields(self):
        """Return (dbase, dslope, dcurv, length) as stored unsigned values."""
        if self._fields is None:
            value = self._word(self._number)
            self._fields = (field_of(value, 0, DBASE_BITS),
                            field_of(value, 17, DSLOPE_BITS),
                            field_of(value, 32, DCURV_BITS),
                            field_of(value, 45, LENGTH_BITS))
        return self._fields


# ------------------------------------------------------------------
# One firing
# ------------------------------------------------------------------

@dataclass
class BeamSample:
    """One sample on the beam stream."""

    frame: int
    beam: int
    cycle: int
    data: int
    last: bool


@dataclass
class FrameResult:
    """What one frame of a firing produces."""

    frame: int
    samples: list = field(default_factory=list)
    overflow: int = 0
    positions: list = field(default_factory=list)


class Firing:
    """The datapath of one firing, evaluated frame by frame.

    ``table`` is the decoded bank. Samples enter through ``add_sample`` in
    firing frame order, starting with frame -12, and ``evaluate`` returns the
    result of frame k once its own sample is in.
    """

    def __init__(self, table, depth):
        self.table = table
        self.depth = depth
        self.history = []
        self.positions = [0] * ELEMENTS
        self.terms = [list(start) for start in table.starts]
        self.last_frame = 0
        for open_frame, close_frame in table.gates:
            if close_frame > open_frame:
                self.last_frame = max(self.last_frame, close_frame)

    def add_sample(self, word):
        """Append the 384-bit sample word of the next firing frame."""
        self.history.append([element_sample(word, e) for e in range(ELEMENTS)])

    def sample(self, element, frame):
        """Return x_e(n) for firing frame ``frame``."""
        return self.history[frame + START_FRAMES][element]

    def _segment(self, q, frame):
        # Lengths are read only as segments begin, so unused words may stay undefined.
        segments = self.table.segments[q]
        number = 0
        following = 4 * _period(segments[0].fields()[3]) + q // BEAMS
        while number < SEGMENTS - 1 and frame >= following:
            number += 1
            if number < SEGMENTS - 1:
                following += 4 * _period(segments[number].fields()[3])
        return segments[number]

    def evaluate(self, frame, strobe_cycle):
        """Evaluate frame ``frame`` (k >= 0) and advance the terms.

        ``strobe_cycle`` is s(k), which places the beam samples on the stream.
        """
        depth = self.depth
        delays = []
        for q in range(BEAM_ROWS):
            base, slope, curv = self.terms[q]
            delays.append([split_delay(delay_raw(base, slope, curv, j)) for j in range(COLUMNS)])

        # steering
        steering = [b for b in range(BEAMS) if frame < self.table.gates[b][1]]
        for e in range(ELEMENTS):
            row, column = divmod(e, COLUMNS)
            lo = hi = None
            if steering:
                values = [delays[BEAMS * row + b][column][0] for b in steering]
                lo, hi = min(values), max(values)
            if window_holds(self.positions[e], lo, hi, depth):
                self.positions[e] += 1

        # reads and sums
        result = FrameResult(frame, positions=list(self.positions))
        for b in range(BEAMS):
            open_frame, close_frame = self.table.gates[b]
            if not open_frame <= frame < close_frame:
                continue
            total = 0
            overflow = False
            for e in range(ELEMENTS):
                row, column = divmod(e, COLUMNS)
                integer, fraction, out_of_range = delays[BEAMS * row + b][column]
                position = self.positions[e]
                tap = integer - position
                clamped = min(max(tap, 0), depth - 2)
                overflow |= out_of_range or clamped != tap
                age = frame - position - clamped
                y = interpolate(self.sample(e, age), self.sample(e, age - 1), fraction)
                total += weigh(y, self.table.weights[e])
            data = wrap(signed(total, BEAM_SUM_BITS), 32)
            cycle = strobe_cycle + OUTPUT_DELAY + b
            result.samples.append(BeamSample(frame, b, cycle, data, frame == close_frame - 1))
            if overflow:
                result.overflow |= 1 << b

        # term advance
        for q in range(BEAM_ROWS):
            dbase, dslope, dcurv, _ = self._segment(q, frame).fields()
            base, slope, curv = self.terms[q]
            self.terms[q] = [wrap(base + signed(dbase, DBASE_BITS), BASE_BITS),
                             wrap(slope + signed(dslope, DSLOPE_BITS), SLOPE_BITS),
                             wrap(curv + signed(dcurv, DCURV_BITS), CURV_BITS)]
        return result


# ------------------------------------------------------------------
# The block
# ------------------------------------------------------------------

@dataclass
class Inputs:
    """The ``clk``-domain inputs of one cycle."""

    smp_strobe: int = 0
    smp_data: int = 0
    fire_strobe: int = 0
    fire_bank: int = 0
    rst_n: int = 1
    test_mode: int = 0


@dataclass
class Outputs:
    """The beam stream outputs of one cycle."""

    valid: int = 0
    beam: int = 0
    data: int = 0
    last: int = 0


IDLE_OUTPUTS = Outputs()


@dataclass
class AccessResult:
    """The outcome of one AHB request at the core."""

    response: str
    data: int = 0


class Beamformer:
    """The beamformer block, cycle by cycle on ``clk`` and by request on AHB.

    ``depth`` is the window depth E (``WINDOW_DEPTH``). The block starts in
    core reset, with every table half word undefined as after power-up.
    A firing that uses an undefined word raises ``UndefinedTableWord``.

    ``events`` lists (cycle, kind, detail) for every flag, firing start and
    end. Set ``frame_log`` to a list to collect the ``FrameResult`` of every
    evaluated frame, which holds the window positions V_e(k).

    Example::

        block = Beamformer(8)
        block.step(Inputs(rst_n=0))
        ...
        block.access(True, ADDR_BANK_VALID, 1)
        outputs = block.step(Inputs(fire_strobe=1, fire_bank=0))
    """

    def __init__(self, depth=8):
        if depth % 2 or not 6 <= depth <= 12:
            raise ValueError("window depth must be even, 6 to 12")
        self.depth = depth
        self.cycle = 0
        self.rst_history = [0, 0, 0]
        self.test_mode = 0
        self.events = []
        self.frame_log = None
        self._clear_core()

    def _clear_core(self):
        self.sticky = 0
        self.conflict_count = 0
        self.irq_enable = 0
        self.bank_valid = 0
        self.active_bank = 0
        self.active = False
        self.fire_cycle = None
        self.first_strobe = None
        self.end_cycle = None
        self.firing = None
        self.input_word = 0
        self.pending = {}
        self.overflow_due = {}
        self.table = [[[None, None] for _ in range(TABLE_WORDS)] for _ in range(2)]

    @property
    def in_reset(self):
        """True while the core is in reset: ``rst_n`` low and two cycles after.

        With ``test_mode`` high the synchronizer is bypassed, so the core
        follows ``rst_n`` of the current cycle.
        """
        if self.test_mode:
            return not self.rst_history[-1]
        return not all(self.rst_history)

    @property
    def start_phase(self):
        """True from the cycle after s(-12) to the end of frame -1."""
        if not self.active or self.first_strobe is None:
            return False
        return self.cycle <= self.first_strobe + START_FRAMES * FRAME_CYCLES

    def strobe_cycle(self, frame):
        """Return s(k) of the running or last firing."""
        return self.first_strobe + FRAME_CYCLES * (frame + START_FRAMES)

    @property
    def status(self):
        """The STATUS register as a read returns it."""
        value = self.sticky | self.conflict_count << CONFLICT_SHIFT
        if self.active:
            value |= STATUS_FIRING
        if self.active_bank:
            value |= STATUS_ACTIVE_BANK
        return value

    @property
    def irq_condition(self):
        """True while a STATUS flag and its IRQ_ENABLE bit are both set."""
        return bool(self.sticky & self.irq_enable & IRQ_ENABLE_MASK)

    def _event(self, kind, detail=0):
        self.events.append((self.cycle, kind, detail))

    def _set(self, bits, kind):
        self.sticky |= bits
        self._event(kind, bits)

    # ------------------------------------------------------------------
    # AHB requests
    # ------------------------------------------------------------------

    def access(self, write, address, data=0, size=2):
        """Act on one AHB request in the current cycle, before ``step``.

        Returns an ``AccessResult`` with response OKAY, ERROR or WAIT.
        """
        if self.in_reset:
            return AccessResult(ERROR)
        if size != 2 or address & 3:
            return AccessResult(ERROR)
        if address >= ADDR_TABLE:
            return self._table_access(write, address, data)
        if address == ADDR_ID:
            return AccessResult(OKAY, 0 if write else ID_BASE | self.depth)
        if address == ADDR_STATUS:
            if write:
                self.sticky &= ~(data & STATUS_STICKY)
                if data & STATUS_BANK_CONFLICT:
                    self.conflict_count = 0
                return AccessResult(OKAY)
            return AccessResult(OKAY, self.status)
        if address == ADDR_IRQ_ENABLE:
            if write:
                self.irq_enable = data & IRQ_ENABLE_MASK
                return AccessResult(OKAY)
            return AccessResult(OKAY, self.irq_enable)
        if address == ADDR_BANK_VALID:
            if write:
                self.bank_valid = data & BANK_VALID_MASK
                return AccessResult(OKAY)
            return AccessResult(OKAY, self.bank_valid)
        return AccessResult(ERROR)

    def _table_access(self, write, address, data):
        bank = address >> 10 & 1
        word = address >> 3 & (TABLE_WORDS - 1)
        half = address >> 2 & 1
        if self.start_phase:
            return AccessResult(WAIT)
        if write and self.active and bank == self.active_bank:
            self._set(STATUS_BANK_CONFLICT, "bank_conflict")
            self.conflict_count = min(self.conflict_count + 1, CONFLICT_MAX)
            return AccessResult(ERROR)
        if write:
            self.table[bank][word][half] = data & 0xFFFFFFFF
            return AccessResult(OKAY)
        value = self.table[bank][word][half]
        if value is None:
            raise UndefinedTableWord(f"read of bank {bank} word {word} half {half}")
        return AccessResult(OKAY, value)

    def write_table_word(self, bank, word, value):
        """Store a 64-bit table word directly, as two served AHB writes would."""
        self.table[bank][word] = [value & 0xFFFFFFFF, value >> 32 & 0xFFFFFFFF]

    # ------------------------------------------------------------------
    # Clock cycles
    # ------------------------------------------------------------------

    def step(self, inputs):
        """Advance one ``clk`` cycle and return that cycle's ``Outputs``.

        The outputs are those visible in the cycle, before the edge that
        samples ``inputs``.
        """
        outputs = self.pending.pop(self.cycle, IDLE_OUTPUTS)

        self.rst_history = self.rst_history[1:] + [inputs.rst_n]
        self.test_mode = inputs.test_mode
        if not inputs.rst_n:
            if self.active or self.sticky:
                self._event("reset")
            saved = self.events
            self._clear_core()
            self.events = saved
        if self.in_reset:
            self.cycle += 1
            return outputs

        overflow = self.overflow_due.pop(self.cycle, 0)
        if overflow:
            self._set(overflow, "overflow")

        # firing start and rejection
        if inputs.fire_strobe:
            if self.active or not self.bank_valid >> inputs.fire_bank & 1:
                self._set(STATUS_FIRE_REJECTED, "fire_rejected")
            else:
                self._accept(inputs.fire_bank)

        # sample strobes and frames
        if self.active and self.first_strobe is not None and self.cycle > self.first_strobe:
            on_slot = (self.cycle - self.first_strobe) % FRAME_CYCLES == 0
            if bool(inputs.smp_strobe) != on_slot:
                self._set(STATUS_STROBE_ERROR, "strobe_error")
        if inputs.smp_strobe:
            self.input_word = inputs.smp_data
        if self.active and self.first_strobe is None and inputs.smp_strobe \
                and self.cycle >= self.fire_cycle + FIRE_SETUP_CYCLES:
            self.first_strobe = self.cycle
            self._event("first_strobe")
        if self.firing is not None and self.first_strobe is not None:
            offset = self.cycle - self.first_strobe
            if offset % FRAME_CYCLES == 0:
                self._frame(offset // FRAME_CYCLES - START_FRAMES)

        self.cycle += 1
        return outputs

    def _accept(self, bank):
        def word(number):
            low, high = self.table[bank][number]
            # gate words use only their low half
            if high is None and WORD_GATE <= number < WORD_WEIGHT:
                high = 0
            if low is None or high is None:
                raise UndefinedTableWord(f"firing uses bank {bank} word {number}")
            return low | high << 32

        self.active = True
        self.active_bank = bank
        self.fire_cycle = self.cycle
        self.first_strobe = None
        self.firing = Firing(FiringTable.decode(word), self.depth)
        self._event("fire", bank)

    def _frame(self, frame):
        firing = self.firing
        if frame <= firing.last_frame + DRAIN_FRAMES:
            firing.add_sample(self.input_word)
        if 0 <= frame < firing.last_frame:
            result = firing.evaluate(frame, self.cycle)
            for sample in result.samples:
                self.pending[sample.cycle] = Outputs(1, sample.beam, sample.data, int(sample.last))
                if result.overflow >> sample.beam & 1:
                    self.overflow_due[sample.cycle] = 1 << sample.beam
            if self.frame_log is not None:
                self.frame_log.append(result)
        if frame == firing.last_frame + DRAIN_FRAMES + 1:
            self.active = False
            self.firing = None
            self.end_cycle = self.cycle
            self._event("end")


# ------------------------------------------------------------------
# One firing from a description
# ------------------------------------------------------------------

def bank_words(description):
    """Return the 128 table words of a bank that a firing description gives.

    The description holds ``starts`` (24 of [base, slope, curv]),
    ``segments`` (24 of four [dbase, dslope, dcurv, length]), ``gates``
    (6 of [open, close]) and ``weights`` (32 codes), all as integers.
    Words that the description leaves out are zero.
    """
    words = [0] * TABLE_WORDS
    for q, (base, slope, curv) in enumerate(description["starts"]):
        words[q] = pack_start(base, slope, curv)
    for q, segments in enumerate(description["segments"]):
        for n, (dbase, dslope, dcurv, length) in enumerate(segments):
            words[WORD_SEGMENT + 4 * q + n] = pack_segment(dbase, dslope, dcurv, length)
    for b, (open_frame, close_frame) in enumerate(description["gates"]):
        words[WORD_GATE + b] = pack_gate(open_frame, close_frame)
    words[WORD_WEIGHT], words[WORD_WEIGHT + 1] = pack_weights(description["weights"])
    return words


def run_firing(words, samples, depth=8):
    """Run one firing from bank 0 with a strobe every six cycles.

    ``words`` are the 128 table words and ``samples`` the 384-bit words of
    firing frames -12 onwards, repeated from the last when they run out.
    Returns (beam samples, STATUS after the firing), with cycles counted
    from s(-12).
    """
    block = Beamformer(depth)
    for _ in range(RESET_RELEASE_CYCLES + 1):
        block.step(Inputs(rst_n=1))
    for number, value in enumerate(words):
        block.write_table_word(0, number, value)
    block.access(True, ADDR_BANK_VALID, 1)
    block.step(Inputs(fire_strobe=1))
    for _ in range(FIRE_SETUP_CYCLES - 1):
        block.step(Inputs())
    origin = block.cycle
    stream = []
    frame = 0
    while True:
        offset = block.cycle - origin
        strobe = offset % FRAME_CYCLES == 0
        word = samples[min(frame, len(samples) - 1)] if strobe else 0
        if strobe:
            frame += 1
        outputs = block.step(Inputs(smp_strobe=int(strobe), smp_data=word))
        if outputs.valid:
            stream.append((offset, outputs))
        if not block.active and offset > 0:
            break
    status = block.access(False, ADDR_STATUS).data
    return stream, status


def main(argv=None):
    """Command line: evaluate the firing that a JSON file describes."""
    parser = argparse.ArgumentParser(
        description="Evaluate one firing of the beamformer and print its beam stream.")
    parser.add_argument("description",
                        help="JSON file with starts, segments, gates, weights and samples "
                             "(hex strings of 384-bit words from frame -12)")
    parser.add_argument("--depth", type=int, default=8, help="window depth E (default 8)")
    arguments = parser.parse_args(argv)

    with open(arguments.description, encoding="utf-8") as handle:
        description = json.load(handle)
    samples = [int(word, 16) for word in description["samples"]]
    stream, status = run_firing(bank_words(description), samples, arguments.depth)

    print(f"{'cycle':>7} {'beam':>4} {'last':>4} {'data':>8}")
    for offset, outputs in stream:
        print(f"{offset:7d} {outputs.beam:4d} {outputs.last:4d} {signed(outputs.data, 32):8d}")
    print(f"STATUS 0x{status:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
