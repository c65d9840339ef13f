# =============================================================================
# test_model.py
# Hand-worked checks of the reference model
# =============================================================================

import unittest

from chem_model import (ChemModel, correct_sample, egress_round, pack_pair, pack_tap, pack_vector,
                        pilot_words_from_chips, update_coefficient)

HALF = (256, 0)
HALF_J = (0, 256)
MINUS_ONE = (-512, 0)
ZERO = (0, 0)


def tap_word(port0_coefficient, delay, probe):
    return pack_tap([port0_coefficient, ZERO, ZERO, ZERO], delay, probe)


def vector(port0_sample):
    # other ports carry junk that zero coefficients must remove
    return pack_vector([port0_sample, (-2048, 2047), (1234, -777), (5, -6)])


def model_with_taps(taps_engine0, taps_engine1=(), lanes=4):
    model = ChemModel(lanes=lanes)
    for engine, taps in enumerate((taps_engine0, taps_engine1)):
        for tap in range(8):
            word = taps[tap] if tap < len(taps) else tap_word(ZERO, 0, tap % 2)
            model.write_tap(engine, 1, tap, word)
    model.swap_bank(1)
    return model


# =============================================================================
# Number formats
# =============================================================================

class NumberFormats(unittest.TestCase):
    def test_correction_rounds_half_up(self):
        self.assertEqual(correct_sample((2048, 0), (1, -1)), (1, 0))
        self.assertEqual(correct_sample((2048, 0), (3, -3)), (2, -1))
        self.assertEqual(correct_sample((0, 4096), (-2048, 5)), (-5, -2048))

    def test_correction_saturates(self):
        self.assertEqual(correct_sample((32767, 0), (2047, -2048)), (2047, -2048))
        self.assertEqual(correct_sample((-32768, 0), (-2048, 2047)), (2047, -2048))

    def test_egress_rounds_half_up(self):
        self.assertEqual([egress_round(value) for value in (127, 128, -128, -129, 384, -384)],
                         [0, 1, 0, -1, 2, -1])

    def test_egress_saturates(self):
        self.assertEqual(egress_round(8388479), 32767)
        self.assertEqual(egress_round(8388480), 32767)
        self.assertEqual(egress_round((1 << 26) - 1), 32767)
        self.assertEqual(egress_round(-8388736), -32768)
        self.assertEqual(egress_round(-8388737), -32768)
        self.assertEqual(egress_round(-(1 << 26)), -32768)

    def test_tap_word_fields(self):
        word = pack_tap([(-512, 511), (1, -1), ZERO, (3, 4)], 0xA5, 1, reserved=5)
        self.assertEqual((word >> 10) & 0x3FF, 0x200)
        self.assertEqual(word & 0x3FF, 0x1FF)
        self.assertEqual((word >> 60) & 0xFFFFF, (3 << 10) | 4)
        self.assertEqual((word >> 80) & 0xFF, 0xA5)
        self.assertEqual((word >> 88) & 0xF, 0xB)


# =============================================================================
# Tap engine
# =============================================================================

class TapEngine(unittest.TestCase):
    def test_outputs_zero_before_first_swap(self):
        model = ChemModel()
        for engine in range(2):
            model.write_tap(engine, 1, 0, tap_word((511, 0), 0, 0))

        # the active bank holds random words, so a full history would give non-zero sums
        outputs = [model.process(vector((2047, -index))) for index in range(300)]
        self.assertEqual(outputs, [[(0, 0, 0), (1, 0, 0)]] * 300)
        model.swap_bank(1)
        self.assertNotEqual(model.process(vector((2047, 0))), [(0, 0, 0), (1, 0, 0)])

    def test_single_tap_delay_zero(self):
        model = model_with_taps([tap_word(HALF, 0, 0)])
        self.assertEqual(model.process(vector((100, -50))), [(0, 50, -25), (1, 0, 0)])

    def test_load_and_clear_across_slots(self):
        taps = [tap_word(HALF, 0, 1), tap_word(HALF_J, 0, 0), tap_word(MINUS_ONE, 1, 0)]
        model = model_with_taps(taps)
        outputs = [model.process(vector(sample)) for sample in ((64, 0), (128, -64), (-32, 16))]
        self.assertEqual(outputs[0], [(0, 0, 32), (1, 32, 0)])
        self.assertEqual(outputs[1], [(0, -32, 64), (1, 64, -32)])
        self.assertEqual(outputs[2], [(0, -136, 48), (1, -16, 8)])

    def test_engines_add_per_probe(self):
        model = model_with_taps([tap_word(HALF, 0, 0)], [tap_word(HALF_J, 0, 1), tap_word(HALF, 0, 0)])
        self.assertEqual(model.process(vector((100, -50))), [(0, 100, -50), (1, 25, 50)])

    def test_fill_count_masks_taps(self):
        model = model_with_taps([tap_word(HALF, 2, 0)], [tap_word(HALF, 255, 1)])
        outputs = [model.process(vector((2 * (index + 1), 0))) for index in range(257)]
        self.assertEqual([output[0][1] for output in outputs[:4]], [0, 0, 1, 2])
        self.assertEqual([output[1][1] for output in outputs[254:]], [0, 1, 2])

    def test_lanes_two_uses_three_taps(self):
        taps = [tap_word(HALF, 0, 0), tap_word(HALF, 0, 0), tap_word(HALF, 0, 1), tap_word(HALF, 0, 1)]
        self.assertEqual(model_with_taps(taps, lanes=2).process(vector((64, 0))), [(0, 64, 0), (1, 32, 0)])
        self.assertEqual(model_with_taps(taps, lanes=4).process(vector((64, 0))), [(0, 64, 0), (1, 64, 0)])

    def test_coefficient_write_reaches_history(self):
        model = model_with_taps([tap_word((511, 0), 0, 0)])
        model.write_coefficient(0, pack_pair(-4096, 0, 16))
        self.assertEqual(model.process(vector((512, -512)))[0], (0, -511, 511))


