#!/usr/bin/env python3
# ------------------------------------------------------------------
# generate_vectors.py    stimulus and expectations of the testbench runs
# ------------------------------------------------------------------
"""Write the vectors of every testbench run into tests/cases/<run>/.

Every run is built here from fixed seeds and checked against the model in
beamformer_model.py, so running this script again gives identical files.
"""

import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beamformer_model as bf
from bench_case import Case, CaseError, KIND_BUSY, KIND_DESELECT, KIND_FOREIGN

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Units and table helpers
# ------------------------------------------------------------------

SAMPLE = 8 << bf.TERM_SHIFT
FRAME = bf.FRAME_CYCLES


def terms(delay, slope=0.0, curv=0.0):
    """Start terms for a delay in samples at column 0, per column and per column squared."""
    return (round(delay * SAMPLE), round(slope * SAMPLE), round(curv * SAMPLE))


def steps(rate=0.0, slope_rate=0.0, curv_rate=0.0, length=0):
    """Segment increments in samples per frame, with the 12-bit length L."""
    return (round(rate * SAMPLE), round(slope_rate * SAMPLE), round(curv_rate * SAMPLE), length)


class Bank:
    """The contents of one table bank that a test sets."""

    def __init__(self):
        self.starts = [terms(8.0)] * bf.BEAM_ROWS
        self.segments = [[steps(length=0x0FF), None, None, None] for _ in range(bf.BEAM_ROWS)]
        self.gates = [(0, 0)] * bf.BEAMS
        self.weights = [4] * bf.ELEMENTS

    def words(self):
        """Return the 128 table words, None for words that the test leaves unwritten."""
        words = [None] * bf.TABLE_WORDS
        for q, (base, slope, curv) in enumerate(self.starts):
            words[q] = bf.pack_start(base, slope, curv)
        for q in range(bf.BEAM_ROWS):
            for n, segment in enumerate(self.segments[q]):
                if segment is not None:
                    words[bf.WORD_SEGMENT + 4 * q + n] = bf.pack_segment(*segment)
        for b, (open_frame, close_frame) in enumerate(self.gates):
            words[bf.WORD_GATE + b] = bf.pack_gate(open_frame, close_frame)
        words[bf.WORD_WEIGHT], words[bf.WORD_WEIGHT + 1] = bf.pack_weights(self.weights)
        return words

    @property
    def last_frame(self):
        """K, the largest close over the non-empty gates."""
        return max((close for start, close in self.gates if close > start), default=0)


def strobe_cycle(first_strobe, frame):
    """s(k) of a firing whose first strobe is ``first_strobe``."""
    return first_strobe + FRAME * (frame + bf.START_FRAMES)


def firing_end(first_strobe, bank):
    """The last active cycle of a firing, slot 5 of frame K + 4."""
    return strobe_cycle(first_strobe, bank.last_frame + bf.DRAIN_FRAMES + 1)


def output_cycle(first_strobe, frame, beam):
    """The cycle in which beam ``beam`` of frame ``frame`` leaves."""
    return strobe_cycle(first_strobe, frame) + bf.OUTPUT_DELAY + beam


# ------------------------------------------------------------------
# Sample words
# ------------------------------------------------------------------

def pack_samples(values):
    """Return the 384-bit word of 32 signed samples."""
    word = 0
    for element, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * element)
    return word


class Echo:
    """Band-limited pseudo-random echo samples, one word per call."""

    def __init__(self, seed, amplitude=1500):
        self.random = random.Random(seed)
        self.amplitude = amplitude
        self.state = [0] * bf.ELEMENTS

    def __call__(self):
        values = []
        for element in range(bf.ELEMENTS):
            noise = self.random.randint(-self.amplitude, self.amplitude)
            self.state[element] = (self.state[element] + 3 * noise) // 4
            values.append(max(-2048, min(2047, self.state[element] * 2)))
        return pack_samples(values)


class Ramp:
    """A distinct ramp on every element, so that any slipped sample shows."""

    def __init__(self, first=0):
        self.index = first

    def __call__(self):
        values = [bf.signed(7 * self.index * (element + 1) + 97 * element, 12)
                  for element in range(bf.ELEMENTS)]
        self.index += 1
        return pack_samples(values)


# ------------------------------------------------------------------
# Run skeleton
# ------------------------------------------------------------------

RESET_CYCLES = 4
SERVED_AFTER_RESET = 13
DEPTH = [6]


def begin(name):
    """A case with both resets at its start, and the bus served after them."""
    case = Case(name, DEPTH[0])
    rise = case.core_reset(0, RESET_CYCLES)
    case.bus_reset(3)
    # 12 hclk cycles after rst_n rises every access is served, one more covers the edge
    case.wait_until(rise, delay=SERVED_AFTER_RESET)
    return case


def configure(case, banks, valid=None, irq_enable=None):
    """Load banks, set BANK_VALID and IRQ_ENABLE."""
    for number, bank in banks.items():
        case.load_bank(number, bank.words())
    if valid is None:
        valid = sum(1 << number for number in banks)
    case.write(bf.ADDR_BANK_VALID, valid)
    if irq_enable is not None:
        case.write(bf.ADDR_IRQ_ENABLE, irq_enable)


def stream(case, first, last, source, phase=0, skip=(), extra=()):
    """Strobes every six cycles on cycles first..last that are phase mod 6."""
    cycle = first + (phase - first) % FRAME
    while cycle <= last:
        if cycle not in skip:
            case.strobe(cycle, source())
        cycle += FRAME
    for cycle in extra:
        case.strobe(cycle, source())


def read_status(case, at, note, **options):
    """Queue a STATUS read in the first hclk cycle after ``at``."""
    return case.read(bf.ADDR_STATUS, not_before=at, note=note, **options)


def clear_status(case, bits=0xFFFFFFFF, **options):
    """Queue a STATUS write of ``bits`` (write one to clear)."""
    return case.write(bf.ADDR_STATUS, bits, **options)


