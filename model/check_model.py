#!/usr/bin/env python3
# Scioto-BMC model checks

import os

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import argparse
import subprocess
import sys
import time

import numpy as np

import mismatch_source as source
import scenarios
import scioto_bmc_model as model

CONVERGENCE_ITERATIONS = 12
CONVERGENCE_DROP_DB = 6.0
LONG_ITERATIONS = 200


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, group, name, got, want):
        got = np.asarray(got).tolist()
        want = np.asarray(want).tolist()
        if got == want:
            self.passes += 1
            return
        self.failures.append(group)
        print(f"  FAIL {group}: {name}: got {got}, expected {want}", flush=True)

    def condition(self, group, name, ok, detail=""):
        if ok:
            self.passes += 1
            return
        self.failures.append(group)
        print(f"  FAIL {group}: {name} {detail}", flush=True)


# Mutants for the self-test

def mutant_round_half_up(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (np.int64(1) << (shift - 1))) >> shift


def mutant_no_saturation(value, width):
    return np.asarray(value, dtype=np.int64)


def mutant_no_remainder(q, first_phase=0):
    q = np.asarray(q, np.int64)
    return q - int(np.sum(q)) // model.LANES


def mutant_clip_phase(old, new):
    clipped = np.clip(new, model.COEF_MIN, model.COEF_MAX)
    return clipped, bool(np.any(clipped != new))


def mutant_no_hold(old, new):
    return new, False


def mutant_no_zero_forcing(valid, groups):
    return np.ones(len(groups), dtype=bool)


def mutant_wrong_sign(accumulator, step):
    return -model.round_half_even(accumulator, step + 8)


def mutant_fixed_first_phase(iteration):
    return 0


MUTANTS = {
    "round_half_up": ("round_half_even", mutant_round_half_up, "rounding"),
    "no_saturation": ("saturate", mutant_no_saturation, "saturation"),
    "no_remainder": ("zero_sum_steps", mutant_no_remainder, "zero-sum"),
    "clip_phase": ("hold_term", mutant_clip_phase, "range hold"),
    "no_hold": ("hold_term", mutant_no_hold, "bounds"),
    "no_zero_forcing": ("residual_window_valid", mutant_no_zero_forcing, "zero forcing"),
    "wrong_sign": ("step_quotients", mutant_wrong_sign, "image power"),
    "fixed_first_phase": ("scrambled_phase", mutant_fixed_first_phase, "release 1.1"),
}


# Unit checks

def check_rounding(check):
    group = "rounding"
    values = [5, 7, -5, -7, 6, -6, 2049, -2049, 2048, -2048, 6144, -6144, 10240]
    shifts = [1, 1, 1, 1, 2, 2, 12, 12, 12, 12, 12, 12, 12]
    wanted = [2, 4, -2, -4, 2, -2, 1, -1, 0, 0, 2, -2, 2]
    got = [int(model.round_half_even(v, s)) for v, s in zip(values, shifts)]
    check.expect(group, "rne of hand values", got, wanted)

    # Impulse of 32 makes ties in taps 157, 39 and 3 (5024, 1248 and 96 over 64)
    x = np.zeros((4, 8), np.int64)
    x[2, 0] = 32
    r2 = model.regressors(x, 3)[2].reshape(-1)
    centre = 16
    got = [int(r2[centre + j]) for j in (-7, -5, -3, -1, 1, 3, 5, 7)]
    check.expect(group, "Hilbert ties", got, [-2, -6, -20, -78, 78, 20, 6, 2])

    # Output ties of v = 2^14 x + c R at 2048 and 6144 modulo 4096
    bank = np.zeros((3, 8), np.int64)
    bank[0] = 1
    regs = np.zeros((3, 1, 8), np.int64)
    regs[0, 0] = [2048, 6144, -2048, -6144, 2049, 10240, 0, 1]
    x = np.array([[0, 0, 0, 0, 0, 0, 3, 0]])
    y = model.corrected_output(model.weighted_sum(x, regs, bank))
    check.expect(group, "output ties", y[0], [0, 2, 0, -2, 1, 2, 12, 0])


