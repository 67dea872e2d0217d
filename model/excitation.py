#!/usr/bin/env python3
# Scioto-BMC calibration on named inputs

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import argparse
import math
import sys
import time

import numpy as np

import mismatch_source as source
import scenarios
import scioto_bmc_model as model

TERMS = model.DESIGN_TERMS
GROUP_BINS = source.FFT_SAMPLES // model.LANES
FFT_GROUPS = source.FFT_SAMPLES // model.LANES
GROUP_RATE = source.SAMPLE_RATE / model.LANES
AVERAGED_UPDATES = 10
CONVERGED_LEFT = 0.5
DRIFT_DB = 3.0
IMPULSE = 1984


def progress(text):
    print(f"excitation: {text}", file=sys.stderr, flush=True)


# Inputs

def comb_bins(residues, spread, rng):
    # Use each residue modulo the group rate once and never its negative, so
    # that no image lands on a tone.
    segments = np.arange(len(residues)) % spread
    return sorted((np.asarray(residues) + GROUP_BINS * rng.permutation(segments)).tolist())


def build_inputs(groups, seed, null_input):
    bandwidths = source.lane_bandwidths(scenarios.NOMINAL_BANDWIDTH, scenarios.WORKLOAD_OFFSETS)
    rng = np.random.default_rng(seed)
    comb = np.arange(1, GROUP_BINS, 4)

    def tones(bins, amplitudes, index, noise_rms=0.5):
        return lambda: source.multi_tone(groups, bins, amplitudes, bandwidths, noise_rms,
                                         seed=seed * 100 + index)

    inputs = []
    bins = [scenarios.WORKLOAD_BINS[i] for i in (0, 1, 3)]
    amplitudes = [scenarios.WORKLOAD_AMPLITUDES[i] for i in (0, 1, 3)]
    inputs.append(("three tones below 1.125 GHz", bins, amplitudes, tones(bins, amplitudes, 1)))

    low_band = comb_bins(comb, 1, rng)
    inputs.append(("broadband below 1.125 GHz", low_band, [40] * len(low_band),
                   tones(low_band, [40] * len(low_band), 2)))

    flat_band = comb_bins(comb, 4, rng)
    inputs.append(("flat band to 4.5 GHz", flat_band, [40] * len(flat_band),
                   tones(flat_band, [40] * len(flat_band), 3)))

    spread = [357, 1011, 1630, 2215, 2750, 2997]
    inputs.append(("six tones spread to 3.3 GHz", spread, [300] * len(spread),
                   tones(spread, [300] * len(spread), 4)))

    # Drop signal and noise on request, so that no image ratio can be formed
    single = [590]
    if null_input:
        inputs.append(("single tone", single, [0], tones(single, [0], 5, noise_rms=0.0)))
    else:
        inputs.append(("single tone", single, [1800], tones(single, [1800], 5)))

    two = scenarios.WORKLOAD_BINS[1:3]
    inputs.append(("two tones", two, scenarios.WORKLOAD_AMPLITUDES[1:3],
                   lambda: scenarios.two_tone(groups, seed=seed * 100 + 6)))
    return inputs, bandwidths


def describe(name, bins, amplitudes):
    frequencies = [source.bin_frequency(b) / 1e6 for b in bins]
    if len(bins) > 6:
        spread = f"{len(bins)} tones from {frequencies[0]:.0f} to {frequencies[-1]:.0f} MHz"
    else:
        spread = f"{', '.join(f'{f:.0f}' for f in frequencies)} MHz"
    if len(amplitudes) == 1:
        levels = f"{amplitudes[0]} LSB"
    elif len(set(amplitudes)) == 1:
        levels = f"{amplitudes[0]} LSB each"
    else:
        levels = f"{', '.join(str(a) for a in amplitudes)} LSB"
    return f"  {name}: {spread}, {levels}"


def check_bins(name, bins):
    images = set(source.image_bins(bins))
    clash = sorted(images & set(bins))
    if clash:
        raise ValueError(f"{name}: tones on image bins {clash[:4]}")


# Mismatch left in the bank