# ------------------------------------------------------------------
# Delay profiles
# ------------------------------------------------------------------

def workload_bank():
    """Six beams (three in skew, two in refraction) over a long gate, moved by four segments."""
    bank = Bank()
    for q in range(bf.BEAM_ROWS):
        row, beam = divmod(q, bf.BEAMS)
        skew = beam % 3 - 1
        refraction = beam // 3
        bank.starts[q] = terms(14.0 + 0.5 * row + 0.6 * refraction, 0.25 * skew + 0.05 * row,
                               -0.02 + 0.005 * refraction)
        bank.segments[q] = [steps(0.30, -0.0004 * skew, 0.0, 40),
                            steps(0.20, -0.0002 * skew, 0.00002, 50),
                            steps(0.15, 0.0, -0.00002, 60),
                            steps(0.25, 0.0001 * skew, 0.0, 0)]
    bank.gates = [(40, 640)] * bf.BEAMS
    bank.weights = [[2, 3, 4, 4, 4, 4, 3, 2][e % 8] for e in range(bf.ELEMENTS)]
    return bank


def spread_bank(rate, offsets, gates, centre=3.5, shape=(0.06, -0.06, 0.04, -0.03), row_step=0.125):
    """Beams at fixed offsets around a centre that moves by ``rate`` samples per frame.

    The centre of element (r, j) in frame 0 is centre + r row_step + j shape[r].
    """
    bank = Bank()
    for q in range(bf.BEAM_ROWS):
        row, beam = divmod(q, bf.BEAMS)
        bank.starts[q] = terms(centre + offsets[beam] + row * row_step, shape[row], 0.0)
        bank.segments[q] = [steps(rate, 0.0, 0.0, 0), None, None, None]
    bank.gates = gates
    return bank


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def run_workload():
    """Sustained load with all six gates open, then an idle stretch."""
    case = begin("workload")
    bank = workload_bank()
    other = workload_bank()
    configure(case, {0: bank}, irq_enable=bf.STATUS_OVERFLOW | bf.STATUS_STROBE_ERROR)
    start = case.sync_after(60)

    echo = Echo(11)
    fire = start + 20
    first = fire + 4
    end = firing_end(first, bank)
    idle_start = end + 40
    idle_end = idle_start + 1800
    stream(case, start + 2, idle_end + 10, echo, phase=first % FRAME)
    case.fire(fire, 0)

    # bank 1 start records are written while bank 0 runs
    case.wait_until(strobe_cycle(first, 2))
    case.load_bank(1, other.words()[:12])
    for k in (250, 400, 550):
        read_status(case, strobe_cycle(first, k), f"status in frame {k}")
        case.read(bf.ADDR_ID)

    case.figures["workload_start"] = output_cycle(first, 40, 0)
    case.figures["workload_end"] = output_cycle(first, 640, 0)
    case.figures["idle_start"] = idle_start
    case.figures["idle_end"] = idle_end
    read_status(case, end + 60, "status after the firing", expect=bf.OKAY)
    case.end(idle_end + 20)
    return case