def check_saturation(check):
    group = "saturation"
    bank = np.zeros((3, 8), np.int64)
    bank[0] = [511, -512, 511, 0, 0, 0, 0, 0]
    regs = np.zeros((3, 1, 8), np.int64)
    regs[0, 0] = [8190, 8190, -8190, 0, 0, 0, 0, 0]
    x = np.array([[2047, -2048, 2047, 2047, -2048, 0, 0, 0]])
    y = model.corrected_output(model.weighted_sum(x, regs, bank))
    # 2047 * 4 + 511 * 8190 / 4096 = 9209.75 clips to 8191
    check.expect(group, "output sat14", y[0], [8191, -8192, 7166, 8188, -8192, 0, 0, 0])

    y_stream = np.array([8191, -8192] * 8 * 3, np.int64).reshape(6, 8)
    e, z = model.residual(y_stream, np.ones(6, bool), np.array([2]))
    check.expect(group, "residual sat16 (raw)", [int(z[0, 0]), int(z[0, 1])],
                 [32 * 16383, -32 * 16383])
    check.expect(group, "residual sat16", e[0, :2], [32767, -32768])


def check_zero_sum(check):
    group = "zero-sum"
    # S = 21, f = 2, remainder 5 goes to phases 0 to 4
    check.expect(group, "positive remainder", model.zero_sum_steps([5, 3, 0, -1, 2, 7, 1, 4]),
                 [2, 0, -3, -4, -1, 5, -1, 2])
    # S = -5, f = -1, remainder 3
    check.expect(group, "negative sum", model.zero_sum_steps([-3, -1, 0, 0, 0, 0, 0, -1]),
                 [-3, -1, 0, 1, 1, 1, 1, 0])
    check.expect(group, "no remainder", model.zero_sum_steps([8, 0, 0, 0, 0, 0, 0, 0]),
                 [7, -1, -1, -1, -1, -1, -1, -1])

    # Accumulators 2.5, 3.5 and -2.5 units of 2^15 round to 2, 4 and -2
    unit = 1 << 15
    coefficients = np.zeros(8, np.int64)
    accumulators = np.array([5, 7, -5, 0, 0, 0, 0, 0]) * unit // 2
    new, limit = model.update_term(coefficients, accumulators, 7)
    check.expect(group, "update from accumulators", new, [-1, -3, 3, 1, 0, 0, 0, 0])
    check.condition(group, "update keeps common mode", int(new.sum()) == 0)


def check_range_hold(check):
    group = "range hold"
    bank = np.zeros((3, 8), np.int64)
    bank[0] = [510, -510, 0, 0, 0, 0, 0, 0]
    bank[1] = [500, -500, 0, 0, 0, 0, 0, 0]
    unit = 1 << 15
    accumulators = np.zeros((3, 8), np.int64)
    accumulators[0] = np.array([-3, 3, 0, 0, 0, 0, 0, 0]) * unit
    accumulators[1] = np.array([-3, 3, 0, 0, 0, 0, 0, 0]) * unit
    new, limits = model.update_bank(bank, accumulators, 7)
    check.expect(group, "term 0 held at old values", new[0], bank[0])
    check.expect(group, "term 1 takes its step", new[1], [503, -503, 0, 0, 0, 0, 0, 0])
    check.expect(group, "limit flags", limits, [True, False, False])

    accumulators[0] = np.array([-1, 1, 0, 0, 0, 0, 0, 0]) * unit
    new, limits = model.update_bank(bank, accumulators, 7)
    check.expect(group, "step onto the rail", new[0], [511, -511, 0, 0, 0, 0, 0, 0])
    check.expect(group, "no flag on the rail", limits[0], False)


