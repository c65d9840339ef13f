# =============================================================================
# test_model.py
# Hand-worked checks of the reference model
# =============================================================================

import unittest

from chem_model import (ChemModel, correct_sample, egress_round, pack_pair, pack_tap, pack_vector,
                        pilot_words_from_chips, unpack_tap, update_coefficient)
from chem_model import FRAME, published_cycles, transmit_cycles, transmit_run

HALF = (256, 0)
HALF_J = (0, 256)
MINUS_ONE = (-512, 0)
ZERO = (0, 0)


def tap_word(port0_coefficient, delay, probe):
    return pack_tap([port0_coefficient, ZERO, ZERO, ZERO], delay, probe)


def vector(port0_sample):
    # other ports carry junk that zero coefficients must remove
    return pack_vector([port0_sample, (-2048, 2047), (1234, -777), (5, -6)])


def model_with_taps(taps_engine0, taps_engine1=(), lanes=4, history_depth=256):
    model = ChemModel(lanes=lanes, history_depth=history_depth)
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
# 512-vector history
# =============================================================================

def ramp_sample(index):
    # a tap of coefficient HALF on port 0 gives back index % 1000 + 1 in I
    return (2 * (index % 1000 + 1), 0)


def ramp_outputs(model, count, probe=0):
    return [model.process(vector(ramp_sample(index)))[probe][1] for index in range(count)]


def ramp_expected(delay, count):
    return [(index - delay) % 1000 + 1 if index >= delay else 0 for index in range(count)]


class History512(unittest.TestCase):
    def test_delay_bit_eight_in_bit_89(self):
        word = pack_tap([HALF, ZERO, ZERO, ZERO], 0x1A5, 1)
        self.assertEqual((word >> 80) & 0xFF, 0xA5)
        self.assertEqual((word >> 88) & 0xF, 0x3)
        self.assertEqual(unpack_tap(word, 512)[1:], (0x1A5, 1))
        self.assertEqual(unpack_tap(word, 256)[1:], (0xA5, 1))

        # bits 91:90 stay reserved, and a Release 1.1 word without reserved bits keeps its delay
        self.assertEqual(unpack_tap(pack_tap([ZERO] * 4, 0x37, 0, reserved=6), 512)[1], 0x37)
        self.assertEqual(unpack_tap(pack_tap([ZERO] * 4, 0xFF, 1), 512)[1], 0xFF)

    def test_delays_at_the_halves(self):
        for delay in (0, 255, 256, 511):
            model = model_with_taps([tap_word(HALF, delay, 0)], history_depth=512)
            self.assertEqual(ramp_outputs(model, 1100), ramp_expected(delay, 1100), f"delay {delay}")

    def test_depth_256_keeps_bit_89_reserved(self):
        model = model_with_taps([pack_tap([HALF, ZERO, ZERO, ZERO], 0x110, 0)], history_depth=256)
        self.assertEqual(ramp_outputs(model, 600), ramp_expected(0x10, 600))

    def test_fill_count_through_256_and_512(self):
        for depth in (256, 512):
            model = model_with_taps([], history_depth=depth)
            counts = {}
            for index in range(600):
                model.process(vector((index, 0)))
                counts[index + 1] = model.fill_count
            for written in (1, 255, 256, 257, 511, 512, 513, 600):
                self.assertEqual(counts[written], min(written, depth), f"depth {depth}, {written} vectors")

    def test_write_pointer_wraps_at_512(self):
        model = model_with_taps([tap_word(HALF, 1, 0)], history_depth=512)
        outputs = ramp_outputs(model, 512)
        self.assertEqual(model.write_pointer, 0)
        self.assertEqual(model.history[511] & 0xFFFFFF, pack_pair(*ramp_sample(511), 12))
        self.assertEqual(outputs[-1], 511)

        # vector 512 goes to address 0, and delay 1 reads address 511 in the high half
        self.assertEqual(model.process(vector(ramp_sample(512)))[0][1], 512)
        self.assertEqual(model.history[0] & 0xFFFFFF, pack_pair(*ramp_sample(512), 12))
        self.assertEqual(model.write_pointer, 1)

    def test_core_reset_with_full_history_masks_delay_511(self):
        model = model_with_taps([tap_word(HALF, 511, 0)], history_depth=512)
        before = ramp_outputs(model, 700)
        self.assertEqual(before[600], 90)
        old_history = list(model.history)
        model.reset()
        model.swap_bank(1)

        # the tap's address still holds a vector from before the reset, yet the tap stays masked
        after = []
        for index in range(520):
            address = (model.write_pointer - 511) % 512
            if index < 511:
                self.assertEqual(model.history[address], old_history[address])
                self.assertNotEqual(model.history[address] & 0xFFF000, 0)
            after.append(model.process(vector(ramp_sample(2000 + index)))[0][1])
        self.assertEqual(after[:511], [0] * 511)
        self.assertEqual(after[511:], [(2000 + index - 511) % 1000 + 1 for index in range(511, 520)])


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