def run_steering():
    """Delays rising one sample per frame at full spread, falling within and beyond the slack."""
    case = begin("steering")
    depth = case.depth
    reach = (depth - 2) / 2

    # full spread of +-(E - 2)/2, rising one sample per frame
    offsets = [-reach, -reach / 2, -0.25, 0.5, reach / 2 + 0.25, reach]
    rise = spread_bank(1.0, offsets, [(0, 40)] * 6, centre=reach + 0.5)
    # rising, then falling within the slack and beyond it
    fall = spread_bank(0.5, [-0.5, -0.25, 0.0, 0.125, 0.25, 0.5], [(10, 70)] * 6, centre=6.0)
    for q in range(bf.BEAM_ROWS):
        fall.segments[q] = [steps(0.5, 0.0, 0.0, 10), steps(-0.25, 0.0, 0.0, 2),
                            steps(0.0, 0.0, 0.0, 3), steps(-1.0, 0.0, 0.0, 0)]
    configure(case, {0: rise, 1: fall}, irq_enable=bf.STATUS_OVERFLOW)
    start = case.sync_after(60)

    echo = Echo(21)
    fire_a = start + 12
    first_a = fire_a + 5
    end_a = firing_end(first_a, rise)
    fire_b = end_a + 1
    first_b = first_a + FRAME * ((fire_b + 4 - first_a + FRAME - 1) // FRAME)
    end_b = firing_end(first_b, fall)
    case.fire(fire_a, 0)
    case.fire(fire_b, 1)

    read_status(case, end_a - 70, "A: no overflow at full spread", expect=bf.OKAY)
    clear_status(case)
    within = strobe_cycle(first_b, 55)
    read_status(case, within, "B: no overflow within the slack")
    read_status(case, end_b + 30, "B: overflow beyond the slack")
    clear_status(case)

    # bank 0 again, with beam 5 running past 2047 eighths near the history cap
    cap = capped_bank(rise)
    changed = [None] * bf.TABLE_WORDS
    for q in range(5, bf.BEAM_ROWS, bf.BEAMS):
        changed[q] = cap.words()[q]
    for b in range(bf.BEAMS):
        changed[bf.WORD_GATE + b] = cap.words()[bf.WORD_GATE + b]
    case.sync_after(end_b + 40)
    case.load_bank(0, changed)
    resume = case.sync_after(0)
    fire_c = resume + 40
    first_c = fire_c + 4 + (first_a - fire_c - 4) % FRAME
    end_c = firing_end(first_c, cap)
    case.fire(fire_c, 0)
    read_status(case, end_c + 30, "C: clamp at 2047")
    clear_status(case)

    stream(case, first_a - 30, end_c + 40, echo, phase=first_a % FRAME)
    case.end(case.quiet_after() + 40)
    return case


def capped_bank(rise, slope=4.0):
    """``rise`` with beam 5 steeper by ``slope`` samples per column, gated near the history cap.

    The windows follow the beams to about 250 samples. There beam 5 passes
    2047 eighths at every column but 0, so its delay is clamped while the
    window still reads around it.
    """
    bank = Bank()
    bank.starts = list(rise.starts)
    bank.segments = [list(segments) for segments in rise.segments]
    bank.weights = list(rise.weights)
    for q in range(5, bf.BEAM_ROWS, bf.BEAMS):
        base, start_slope, curv = rise.starts[q]
        bank.starts[q] = (base, start_slope + round(slope * SAMPLE), curv)
    bank.gates = [(226, 250)] * bf.BEAMS
    return bank


def ramp_bank():
    """Staggered gates, one of them open from frame 0, over slowly moving delays."""
    bank = Bank()
    for q in range(bf.BEAM_ROWS):
        row, beam = divmod(q, bf.BEAMS)
        bank.starts[q] = terms(1.0 + 0.375 * beam + 0.125 * row, 0.125 + 0.03 * beam, 0.004 * row)
        bank.segments[q] = [steps(0.125 + 0.01 * beam, 0.001, 0.0, 0), None, None, None]
    bank.gates = [(0, 30), (2, 25), (5, 31), (1, 12), (20, 33), (7, 8)]
    bank.weights = [1 + e % 4 for e in range(bf.ELEMENTS)]
    return bank


def second_ramp_bank():
    """Other terms, weights and gates for a firing that follows another."""
    bank = Bank()
    for q in range(bf.BEAM_ROWS):
        row, beam = divmod(q, bf.BEAMS)
        bank.starts[q] = terms(2.5 + 0.25 * beam - 0.125 * row, -0.0625 * row, 0.01)
        bank.segments[q] = [steps(0.3, -0.0005, 0.0, 0), None, None, None]
    bank.gates = [(3, 20), (0, 20), (4, 22), (4, 21), (0, 1), (6, 19)]
    bank.weights = [4 - e % 5 for e in range(bf.ELEMENTS)]
    return bank


def run_ramp():
    """A distinct ramp on every element, checked sample by sample over two firings."""
    case = begin("ramp")
    first_bank = ramp_bank()
    second_bank = second_ramp_bank()
    configure(case, {0: first_bank, 1: second_bank})
    start = case.sync_after(60)

    fire_one = start + 10
    first_one = fire_one + 4
    end_one = firing_end(first_one, first_bank)
    case.fire(fire_one, 0)
    case.fire(end_one + 1, 1)
    first_two = end_one + 5 + (first_one - end_one - 5) % FRAME
    end_two = firing_end(first_two, second_bank)
    read_status(case, end_two + 30, "no overflow on the ramps")
    stream(case, first_one - 24, end_two + 30, Ramp(), phase=first_one % FRAME)
    case.end(case.quiet_after() + 40)
    return case


def run_start():
    """A gate open in frame 0, the first firing after idle with new weights and terms, held strobes."""
    case = begin("start")
    bank = ramp_bank()
    configure(case, {0: bank})
    start = case.sync_after(60)
    phase = (start + 2) % FRAME

    fire = start + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, bank)
    case.fire(fire, 0)
    case.read(bf.table_address(0, 3, 1), not_before=strobe_cycle(first, -10),
              note="table read waits for the start phase")

    # new weights and terms while idle, so the next firing loads through closed gates
    renewed = second_ramp_bank()
    renewed.gates = [(0, 14), (0, 3), (2, 16), (0, 1), (9, 12), (1, 15)]
    case.wait_until(end + 60)
    case.load_bank(0, renewed.words())
    resume = case.sync_after(0)
    fire = resume + 300
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, renewed)
    case.fire(fire, 0)
    read_status(case, end + 30, "start")
    stream(case, start, end + 30, Ramp(5), phase=phase)

    end = held_strobes(case, end + 60, phase)
    case.end(case.quiet_after() + 40)
    return case


def run_drain():
    """Last samples, firings back to back, fire_strobe in start phase, gates and drain."""
    case = begin("drain")
    first_bank = ramp_bank()
    second_bank = second_ramp_bank()
    configure(case, {0: first_bank, 1: second_bank}, irq_enable=bf.STATUS_FIRE_REJECTED)
    start = case.sync_after(60)
    echo = Echo(31)
    phase = (start + 4) % FRAME

    fire = start + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, first_bank)
    case.fire(fire, 0)
    # ignored in the start phase, the open gates and the drain
    for cycle in (strobe_cycle(first, -6) + 2, strobe_cycle(first, 10) + 5,
                  strobe_cycle(first, first_bank.last_frame + 2) + 1):
        case.fire(cycle, 1)
    read_status(case, strobe_cycle(first, 20), "rejected while the gates are open")
    clear_status(case)

    # rejected in the last active cycle, accepted in the next
    case.fire(end, 1)
    case.fire(end + 1, 1)
    first_two = end + 5 + (phase - end - 5) % FRAME
    end_two = firing_end(first_two, second_bank)
    case.fire(end_two + 1, 0)
    first_three = end_two + 5 + (phase - end_two - 5) % FRAME
    end_three = firing_end(first_three, first_bank)
    read_status(case, end_three + 30, "rejected in the last active cycle")
    stream(case, start, end_three + 30, echo, phase=phase)
    case.end(case.quiet_after() + 40)
    return case


