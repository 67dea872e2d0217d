#!/usr/bin/env python3
# Calibration drift study

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import argparse
import json
import math
import multiprocessing
import sys
import time

import numpy as np

import excitation
import mismatch_source as source
import scenarios
import scioto_bmc_model as model

BROADBAND = 1
CASE_NAMES = ["three tones below 1.125 GHz", "broadband below 1.125 GHz", "flat band to 4.5 GHz",
              "six tones spread to 3.3 GHz", "single tone", "two tones"]
CHECKPOINTS = [20, 100, 300, 500, 1000]
WORSE_DB = 0.5
STRONG_BINS = [757, 1390]
STRONG_ITERATIONS = 300
PROFILE_ITERATIONS = 300

# Held terms step by zero: no accumulator reaches 2^38.
HELD = 24

CAUSES = [
    ("release 1.0", {}),
    ("third derivative held", {"rule": model.UpdateRule("held", term_shift=(0, 0, 0, HELD))}),
    ("three terms", {"terms": 3}),
    ("residual value in place of its sign", {"linear": 8}),
    ("STEP 6", {"step": 6}),
    ("STEP 9", {"step": 9}),
    ("no mismatch, equal lanes", {"equal_lanes": True}),
    ("remainder from phase (iteration mod 8)", {"rule": model.UpdateRule("counted", first_phase="counted")}),
    ("remainder from a scrambled phase", {"rule": model.UpdateRule("scrambled", first_phase="scrambled")}),
    ("remainder dealt in turn", {"rule": model.UpdateRule("dealt", first_phase="dealt")}),
]

# Each fix with the inputs it is run on. A fix that already fails on the
# broadband input is not run on the others.
ALL_CASES = tuple(range(len(CASE_NAMES)))
FIXES = [
    ("1.0", model.RULES["1.0"], ALL_CASES),
    ("A: scrambled start", model.UpdateRule("A", first_phase="scrambled"), (BROADBAND,)),
    ("B: dealt in turn", model.UpdateRule("B", first_phase="dealt"), (BROADBAND,)),
    ("C: B, third derivative STEP + 2", model.UpdateRule("C", first_phase="dealt", term_shift=(0, 0, 0, 2)),
     (BROADBAND,)),
    ("D: A, leak 2^-5 (release 1.1)", model.RULES["1.1"], ALL_CASES),
]


def progress(text):
    print(f"drift_study: {text}", file=sys.stderr, flush=True)


# One model run

def linear_correlate(shift):
    def correlate(e, regs_rows):
        return np.einsum("rk,trk->tk", np.asarray(e, np.int64), regs_rows) >> shift
    return correlate


def strong_one(job):
    label, rule, iterations = job
    groups = scenarios.groups_for(iterations, tail=excitation.FFT_GROUPS + 64)
    x = scenarios.strong_mismatch(groups)
    result = model.run(np.ones(groups, bool), x, model.DESIGN_TERMS, rule=rule)
    with np.errstate(divide="ignore", invalid="ignore"):
        before = source.image_to_signal_db(
            result.y[model.FIRST_CAPTURE:model.FIRST_CAPTURE + excitation.FFT_GROUPS], STRONG_BINS)
        images = [source.image_to_signal_db(
            result.y[model.first_group_using(u.edge):model.first_group_using(u.edge) + excitation.FFT_GROUPS],
            STRONG_BINS) for u in result.updates]
    return {"label": label, "before": before, "images": images,
            "largest": int(np.abs(result.updates[-1].bank).max()),
            "held": int(sum(sum(u.limits) for u in result.updates))}


def profile_one(job):
    rule, offset, case, iterations = job
    groups = scenarios.groups_for(iterations, tail=excitation.FFT_GROUPS + 64)
    inputs, bandwidths = excitation.build_inputs(groups, 1, False)
    name, bins, amplitudes, make = inputs[case]
    write = model.ControlWrite(edge=model.FIRST_CAPTURE + 1, profile=1)
    engine = model.Engine(np.ones(groups, bool), make(), model.DESIGN_TERMS, [write], rule)
    engine.profile_memory[model.LANES:2 * model.LANES, :] = offset
    result = engine.run()
    with np.errstate(divide="ignore", invalid="ignore"):
        images = [excitation.image_db(result.y, model.first_group_using(u.edge), bins)
                  for u in result.updates]
    return {"rule": rule, "offset": offset, "case": case, "images": images}


