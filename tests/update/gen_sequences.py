#!/usr/bin/env python3
# Update sequence generator

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import pathlib
import random
import sys
from collections import Counter

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import scioto_bmc_model as model  # noqa: E402

TERMS = model.DESIGN_TERMS
LANES = model.LANES
ACC_MAX = (1 << 23) - 1
ACC_MIN = -(1 << 23)
COEF_MIN = model.COEF_MIN
COEF_MAX = model.COEF_MAX
STEP_RESET = model.STEP_RESET
LOAD_CYCLES = 10
UPDATE_CYCLES = 8
SEQUENCES = 24576
TIE_VALUES = [v for v in range(-496, 497, 32)]


# The update as the specification writes it, apart from the model

def rne(value, shift):
    quotient = value >> shift
    rest = value - (quotient << shift)
    half = 1 << (shift - 1)
    return quotient + (1 if rest > half or (rest == half and quotient & 1) else 0)


def first_phase(iteration):
    return ((iteration * 40503) & 0xFFFF) >> 13


def formula_term(coefs, accs, step, iteration):
    q = [rne(a, step + 8) + rne(c, 5) for a, c in zip(accs, coefs)]
    total = sum(q)
    floor_mean = total // LANES
    remainder = total - LANES * floor_mean
    p = first_phase(iteration)
    d = [q[k] - floor_mean - (1 if (k - p) % LANES < remainder else 0) for k in range(LANES)]
    candidate = [c - dk for c, dk in zip(coefs, d)]
    fits = all(COEF_MIN <= v <= COEF_MAX for v in candidate)
    return (candidate if fits else list(coefs)), not fits, candidate, remainder, p


# Packing for the testbench, term t phase k at [(8t + k) * width +: width]

def pack(values, width):
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (width * index)
    return word


def hex_word(values, width):
    digits = (len(values) * width + 3) // 4
    return f"{pack(values, width):0{digits}x}"


def bank_word(bank):
    return hex_word([bank[t][k] for t in range(TERMS) for k in range(LANES)], 10)


def rows_words(bank):
    return [hex_word([bank[t][k] for t in range(TERMS)], 10) for k in range(LANES)]


def accumulator_word(accs):
    return hex_word([accs[t][k] for t in range(TERMS) for k in range(LANES)], 24)


# Value sources

def random_coef(rng):
    kind = rng.random()
    if kind < 0.15:
        return rng.choice([COEF_MIN, COEF_MAX])
    if kind < 0.35:
        return rng.choice(TIE_VALUES)
    if kind < 0.55:
        return rng.randint(-40, 40)
    return rng.randint(COEF_MIN, COEF_MAX)


def random_bank(rng):
    pattern = rng.random()
    if pattern < 0.1:
        value = rng.choice([COEF_MIN, COEF_MAX] + TIE_VALUES)
        return [[value] * LANES for _ in range(TERMS)]
    return [[random_coef(rng) for _ in range(LANES)] for _ in range(TERMS)]


def tie_accumulator(rng, shift, odd):
    # An exact half at the shift, with an even or odd quotient below it
    limit = (ACC_MAX - (1 << (shift - 1))) >> shift
    quotient = rng.randint(-limit - 1, limit)
    if (quotient & 1) != odd:
        quotient += -1 if quotient > -limit - 1 else 1
    return (quotient << shift) + (1 << (shift - 1))


def step_accumulator(rng, shift, reach):
    # A quotient within +/-reach, with random bits below the shift
    reach = min(reach, ACC_MAX >> shift)
    value = (rng.randint(-reach, reach) << shift) + rng.randint(-(1 << (shift - 1)), (1 << (shift - 1)) - 1)
    return max(ACC_MIN, min(ACC_MAX, value))


def random_accumulators(rng, step):
    shift = step + 8
    kind = rng.random()
    if kind < 0.06:
        return [rng.choice([ACC_MAX, -ACC_MAX, ACC_MIN]) for _ in range(LANES)]
    if kind < 0.12:
        return [tie_accumulator(rng, shift, rng.randint(0, 1)) for _ in range(LANES)]
    if kind < 0.22:
        return [rng.randint(ACC_MIN, ACC_MAX) for _ in range(LANES)]
    if kind < 0.55:
        return [step_accumulator(rng, shift, 64) for _ in range(LANES)]
    return [step_accumulator(rng, shift, 8) for _ in range(LANES)]