def run_core_reset():
    """Core reset alone: mid-traffic with a table write pending, a one-cycle pulse, recovery."""
    case = begin("core_reset")
    bank = spread_bank(0.25, [-1.0, -0.5, 0.0, 0.5, 1.0, 1.5], [(4, 40)] * 6, centre=4.0)
    spare = Bank()
    spare.gates = [(0, 0)] * 6
    configure(case, {0: bank}, irq_enable=0x7FF & ~0xC0)
    start = case.sync_after(60)
    echo = Echo(41)
    phase = (start + 4) % FRAME

    # long reset in the start phase, with a table write to bank 1 waiting
    fire = start + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    case.fire(fire, 0)
    pending = strobe_cycle(first, -10)
    case.write(bf.table_address(1, 7, 0), 0x1234_5678, not_before=pending,
               note="table write pending at the core reset", expect=bf.ERROR)
    fall = strobe_cycle(first, -4)
    rise = case.core_reset(fall, 10)
    case.fire(fall + 4, 0)

    # the first hclk cycle after the reset ERRORs, 13 cycles on it is served
    case.read(bf.ADDR_ID, not_before=rise, note="first hclk cycle after rst_n", expect=bf.ERROR)
    case.read(bf.ADDR_ID, not_before=rise, delay=SERVED_AFTER_RESET, note="13 hclk after rst_n",
              expect=bf.OKAY)
    case.read(bf.ADDR_BANK_VALID, note="BANK_VALID cleared")
    case.read(bf.ADDR_IRQ_ENABLE, note="IRQ_ENABLE cleared")
    read_status(case, rise + 60, "STATUS cleared")
    rejected = case.quiet_after() + 40
    case.fire(rejected, 0)
    read_status(case, rejected + 40, "fire rejected, bank not valid")
    clear_status(case)

    # reload, then a one-cycle pulse while a table write waits
    case.wait_until(rejected + 60, delay=2)
    configure(case, {0: bank})
    resume = case.sync_after(rejected + 120)
    fire = resume + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    case.fire(fire, 0)
    case.write(bf.table_address(1, 9, 1), 0x0BAD_F00D, not_before=strobe_cycle(first, -9),
               note="table write pending at the pulse", expect=bf.ERROR)
    pulse = strobe_cycle(first, -5) + 2
    rise = case.core_reset(pulse, 1)
    # the first cycle after the core leaves reset is taken (and rejected, no bank is valid)
    case.fire(rise + bf.RESET_RELEASE_CYCLES, 0)
    case.read(bf.ADDR_ID, not_before=rise, delay=SERVED_AFTER_RESET, expect=bf.OKAY,
              note="served after the pulse")
    read_status(case, rise + 80, "STATUS cleared by the pulse")

    # reload, then a reset while the beams stream
    case.wait_until(rise + 120, delay=2)
    configure(case, {0: bank}, irq_enable=bf.STATUS_FIRE_REJECTED)
    resume = case.sync_after(rise + 200)
    fire = resume + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    case.fire(fire, 0)
    case.fire(strobe_cycle(first, 2), 0)
    fall = output_cycle(first, 20, 3)
    rise = case.core_reset(fall, 3)
    case.read(bf.ADDR_IRQ_ENABLE, not_before=rise, delay=SERVED_AFTER_RESET,
              note="IRQ_ENABLE cleared in mid-traffic")
    read_status(case, rise + 80, "STATUS cleared in mid-traffic")

    # a firing from bank 1 after the mid-traffic reset
    climb = spread_bank(1.0, [-1.0, -0.5, 0.0, 0.5, 1.0, 1.5], [(2, 24)] * 6, centre=4.0)
    case.wait_until(rise + 120, delay=2)
    configure(case, {1: climb}, irq_enable=bf.STATUS_FIRE_REJECTED)
    resume = case.sync_after(rise + 200)
    fire = resume + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, climb)
    case.fire(fire, 1)

    # test_mode bypasses the reset synchronizer, so a pulse resets the core at once
    case.fire(end + 40, 0)
    case.write(bf.ADDR_BANK_VALID, 0x3, not_before=end + 60)
    read_status(case, end + 100, "FIRE_REJECTED and ACTIVE_BANK before the test-mode reset")
    case.read(bf.ADDR_BANK_VALID)
    bypass = case.quiet_after() + 40
    case.test_mode(bypass, 1)
    rise = case.core_reset(bypass + 3, 2)
    case.test_mode(rise + 4, 0)
    case.read(bf.ADDR_BANK_VALID, not_before=rise, delay=SERVED_AFTER_RESET,
              note="BANK_VALID cleared by the test-mode reset")
    case.read(bf.ADDR_STATUS, note="STATUS cleared by the test-mode reset")
    case.read(bf.ADDR_IRQ_ENABLE, note="IRQ_ENABLE cleared by the test-mode reset")

    # an address phase in the hclk cycle in which rst_n falls
    fall = case.quiet_after() + 40
    case.read(bf.ADDR_ID, not_before=fall, expect=bf.ERROR, note="address phase as rst_n falls")
    rise = case.core_reset(fall, 8)
    case.read(bf.ADDR_ID, not_before=rise, delay=SERVED_AFTER_RESET, expect=bf.OKAY,
              note="served after the reset")
    stream(case, start, rise + 40, echo, phase=phase)
    case.end(case.quiet_after() + 40)
    return case


