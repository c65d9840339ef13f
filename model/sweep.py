# =============================================================================
# sweep.py
# Calibration convergence over port phase and gain
# =============================================================================

import argparse
import cmath
import math
import sys

import numpy as np

from chem_model import (UNITY, WINDOW_LENGTH, chip_product, correct_sample, pilot_chip,
                        pilot_words_from_chips, saturate, update_coefficient)

LEVEL = 256
NOISE = 2.0
REFERENCE = (16 * LEVEL, 0)
PHASES = range(0, 361, 15)
GAINS = (0.25, 0.5, 1, 2, 4)
STARTS = (UNITY, -UNITY)
WINDOW_LIMIT = 200
HOLD = 16


# =============================================================================
# Pilot and port signal
# =============================================================================

def make_pilot():
    generator = np.random.default_rng(512)
    signs = 1 - 2 * generator.integers(0, 2, size=(WINDOW_LENGTH, 2))
    words = pilot_words_from_chips([(int(real), int(imaginary)) for real, imaginary in signs])
    chips = [pilot_chip(words, index) for index in range(WINDOW_LENGTH)]
    return np.array([chip[0] for chip in chips]), np.array([chip[1] for chip in chips])


def port_window(gain, phase, chips, generator):
    response = gain * cmath.exp(1j * math.radians(phase))
    ideal = LEVEL * response * (chips[0] + 1j * chips[1])
    real = np.round(ideal.real + generator.normal(0, NOISE, WINDOW_LENGTH)).astype(np.int64)
    imaginary = np.round(ideal.imag + generator.normal(0, NOISE, WINDOW_LENGTH)).astype(np.int64)
    return saturate(real, 12), saturate(imaginary, 12)


# =============================================================================
# Update laws
# =============================================================================

def correlate(samples, chips):
    real, imaginary = chip_product(samples, chips)
    return int(real.sum()), int(imaginary.sum())


def relative_error_update(coefficient, raw_sum, corrected_sum, reference, step):
    # superseded law: c' = c + mu c (1 - c / c_ideal) with mu = 2^-step
    target = complex(reference[0] << 6, reference[1] << 6)
    relative = (target - complex(*corrected_sum)) / target
    current = complex(*coefficient)
    updated = current + current * relative / (1 << step)
    return (saturate(int(round(updated.real)), 16), saturate(int(round(updated.imag)), 16))


LAWS = {"normalized": update_coefficient, "relative": relative_error_update}


# =============================================================================
# One sweep point
# =============================================================================

def error_bound(ideal, step):
    # the floor in the step leaves up to 2^step LSB per component
    return max(0.01 * abs(ideal), math.sqrt(2) * (1 << step) / UNITY)


def converge(gain, phase, start, step, law, chips):
    generator = np.random.default_rng([int(gain * 4), phase, start & 0xFFFF, step])
    ideal = cmath.exp(-1j * math.radians(phase)) / gain
    bound = error_bound(ideal, step)
    coefficient = (start, 0)
    streak = 0
    for window in range(WINDOW_LIMIT + 1):
        error = abs(complex(*coefficient) / UNITY - ideal)
        streak = streak + 1 if error <= bound else 0
        if streak == HOLD:
            return window - HOLD + 1, error
        raw = port_window(gain, phase, chips, generator)
        corrected = correct_sample(coefficient, raw)
        coefficient = LAWS[law](coefficient, correlate(raw, chips), correlate(corrected, chips), REFERENCE, step)
    return None, error


def run_sweep(law, steps, starts, phases, gains, chips):
    results = {}
    for step in steps:
        for start in starts:
            for phase in phases:
                for gain in gains:
                    results[step, start, phase, gain] = converge(gain, phase, start, step, law, chips)
    return results


# =============================================================================
# Report
# =============================================================================

def print_tables(results, steps, phases, gains):
    for step in steps:
        print(f"step {step}: windows to converge, start +1.0 / start -1.0")
        print("phase  " + "".join(f"{'gain ' + str(gain):>14}" for gain in gains))
        for phase in phases:
            cells = []
            for gain in gains:
                counts = [results[step, start, phase, gain][0] for start in STARTS]
                cells.append("/".join("FAIL" if count is None else str(count) for count in counts))
            print(f"{phase:5d}  " + "".join(f"{cell:>14}" for cell in cells))
        counts = []
        residuals = []
        for (key_step, _, phase, gain), (count, error) in results.items():
            if key_step == step and count is not None:
                counts.append(count)
                residuals.append(100 * error * gain)
        print(f"slowest point {max(counts)} windows, largest final error {max(residuals):.2f}% of the ideal\n")


def self_test(chips):
    # the superseded law must not converge from 180 degrees
    count, error = converge(1, 180, UNITY, 3, "relative", chips)
    print(f"self-test, superseded law at 180 degrees, step 3: "
          f"{'converged' if count is not None else 'diverged'} (error {error:.3f})")
    return count is None


def main():
    parser = argparse.ArgumentParser(description="calibration convergence sweep")
    parser.add_argument("--law", choices=sorted(LAWS), default="normalized")
    parser.add_argument("--steps", type=int, nargs="+", default=[3, 4])
    arguments = parser.parse_args()

    chips = make_pilot()
    results = run_sweep(arguments.law, arguments.steps, STARTS, PHASES, GAINS, chips)
    print(f"law {arguments.law}, level {LEVEL} LSB per component, noise {NOISE} LSB rms, "
          f"limit {WINDOW_LIMIT} windows, held {HOLD} windows\n")
    print_tables(results, arguments.steps, PHASES, GAINS)

    failures = [key for key, (count, _) in results.items() if count is None]
    for step, start, phase, gain in failures:
        print(f"FAIL step {step} start {start / UNITY:+.1f} phase {phase} gain {gain}")
    self_test_passed = self_test(chips)

    if failures or not self_test_passed:
        print("SWEEP FAILED")
        return 1
    print("SWEEP PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