EXTREME_PATTERNS = [
    lambda k: ACC_MAX,
    lambda k: -ACC_MAX,
    lambda k: ACC_MIN,
    lambda k: ACC_MAX if k % 2 else ACC_MIN,
    lambda k: -ACC_MAX if k % 2 else ACC_MAX,
    lambda k: ACC_MAX if k == 0 else ACC_MIN,
    lambda k: ACC_MIN if k == 7 else -ACC_MAX,
    lambda k: 0,
]


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.bank = [[0] * LANES for _ in range(TERMS)]
        self.step = STEP_RESET
        self.iteration = 0
        self.updater = model.Updater("1.1", TERMS)
        self.updates = 0
        self.carried = 0
        self.since_load = False
        self.reset_in_update = False
        self.held_pending = None
        self.cover = Counter()

    def gap(self):
        return self.rng.randint(1, 4)

    def after_reset(self):
        self.bank = [[0] * LANES for _ in range(TERMS)]
        self.step = STEP_RESET
        self.iteration = 0
        self.since_load = False

    def load(self, bank, step, reset_at=-1, reset_length=0):
        rows = " ".join(rows_words(bank))
        self.lines.append(f"load {self.gap()} {step} {reset_at} {reset_length} {rows} {bank_word(bank)}")
        self.cover["load"] += 1
        if self.reset_in_update:
            self.cover["load right after a core reset in UPDATE"] += 1
        if self.held_pending:
            self.cover[f"load right after a reset with a held term pending, {self.held_pending}"] += 1
        self.reset_in_update = False
        self.held_pending = None
        if step != self.step:
            self.cover["load with a new STEP"] += 1
        if self.updates and self.since_load:
            self.cover["load between updates"] += 1
        for value in (v for term in bank for v in term):
            self.note_coef(value)
        if reset_at >= 0:
            self.cover[f"reset in LOAD at count {reset_at}"] += 1
            self.cover["LOAD reset of one cycle" if reset_length == 1 else "LOAD reset of several cycles"] += 1
            self.after_reset()
        else:
            self.bank = [list(term) for term in bank]
            self.step = step
            self.since_load = False

    def reset(self, length):
        self.reset_in_update = False
        self.held_pending = None
        self.lines.append(f"reset {self.gap()} {length}")
        self.cover["reset between phases"] += 1
        self.after_reset()

    def note_coef(self, value):
        if value == COEF_MIN:
            self.cover["coefficient -512"] += 1
        elif value == COEF_MAX:
            self.cover["coefficient 511"] += 1
        elif value % 32 == 16:
            self.cover[f"leak tie, {'odd' if (value >> 5) & 1 else 'even'} floor"] += 1

    def note_accumulator(self, value, shift):
        if value in (ACC_MAX, -ACC_MAX, ACC_MIN):
            self.cover[f"accumulator {value}"] += 1
        if value & ((1 << shift) - 1) == 1 << (shift - 1):
            self.cover[f"rounding tie, {'odd' if (value >> shift) & 1 else 'even'} quotient"] += 1

    def expected(self, accs, iteration):
        bank = np.array(self.bank, np.int64)
        new_bank, limits = self.updater.bank(bank, np.array(accs, np.int64), self.step, iteration)
        new = []
        for t in range(TERMS):
            coefs, held, candidate, remainder, p = formula_term(self.bank[t], accs[t], self.step, iteration)
            if coefs != [int(v) for v in new_bank[t]] or held != bool(limits[t]):
                raise SystemExit(f"gen_sequences: the model and the formula differ in update {self.updates}, term {t}")
            new.append(coefs)
            self.cover[f"first phase {p}, remainder {remainder}"] += 1
            self.cover["term held" if held else "term taken"] += 1
            low, high = min(candidate), max(candidate)
            if high == COEF_MAX and not held:
                self.cover["taken with a phase at 511"] += 1
            if low == COEF_MIN and not held:
                self.cover["taken with a phase at -512"] += 1
            if held and high == COEF_MAX + 1 and low >= COEF_MIN:
                self.cover["held with one side at 512"] += 1
            if held and low == COEF_MIN - 1 and high <= COEF_MAX:
                self.cover["held with one side at -513"] += 1
            for value in self.bank[t]:
                self.note_coef(value)
            for value in accs[t]:
                self.note_accumulator(value, self.step + 8)
        return new, [int(flag) for flag in limits]

    def update(self, accs, iteration=None, reset_at=-1, reset_length=0):
        iteration = self.iteration if iteration is None else iteration & 0xFFFF
        new, limits = self.expected(accs, iteration)
        limit_word = sum(flag << t for t, flag in enumerate(limits))
        self.lines.append(f"update {self.gap()} {iteration} {reset_at} {reset_length} "
                          f"{accumulator_word(accs)} {bank_word(new)} {limit_word:x}")
        self.updates += 1
        self.cover[f"STEP {self.step}"] += 1
        if iteration <= 8:
            self.cover[f"ITERATION {iteration}"] += 1
        elif iteration == 0xFFFF:
            self.cover["ITERATION 65535"] += 1
        else:
            self.cover["ITERATION other"] += 1
        if self.since_load:
            self.cover["bank from the previous update"] += 1
        self.reset_in_update = reset_at >= 0
        self.held_pending = None
        if reset_at >= 0:
            self.cover[f"reset in UPDATE at count {reset_at}"] += 1
            self.cover["reset of one cycle" if reset_length == 1 else "reset of several cycles"] += 1
            # At the reset's first edge releases 1.1 and 1.2 write term
            # count - 2, release 1.2 puts term count - 3 back, and release
            # 1.3 writes term count - 3 if it fits
            applied, restored = reset_at - 2, reset_at - 3
            if 0 <= applied < TERMS and limits[applied]:
                self.cover[f"held term written at a reset's first edge, count {reset_at}"] += 1
                self.held_pending = "one cycle" if reset_length == 1 else "several cycles"
            if 0 <= restored < TERMS and limits[restored]:
                self.cover[f"held term put back at a reset's first edge, count {reset_at}"] += 1
            if 0 <= restored < TERMS and not limits[restored]:
                self.cover[f"term taken at a reset's first edge, count {reset_at}"] += 1
            self.after_reset()
        else:
            for t in range(TERMS):
                if limits[t]:
                    self.cover[f"term {t} held, UPDATE finished"] += 1
            self.bank = new
            self.iteration = (iteration + 1) & 0xFFFF
            self.since_load = True