def run_bus_reset():
    """AHB reset alone: a pending write finished whole, a write in the first cycle, a crossing."""
    case = begin("bus_reset")
    bank = spread_bank(0.3, [-1.0, -0.5, 0.0, 0.5, 1.0, 1.5], [(4, 60)] * 6, centre=4.0)
    spare = spread_bank(0.2, [0.0] * 6, [(0, 0)] * 6)
    configure(case, {0: bank, 1: spare}, irq_enable=bf.STATUS_FIRE_REJECTED)
    start = case.sync_after(60)
    echo = Echo(51)
    phase = (start + 3) % FRAME

    fire = start + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, bank)
    case.fire(fire, 0)
    case.fire(fire + 8, 0)

    # hresetn while a table write waits on the start phase
    case.write(bf.table_address(1, 3, 0), 0xCAFE_0001, not_before=strobe_cycle(first, -11),
               abandon=14, note="write abandoned by hresetn")
    case.bus_reset(4)
    case.write(bf.ADDR_IRQ_ENABLE, bf.STATUS_FIRE_REJECTED | bf.STATUS_OVERFLOW,
               note="write in the first cycle after hresetn")
    case.read(bf.table_address(1, 3, 0), note="abandoned write done whole")
    case.read(bf.ADDR_IRQ_ENABLE, note="first-cycle write kept")
    read_status(case, strobe_cycle(first, 30), "firing untouched by hresetn")

    # a write right after hresetn, with no request pending
    case.bus_reset(2, not_before=strobe_cycle(first, 40))
    case.write(bf.ADDR_BANK_VALID, 0x1, note="write right after hresetn")
    case.read(bf.ADDR_BANK_VALID)

    # hresetn in a table write's crossing, old or new but never a mix
    case.write(bf.table_address(1, 5, 1), 0x5A5A_A5A5, not_before=end + 30, abandon=1, lost=True,
               note="write cut in its crossing")
    case.bus_reset(3)
    case.read(bf.table_address(1, 5, 1), either=True, note="old or new")
    case.read(bf.table_address(1, 5, 0), note="other half unchanged")
    case.read(bf.table_address(1, 4, 1), note="neighbour unchanged")

    # hresetn after the request has crossed but before the core takes it,
    # while the master changes the write data. The core takes it after the
    # next hclk edge in about one case of three, so three gaps are tried.
    for number in range(3):
        word = 6 + number
        case.idle(4 + number)
        case.write(bf.table_address(1, word, 0), 0x3C3C_0000 + word, abandon=3, lost=True,
                   note="write cut after its request")
        case.bus_reset(2)
        case.read(bf.table_address(1, word, 0), either=True, note="old or new")

    # irq falls with hresetn and comes back after it
    rejected = end + 300
    case.fire(rejected, 1)
    case.bus_reset(6, not_before=rejected + 60)
    read_status(case, rejected + 100, "flag kept through hresetn")
    stream(case, start, rejected + 120, echo, phase=phase)
    case.end(rejected + 160)
    return case


def run_table_race():
    """Table writes against fire_strobe, writes to the active bank, CONFLICT_COUNT."""
    case = begin("table_race")
    bank = spread_bank(0.2, [-1.0, -0.5, 0.0, 0.5, 1.0, 1.5], [(2, 30)] * 6, centre=4.0)
    bank.weights = [(e % 4) + 1 for e in range(bf.ELEMENTS)]
    other = spread_bank(0.1, [0.5] * 6, [(0, 10)] * 6, centre=6.0)
    configure(case, {0: bank, 1: other},
              irq_enable=bf.STATUS_BANK_CONFLICT | bf.STATUS_FIRE_REJECTED)
    start = case.sync_after(60)
    echo = Echo(61)
    phase = (start + 1) % FRAME

    # weight write racing the fire_strobe of its bank
    fire = start + 40
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, bank)
    new_weights = bf.pack_weights([4 - (e % 4) for e in range(bf.ELEMENTS)])
    case.write(bf.table_address(0, bf.WORD_WEIGHT, 0), new_weights[0], not_before=fire - 8,
               race_split=fire, note="weight write racing fire_strobe")
    case.write(bf.table_address(0, bf.WORD_WEIGHT, 1), new_weights[0] >> 32,
               not_before=fire + 30, expect=bf.ERROR, note="weight write to the active bank")
    case.fire(fire, 0)

    # a write to the other bank waits for the start phase
    case.write(bf.table_address(1, 30, 0), 0x1357_9BDF, not_before=strobe_cycle(first, -8),
               note="other bank in the start phase")
    case.read(bf.table_address(1, 30, 0))
    case.read(bf.table_address(0, 2, 0), note="active bank read")

    read_status(case, end + 40, "conflicts")
    clear_status(case, bf.STATUS_OVERFLOW)
    read_status(case, end + 100, "BANK_CONFLICT kept")
    clear_status(case, bf.STATUS_BANK_CONFLICT)
    read_status(case, end + 160, "BANK_CONFLICT and CONFLICT_COUNT cleared")

    # a bank that is not valid is rejected
    case.write(bf.ADDR_BANK_VALID, 0x1, not_before=end + 200)
    rejected = case.quiet_after() + 40
    case.fire(rejected, 1)
    read_status(case, rejected + 40, "invalid bank rejected")

    # CONFLICT_COUNT saturates at 255 in a long firing from bank 0
    long_bank = spread_bank(0.0, [0.0] * 6, [(0, 0)] * 5 + [(2599, 2600)], centre=4.0)
    case.write(bf.ADDR_IRQ_ENABLE, 0, not_before=rejected + 60)
    case.load_bank(1, long_bank.words())
    case.write(bf.ADDR_BANK_VALID, 0x2)
    resume = case.sync_after(rejected + 100)
    fire = resume + 9
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, long_bank)
    case.fire(fire, 1)
    case.wait_until(strobe_cycle(first, 1))
    for count in range(bf.CONFLICT_MAX + 3):
        case.write(bf.table_address(1, count % bf.TABLE_WORDS, count % 2), count, pipelined=True,
                   expect=bf.ERROR)
    read_status(case, None, "CONFLICT_COUNT saturated")
    clear_status(case, bf.STATUS_BANK_CONFLICT)
    read_status(case, None, "CONFLICT_COUNT cleared in the firing")
    if case.quiet_after() + 2 * 60 > end:
        raise CaseError("table_race: the long firing ends before its conflicts")
    stream(case, start, end + 40, echo, phase=phase)
    case.end(end + 80)
    return case