def check_release_1_1(check):
    group = "release 1.1"
    got = [model.scrambled_phase(n) for n in range(9)]
    check.expect(group, "first phase for ITERATION 0 to 8", got, [0, 4, 1, 6, 3, 0, 5, 2, 7])
    check.expect(group, "first phase at the wrap", [model.scrambled_phase(65535)], [3])

    # S = 21, f = 2, remainder 5 goes to phases 6, 7, 0, 1 and 2
    check.expect(group, "remainder from phase 6", model.zero_sum_steps([5, 3, 0, -1, 2, 7, 1, 4], 6),
                 [2, 0, -3, -3, 0, 5, -2, 1])

    # With no accumulation, each coefficient steps by its leak alone
    coefficients = np.array([-512, 511, 16, -16, 48, -48, 17, -17])
    new, limit = model.update_term(coefficients, np.zeros(8, np.int64), 7, rule="1.1", iteration=0)
    check.expect(group, "leak at the limits and ties", new, [-496, 495, 16, -16, 46, -46, 16, -16])
    check.condition(group, "leak keeps common mode", int(new.sum()) == int(coefficients.sum()))

    # A step of 17 units less a leak of 15, then a term that the leak's 16 does not save
    unit = 1 << 15
    accumulators = np.array([-17, 17, 0, 0, 0, 0, 0, 0]) * unit
    coefficients = np.array([480, -480, 0, 0, 0, 0, 0, 0])
    new, limit = model.update_term(coefficients, accumulators, 7, rule="1.1", iteration=0)
    check.expect(group, "step with leak", new, [482, -482, 0, 0, 0, 0, 0, 0])
    coefficients = np.array([511, -512, 0, 0, 0, 0, 0, 0])
    accumulators = np.array([-33, 33, 0, 0, 0, 0, 0, 0]) * unit
    new, limit = model.update_term(coefficients, accumulators, 7, rule="1.1", iteration=0)
    check.expect(group, "term held past the range", new, coefficients)
    check.condition(group, "limit flag with the leak", limit)


def check_zero_forcing(check):
    group = "zero forcing"
    groups = 20
    valid = np.ones(groups, bool)
    valid[10] = False
    rng = np.random.default_rng(3)
    y = rng.integers(-4000, 4000, (groups, 8))
    y[~valid] = 0
    rows = np.arange(4, 17)
    e, z = model.residual(y, valid, rows)
    zero_rows = [int(g) for g, row in zip(rows, e) if not np.any(row)]
    check.expect(group, "rows zeroed around invalid group 10", zero_rows, [8, 9, 10, 11, 12])

    # Group 0 sees the group before the first accepted one as invalid
    e, z = model.residual(y, np.ones(groups, bool), np.array([1, 2]))
    check.expect(group, "first groups", [bool(np.any(e[0])), bool(np.any(e[1]))], [False, True])


def check_filters(check):
    group = "filters"
    taps = {j: round(256 * 2 / (np.pi * j) * (0.54 + 0.46 * np.cos(np.pi * j / 8)))
            for j in (1, 3, 5, 7)}
    check.expect(group, "Hilbert taps", list(taps.values()), list(model.HILBERT_TAPS.values()))

    x = np.zeros((3, 8), np.int64)
    x[1, 0] = 100
    regs = model.regressors(x, 4)
    flat = regs.reshape(4, -1)
    check.expect(group, "R0 around impulse", flat[0, 6:11], [0, 200, 0, -200, 0])
    check.expect(group, "R1 around impulse", flat[1, 6:11], [0, 400, -800, 400, 0])
    check.expect(group, "R2 around impulse", flat[2, [1, 3, 5, 7, 9, 11, 13, 15]],
                 [-5, -19, -61, -245, 245, 61, 19, 5])
    check.expect(group, "R3 around impulse", flat[3, 6:11], [200, -400, 0, 400, -200])

    w = np.linspace(0.01, np.pi, 7)
    response = 20 + sum(2 * model.IMAGE_TAPS[j] * np.cos(j * w) for j in (1, 2, 3))
    check.condition(group, "image filter response", np.allclose(response, (2 - 2 * np.cos(w)) ** 3))


