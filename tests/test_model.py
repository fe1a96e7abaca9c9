# ------------------------------------------------------------------
# test_model.py    hand-computed cases of the beamformer model
# ------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import beamformer_model as bf

EIGHTH = 1 << bf.TERM_SHIFT

# (x0, x1, f, y) worked by hand from y = x0 + floor(((x1 - x0) f + 4) / 8)
INTERPOLATION = [
    (0, 8, 4, 4),             # (32 + 4) / 8 = 4.5, floor 4
    (0, 1, 4, 1),             # half a step rounds up: (4 + 4) / 8 = 1
    (0, -1, 4, 0),            # half a step down rounds up too: (-4 + 4) / 8 = 0
    (0, -1, 5, -1),           # (-5 + 4) / 8 = -0.125, floor -1
    (10, 3, 3, 7),            # (-21 + 4) / 8 = -2.125, floor -3
    (-2048, 2047, 7, 1535),   # (28665 + 4) / 8 = 3583.6, floor 3583
    (2047, -2048, 1, 1535),   # (-4095 + 4) / 8 = -511.4, floor -512
    (-7, -7, 6, -7),
]


def check_interpolation(function):
    """Assert the hand-computed interpolation table against ``function``."""
    for x0, x1, fraction, expected in INTERPOLATION:
        assert function(x0, x1, fraction) == expected, (x0, x1, fraction)


def truncating_interpolation(x0, x1, fraction):
    """A wrong lane that truncates towards zero instead of rounding half up."""
    return x0 + int((x1 - x0) * fraction / 8)


class Arithmetic(unittest.TestCase):

    def test_interpolation_rounds_half_up(self):
        check_interpolation(bf.interpolate)

    def test_check_fails_on_a_bad_lane(self):
        with self.assertRaises(AssertionError):
            check_interpolation(truncating_interpolation)

    def test_weights(self):
        self.assertEqual([bf.weigh(-100, code) for code in range(8)],
                         [0, -100, -200, -300, -400, -400, -400, -400])

    def test_delay_floor_with_negative_terms(self):
        # one 2^-12 eighth below zero floors to -1 and is out of range
        base = bf.wrap(-1, bf.BASE_BITS)
        self.assertEqual(bf.delay_raw(base, 0, 0, 0), -1)
        self.assertEqual(bf.split_delay(-1), (0, 0, True))
        # 10 eighths + 4095 units, slope -1 eighth, column 3: 32767 units, floor 7
        slope = bf.wrap(-EIGHTH, bf.SLOPE_BITS)
        self.assertEqual(bf.delay_raw(10 * EIGHTH + 4095, slope, 0, 3), 7)
        # 40 eighths, curvature -100 units, column 7: 158940 units, floor 38 = 4 samples + 6
        curv = bf.wrap(-100, bf.CURV_BITS)
        raw = bf.delay_raw(40 * EIGHTH, 0, curv, 7)
        self.assertEqual(raw, 38)
        self.assertEqual(bf.split_delay(raw), (4, 6, False))
        self.assertEqual(bf.split_delay(2048), (255, 7, True))

    def test_term_fields_wrap(self):
        self.assertEqual(bf.signed(bf.wrap(1 << 15, bf.CURV_BITS), bf.CURV_BITS), -(1 << 15))
        self.assertEqual(bf.field_of(bf.pack_segment(-1, -1, -1, 0), 0, bf.DBASE_BITS),
                         (1 << bf.DBASE_BITS) - 1)

    def test_segment_starts(self):
        # row 2 with L = 1, 2 and 0 (4096 periods)
        self.assertEqual(bf.segment_starts([1, 2, 0], 2), [0, 6, 14, 14 + 4 * 4096])


class Steering(unittest.TestCase):

    def test_window_at_99_holds_at_100_advances(self):
        # E = 8, beams 100 to 106: a window at 99 holds, at 100 it advances
        self.assertTrue(bf.window_holds(99, 100, 106, 8))
        self.assertFalse(bf.window_holds(100, 100, 106, 8))

    def test_no_steering_beam_and_history_cap(self):
        self.assertFalse(bf.window_holds(10, None, None, 8))
        self.assertFalse(bf.window_holds(255, 255, 255, 8))
        self.assertTrue(bf.window_holds(250, 255, 255, 8))