def run_one(job):
    label, settings, case, seed, iterations = job
    terms = settings.get("terms", model.DESIGN_TERMS)
    step = settings.get("step", model.STEP_RESET)
    saved_offsets = scenarios.WORKLOAD_OFFSETS
    saved_correlate = model.correlate
    try:
        excitation.TERMS = terms
        if settings.get("equal_lanes"):
            scenarios.WORKLOAD_OFFSETS = np.zeros(model.LANES)
        if "linear" in settings:
            model.correlate = linear_correlate(settings["linear"])
        groups = scenarios.groups_for(iterations, tail=excitation.FFT_GROUPS + 64)
        inputs, bandwidths = excitation.build_inputs(groups, seed, False)
        name, bins, amplitudes, make = inputs[case]
        x = make()
        writes = []
        if step != model.STEP_RESET:
            writes = [model.ControlWrite(edge=model.FIRST_CAPTURE + 1, step=step)]
        result = model.run(np.ones(groups, bool), x, terms, writes,
                           rule=settings.get("rule", model.RULES["1.0"]))
        with np.errstate(divide="ignore", invalid="ignore"):
            images = [excitation.image_db(result.y, model.first_group_using(u.edge), bins)
                      for u in result.updates]
        banks = np.array([u.bank for u in result.updates])
        meter = excitation.MismatchMeter(bandwidths)
        left = [meter.left(bank) for bank in banks] if not settings.get("equal_lanes") else []
    finally:
        scenarios.WORKLOAD_OFFSETS = saved_offsets
        model.correlate = saved_correlate
        excitation.TERMS = model.DESIGN_TERMS
    if len(images) != iterations:
        raise ValueError(f"{label}, {name}, seed {seed}: {len(images)} updates, not {iterations}")
    return {"label": label, "case": case, "seed": seed, "images": images, "left": left,
            "bank": banks[-1].tolist(), "common_mode": banks.sum(axis=2).tolist()[-1],
            "held": int(sum(sum(u.limits) for u in result.updates))}


# Figures

def averaged(images, n):
    window = images[n - excitation.AVERAGED_UPDATES:n]
    return 10 * math.log10(np.mean([10 ** (v / 10) for v in window]))


def worst_after(images, first):
    return max(averaged(images, n) for n in range(first, len(images) + 1))


def harmonics(bank):
    spectrum = np.abs(np.fft.fft(np.asarray(bank, float), axis=1))
    return spectrum[:, 1:5]


# Tables

def cause_table(rows):
    print("Cause: broadband below 1.125 GHz, seed 1, 1,000 iterations, image power over signal (dBc)")
    header = f"{'run':42s}" + "".join(f"{f'after {n}':>11s}" for n in CHECKPOINTS) + "   largest harmonic of the bank"
    print(header)
    print("-" * len(header))
    for label, _ in CAUSES:
        row = rows[label]
        figures = "".join(f"{averaged(row['images'], n):11.1f}" for n in CHECKPOINTS)
        spectrum = harmonics(row["bank"])
        term, harmonic = np.unravel_index(np.argmax(spectrum), spectrum.shape)
        print(f"{label:42s}{figures}   term {term}, harmonic {harmonic + 1} ({spectrum[term, harmonic]:.0f} LSB)")
    print()