def held_strobes(case, after, phase):
    """A firing accepted with the strobes held off, and table accesses of both banks; returns its end."""
    bank = ramp_bank()
    case.load_bank(1, bank.words())
    case.write(bf.ADDR_BANK_VALID, 0x3)
    case.write(bf.ADDR_IRQ_ENABLE, bf.STATUS_BANK_CONFLICT)
    start = case.sync_after(after)
    echo = Ramp(40)

    # strobes stop before the firing is accepted and stay off for 600 cycles
    fire = start + 40
    stream(case, start, fire - 12, echo, phase=phase)
    case.fire(fire, 1)
    word = 9
    case.read(bf.table_address(0, word, 1), not_before=fire + 20, note="other bank read, no strobes")
    case.read(bf.table_address(1, word, 1), note="active bank read, no strobes")
    case.write(bf.table_address(0, word, 1), 0x0246_8ACE, note="other bank write, no strobes")
    case.write(bf.table_address(1, word, 1), 0x1357_9BDF, expect=bf.ERROR,
               note="active bank write, no strobes")
    case.read(bf.table_address(0, word, 1), note="other bank read back, no strobes")
    read_status(case, fire + 100, "firing, bank 1, one conflict")
    if case.quiet_after() + 40 > fire + 600:
        raise CaseError(f"{case.name}: the accesses end after the strobes resume")

    # strobes resume and the firing runs, with a read in its start phase
    resume = fire + 600
    first = resume + (phase - resume) % FRAME
    end = firing_end(first, bank)
    case.read(bf.table_address(1, word, 0), not_before=strobe_cycle(first, -9),
              note="active bank read in the start phase")
    read_status(case, end + 40, "after the held firing")
    stream(case, resume, end + 40, echo, phase=phase)
    return end


def run_strobe():
    """Strobe timing: errors, realignment, the start rule, sticky bits and irq."""
    case = begin("strobe")
    bank = spread_bank(0.25, [-1.0, -0.5, 0.0, 0.5, 1.0, 1.5], [(1, 14)] * 6, centre=4.0)
    long_bank = spread_bank(0.25, [-1.0, -0.5, 0.0, 0.5, 1.0, 1.5], [(1, 40)] * 6, centre=4.0)
    configure(case, {0: bank, 1: long_bank}, irq_enable=0)
    start = case.sync_after(60)
    echo = Echo(71)
    span = bf.START_FRAMES + bank.last_frame + bf.DRAIN_FRAMES + 1

    # fire and sample strobe in one cycle, then early and late strobes
    phase = 2
    cycle = start + 10
    fire = cycle + (phase - cycle) % FRAME
    first = fire + FRAME
    end = firing_end(first, bank)
    case.fire(fire, 0)
    early = strobe_cycle(first, 3) - 1
    late = strobe_cycle(first, 7) + 1
    moved = {strobe_cycle(first, 3), strobe_cycle(first, 7)}
    stream(case, first - 60, end, echo, phase=first % FRAME, skip=moved, extra=(early, late))
    case.write(bf.ADDR_IRQ_ENABLE, bf.STATUS_STROBE_ERROR, not_before=first + 10)
    read_status(case, end + 40, "STROBE_ERROR from early and late strobes")
    clear_status(case, bf.STATUS_STROBE_ERROR)
    read_status(case, end + 100, "STROBE_ERROR cleared")

    # idle realignment to a new phase, fire three cycles before a strobe
    phase = 5
    resume = case.quiet_after() + 40
    second_strobe = resume + (phase - resume) % FRAME
    fire = second_strobe - 3
    first = second_strobe + FRAME
    end = firing_end(first, bank)
    case.fire(fire, 0)
    stream(case, end - span * FRAME - 60, end, echo, phase=phase)

    # fire four cycles before a strobe starts with that strobe, two cycles before with the next
    resume = end + 60
    first = resume + (phase - resume) % FRAME + FRAME
    fire = first - 4
    end = firing_end(first, bank)
    case.fire(fire, 0)
    fire = end + 60 + (phase - end - 60) % FRAME - 2
    first = fire + 2 + FRAME
    case.fire(fire, 0)
    end = firing_end(first, bank)
    stream(case, resume, end, echo, phase=phase)
    read_status(case, end + 40, "no strobe error on realigned firings")

    # sticky bit cleared while its event repeats, then irq with IRQ_ENABLE
    resume = case.quiet_after() + 40
    first = resume + (phase - resume) % FRAME + 2 * FRAME
    fire = first - 5
    end = firing_end(first, long_bank)
    case.fire(fire, 1)
    wrong = set(range(strobe_cycle(first, 2) + 3, strobe_cycle(first, 24), FRAME))
    stream(case, resume, end + 60, echo, phase=phase, skip={c + 3 for c in wrong},
           extra=sorted(wrong))
    case.write(bf.ADDR_IRQ_ENABLE, bf.STATUS_STROBE_ERROR, not_before=strobe_cycle(first, -6))
    clear_status(case, bf.STATUS_STROBE_ERROR, not_before=strobe_cycle(first, 4))
    read_status(case, strobe_cycle(first, 15), "cleared while strobes keep missing")
    case.write(bf.ADDR_IRQ_ENABLE, 0, not_before=strobe_cycle(first, 36))
    clear_status(case, bf.STATUS_STROBE_ERROR)
    read_status(case, end + 40, "cleared after the strobes realign")
    case.end(case.quiet_after() + 40)
    return case


