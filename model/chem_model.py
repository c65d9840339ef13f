# =============================================================================
# chem_model.py
# Bit-exact vector-level model of the convolver slice
# =============================================================================

import numpy as np

HISTORY_DEPTH = 256
WINDOW_LENGTH = 512
UNITY = 1 << 12
RESET_STEP = 4


# =============================================================================
# Number formats
# =============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits):
    high = (1 << (bits - 1)) - 1
    assert -high - 1 <= value <= high, f"{value} does not fit {bits} bits"
    return value


def pack_pair(real, imaginary, bits):
    mask = (1 << bits) - 1
    return ((real & mask) << bits) | (imaginary & mask)


def unpack_pair(word, bits):
    return signed(word >> bits, bits), signed(word, bits)


def pack_vector(samples):
    word = 0
    for port, (real, imaginary) in enumerate(samples):
        word |= pack_pair(real, imaginary, 12) << (24 * port)
    return word


def unpack_vector(word):
    return [unpack_pair(word >> (24 * port), 12) for port in range(4)]


def pack_output(probe, real, imaginary):
    return (probe << 32) | pack_pair(real, imaginary, 16)


# =============================================================================
# Tap words
# =============================================================================

# Bits [91:89] are reserved with a history of 256 vectors. With 512, bit 89 is
# delay bit 8, which pack_tap sets for a delay of 256 or more.
def delay_bits(history_depth):
    return (history_depth - 1).bit_length()


def pack_tap(coefficients, delay, probe, reserved=0):
    assert 0 <= delay < 512, f"delay {delay} out of range"
    word = 0
    for port, (real, imaginary) in enumerate(coefficients):
        word |= pack_pair(real, imaginary, 10) << (20 * port)
    word |= (delay & 0xFF) << 80
    word |= (probe & 1) << 88
    word |= (delay >> 8) << 89
    word |= (reserved & 7) << 89
    return word


def unpack_tap(word, history_depth=HISTORY_DEPTH):
    coefficients = [unpack_pair(word >> (20 * port), 10) for port in range(4)]
    high_bits = delay_bits(history_depth) - 8
    delay = ((word >> 80) & 0xFF) | (((word >> 89) & ((1 << high_bits) - 1)) << 8)
    probe = (word >> 88) & 1
    return coefficients, delay, probe


def tap_macro_halves(word):
    return word & ((1 << 46) - 1), word >> 46


def tap_macro_address(bank, tap):
    return (bank << 3) | tap


# =============================================================================
# Port correction
# =============================================================================

def correct_sample(coefficient, sample):
    coefficient_real, coefficient_imaginary = coefficient
    sample_real, sample_imaginary = sample
    product_real = coefficient_real * sample_real - coefficient_imaginary * sample_imaginary
    product_imaginary = coefficient_real * sample_imaginary + coefficient_imaginary * sample_real
    real = saturate((product_real + (1 << 11)) >> 12, 12)
    imaginary = saturate((product_imaginary + (1 << 11)) >> 12, 12)
    return real, imaginary


# =============================================================================
# Pilot correlation
# =============================================================================