# =============================================================================
# Calibration
# =============================================================================

def calibration_model():
    chips = [((-1) ** (index % 3), (-1) ** (index // 5)) for index in range(512)]
    model = ChemModel(pilot_words=pilot_words_from_chips(chips), references=[(4096, 0)] * 4)
    model.cal_enable = True
    return model, chips


def pilot_vector(chip):
    return pack_vector([(256 * chip[0], 256 * chip[1])] * 4)


class Calibration(unittest.TestCase):
    def test_update_law_hand_worked(self):
        self.assertEqual(update_coefficient((4096, 0), (65536, 0), (65536, 0), (-1024, 0), 4), (3584, 0))
        self.assertEqual(update_coefficient((4096, 0), (100, 0), (101, 0), (0, 0), 4), (4095, 0))
        self.assertEqual(update_coefficient((32767, -32768), (100, 0), (-30000, 30000), (0, 0), 0), (32767, -32768))

    def test_window_abort(self):
        model, chips = calibration_model()
        for index in range(100):
            model.process(pilot_vector(chips[index]), pilot=1)
        model.process(pilot_vector(chips[0]), pilot=0)
        self.assertEqual((model.aborted_windows, model.completed_windows), (1, 0))
        self.assertEqual(model.coefficients, [(4096, 0)] * 4)
        self.assertEqual(model.pending_coefficients, [])

    def test_window_abort_on_link_stop(self):
        # a converter reset 200 vectors into window A, released 100 vectors into window B
        model, chips = calibration_model()
        for index in range(200):
            model.process(pilot_vector(chips[index]), pilot=1)
        model.link_stop()
        self.assertEqual((model.aborted_windows, model.completed_windows), (1, 0))
        for index in range(100, 512):
            model.process(pilot_vector(chips[index]), pilot=1)
        self.assertEqual(model.window_state, "idle")

        # a reset in the gap before window C, released inside C, opens nothing
        model.process(pilot_vector(chips[0]), pilot=0)
        model.link_stop()
        for index in range(50, 512):
            model.process(pilot_vector(chips[index]), pilot=1)
        self.assertEqual(model.window_state, "idle")
        self.assertEqual(model.pending_coefficients, [])

        # window D opens after the flag has fallen and closes as usual
        model.process(pilot_vector(chips[0]), pilot=0)
        for index in range(512):
            model.process(pilot_vector(chips[index]), pilot=1)
        self.assertEqual((model.aborted_windows, model.completed_windows), (1, 1))

    def test_window_close_and_swap(self):
        model, chips = calibration_model()
        model.process(pilot_vector(chips[0]), pilot=1)
        model.process(pilot_vector(chips[0]), pilot=0)
        for index in range(512):
            model.process(pilot_vector(chips[index]), pilot=1)
        self.assertEqual((model.aborted_windows, model.completed_windows), (1, 1))

        # raw and corrected sums are 1024 * 256, the reference asks for 1.0 (no change)
        model.process(pilot_vector(chips[0]), pilot=1)
        model.process(pilot_vector(chips[0]), pilot=1)
        self.assertEqual(model.coefficients, [(4096, 0)] * 4)
        self.assertEqual(model.window_state, "closed")
        model.process(pilot_vector(chips[0]), pilot=0)
        model.process(pilot_vector(chips[0]), pilot=1)
        self.assertEqual(model.window_state, "active")

    def test_swap_at_the_vector_after_next(self):
        model, chips = calibration_model()
        model.references = [(2048, 0)] * 4
        for index in range(512):
            model.process(pilot_vector(chips[index]), pilot=1)
        model.process(pilot_vector(chips[0]), pilot=0)
        self.assertEqual(model.coefficients[0], (4096, 0))
        model.process(pilot_vector(chips[0]), pilot=0)

        # R = C = 2^18, E = -2^17, shift 4, P = -2^13 * 2^14 = -2^27, delta = -2^27 >> 20
        self.assertEqual(model.coefficients, [(4096 - 128, 0)] * 4)


if __name__ == "__main__":
    unittest.main()