def run_registers():
    """Register map, responses, transfer types and table read-back."""
    case = begin("registers")
    rng = random.Random(81)
    case.read(bf.ADDR_ID, note="ID")
    case.write(bf.ADDR_ID, 0xFFFF_FFFF, note="ID write ignored", expect=bf.OKAY)
    case.read(bf.ADDR_ID)
    case.idle(3, kind=KIND_BUSY)
    case.read(bf.ADDR_STATUS, note="STATUS after reset")
    case.write(bf.ADDR_IRQ_ENABLE, 0xFFFF_FF3F)
    case.read(bf.ADDR_IRQ_ENABLE, note="IRQ_ENABLE bits 10:0")
    case.write(bf.ADDR_BANK_VALID, 0xFFFF_FFFE)
    case.read(bf.ADDR_BANK_VALID, note="BANK_VALID bits 1:0")
    case.write(bf.ADDR_STATUS, 0xFFFF_FFFF, note="STATUS clear with nothing set")
    case.read(bf.ADDR_STATUS)

    # ERROR responses, and no effect
    for size in (0, 1, 3):
        case.write(bf.ADDR_IRQ_ENABLE, 0x1, size=size, expect=bf.ERROR, note=f"size {size}")
        case.read(bf.ADDR_ID, size=size, expect=bf.ERROR, note=f"size {size}")
    for address in (0x001, 0x006, 0x00B, 0x802, 0xFFD):
        case.write(address, 0x0, expect=bf.ERROR, note=f"unaligned {address:03x}")
        case.read(address, expect=bf.ERROR, note=f"unaligned {address:03x}")
    for address in (0x010, 0x014, 0x100, 0x400, 0x7FC):
        case.write(address, 0x0, expect=bf.ERROR, note=f"unmapped {address:03x}")
        case.read(address, expect=bf.ERROR, note=f"unmapped {address:03x}")
    case.read(bf.ADDR_IRQ_ENABLE, note="unchanged by ERROR writes")
    case.idle(2, kind=KIND_DESELECT)
    case.idle(3, kind=KIND_FOREIGN, address=bf.ADDR_IRQ_ENABLE, data=0x1, write=True)
    case.idle(2, kind=KIND_DESELECT, address=bf.ADDR_BANK_VALID, write=True)
    case.read(bf.ADDR_IRQ_ENABLE, note="not taken while hready is low or hsel is low")
    case.read(bf.ADDR_BANK_VALID)

    # table read-back, both banks and halves, pipelined
    addresses = []
    for bank in (0, 1):
        for word in sorted(rng.sample(range(bf.TABLE_WORDS), 20)) + [0, 127]:
            for half in (0, 1):
                address = bf.table_address(bank, word, half)
                if address not in addresses:
                    addresses.append(address)
    values = {}
    for address in addresses:
        values[address] = rng.getrandbits(32)
        case.write(address, values[address], pipelined=True)
    rng.shuffle(addresses)
    for address in addresses:
        case.read(address, pipelined=True, note="table read-back")
    case.write(addresses[0], ~values[addresses[0]])
    case.read(addresses[0], note="table rewrite")
    case.read(addresses[1], note="table neighbour")
    case.read(bf.ADDR_ID, pipelined=True)
    case.end(case.sync_after(0))
    return case


def run_segments():
    """All four segments on all 24 beam-rows, length 0, weights 0 to 7, then wrap and clamps."""
    case = begin("segments")
    bank = Bank()
    for q in range(bf.BEAM_ROWS):
        row, beam = divmod(q, bf.BEAMS)
        bank.starts[q] = terms(4.0 + 0.25 * beam + 0.0625 * row, 0.1 - 0.02 * beam, 0.003 * row)
        lengths = [1 + q % 3, 1 + (q // 3) % 3, 1 + (q // 2) % 3, 1 + q % 5]
        bank.segments[q] = [steps(0.3 + 0.01 * beam, 0.002 * (beam - 2), 0.0, lengths[0]),
                            steps(0.5, -0.003, 0.0005, lengths[1]),
                            steps(0.1, 0.001 * beam, -0.0002, lengths[2]),
                            steps(0.35 + 0.01 * beam, 0.0, 0.0001 * row, lengths[3])]
    bank.gates = [(5, 60)] * 6
    bank.weights = [e % 8 for e in range(bf.ELEMENTS)]
    configure(case, {1: bank}, irq_enable=bf.STATUS_OVERFLOW)
    start = case.sync_after(60)
    phase = start % FRAME
    fire = start + 7
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, bank)
    case.fire(fire, 1)
    read_status(case, end + 40, "four segments without overflow")

    # curvature wraps in its 16 bits on beam-row 23, negative delays on beam-row 22
    bank.starts[23] = (round(5.0 * SAMPLE), 0, (1 << 15) - 600)
    bank.segments[23] = [steps(0.25, 0.0, 0.0, 2), steps(0.25, 0.0, 0.0, 1),
                         (round(0.25 * SAMPLE), 0, 2000, 1), steps(0.25, 0.0, 0.0, 0)]
    bank.starts[22] = terms(-1.5, 0.25, 0.0)
    bank.segments[22] = [steps(0.5, 0.0, 0.0, 0), None, None, None]
    # segment 0 of length 0 lasts 4096 periods
    rewritten = [22, 23]
    for q in (4, 11, 17):
        bank.segments[q][0] = steps(0.3, 0.0, 0.0, 0)
        bank.segments[q][1] = steps(-2.0, 0.0, 0.0, 1)
        rewritten.append(q)
    words = bank.words()
    changed = [None] * bf.TABLE_WORDS
    for q in rewritten:
        for number in [q] + list(range(bf.WORD_SEGMENT + 4 * q, bf.WORD_SEGMENT + 4 * q + 4)):
            changed[number] = words[number]
    case.wait_until(end + 60)
    case.load_bank(1, changed)
    resume = case.sync_after(0)
    fire = resume + 7
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, bank)
    case.fire(fire, 1)
    read_status(case, end + 40, "overflow of the wrapped and negative beam-rows")
    clear_status(case, bf.STATUS_OVERFLOW)

    # one element below zero per beam at window position 0, every lane in six firings
    stored = bank.words()
    for number, lanes in enumerate(negative_lanes()):
        # the STATUS clear lands before the table writes, so irq stays fixed while they run
        case.sync_after(end + 40)
        trial = Bank()
        trial.gates = [(0, 1)] * bf.BEAMS
        for q in range(bf.BEAM_ROWS):
            row, beam = divmod(q, bf.BEAMS)
            element = lanes[beam]
            if element is not None and element // bf.COLUMNS == row:
                trial.starts[q] = dip_terms(element % bf.COLUMNS)
            else:
                trial.starts[q] = terms(1.0)
        words = trial.words()
        changed = [None] * bf.TABLE_WORDS
        for word in list(range(bf.BEAM_ROWS)) + list(range(bf.WORD_GATE, bf.WORD_WEIGHT)):
            if words[word] != stored[word]:
                changed[word] = stored[word] = words[word]
        case.load_bank(1, changed)
        resume = case.sync_after(0)
        fire = resume + 40
        first = fire + 4 + (phase - fire - 4) % FRAME
        end = firing_end(first, trial)
        case.fire(fire, 1)
        read_status(case, end + 30, f"negative delays, firing {number}")
        clear_status(case, bf.STATUS_OVERFLOW)

    stream(case, start, end + 40, Echo(91, 2000), phase=phase)
    case.end(case.quiet_after() + 40)
    return case