def fix_table(results, seeds):
    print(f"Fixes: each input on seeds {', '.join(str(s) for s in seeds)}, 1,000 iterations, "
          f"image power over signal (dBc)")
    print(f"'hold': broadband images at or below that seed's release 1.0 figure after 20 "
          f"at every update from 20 to 1,000; 'worse': another input's figure after 20, 300 or "
          f"1,000, averaged over the seeds, more than {WORSE_DB} dB above release 1.0's")
    verdicts = {}
    base = FIXES[0][0]
    for label, _, cases in FIXES:
        print()
        print(label)
        header = f"  {'input':30s}" + "".join(f"{f'after {n}':>11s}" for n in (20, 300, 1000)) + \
            f"{'worst 20-1000':>15s}  seeds"
        print(header)
        failures = []
        for case, name in enumerate(CASE_NAMES):
            if case not in cases:
                continue
            runs = [results[(label, case, seed)] for seed in seeds]
            mean = [10 * math.log10(np.mean([10 ** (averaged(r["images"], n) / 10) for r in runs]))
                    for n in (20, 300, 1000)]
            worst = max(worst_after(r["images"], 20) for r in runs)
            each = " ".join(f"{averaged(r['images'], 1000):.1f}" for r in runs)
            print(f"  {name:30s}" + "".join(f"{v:11.1f}" for v in mean) + f"{worst:15.1f}  {each}")
            if label == base:
                continue
            reference = [results[(base, case, seed)] for seed in seeds]
            ref_mean = [10 * math.log10(np.mean([10 ** (averaged(r["images"], n) / 10)
                                                 for r in reference])) for n in (20, 300, 1000)]
            if case == BROADBAND:
                for r, ref in zip(runs, reference):
                    limit = averaged(ref["images"], 20)
                    if worst_after(r["images"], 20) > limit:
                        failures.append(f"broadband seed {r['seed']} rises to "
                                        f"{worst_after(r['images'], 20):.1f} above {limit:.1f}")
            for n, value, ref in zip((20, 300, 1000), mean, ref_mean):
                if value > ref + WORSE_DB:
                    failures.append(f"{name} after {n}: {value:.1f} against {ref:.1f}")
        if label != base:
            verdicts[label] = failures
            print(f"  verdict: {'PASS' if not failures else 'FAIL, ' + '; '.join(failures)}")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Find the cause of the broadband drift and judge fixes")
    parser.add_argument("--part", choices=["cause", "fix", "both", "strong", "profile"], default="both")
    parser.add_argument("--iterations", type=int, default=1000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--json", help="write every run's figures here")
    args = parser.parse_args()
    if args.iterations < 20:
        parser.error("--iterations must be at least 20")

    # Compare the releases on the model checks' strong mismatch, which needs
    # coefficients near the range limit
    if args.part == "strong":
        jobs = [(label, model.RULES[label], STRONG_ITERATIONS) for label in ("1.0", "1.1")]
        with multiprocessing.Pool(2) as pool:
            rows = pool.map(strong_one, jobs)
        tones = " and ".join(f"{source.bin_frequency(b) / 1e6:.0f}" for b in STRONG_BINS)
        print(f"Strong mismatch (lane bandwidths 1 GHz, five times the workload's offsets, "
              f"tones at {tones} MHz), {STRONG_ITERATIONS} iterations, dBc")
        print(f"{'release':8s}{'before':>8s}" + "".join(f"{f'after {n}':>11s}" for n in (20, 100, 300))
              + f"{'|c| max':>9s}{'held terms':>12s}")
        for row in rows:
            print(f"{row['label']:8s}{row['before']:8.1f}"
                  + "".join(f"{averaged(row['images'], n):11.1f}" for n in (20, 100, 300))
                  + f"{row['largest']:9d}{row['held']:12d}")
        return 0

    # Start from a loaded profile whose terms have a common mode, which the
    # leak's dead band around zero does not follow
    if args.part == "profile":
        offsets = (0, 16, 208)
        jobs = [(rule, offset, case, PROFILE_ITERATIONS) for rule in ("1.0", "1.1")
                for offset in offsets for case in (0, BROADBAND)]
        with multiprocessing.Pool(args.jobs) as pool:
            rows = pool.map(profile_one, jobs)
        print(f"Loaded profile with every coefficient at an offset, seed 1, STEP 7, "
              f"{PROFILE_ITERATIONS} iterations, dBc after {PROFILE_ITERATIONS}")
        print(f"{'input':30s}{'release':>8s}" + "".join(f"{f'offset {o}':>12s}" for o in offsets))
        for case in (0, BROADBAND):
            for rule in ("1.0", "1.1"):
                cells = [next(r for r in rows if r["rule"] == rule and r["offset"] == o and r["case"] == case)
                         for o in offsets]
                print(f"{CASE_NAMES[case]:30s}{rule:>8s}"
                      + "".join(f"{averaged(c['images'], PROFILE_ITERATIONS):12.1f}" for c in cells))
        return 0

    # List the runs
    jobs = []
    if args.part in ("cause", "both"):
        jobs += [(label, settings, BROADBAND, args.seeds[0], args.iterations) for label, settings in CAUSES]
    if args.part in ("fix", "both"):
        jobs += [(label, {"rule": rule}, case, seed, args.iterations)
                 for label, rule, cases in FIXES for case in cases for seed in args.seeds]
    started = time.time()
    progress(f"{len(jobs)} model runs of {args.iterations} iterations on {args.jobs} processes")

    # Run them
    rows = {}
    results = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for done, row in enumerate(pool.imap_unordered(run_one, jobs), 1):
            key = (row["label"], row["case"], row["seed"])
            results[key] = row
            progress(f"{done}/{len(jobs)} {row['label']}, {CASE_NAMES[row['case']]}, seed {row['seed']}: "
                     f"{averaged(row['images'], len(row['images'])):.1f} dBc at the end, "
                     f"{time.time() - started:.0f} s")

    # Print the tables
    status = 0
    if args.part in ("cause", "both"):
        for label, _ in CAUSES:
            rows[label] = results[(label, BROADBAND, args.seeds[0])]
        cause_table(rows)
    if args.part in ("fix", "both"):
        verdicts = fix_table(results, args.seeds)
        release = FIXES[-1][0]
        if verdicts.get(release):
            status = 1
        print()
        print(f"drift_study: release 1.1 rule {'PASS' if not verdicts.get(release) else 'FAIL'}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{**row, "images": row["images"]} for row in results.values()], handle)
    progress(f"done in {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