# Terms aimed at the range limits

def aimed_term(rng, step, iteration, target):
    shift = step + 8
    reach = min(40, ACC_MAX >> shift)
    side = 1 if target > 0 else -1
    for attempt in range(60):
        # Large STEPs leave the quotients small, so the other phases then
        # lean toward the target to raise the mean that the step removes
        if attempt % 3 == 1:
            coefs = [side * rng.randint(100, 500) for _ in range(LANES)]
        elif attempt % 3 == 2:
            coefs = [side * rng.randint(400, 511) for _ in range(LANES)]
        else:
            coefs = [rng.randint(-300, 300) for _ in range(LANES)]
        accs = [step_accumulator(rng, shift, reach) for _ in range(LANES)]
        phase = rng.randrange(LANES)
        for _ in range(40):
            candidate = formula_term(coefs, accs, step, iteration)[2]
            error = target - candidate[phase]
            if error == 0:
                break
            moved = coefs[phase] + error
            if COEF_MIN <= moved <= COEF_MAX:
                coefs[phase] = moved
            else:
                value = accs[phase] - (error << shift)
                accs[phase] = max(ACC_MIN, min(ACC_MAX, value))
        candidate = formula_term(coefs, accs, step, iteration)[2]
        others = [v for k, v in enumerate(candidate) if k != phase]
        if candidate[phase] == target and all(COEF_MIN <= v <= COEF_MAX for v in others):
            return coefs, accs
    return None


def held_term(rng, step, iteration):
    # One phase just out of range, the others in it
    for _ in range(8):
        aimed = aimed_term(rng, step, iteration, rng.choice([COEF_MAX + 1, COEF_MIN - 1]))
        if aimed is not None:
            return aimed
    return None