def regressor_responses(frequencies):
    # Take the taps from the model. The impulse is a multiple of 64, so the
    # Hilbert taps come out without rounding.
    x = np.zeros((5, model.LANES), np.int64)
    x[2, 0] = IMPULSE
    centre = 2 * model.LANES
    regs = model.regressors(x, TERMS).reshape(TERMS, -1)
    offsets = np.arange(-8, 9)
    taps = regs[:, centre + offsets] / (4.0 * IMPULSE)
    omega = 2 * np.pi * np.asarray(frequencies) / source.SAMPLE_RATE
    return taps @ np.exp(-1j * np.outer(offsets, omega))


class MismatchMeter:
    def __init__(self, bandwidths, points=256):
        frequencies = (np.arange(points) + 0.5) * GROUP_RATE / points
        lanes = np.array([source.first_order_response(frequencies, b) for b in bandwidths])
        mean = lanes.mean(axis=0)
        self.error = (lanes - mean) / mean
        self.responses = regressor_responses(frequencies)
        self.scale = np.sqrt(np.sum(np.abs(self.error) ** 2))

    def left(self, bank):
        correction = (np.asarray(bank, float) / 4096.0).T @ self.responses
        return np.sqrt(np.sum(np.abs(correction + self.error) ** 2)) / self.scale

    def best_bank(self):
        real = np.concatenate([self.responses.real, self.responses.imag], axis=1).T
        bank = np.zeros((TERMS, model.LANES))
        for lane in range(model.LANES):
            target = -np.concatenate([self.error[lane].real, self.error[lane].imag])
            bank[:, lane] = np.linalg.lstsq(real, target, rcond=None)[0] * 4096

        # Remove each term's mean, which the loop never changes
        return np.round(bank - bank.mean(axis=1, keepdims=True)).astype(np.int64)


# Measurement

def image_db(y, start, bins):
    window = y[start:start + FFT_GROUPS]
    if len(window) < FFT_GROUPS:
        raise ValueError(f"only {len(window)} groups after group {start}")
    return source.image_to_signal_db(window, bins)


def mean_db(values):
    return 10 * math.log10(np.mean([10 ** (v / 10) for v in values]))


def finite(name, label, value):
    if value is None or not math.isfinite(value):
        raise ValueError(f"{name}: {label} could not be computed (got {value})")
    return value


def measure(name, bins, x, iterations, early, step, meter, rule="1.0"):
    # Set another STEP by a CONTROL write in the first capture. It reloads
    # profile 0, which is still zero.
    writes = []
    if step != model.STEP_RESET:
        writes = [model.ControlWrite(edge=model.FIRST_CAPTURE + 1, step=step)]

    # Run the model
    groups = len(x)
    result = model.run(np.ones(groups, bool), x, TERMS, writes, rule=rule)
    updates = result.updates
    if len(updates) != iterations:
        raise ValueError(f"{name}: {len(updates)} updates ran, not {iterations}")

    # Read images and mismatch after each update
    with np.errstate(divide="ignore", invalid="ignore"):
        before = image_db(result.y, model.FIRST_CAPTURE, bins)
        images = [image_db(result.y, model.first_group_using(u.edge), bins) for u in updates]
    left = [meter.left(u.bank) for u in updates]

    # Check range and common mode
    banks = np.array([u.bank for u in updates])
    bounded = bool(np.all((banks >= model.COEF_MIN) & (banks <= model.COEF_MAX))
                   and np.all(banks.sum(axis=2) == 0))
    held = sum(sum(u.limits) for u in updates)

    def window(values, last):
        return values[last - AVERAGED_UPDATES:last]

    # Average the readings before each checkpoint
    row = {
        "name": name,
        "iterations": len(updates),
        "before": finite(name, "image power before", before),
        "early": finite(name, "image power early", mean_db(window(images, early))),
        "after": finite(name, "image power after", mean_db(window(images, len(images)))),
        "left_early": finite(name, "mismatch left early", float(np.mean(window(left, early)))),
        "left": finite(name, "mismatch left", float(np.mean(window(left, len(left))))),
        "largest": int(np.abs(banks[-1]).max()),
        "bounded": bounded,
        "held": held,
    }
    return row


def verdicts(row):
    fell_early = row["early"] < row["before"]
    if row["after"] >= row["before"]:
        images = "fell, then rose" if fell_early else "rose"
    elif row["after"] > row["early"] + DRIFT_DB:
        images = "fell, drifted up"
    else:
        images = "fell"
    if row["left"] <= CONVERGED_LEFT:
        coefficients = "toward the mismatch"
    elif row["bounded"]:
        coefficients = "bounded only"
    else:
        coefficients = "out of range"
    if row["held"]:
        coefficients += f", {row['held']} terms held"
    return images, coefficients