def check_schedule(check):
    group = "schedule"
    groups = 3000
    result = model.run(np.ones(groups, bool), np.zeros((groups, 8), np.int64), model.DESIGN_TERMS)
    first = model.FIRST_CAPTURE
    check.expect(group, "first update edges", [u.edge for u in result.updates], [1571, 2884])
    rows = model.capture_groups(first)
    check.expect(group, "capture rows", [rows[0], rows[1], rows[-1]], [274, 278, 1294])
    check.expect(group, "first group with new bank", model.first_group_using(1571), 1568)
    edges = [0, 255, 256, 265, 266, 1304, 1305, 1562, 1563, 1570, 1571, 1578, 1579]
    phases = [1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 3]
    check.expect(group, "PHASE per edge", [result.phase_at(e) for e in edges], phases)
    check.expect(group, "ITERATION", [result.iteration_at(e) for e in (1570, 1571, 2884)],
                 [0, 1, 2])

    writes = [model.ControlWrite(edge=2000, freeze=1, profile=3),
              model.ControlWrite(edge=2500, freeze=0, profile=3)]
    result = model.run(np.ones(4000, bool), np.zeros((4000, 8), np.int64), model.DESIGN_TERMS, writes)
    check.expect(group, "updates after CONTROL writes", [u.edge for u in result.updates],
                 [1571, 2510 + model.UPDATE_OFFSET])
    check.expect(group, "phases after CONTROL writes",
                 [result.phase_at(e) for e in (1999, 2000, 2009, 2010, 2499, 2500, 2510)],
                 [3, 2, 2, 0, 0, 2, 3])
    check.expect(group, "STATUS profile", (result.status_at(2010) >> 8) & 0x1F, 3)


def check_output_port(check):
    group = "output port"
    groups = 40
    rng = np.random.default_rng(4)
    data = rng.integers(-2048, 2048, (groups, 8))
    valid = rng.random(groups) > 0.3
    result = model.run(valid, data, model.DESIGN_TERMS)
    check.expect(group, "ddc_data zero when not valid", result.ddc[~valid], 0 * result.ddc[~valid])
    check.expect(group, "zero bank gives 4x", result.ddc[valid], 4 * data[valid])


def check_terms(check):
    group = "terms"
    groups = scenarios.groups_for(4)
    x = scenarios.workload(groups)
    for terms in (2, 4):
        result = model.run(np.ones(groups, bool), x, terms)
        banks = np.array([u.bank for u in result.updates])
        check.expect(group, f"TERMS {terms} bank shape", banks.shape, (4, terms, 8))
        check.condition(group, f"TERMS {terms} common mode", np.all(banks.sum(axis=2) == 0))
        check.condition(group, f"TERMS {terms} loop moves", np.any(banks[-1] != 0))


# Loop checks

def check_image_power(check):
    group = "image power"
    groups = scenarios.groups_for(CONVERGENCE_ITERATIONS, tail=1100)
    x = scenarios.workload(groups)
    result = model.run(np.ones(groups, bool), x, model.DESIGN_TERMS)
    bank = np.zeros((3, 8), np.int64)
    figures = [source.image_to_signal_db(4 * x[model.FIRST_CAPTURE:], scenarios.WORKLOAD_BINS)]
    print("  iteration  image/signal (dB)  largest |c| per term", flush=True)
    print(f"  {0:9d}  {figures[0]:17.2f}  {np.abs(bank).max(axis=1).tolist()}", flush=True)
    for update in result.updates:
        first = model.first_group_using(update.edge)
        figure = source.image_to_signal_db(result.y[first:], scenarios.WORKLOAD_BINS)
        figures.append(figure)
        print(f"  {update.index:9d}  {figure:17.2f}  {np.abs(update.bank).max(axis=1).tolist()}",
              flush=True)
    check.condition(group, "all updates ran", len(figures) == CONVERGENCE_ITERATIONS + 1)
    drop = figures[0] - figures[-1]
    check.condition(group, f"falls by at least {CONVERGENCE_DROP_DB} dB", drop >= CONVERGENCE_DROP_DB,
                    f"(fell {drop:.2f} dB)")
    check.condition(group, "lower after 6 updates than after 1", figures[6] < figures[1],
                    f"({figures[1]:.2f} then {figures[6]:.2f} dB)")
    print(f"  fell {drop:.2f} dB over {CONVERGENCE_ITERATIONS} iterations", flush=True)