class Firing(unittest.TestCase):

    def ramp_firing(self, codes, sign=1):
        delay = 5
        description = {
            "starts": [[delay * 8 * EIGHTH, 0, 0]] * bf.BEAM_ROWS,
            "segments": [[[0, 0, 0, 0]] * 4] * bf.BEAM_ROWS,
            "gates": [[0, 3]] + [[0, 0]] * 5,
            "weights": codes,
        }
        # x_e(n) = n + e from firing frame -12, or its negative
        samples = []
        for frame in range(-12, 20):
            word = 0
            for element in range(bf.ELEMENTS):
                word |= (sign * (frame + element) & 0xFFF) << (12 * element)
            samples.append(word)
        return bf.run_firing(bf.bank_words(description), samples)

    def test_beam_values_and_timing(self):
        stream, status = self.ramp_firing([4] * bf.ELEMENTS)
        # frame k reads age 5: sum of 4 (k - 5 + e) over 32 elements = 4 (32 k - 160 + 496)
        self.assertEqual([(cycle, out.data, out.last) for cycle, out in stream],
                         [(92, 1344, 0), (98, 1472, 0), (104, 1600, 1)])
        self.assertEqual(status & bf.STATUS_OVERFLOW, 0)

    def test_negative_sum_is_sign_extended(self):
        stream, _ = self.ramp_firing([1] * bf.ELEMENTS, sign=-1)
        # frame 0 with weight 1/4: sum of -(e - 5) = -336
        self.assertEqual(stream[0][1].data, 0xFFFFFEB0)