def build(seed, total):
    rng = random.Random(seed)
    stream = Stream(rng)

    # Counts 0 to 8 of ITERATION from reset, STEP 7
    for _ in range(9):
        stream.update([[step_accumulator(rng, 15, 8) for _ in range(LANES)] for _ in range(TERMS)])

    # Extreme accumulators against extreme, tie and random banks at every STEP
    banks = [
        [[COEF_MIN] * LANES for _ in range(TERMS)],
        [[COEF_MAX] * LANES for _ in range(TERMS)],
        [[COEF_MIN if k % 2 else COEF_MAX for k in range(LANES)] for _ in range(TERMS)],
        [[TIE_VALUES[(k + 8 * t) % len(TIE_VALUES)] for k in range(LANES)] for t in range(TERMS)],
        [[16, -16, 48, -48, 80, -80, 496, -496] for _ in range(TERMS)],
    ]
    for step in range(16):
        for bank in banks + [random_bank(rng)]:
            for first in range(0, len(EXTREME_PATTERNS), TERMS):
                stream.load(bank, step)
                accs = [[EXTREME_PATTERNS[(first + t) % len(EXTREME_PATTERNS)](k) for k in range(LANES)]
                        for t in range(TERMS)]
                stream.update(accs, iteration=rng.randint(0, 0xFFFF))

    # Exact rounding ties at every STEP, even and odd quotients
    for step in range(16):
        stream.load(random_bank(rng), step)
        for _ in range(8):
            stream.update([[tie_accumulator(rng, step + 8, rng.randint(0, 1)) for _ in range(LANES)]
                           for _ in range(TERMS)])

    # Phases aimed at 511, 512, -512 and -513, every STEP and first phase
    targets = [COEF_MAX, COEF_MAX + 1, COEF_MIN, COEF_MIN - 1]
    by_phase = [[n for n in range(0x10000) if first_phase(n) == p] for p in range(LANES)]
    for step in range(16):
        for p in range(LANES):
            bank, accs = [], []
            iteration = rng.choice(by_phase[p])
            for t in range(TERMS):
                aimed = aimed_term(rng, step, iteration, targets[(t + p) % len(targets)])
                if aimed is None:
                    aimed = ([random_coef(rng) for _ in range(LANES)],
                             [step_accumulator(rng, step + 8, 8) for _ in range(LANES)])
                bank.append(aimed[0])
                accs.append(aimed[1])
            stream.load(bank, step)
            stream.update(accs, iteration=iteration)

    # ITERATION through 65535 and back to 0
    stream.load(random_bank(rng), 7)
    stream.update(random_accumulators_all(rng, 7), iteration=0xFFF8)
    for _ in range(12):
        stream.update(random_accumulators_all(rng, stream.step))

    # Core resets in every cycle of UPDATE and LOAD, one cycle long and longer
    for count in range(UPDATE_CYCLES):
        for length in (1, 2, 3, 8, rng.randint(4, 20)):
            stream.load(random_bank(rng), rng.randrange(16))
            stream.update(random_accumulators_all(rng, stream.step))
            stream.update(random_accumulators_all(rng, stream.step), reset_at=count, reset_length=length)
            for _ in range(2):
                stream.update(random_accumulators_all(rng, stream.step))
    for count in range(LOAD_CYCLES):
        for length in (1, 2, 3, 8):
            stream.load(random_bank(rng), rng.randrange(16), reset_at=count, reset_length=length)
            stream.update(random_accumulators_all(rng, stream.step))
    for length in (1, 2, 8):
        stream.load(random_bank(rng), rng.randrange(16))
        stream.update(random_accumulators_all(rng, stream.step))
        stream.reset(length)
        stream.update(random_accumulators_all(rng, stream.step))

    # Core resets at the edges that write a held term and put one back,
    # each followed at once by a profile load
    for count in range(2, TERMS + 3):
        for length in (1, 2, rng.randint(3, 20)):
            step = rng.randrange(16)
            iteration = rng.randint(0, 0xFFFF)
            bank = random_bank(rng)
            accs = random_accumulators_all(rng, step)
            for t in (count - 2, count - 3):
                if 0 <= t < TERMS:
                    aimed = held_term(rng, step, iteration)
                    if aimed is not None:
                        bank[t], accs[t] = aimed
            stream.load(bank, step)
            stream.update(accs, iteration=iteration, reset_at=count, reset_length=length)
            stream.load(random_bank(rng), rng.randrange(16))
            stream.update(random_accumulators_all(rng, stream.step))

    # Random chains: the bank carried from update to update, with profile
    # loads, STEP changes, jumps of ITERATION and core resets between them
    while stream.updates < total:
        event = rng.random()
        if event < 0.03:
            stream.load(random_bank(rng), rng.randrange(16))
        elif event < 0.035:
            stream.load(random_bank(rng), stream.step)
        elif event < 0.037:
            stream.reset(rng.choice([1, 2, rng.randint(3, 20)]))
        iteration = None
        if rng.random() < 0.01:
            iteration = rng.choice([rng.randint(0, 0xFFFF), 0xFFFF, rng.randint(0, 8)])
        reset_at, reset_length = -1, 0
        if rng.random() < 0.004:
            reset_at, reset_length = rng.randrange(UPDATE_CYCLES), rng.choice([1, rng.randint(2, 20)])
        stream.update(random_accumulators_all(rng, stream.step), iteration, reset_at, reset_length)
    return stream