def pilot_chip(pilot_words, index):
    bits = (pilot_words[index // 32] >> (2 * (index % 32))) & 3
    sign_real = -1 if bits & 1 else 1
    sign_imaginary = -1 if bits & 2 else 1
    return sign_real, sign_imaginary


def pilot_words_from_chips(chips):
    words = [0] * (WINDOW_LENGTH // 32)
    for index, (sign_real, sign_imaginary) in enumerate(chips):
        bits = (1 if sign_real < 0 else 0) | (2 if sign_imaginary < 0 else 0)
        words[index // 32] |= bits << (2 * (index % 32))
    return words


def chip_product(sample, chip):
    real, imaginary = sample
    sign_real, sign_imaginary = chip
    return (real * sign_real + imaginary * sign_imaginary,
            imaginary * sign_real - real * sign_imaginary)


# =============================================================================
# Update law
# =============================================================================

def leading_one(value):
    return max(value.bit_length() - 1, 0)


def update_coefficient(coefficient, raw_sum, corrected_sum, reference, step):
    raw_real, raw_imaginary = (int(part) for part in raw_sum)
    corrected_real, corrected_imaginary = (int(part) for part in corrected_sum)
    check_range(raw_real, 23)
    check_range(raw_imaginary, 23)
    check_range(corrected_real, 23)
    check_range(corrected_imaginary, 23)

    # error against the reference
    error_real = (reference[0] << 6) - corrected_real
    error_imaginary = (reference[1] << 6) - corrected_imaginary

    # normalization
    shift = max(0, leading_one(max(abs(raw_real), abs(raw_imaginary))) - 14)
    raw_real = check_range(raw_real >> shift, 16)
    raw_imaginary = check_range(raw_imaginary >> shift, 16)
    error_real = saturate(error_real >> shift, 16)
    error_imaginary = saturate(error_imaginary >> shift, 16)

    # step and saturation
    product_real = check_range(error_real * raw_real + error_imaginary * raw_imaginary, 33)
    product_imaginary = check_range(error_imaginary * raw_real - error_real * raw_imaginary, 33)
    delta_real = product_real >> (16 + step)
    delta_imaginary = product_imaginary >> (16 + step)
    return (saturate(coefficient[0] + delta_real, 16),
            saturate(coefficient[1] + delta_imaginary, 16))


# =============================================================================
# Tap engine and egress
# =============================================================================

def lane_sum(vector_samples, coefficients):
    total_real = 0
    total_imaginary = 0
    for (sample_real, sample_imaginary), (tap_real, tap_imaginary) in zip(vector_samples, coefficients):
        total_real += sample_real * tap_real - sample_imaginary * tap_imaginary
        total_imaginary += sample_real * tap_imaginary + sample_imaginary * tap_real
    return check_range(total_real, 25) >> 1, check_range(total_imaginary, 25) >> 1


def egress_round(total):
    return saturate((check_range(total, 27) + (1 << 7)) >> 8, 16)


def taps_per_slot(lanes):
    return {4: 7, 2: 3}[lanes]


# =============================================================================
# Slice model
# =============================================================================

class ChemModel:
    def __init__(self, lanes=4, pilot_words=None, references=None, history_seed=1, history_depth=HISTORY_DEPTH):
        assert history_depth in (256, 512), f"history of {history_depth} vectors"
        self.lanes = lanes
        self.history_depth = history_depth
        self.pilot_words = list(pilot_words) if pilot_words else [0] * 16
        self.references = list(references) if references else [(0, 0)] * 4

        # memories are not reset
        generator = np.random.default_rng(history_seed)
        self.history = [int.from_bytes(generator.bytes(12), "little") for _ in range(history_depth)]
        self.tap_words = [[[int.from_bytes(generator.bytes(12), "little") & ((1 << 92) - 1)
                            for _ in range(8)] for _ in range(4)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.coefficients = [(UNITY, 0)] * 4
        self.cal_enable = False
        self.cal_step = RESET_STEP
        self.fill_count = 0
        self.write_pointer = 0
        self.active_bank = 0
        self.banks_valid = False
        self.vector_index = 0
        self.pending_bank = None
        self.pending_bank_vector = 0
        self.pending_coefficients = []
        self.calibration_swap_vectors = []
        self.previous_pilot = 0
        self.window_state = "idle"
        self.chip_index = 0
        self.raw_sums = [[0, 0] for _ in range(4)]
        self.corrected_sums = [[0, 0] for _ in range(4)]
        self.completed_windows = 0
        self.aborted_windows = 0
        self.completed_swaps = 0
        self.accumulators = [[[0, 0], [0, 0]] for _ in range(2)]

    # register and ring access
    def write_tap(self, engine, bank, tap, word):
        assert bank != self.active_bank and bank != self.pending_bank, "refused tap write"
        self.tap_words[engine][bank][tap] = word

    def swap_bank(self, bank, first_vector=None):
        assert self.pending_bank is None and bank != self.active_bank, "refused bank swap"
        self.pending_bank = bank
        self.pending_bank_vector = self.vector_index if first_vector is None else first_vector

    def write_coefficient(self, port, value, first_vector=None):
        first_vector = self.vector_index if first_vector is None else first_vector
        self.pending_coefficients.append((first_vector, "ring", {port: unpack_pair(value, 16)}))

    def set_calibration_swap_vectors(self, first_vectors):
        self.calibration_swap_vectors = list(first_vectors)

    # vector boundary
    def apply_pending(self):
        due = [entry for entry in self.pending_coefficients if entry[0] <= self.vector_index]
        self.pending_coefficients = [entry for entry in self.pending_coefficients if entry[0] > self.vector_index]

        # ring write wins over a calibration swap in the same cycle
        due.sort(key=lambda entry: (entry[0], entry[1] == "ring"))
        for _, _, values in due:
            for port, value in values.items():
                self.coefficients[port] = value

        if self.pending_bank is not None and self.pending_bank_vector <= self.vector_index:
            self.active_bank = self.pending_bank
            self.pending_bank = None
            self.banks_valid = True
            self.completed_swaps += 1

    def correlate(self, raw_samples, corrected_samples, pilot):
        if self.window_state == "active" and not pilot:
            self.window_state = "idle"
            self.aborted_windows += 1
        elif self.window_state == "closed" and not pilot:
            self.window_state = "idle"
        elif self.window_state == "idle" and pilot and not self.previous_pilot and self.cal_enable:
            self.window_state = "active"
            self.chip_index = 0
            self.raw_sums = [[0, 0] for _ in range(4)]
            self.corrected_sums = [[0, 0] for _ in range(4)]
        self.previous_pilot = pilot

        if self.window_state != "active":
            return
        chip = pilot_chip(self.pilot_words, self.chip_index)
        for port in range(4):
            for sums, sample in ((self.raw_sums, raw_samples[port]), (self.corrected_sums, corrected_samples[port])):
                term = chip_product(sample, chip)
                sums[port][0] = check_range(sums[port][0] + term[0], 23)
                sums[port][1] = check_range(sums[port][1] + term[1], 23)
        self.chip_index += 1

        if self.chip_index == WINDOW_LENGTH:
            self.close_window()

    def link_stop(self):
        # a converter or core reset stops the ingress link: an open window is
        # aborted, and the flag must be seen 0 before the next one opens
        if self.window_state == "active":
            self.window_state = "idle"
            self.aborted_windows += 1
        self.previous_pilot = 1

    def close_window(self):
        self.window_state = "closed"
        self.completed_windows += 1
        updated = {}
        for port in range(4):
            updated[port] = update_coefficient(self.coefficients[port], self.raw_sums[port],
                                               self.corrected_sums[port], self.references[port], self.cal_step)
        if self.calibration_swap_vectors:
            first_vector = self.calibration_swap_vectors.pop(0)
        else:
            first_vector = self.vector_index + 2
        assert first_vector > self.vector_index
        self.pending_coefficients.append((first_vector, "calibration", updated))

    # one slot of one engine
    def engine_slot(self, engine):
        accumulators = self.accumulators[engine]
        for tap in range(taps_per_slot(self.lanes)):
            coefficients, delay, probe = unpack_tap(self.tap_words[engine][self.active_bank][tap], self.history_depth)
            if delay < self.fill_count:
                address = (self.write_pointer - delay) % self.history_depth
                contribution = lane_sum(unpack_vector(self.history[address]), coefficients)
            else:
                contribution = (0, 0)
            if tap == 0:
                accumulators[probe] = list(contribution)
                accumulators[1 - probe] = [0, 0]
            else:
                accumulators[probe][0] = check_range(accumulators[probe][0] + contribution[0], 26)
                accumulators[probe][1] = check_range(accumulators[probe][1] + contribution[1], 26)
        return [list(accumulators[0]), list(accumulators[1])]

    def process(self, vector_word, pilot=0):
        self.apply_pending()

        # ingress correction
        raw_samples = unpack_vector(vector_word)
        corrected_samples = [correct_sample(self.coefficients[port], raw_samples[port]) for port in range(4)]
        self.correlate(raw_samples, corrected_samples, pilot)

        # history write
        self.history[self.write_pointer] = pack_vector(corrected_samples)
        self.fill_count = min(self.fill_count + 1, self.history_depth)

        # engines and egress
        engine_sums = [self.engine_slot(engine) for engine in range(2)]
        outputs = []
        for probe in range(2):
            if self.banks_valid:
                real = egress_round(engine_sums[0][probe][0] + engine_sums[1][probe][0])
                imaginary = egress_round(engine_sums[0][probe][1] + engine_sums[1][probe][1])
            else:
                real, imaginary = 0, 0
            outputs.append((probe, real, imaginary))

        self.write_pointer = (self.write_pointer + 1) % self.history_depth
        self.vector_index += 1
        return outputs


# =============================================================================
# Transmit cadence
# =============================================================================

FRAME = 4
DECISION_POSITION = 1
START_PAIRS = 3


def published_cycles(second_word_times, release, period, late=()):
    # The first synchronizer stage takes the first clk_cnv edge after the write
    # of the second word, and the count shows the pair two edges later. A pair
    # listed in late misses that first edge.
    cycles = []
    for pair, time in enumerate(second_word_times):
        first_edge = int((time - release) // period) + 1
        cycles.append(first_edge + 2 + (1 if pair in late else 0))
    return cycles


def transmit_run(published, origin=0, start_pairs=START_PAIRS):
    # Pin cycle of probe 0 for each pair (probe 1 follows one cycle later), or
    # None for a pair that is still waiting, and the underflow count: one for
    # each run that ends, the last one included once the pairs run out.
    # published[n] is the cycle in which the read-side count first holds pair
    # n whole, and origin is position 0 of a frame. start_pairs other than
    # START_PAIRS is for comparison only.
    assert all(first <= second for first, second in zip(published, published[1:]))
    pins = [None] * len(published)
    underflows = 0
    running = False
    seen = 0
    sent = 0
    decision = origin + DECISION_POSITION
    last = max(published, default=origin)
    while running or (sent < len(published) and decision <= last + FRAME):
        while seen < len(published) and published[seen] <= decision:
            seen += 1
        if seen - sent >= (1 if running else start_pairs):
            pins[sent] = decision + FRAME - DECISION_POSITION
            sent += 1
            running = True
        else:
            underflows += running
            running = False
        decision += FRAME
    return pins, underflows


def transmit_cycles(published, origin=0, start_pairs=START_PAIRS):
    return transmit_run(published, origin, start_pairs)[0]