class Clamps(unittest.TestCase):
    """One frame of beam 0 with x_e(n) = n + e and every weight code 4."""

    def frame(self, depth, starts, frame, position):
        description = {
            "starts": starts,
            "segments": [[[0, 0, 0, 0]] * 4] * bf.BEAM_ROWS,
            "gates": [[0, 300]] + [[0, 0]] * 5,
            "weights": [4] * bf.ELEMENTS,
        }
        words = bf.bank_words(description)
        firing = bf.Firing(bf.FiringTable.decode(lambda number: words[number]), depth)
        for n in range(-12, frame + 1):
            word = 0
            for element in range(bf.ELEMENTS):
                word |= ((n + element) & 0xFFF) << (12 * element)
            firing.add_sample(word)
        firing.positions = [position] * bf.ELEMENTS
        result = firing.evaluate(frame, 0)
        return result.samples[0].data, result.overflow, result.positions

    def dip(self, lift):
        # beam-row (2, 0) is (j - 2)^2 / 2 - 1/4 + lift eighths, the rest one sample
        flat = [8 * EIGHTH, 0, 0]
        starts = [flat] * bf.BEAM_ROWS
        half = EIGHTH // 2
        starts[12] = [4 * half - EIGHTH // 4 + lift, bf.wrap(-4 * half, bf.SLOPE_BITS), half]
        return starts

    def test_negative_delay_sets_overflow_at_position_0(self):
        # rows 0, 1, 3: D = 8, tap 1, y = e - 1
        # row 2, columns 0 to 7: D_raw = 1, 0, -1, 0, 1, 4, 7, 12, so tap 0 with
        # y = e except columns 6 (f = 7, y = e - 1) and 7 (tap 1, y = e - 1)
        # sum of y = 496 - 24 - 2 = 470, times 4 = 1880
        data, overflow, positions = self.frame(8, self.dip(0), 0, 0)
        self.assertEqual(positions, [0] * bf.ELEMENTS)
        self.assertEqual(data, 1880)
        self.assertEqual(overflow, 1)

        # a quarter eighth higher, D_raw at column 2 is 0: the same sample and no overflow
        data, overflow, _ = self.frame(8, self.dip(EIGHTH // 4), 0, 0)
        self.assertEqual(data, 1880)
        self.assertEqual(overflow, 0)

    def test_delay_clamped_at_2047_near_the_cap(self):
        # D_raw = 2047 at column 0 and 2055 or more at columns 1 to 7, all clamped to
        # D_int 255 and f 7. lo + hi = 510 >= 2 * 250 + 6, so the window holds at 251
        # and the tap is 255 - 251 = 4 = E - 2. In frame 260 entry 4 holds x(5).
        # y = 5 + e + floor((-7 + 4) / 8) = 4 + e, sum 128 + 496 = 624, times 4 = 2496
        self.assertEqual(bf.split_delay(2055), (255, 7, True))
        starts = [[2047 * EIGHTH + EIGHTH // 2, 8 * EIGHTH, 0]] * bf.BEAM_ROWS
        data, overflow, positions = self.frame(6, starts, 260, 250)
        self.assertEqual(positions, [251] * bf.ELEMENTS)
        self.assertEqual(data, 2496)
        self.assertEqual(overflow, 1)


class Registers(unittest.TestCase):

    def setUp(self):
        self.block = bf.Beamformer(8)
        for _ in range(3):
            self.block.step(bf.Inputs())

    def test_id_and_reset_values(self):
        self.assertEqual(self.block.access(False, bf.ADDR_ID).data, 0x42460108)
        self.assertEqual(self.block.access(False, bf.ADDR_STATUS).data, 0)
        self.assertEqual(self.block.access(True, bf.ADDR_ID, 5).response, bf.OKAY)
        self.assertEqual(self.block.access(False, bf.ADDR_ID, size=1).response, bf.ERROR)
        self.assertEqual(self.block.access(False, 0x006).response, bf.ERROR)
        self.assertEqual(self.block.access(False, 0x010).response, bf.ERROR)

    def test_rejected_firing_sets_flag_and_irq(self):
        self.block.access(True, bf.ADDR_IRQ_ENABLE, bf.STATUS_FIRE_REJECTED)
        self.block.step(bf.Inputs(fire_strobe=1))
        self.assertEqual(self.block.status, bf.STATUS_FIRE_REJECTED)
        self.assertTrue(self.block.irq_condition)
        self.block.access(True, bf.ADDR_STATUS, bf.STATUS_FIRE_REJECTED)
        self.assertFalse(self.block.irq_condition)

    def test_write_to_active_bank_is_counted(self):
        for number in range(bf.TABLE_WORDS):
            self.block.write_table_word(0, number, 0)
            self.block.write_table_word(1, number, 0)
        self.block.access(True, bf.ADDR_BANK_VALID, 3)
        self.block.step(bf.Inputs(fire_strobe=1, fire_bank=0))
        address = bf.table_address(0, 3, 1)
        other = bf.table_address(1, 3, 1)

        # served before the first strobe of the firing
        self.assertEqual(self.block.access(True, address, 7).response, bf.ERROR)
        self.assertEqual(self.block.access(True, other, 5).response, bf.OKAY)
        self.assertEqual(self.block.access(False, address).response, bf.OKAY)
        for _ in range(40):
            self.block.step(bf.Inputs())
        self.assertEqual(self.block.access(False, other).data, 5)

        # held from the cycle after s(-12) to the end of frame -1
        self.block.step(bf.Inputs(smp_strobe=1))
        for cycle in range(6 * 12):
            self.assertEqual(self.block.access(True, other, 9).response, bf.WAIT)
            self.block.step(bf.Inputs(smp_strobe=int(cycle % 6 == 5)))
        self.assertEqual(self.block.access(True, address, 7).response, bf.ERROR)
        self.assertEqual(self.block.access(True, other, 9).response, bf.OKAY)
        self.assertEqual(self.block.status >> 24, 2)
        self.block.access(True, bf.ADDR_STATUS, bf.STATUS_BANK_CONFLICT)
        self.assertEqual(self.block.status >> 24, 0)


class TestMode(unittest.TestCase):

    def setUp(self):
        self.block = bf.Beamformer(8)
        for _ in range(3):
            self.block.step(bf.Inputs())
        self.block.step(bf.Inputs(fire_strobe=1))
        self.block.access(True, bf.ADDR_BANK_VALID, 3)

    def test_reset_bypasses_the_synchronizer(self):
        self.block.step(bf.Inputs(rst_n=0, test_mode=1))
        self.assertTrue(self.block.in_reset)
        self.block.step(bf.Inputs(test_mode=1))
        self.assertFalse(self.block.in_reset)
        self.assertEqual(self.block.access(False, bf.ADDR_BANK_VALID).data, 0)
        self.assertEqual(self.block.access(False, bf.ADDR_STATUS).data, 0)

    def test_functional_reset_lasts_two_more_cycles(self):
        self.assertEqual(self.block.status, bf.STATUS_FIRE_REJECTED)
        self.block.step(bf.Inputs(rst_n=0))
        for _ in range(2):
            self.block.step(bf.Inputs())
            self.assertTrue(self.block.in_reset)
        self.block.step(bf.Inputs())
        self.assertFalse(self.block.in_reset)
        self.assertEqual(self.block.status, 0)


if __name__ == "__main__":
    unittest.main()