def negative_lanes():
    """The element that each beam drives below zero, in each of six firings (None for none).

    Beams 0 to 3 take columns 0 to 5 of rows 0 to 3, beams 4 and 5 columns 6
    and 7. In the last two firings beams 4 and 5 stay in range.
    """
    plan = []
    for number in range(6):
        lanes = [bf.COLUMNS * row + number for row in range(bf.ROWS)]
        if number < 4:
            lanes.append(bf.COLUMNS * (number // 2) + 6 + number % 2)
            lanes.append(bf.COLUMNS * (2 + number // 2) + 6 + number % 2)
        else:
            lanes += [None, None]
        plan.append(lanes)
    return plan


def dip_terms(column):
    """Start terms of a beam-row whose delay is -1/4 eighth at ``column`` only.

    The delay is (j - column)^2 / 2 - 1/4 eighths, so D_raw is -1 at the
    column, 0 beside it and at most 24, which keeps every tap inside a window
    at position 0.
    """
    eighth = 1 << bf.TERM_SHIFT
    half = eighth // 2
    return (half * column * column - eighth // 4, -2 * half * column, half)


def run_gates():
    """Gates: empty gates, K from non-empty gates only, a closed beam drifting, every gate empty."""
    case = begin("gates")
    bank = spread_bank(0.3, [-1.0, -0.5, 0.0, 0.5, 1.0, 0.0], [(3, 9), (6, 6), (12, 5), (0, 2),
                                                               (5, 17), (30, 0)], centre=3.0)
    # beam 5 closes early while its delay drifts away
    drift = spread_bank(0.25, [-1.0, -0.5, 0.0, 0.5, 1.0, 0.25], [(8, 50)] * 5 + [(8, 20)],
                        centre=5.0)
    for q in range(bf.BEAM_ROWS):
        if q % bf.BEAMS == 5:
            drift.segments[q] = [steps(0.25, 0.0, 0.0, 5), steps(1.5, 0.0, 0.0, 0), None, None]
    configure(case, {0: bank, 1: drift}, irq_enable=bf.STATUS_OVERFLOW)
    start = case.sync_after(60)
    echo = Echo(101)
    phase = (start + 5) % FRAME

    fire = start + 10
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, bank)
    case.fire(fire, 0)
    case.fire(end + 1, 1)
    first_two = end + 5 + (phase - end - 5) % FRAME
    end_two = firing_end(first_two, drift)
    read_status(case, end_two + 30, "no overflow from the closed beam")

    # every gate empty
    empty = Bank()
    empty.gates = [(0, 0), (5, 5), (9, 3), (0, 0), (1, 1), (7, 2)]
    gates_only = [None] * bf.TABLE_WORDS
    for b in range(bf.BEAMS):
        gates_only[bf.WORD_GATE + b] = empty.words()[bf.WORD_GATE + b]
    case.wait_until(end_two + 60)
    case.load_bank(0, gates_only)
    resume = case.sync_after(case.quiet_after())
    fire = resume + 5
    first = fire + 4 + (phase - fire - 4) % FRAME
    end = firing_end(first, empty)
    case.fire(fire, 0)
    case.fire(end, 1)
    case.fire(end + 1, 1)
    first_two = end + 5 + (phase - end - 5) % FRAME
    end_two = firing_end(first_two, drift)
    read_status(case, end_two + 40, "gates")
    stream(case, start, end_two + 40, echo, phase=phase)
    case.end(case.quiet_after() + 40)
    return case


RUNS = {
    "workload": run_workload,
    "steering": run_steering,
    "ramp": run_ramp,
    "start": run_start,
    "drain": run_drain,
    "core_reset": run_core_reset,
    "bus_reset": run_bus_reset,
    "table_race": run_table_race,
    "strobe": run_strobe,
    "registers": run_registers,
    "segments": run_segments,
    "gates": run_gates,
}


def main(argv=None):
    """Generate every run, or the runs named on the command line."""
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases/.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="output folder (default: tests/cases)")
    parser.add_argument("--depth", type=int, default=6,
                        help="window depth E of the design (default 6)")
    arguments = parser.parse_args(argv)
    DEPTH[0] = arguments.depth
    names = arguments.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"unknown run {name}")

    # folders of runs that no longer exist
    if not arguments.runs and os.path.isdir(arguments.out):
        for folder in os.listdir(arguments.out):
            path = os.path.join(arguments.out, folder)
            if folder not in RUNS and os.path.isfile(os.path.join(path, "header.hex")):
                shutil.rmtree(path)

    print(f"{'run':<14} {'cycles':>7} {'beams':>6} {'transfers':>9}")
    for name in names:
        case = RUNS[name]()
        try:
            expected = case.build()
        except (CaseError, bf.UndefinedTableWord) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        summary = case.write_files(os.path.join(arguments.out, name), expected)
        print(f"{name:<14} {summary['cycles']:>7} {summary['beams']:>6} {summary['ops']:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