def random_accumulators_all(rng, step):
    return [random_accumulators(rng, step) for _ in range(TERMS)]


def required():
    return (
        [f"STEP {s}" for s in range(16)]
        + [f"ITERATION {n}" for n in range(9)] + ["ITERATION 65535", "ITERATION other"]
        + [f"first phase {p}, remainder {r}" for p in range(LANES) for r in range(LANES)]
        + [f"accumulator {v}" for v in (ACC_MAX, -ACC_MAX, ACC_MIN)]
        + ["rounding tie, odd quotient", "rounding tie, even quotient"]
        + ["coefficient -512", "coefficient 511", "leak tie, odd floor", "leak tie, even floor"]
        + ["term held", "term taken", "taken with a phase at 511", "taken with a phase at -512",
           "held with one side at 512", "held with one side at -513"]
        + [f"reset in UPDATE at count {c}" for c in range(UPDATE_CYCLES)]
        + [f"reset in LOAD at count {c}" for c in range(LOAD_CYCLES)]
        + ["reset between phases", "reset of one cycle", "reset of several cycles"]
        + [f"term {t} held, UPDATE finished" for t in range(TERMS)]
        + [f"held term written at a reset's first edge, count {c}" for c in range(2, TERMS + 2)]
        + [f"held term put back at a reset's first edge, count {c}" for c in range(3, TERMS + 3)]
        + [f"term taken at a reset's first edge, count {c}" for c in range(3, TERMS + 3)]
        + ["LOAD reset of one cycle", "LOAD reset of several cycles"]
        + ["load right after a core reset in UPDATE", "load right after a reset with a held term pending, one cycle",
           "load right after a reset with a held term pending, several cycles"]
        + ["load", "load with a new STEP", "load between updates", "bank from the previous update"]
    )


def main():
    parser = argparse.ArgumentParser(description="Write update sequences and their expected results")
    parser.add_argument("--out", required=True, help="folder for sequences.txt and summary.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sequences", type=int, default=SEQUENCES, help="updates to write")
    parser.add_argument("--terms", type=int, default=model.DESIGN_TERMS, choices=(2, 3, 4))
    args = parser.parse_args()

    global TERMS
    TERMS = args.terms
    print(f"gen_sequences: building {args.sequences} update sequences, TERMS {TERMS}, seed {args.seed}")
    stream = build(args.seed, args.sequences)

    bins = required()
    missing = [name for name in bins if stream.cover[name] == 0]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sequences.txt", "w") as handle:
        handle.write(f"# Generated by tests/update/gen_sequences.py, TERMS {TERMS}, seed {args.seed}\n")
        handle.write(f"terms {TERMS} updates {stream.updates}\n")
        handle.write("\n".join(stream.lines) + "\n")
        handle.write(f"end {stream.updates}\n")
    with open(out / "summary.txt", "w") as handle:
        handle.write(f"# Generated by tests/update/gen_sequences.py, TERMS {TERMS}, seed {args.seed}\n")
        handle.write(f"updates {stream.updates}\n")
        for name in sorted(stream.cover):
            handle.write(f"{stream.cover[name]:8d}  {name}\n")

    print(f"gen_sequences: {stream.updates} updates, {stream.cover['load']} profile loads, "
          f"{sum(v for k, v in stream.cover.items() if k.startswith('reset in') or k == 'reset between phases')} "
          f"core resets, written to {out / 'sequences.txt'}")
    print(f"gen_sequences: model and formula agree on all {stream.updates * TERMS} term updates")
    if missing:
        for name in missing:
            print(f"gen_sequences: ERROR no sequence covers '{name}'")
        return 1
    print(f"gen_sequences: all {len(bins)} coverage bins hit, see {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