# =============================================================================
# Transmit cadence
# =============================================================================

NOMINAL_CNV = 2.0345
CAPACITY_CNV = 2.0
SLOT = 8.0
VECTORS = 600


def slot_writes(vectors, vector_period, offset, pause_start=None, pause_length=0, late=(), late_by=1.0,
                pause_count=1, pause_spacing=0):
    # Second-word write times with slots on a fixed grid. A vector takes the
    # first free slot after it is ready, so a slot stays idle when none is. A
    # vector listed in late is seen late_by ns later, as after a missed edge
    # of the ingress synchronizer. Pauses of pause_length vector periods start
    # at pause_start and every pause_spacing vectors after it.
    times = []
    start = None
    for vector in range(vectors):
        delay = 0
        if pause_start is not None:
            for pause in range(pause_count):
                if vector >= pause_start + pause * pause_spacing:
                    delay += pause_length
        ready = offset + vector_period * (vector + delay) + (late_by if vector in late else 0.0)
        earliest = -(-ready // SLOT) * SLOT
        start = earliest if start is None else max(earliest, start + SLOT)
        times.append(start + 17.0)
    return times


def near_slot_edge(vectors, vector_period, offset, window, first=0):
    # vectors ready less than window ns before a slot edge
    near = set()
    for vector in range(first, vectors):
        ready = offset + vector_period * vector
        if -(-ready // SLOT) * SLOT - ready < window:
            near.add(vector)
    return near


def fifo_peak(writes, pins, release, period):
    # the two pops of a pair are taken at the edges that end positions 2 and 3
    pops = sorted(release + (pin + offset) * period for pin in pins for offset in (-1, 0))
    peak = 0
    popped = 0
    for pair, time in enumerate(writes):
        while popped < len(pops) and pops[popped] <= time:
            popped += 1
        peak = max(peak, 2 * (pair + 1) - popped)
    return peak


def decision_levels(published, pins):
    levels = []
    seen = 0
    for pair, pin in enumerate(pins):
        while seen < len(published) and published[seen] <= pin - 3:
            seen += 1
        levels.append(seen - pair)
    return levels


def count_slack(published, pins):
    return min(pin - 3 - cycle for pin, cycle in zip(pins, published))


class TransmitCadence(unittest.TestCase):
    def check_steady(self, cnv_period, vector_period):
        egress_patterns = (set(), set(range(0, VECTORS, 3)), set(range(VECTORS)) - {1},
                           set(range(VECTORS // 2 + 1, VECTORS)))
        worst = {"spread": 0, "levels": set(), "peak": 0, "slack": None}
        for offset in [step * 0.5 for step in range(16)]:
            ingress_patterns = ((set(), 0.0), (set(range(0, VECTORS, 3)), 1.0),
                                (near_slot_edge(VECTORS, vector_period, offset, 1.0), 1.0),
                                ({VECTORS // 2}, 1.0),
                                (near_slot_edge(VECTORS, vector_period, offset, 2.0, VECTORS // 2), 2.0))
            for ingress, late_by in ingress_patterns:
                writes = slot_writes(VECTORS, vector_period, offset, late=ingress, late_by=late_by)
                for release in (0.0, 0.37, 1.1, 1.9):
                    for late in egress_patterns:
                        published = published_cycles(writes, release, cnv_period, late)
                        excess = [cycle - FRAME * pair for pair, cycle in enumerate(published)]
                        worst["spread"] = max(worst["spread"], max(excess) - min(excess))
                        for origin in range(FRAME):
                            pins = transmit_cycles(published, origin)
                            self.assertNotIn(None, pins)
                            self.assertEqual({second - first for first, second in zip(pins, pins[1:])}, {FRAME})
                            self.assertEqual({pin % FRAME for pin in pins}, {origin})
                            worst["levels"] |= set(decision_levels(published, pins))
                            worst["peak"] = max(worst["peak"], fifo_peak(writes, pins, release, cnv_period))
                            slack = count_slack(published, pins)
                            worst["slack"] = slack if worst["slack"] is None else min(worst["slack"], slack)
        return worst

    def test_steady_state_nominal(self):
        worst = self.check_steady(NOMINAL_CNV, FRAME * NOMINAL_CNV)
        self.assertEqual(worst["spread"], 6)
        self.assertEqual(worst["levels"], {1, 2, 3, 4})
        self.assertEqual(worst["peak"], 12)
        self.assertEqual(worst["slack"], 2)

        # about one idle slot in 59 at 8.138 ns per vector
        writes = slot_writes(VECTORS, FRAME * NOMINAL_CNV, 7.5)
        gaps = [second - first for first, second in zip(writes, writes[1:])]
        self.assertEqual(set(gaps), {SLOT, 2 * SLOT})
        self.assertIn(gaps.count(2 * SLOT), (10, 11))

    def test_capacity(self):
        worst = self.check_steady(CAPACITY_CNV, FRAME * CAPACITY_CNV)
        self.assertEqual(worst["spread"], 5)
        self.assertEqual(worst["levels"], {1, 2, 3})
        self.assertEqual(worst["peak"], 10)
        self.assertEqual(worst["slack"], 3)

        writes = slot_writes(VECTORS, FRAME * CAPACITY_CNV, 3.0)
        self.assertEqual({second - first for first, second in zip(writes, writes[1:])}, {SLOT})

    def test_two_pair_start_underflows(self):
        # Vector 14 is seen one core edge late and misses its slot, and pair 14
        # is published one clk_cnv edge late. A start on two pairs then
        # underflows, while either miss alone or a start on three pairs does not.
        writes = slot_writes(40, FRAME * NOMINAL_CNV, 5.1, late={14})
        self.assertEqual(writes[14] - writes[13], 2 * SLOT)
        published = published_cycles(writes, 0.5, NOMINAL_CNV, late={14})
        two_pair = transmit_cycles(published, origin=1, start_pairs=2)
        self.assertEqual(published[1], two_pair[0] - 3)
        self.assertEqual(published[14], two_pair[13] + 2)
        self.assertGreater(two_pair[14] - two_pair[13], FRAME)

        pins = transmit_cycles(published, origin=1)
        self.assertEqual({second - first for first, second in zip(pins, pins[1:])}, {FRAME})
        self.assertEqual(count_slack(published, pins), 3)

        for ingress, egress in (({14}, set()), (set(), {14})):
            writes = slot_writes(40, FRAME * NOMINAL_CNV, 5.1, late=ingress)
            published = published_cycles(writes, 0.5, NOMINAL_CNV, late=egress)
            two_pair = transmit_cycles(published, origin=1, start_pairs=2)
            self.assertEqual({second - first for first, second in zip(two_pair, two_pair[1:])}, {FRAME})

    def test_start_after_reset(self):
        self.assertEqual(transmit_cycles([6, 10, 14, 18]), [20, 24, 28, 32])
        self.assertEqual(transmit_cycles([5, 9, 13]), [16, 20, 24])
        self.assertEqual(transmit_cycles([6, 10, 14], origin=2), [18, 22, 26])

        # one or two pairs alone wait for a third
        self.assertEqual(transmit_cycles([6]), [None])
        self.assertEqual(transmit_cycles([6, 10]), [None, None])
        self.assertEqual(transmit_cycles([6, 10, 30]), [36, 40, 44])

    def test_underflow_and_restart(self):
        self.assertEqual(transmit_cycles([6, 10, 14, 18, 40, 44, 48]), [20, 24, 28, 32, 52, 56, 60])
        self.assertEqual(transmit_cycles([6, 10, 14, 18, 40, 44]), [20, 24, 28, 32, None, None])

        # a pause of 5 vectors exceeds the largest start slack of 11 cycles
        writes = slot_writes(VECTORS, FRAME * NOMINAL_CNV, 3.0, pause_start=200, pause_length=5)
        published = published_cycles(writes, 0.9, NOMINAL_CNV)
        pins = transmit_cycles(published)
        self.assertNotIn(None, pins)
        spacing = [second - first for first, second in zip(pins, pins[1:])]
        self.assertEqual(set(spacing[:199] + spacing[200:]), {FRAME})
        self.assertGreater(spacing[199], FRAME)
        self.assertEqual({pin % FRAME for pin in pins}, {0})

        # the restart takes the first decision that sees three whole pairs
        restart = pins[200] - 3
        self.assertLessEqual(published[202], restart)
        self.assertGreater(published[202], restart - FRAME)

    def test_underflow_count(self):
        # the interface's example: one run ends at cycle 33, the restart's run
        # ends once pairs 4 to 6 have left
        self.assertEqual(transmit_run([6, 10, 14, 18, 40, 44, 48]), ([20, 24, 28, 32, 52, 56, 60], 2))
        self.assertEqual(transmit_run([6, 10, 14, 18]), ([20, 24, 28, 32], 1))

        # priming alone, and pairs that never start a run, count nothing
        self.assertEqual(transmit_run([]), ([], 0))
        self.assertEqual(transmit_run([6, 10]), ([None, None], 0))
        self.assertEqual(transmit_run([6, 10, 30, 70]), ([36, 40, 44, None], 1))

        # pauses of 5 vectors each restart the output, one count a pause and
        # one for the last run
        for pauses in (1, 3, 7):
            writes = slot_writes(VECTORS, FRAME * NOMINAL_CNV, 3.0, pause_start=40, pause_length=5,
                                 pause_count=pauses, pause_spacing=60)
            pins, underflows = transmit_run(published_cycles(writes, 0.9, NOMINAL_CNV))
            self.assertNotIn(None, pins)
            gaps = sum(second - first > FRAME for first, second in zip(pins, pins[1:]))
            self.assertEqual(gaps, pauses)
            self.assertEqual(underflows, pauses + 1)

    def test_latency_between_starts(self):
        # The delay from a vector to its probe 0 is fixed within a run and
        # moves only at a restart, by at most the spread plus 3 cycles.
        delays = set()
        for pause_start in range(100, 220, 3):
            writes = slot_writes(300, FRAME * NOMINAL_CNV, 3.0, pause_start=pause_start, pause_length=5,
                                 late=set(range(1, 300, 3)))
            published = published_cycles(writes, 0.9, NOMINAL_CNV, late=set(range(0, 300, 5)))
            pins = transmit_cycles(published)
            runs = {pin - FRAME * (pair + (5 if pair >= pause_start else 0)) for pair, pin in enumerate(pins)}
            self.assertLessEqual(len(runs), 2)
            delays |= runs
        self.assertLessEqual(max(delays) - min(delays), 6 + 3)
        self.assertGreater(max(delays) - min(delays), 3)

    def test_published_cycles(self):
        self.assertEqual(published_cycles([3.0, 4.0, 6.0], 0.0, 2.0), [4, 5, 6])
        self.assertEqual(published_cycles([3.0, 4.0], 0.5, 2.0, late={0}), [5, 4])


if __name__ == "__main__":
    unittest.main()