def long_run(check, label, samples):
    groups = len(samples)
    result = model.run(np.ones(groups, bool), samples, model.DESIGN_TERMS)
    banks = np.array([u.bank for u in result.updates])
    modes = banks.sum(axis=2)
    holds = sum(sum(u.limits) for u in result.updates)
    low, high = int(banks.min()), int(banks.max())
    print(f"  {label}: {len(result.updates)} updates, coefficients {low} to {high}, "
          f"common mode {sorted(set(map(tuple, modes.tolist())))}, {holds} held terms", flush=True)
    check.condition("bounds", f"{label} runs {LONG_ITERATIONS} updates",
                    len(result.updates) == LONG_ITERATIONS)
    check.condition("bounds", f"{label} within -512..511", low >= model.COEF_MIN and high <= model.COEF_MAX,
                    f"({low} to {high})")
    check.condition("common mode", f"{label} keeps every term's common mode", np.all(modes == 0),
                    f"(saw {sorted(set(map(tuple, modes.tolist())))[:4]})")
    return holds


def check_long_single_tone(check):
    groups = scenarios.groups_for(LONG_ITERATIONS)
    long_run(check, "single tone", scenarios.single_tone(groups))
    long_run(check, "two tones", scenarios.two_tone(groups))
    holds = long_run(check, "single tone beyond range", scenarios.beyond_range(groups))
    check.condition("bounds", "range hold exercised", holds > 0)


UNIT_CHECKS = [check_rounding, check_saturation, check_zero_sum, check_range_hold, check_release_1_1,
               check_zero_forcing, check_filters, check_schedule, check_output_port, check_terms]


def run_checks():
    check = Checker()
    for function in UNIT_CHECKS:
        print(f"unit: {function.__name__[6:].replace('_', ' ')}", flush=True)
        function(check)
    started = time.time()
    print("loop: image power on multi-tone mismatch", flush=True)
    check_image_power(check)
    print(f"loop: {LONG_ITERATIONS} single-tone iterations", flush=True)
    check_long_single_tone(check)
    print(f"loop checks took {time.time() - started:.1f} s", flush=True)
    failed = sorted(set(check.failures))
    print(f"{check.passes} passed, {len(check.failures)} failed", flush=True)
    if failed:
        print("failing checks: " + ", ".join(failed), flush=True)
    return 1 if failed else 0


def self_test():
    # Run every mutant in its own process and require the check it targets to fail.
    escaped = 0
    for name, (_, _, target) in MUTANTS.items():
        completed = subprocess.run([sys.executable, __file__, "--mutate", name],
                                   capture_output=True, text=True, timeout=600)
        caught = completed.returncode != 0 and f"FAIL {target}:" in completed.stdout
        failing = [line.split(": ", 1)[1] for line in completed.stdout.splitlines()
                   if line.startswith("failing checks: ")]
        print(f"mutant {name}: exit {completed.returncode}, "
              f"failing {failing[0] if failing else 'none'}, "
              f"{'caught' if caught else 'NOT CAUGHT'} by {target}", flush=True)
        escaped += 0 if caught else 1
    print(f"{len(MUTANTS) - escaped} passed, {escaped} failed", flush=True)
    return 1 if escaped else 0


def main():
    parser = argparse.ArgumentParser(description="Scioto-BMC reference model checks")
    parser.add_argument("--mutate", choices=sorted(MUTANTS), help="replace one rule by a wrong one")
    parser.add_argument("--self-test", action="store_true", help="show that every check can fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.mutate:
        attribute, replacement, _ = MUTANTS[args.mutate]
        setattr(model, attribute, replacement)
        print(f"mutant {args.mutate}: {attribute} replaced", flush=True)
    return run_checks()


if __name__ == "__main__":
    sys.exit(main())