# Table

def print_table(rows, seed, iterations, early, step, meter, best, rule):
    reset = " (reset value)" if step == model.STEP_RESET else ""
    print(f"Scioto-BMC calibration on named inputs: bit-exact model, TERMS 4, STEP {step}{reset}, "
          f"update of release {rule}")
    print(f"seed {seed}, {iterations} iterations per input, mismatch of the workload case "
          f"(lane bandwidths 5 GHz {' '.join(f'{o:+.1%}' for o in scenarios.WORKLOAD_OFFSETS)})")
    print(f"images: image power over signal power (dB) in {FFT_GROUPS}-group windows, "
          f"'before' with the bank at zero, 'after N' averaged over updates "
          f"N-{AVERAGED_UPDATES - 1} to N")
    print(f"mismatch left: bank error against the lanes' mismatch over 0 to 1.125 GHz, "
          f"relative to no correction (the least-squares bank leaves {meter.left(best):.1%}), "
          f"'toward the mismatch' at most {CONVERGED_LEFT:.0%}")
    print(f"'drifted up': images at the end more than {DRIFT_DB:.0f} dB above the early reading, "
          f"yet below the start")
    print()
    header = (f"{'input':30s} {'iter':>5s} {'before':>7s} {f'after {early}':>9s} "
              f"{f'after {iterations}':>10s}  {'images':16s} {f'left {early}':>8s} "
              f"{f'left {iterations}':>9s} {'|c| max':>7s}  coefficients")
    print(header)
    print("-" * len(header))
    for row in rows:
        images, coefficients = verdicts(row)
        print(f"{row['name']:30s} {row['iterations']:5d} {row['before']:7.1f} {row['early']:9.1f} "
              f"{row['after']:10.1f}  {images:16s} {row['left_early']:8.0%} {row['left']:9.0%} "
              f"{row['largest']:7d}  {coefficients}")
    print()
    print("inputs (tones on FFT bins with seeded phases, 0.5 LSB rms noise, "
          "the lanes' bandwidth mismatch):")
    for row in rows:
        print(row["legend"])


def main():
    parser = argparse.ArgumentParser(description="Run the calibration loop on named inputs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iterations", type=int, default=300)
    parser.add_argument("--early", type=int, default=20, help="iteration of the first reading")
    parser.add_argument("--step", type=int, default=model.STEP_RESET, choices=range(16),
                        metavar="0..15", help="CONTROL STEP")
    parser.add_argument("--null-input", action="store_true",
                        help="drive the single tone with no signal or noise, which must fail")
    parser.add_argument("--rule", choices=sorted(model.RULES), default="1.0",
                        help="the coefficient update of this release")
    args = parser.parse_args()
    if not AVERAGED_UPDATES <= args.early <= args.iterations:
        parser.error(f"--early must lie between {AVERAGED_UPDATES} and --iterations")

    # Build the inputs and the mismatch meter
    started = time.time()
    groups = scenarios.groups_for(args.iterations, tail=FFT_GROUPS + 64)
    inputs, bandwidths = build_inputs(groups, args.seed, args.null_input)
    meter = MismatchMeter(bandwidths)
    best = meter.best_bank()
    progress(f"seed {args.seed}, STEP {args.step}, {args.iterations} iterations, "
             f"{groups} groups per input")

    # Run each input
    rows = []
    try:
        for name, bins, amplitudes, make in inputs:
            check_bins(name, bins)
            progress(f"{name}: {len(bins)} tone{'s' if len(bins) > 1 else ''}")
            x = make()
            row = measure(name, bins, x, args.iterations, args.early, args.step, meter, args.rule)
            progress(f"{name}: {row['before']:.1f} dB before, {row['after']:.1f} dB after, "
                     f"{row['left']:.0%} of the mismatch left, {time.time() - started:.0f} s")
            row["legend"] = describe(name, bins, amplitudes)
            rows.append(row)
    except Exception as error:
        progress(f"FAIL {type(error).__name__}: {error}")
        return 1

    # Print the table
    print_table(rows, args.seed, args.iterations, args.early, args.step, meter, best, args.rule)
    progress(f"{len(rows)} inputs in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
