# Scioto-BMC reference model

import os

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("MKL_NUM_THREADS", "2")

from bisect import bisect_right
from dataclasses import dataclass, field

import numpy as np

LANES = 8
ROWS = 256
SAMPLE_BITS = 12
COEF_BITS = 10
OUTPUT_BITS = 14
REGRESSOR_BITS = 16
RESIDUAL_BITS = 16
ACCUMULATOR_BITS = 24
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1

STEP_RESET = 7
DESIGN_TERMS = 4
HILBERT_TAPS = {1: 157, 3: 39, 5: 12, 7: 3}
IMAGE_TAPS = {0: 20, 1: -15, 2: 6, 3: -1}

# Controller timing, edges counted from the first accepted group (edge E0 + 3)
CLEAR_CYCLES = 256
LOAD_CYCLES = 10
FIRST_CAPTURE = CLEAR_CYCLES + LOAD_CYCLES
CAPTURE_CYCLES = 1039
CORRELATE_CYCLES = 258
UPDATE_CYCLES = 8
WRITEBACK_CYCLES = 8
ITERATION_CYCLES = CAPTURE_CYCLES + CORRELATE_CYCLES + UPDATE_CYCLES + WRITEBACK_CYCLES
FIRST_ROW_OFFSET = 8
ROW_SPACING = 4
UPDATE_OFFSET = CAPTURE_CYCLES + CORRELATE_CYCLES + UPDATE_CYCLES
BANK_TO_GROUP = 3

PHASE_IDLE = 0
PHASE_CLEAR = 1
PHASE_LOAD = 2
PHASE_CAPTURE = 3
PHASE_CORRELATE = 4
PHASE_UPDATE = 5
PHASE_WRITEBACK = 6
PHASE_NAMES = ["IDLE", "CLEAR", "LOAD", "CAPTURE", "CORRELATE", "UPDATE", "WRITEBACK"]


# Arithmetic primitives

def round_half_even(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    carry = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + carry.astype(np.int64)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sign(value):
    return np.sign(np.asarray(value, dtype=np.int64))


# Correction path

def sample_input(valid, data):
    valid = np.asarray(valid, dtype=bool)
    data = np.asarray(data, dtype=np.int64)
    return np.where(valid[:, None], data, 0)


def padded_stream(x):
    # Groups before the first accepted group and after the last driven one enter as zero.
    flat = np.asarray(x, dtype=np.int64).reshape(-1)
    return np.concatenate([np.zeros(LANES, np.int64), flat, np.zeros(LANES, np.int64)])


def tap(stream, offset, count):
    return stream[LANES + offset: LANES + offset + count]


def hilbert_sum(stream, count):
    total = np.zeros(count, np.int64)
    for offset, weight in HILBERT_TAPS.items():
        total += weight * (tap(stream, -offset, count) - tap(stream, offset, count))
    return total


def regressor_first_derivative(stream, count):
    return 2 * (tap(stream, 1, count) - tap(stream, -1, count))


def regressor_second_derivative(stream, count):
    return 4 * (tap(stream, 1, count) - 2 * tap(stream, 0, count) + tap(stream, -1, count))


def regressor_hilbert(stream, count):
    return round_half_even(hilbert_sum(stream, count), 6)


def regressor_third_derivative(stream, count):
    return 2 * (tap(stream, 2, count) - 2 * tap(stream, 1, count)
                + 2 * tap(stream, -1, count) - tap(stream, -2, count))


REGRESSORS = [
    regressor_first_derivative,
    regressor_second_derivative,
    regressor_hilbert,
    regressor_third_derivative,
]


def regressors(x, terms):
    groups = len(x)
    count = groups * LANES
    stream = padded_stream(x)
    result = np.empty((terms, groups, LANES), np.int64)
    for t in range(terms):
        result[t] = REGRESSORS[t](stream, count).reshape(groups, LANES)
    return result


def weighted_sum(x, regs, bank):
    v = np.asarray(x, dtype=np.int64) << 14
    for t in range(len(bank)):
        v = v + bank[t][None, :] * regs[t]
    return v


def corrected_output(v):
    return saturate(round_half_even(v, 12), OUTPUT_BITS)


def output_port(valid, y):
    return np.where(np.asarray(valid, dtype=bool)[:, None], y, 0)


# Calibration loop

def image_filter(y_stream, positions):
    z = IMAGE_TAPS[0] * y_stream[positions]
    for offset in (1, 2, 3):
        z = z + IMAGE_TAPS[offset] * (y_stream[positions - offset] + y_stream[positions + offset])
    return z


def residual_window_valid(valid, groups):
    # A residual sees samples of groups n - 2 to n + 2 through the output's own taps.
    valid = np.asarray(valid, dtype=bool)
    total = len(valid)
    ok = np.ones(len(groups), dtype=bool)
    for offset in range(-2, 3):
        index = groups + offset
        inside = (index >= 0) & (index < total)
        ok &= inside & valid[np.clip(index, 0, total - 1)]
    return ok


def residual(y, valid, groups):
    flat = np.concatenate([np.zeros(LANES, np.int64), np.asarray(y, np.int64).reshape(-1),
                           np.zeros(LANES, np.int64)])
    positions = (LANES + groups[:, None] * LANES + np.arange(LANES)[None, :])
    z = image_filter(flat, positions)
    e = saturate(z, RESIDUAL_BITS)
    ok = residual_window_valid(valid, groups)
    return np.where(ok[:, None], e, 0), z


def correlate(e, regs_rows):
    return np.einsum("rk,trk->tk", sign(e), regs_rows)


def step_quotients(accumulator, step):
    return round_half_even(accumulator, step + 8)


def zero_sum_steps(q, first_phase=0):
    total = int(np.sum(q))
    floor_mean = total // LANES
    remainder = total - LANES * floor_mean
    extra = (((np.arange(LANES) - first_phase) % LANES) < remainder).astype(np.int64)
    return np.asarray(q, np.int64) - floor_mean - extra


def hold_term(old, new):
    if np.all((new >= COEF_MIN) & (new <= COEF_MAX)):
        return new, False
    return old.copy(), True


# Update rules. Release 1.0 gives the zero-sum remainder to the lowest phases
# every time; release 1.1 leaks each coefficient and starts the remainder at
# a phase scrambled from the iteration count.

@dataclass(frozen=True)
class UpdateRule:
    name: str
    leak_shift: int = 0          # 0: no leak
    first_phase: str = "lowest"  # lowest, scrambled, dealt or counted
    term_shift: tuple = ()       # extra STEP for each term


SCRAMBLE = 40503


def scrambled_phase(iteration):
    return ((int(iteration) * SCRAMBLE) & 0xFFFF) >> 13


RULES = {
    "1.0": UpdateRule("1.0"),
    "1.1": UpdateRule("1.1", leak_shift=5, first_phase="scrambled"),
}


class Updater:
    def __init__(self, rule, terms):
        self.rule = RULES[rule] if isinstance(rule, str) else rule
        self.dealt = [0] * terms

    def first_phase(self, term, iteration):
        kind = self.rule.first_phase
        if kind == "lowest":
            return 0
        if kind == "scrambled":
            return scrambled_phase(iteration)
        if kind == "counted":
            return int(iteration) % LANES
        if kind == "dealt":
            return self.dealt[term]
        raise ValueError(f"no first phase {kind}")

    def term(self, t, coefficients, accumulator, step, iteration):
        extra = self.rule.term_shift[t] if t < len(self.rule.term_shift) else 0
        q = step_quotients(accumulator, step + extra)
        if self.rule.leak_shift:
            q = q + round_half_even(coefficients, self.rule.leak_shift)
        first = self.first_phase(t, iteration)
        new, limit = hold_term(coefficients, coefficients - zero_sum_steps(q, first))
        if not limit:
            self.dealt[t] = (first + int(np.sum(q))) % LANES
        return new, limit

    def bank(self, bank, accumulators, step, iteration):
        new_bank = np.empty_like(bank)
        limits = []
        for t in range(len(bank)):
            new_bank[t], limit = self.term(t, bank[t], accumulators[t], step, iteration)
            limits.append(limit)
        return new_bank, limits


def update_term(coefficients, accumulator, step, rule="1.0", iteration=0):
    return Updater(rule, 1).term(0, coefficients, accumulator, step, iteration)


def update_bank(bank, accumulators, step, rule="1.0", iteration=0):
    return Updater(rule, len(bank)).bank(bank, accumulators, step, iteration)


# Schedule

def capture_groups(start):
    return start + FIRST_ROW_OFFSET + ROW_SPACING * np.arange(ROWS)


def update_edge(start):
    return start + UPDATE_OFFSET


def first_group_using(bank_edge):
    return bank_edge - BANK_TO_GROUP


def update_edges(count):
    return [update_edge(FIRST_CAPTURE + j * ITERATION_CYCLES) for j in range(count)]


@dataclass
class ControlWrite:
    edge: int
    freeze: int = 0
    profile: int = 0
    step: int = STEP_RESET


@dataclass
class Update:
    index: int
    capture_start: int
    edge: int
    bank: np.ndarray
    limits: list
    accumulators: np.ndarray
    zeroed_rows: int
    saturated_residuals: int


@dataclass
class Result:
    terms: int
    valid: np.ndarray
    x: np.ndarray
    regs: np.ndarray
    y: np.ndarray
    v: np.ndarray
    ddc: np.ndarray
    updates: list = field(default_factory=list)
    phase_edges: list = field(default_factory=list)
    phase_values: list = field(default_factory=list)
    bank_edges: list = field(default_factory=list)
    bank_values: list = field(default_factory=list)
    profiles: list = field(default_factory=list)
    profile_memory: np.ndarray = None

    def phase_at(self, edge):
        return self.phase_values[bisect_right(self.phase_edges, edge) - 1]

    def bank_for_group(self, group):
        index = bisect_right(self.bank_edges, group + BANK_TO_GROUP) - 1
        return self.bank_values[index]

    def iteration_at(self, edge):
        return sum(1 for u in self.updates if u.edge <= edge) & 0xFFFF

    def status_at(self, edge):
        limits = [0] * self.terms
        for u in self.updates:
            if u.edge <= edge:
                limits = u.limits
        flags = sum(int(flag) << (16 + t) for t, flag in enumerate(limits))
        return flags | (self.active_profile_at(edge) << 8) | self.phase_at(edge)

    def active_profile_at(self, edge):
        profile = 0
        for write_edge, name in self.profiles:
            if write_edge <= edge:
                profile = name
        return profile


class Engine:
    def __init__(self, valid, data, terms=3, control_writes=(), rule="1.0"):
        if not 2 <= terms <= 4:
            raise ValueError("TERMS must be 2 to 4")
        self.terms = terms
        self.updater = Updater(rule, terms)
        self.valid = np.asarray(valid, dtype=bool)
        self.groups = len(self.valid)
        self.x = sample_input(self.valid, data)
        self.regs = regressors(self.x, terms)
        self.v = np.zeros((self.groups, LANES), np.int64)
        self.y = np.zeros((self.groups, LANES), np.int64)
        self.done = 0
        self.bank = np.zeros((terms, LANES), np.int64)
        self.step = STEP_RESET
        self.profile = 0
        self.profile_memory = np.zeros((ROWS, terms), np.int64)
        self.writes = sorted(control_writes, key=lambda w: w.edge)
        self.idle_from = None
        self.result = Result(terms, self.valid, self.x, self.regs, self.y, self.v, None)
        self.result.profiles = [(0, 0)]
        self.result.bank_edges = [0]
        self.result.bank_values = [self.bank.copy()]

    def enter(self, edge, phase):
        self.result.phase_edges.append(edge)
        self.result.phase_values.append(phase)

    def advance_output(self, until):
        until = min(max(until, self.done), self.groups)
        if until <= self.done:
            return
        span = slice(self.done, until)
        self.v[span] = weighted_sum(self.x[span], self.regs[:, span], self.bank)
        self.y[span] = corrected_output(self.v[span])
        self.done = until

    def replace_bank(self, edge, bank):
        self.advance_output(first_group_using(edge))
        self.bank = bank.copy()
        self.result.bank_edges.append(edge)
        self.result.bank_values.append(self.bank.copy())

    def load_profile(self, edge):
        rows = self.profile_memory[self.profile * LANES:(self.profile + 1) * LANES]
        self.replace_bank(edge, rows.T.copy())

    def pending_write(self, first, last):
        for write in self.writes:
            if first <= write.edge <= last:
                return write
        return None

    def accept(self, write):
        self.writes.remove(write)
        self.profile = write.profile
        self.step = write.step
        self.result.profiles.append((write.edge, write.profile))
        self.enter(write.edge, PHASE_LOAD)
        start = write.edge + LOAD_CYCLES
        self.load_profile(start)
        if write.freeze:
            self.enter(start, PHASE_IDLE)
            self.idle_from = start
            return None
        return start

    def iterate(self, start, horizon):
        self.enter(start, PHASE_CAPTURE)
        self.enter(start + CAPTURE_CYCLES, PHASE_CORRELATE)
        write = self.pending_write(start + 1, start + CAPTURE_CYCLES + CORRELATE_CYCLES)
        if write is not None:
            return self.accept(write)
        bank_edge = update_edge(start)
        if bank_edge >= horizon:
            return None
        self.enter(start + CAPTURE_CYCLES + CORRELATE_CYCLES, PHASE_UPDATE)

        rows = capture_groups(start)
        self.advance_output(rows[-1] + 2)
        e, z = residual(self.y, self.valid, rows)
        accumulators = correlate(e, self.regs[:, rows, :])
        limit = 1 << (ACCUMULATOR_BITS - 1)
        assert np.all((accumulators >= -limit) & (accumulators < limit))
        iteration = len(self.result.updates) & 0xFFFF
        new_bank, limits = self.updater.bank(self.bank, accumulators, self.step, iteration)

        self.replace_bank(bank_edge, new_bank)
        self.enter(bank_edge, PHASE_WRITEBACK)
        self.profile_memory[self.profile * LANES:(self.profile + 1) * LANES] = new_bank.T
        zeroed = int(np.sum(~residual_window_valid(self.valid, rows)))
        saturated = int(np.sum(z != saturate(z, RESIDUAL_BITS)))
        self.result.updates.append(Update(len(self.result.updates) + 1, start, bank_edge,
                                          new_bank.copy(), limits, accumulators,
                                          zeroed, saturated))

        next_start = start + ITERATION_CYCLES
        write = self.pending_write(bank_edge - UPDATE_CYCLES + 1, next_start)
        if write is not None:
            raise ValueError(f"CONTROL write at edge {write.edge} falls in UPDATE or WRITEBACK")
        return next_start

    def run(self, horizon=None):
        horizon = self.groups if horizon is None else horizon
        self.enter(0, PHASE_CLEAR)
        self.enter(CLEAR_CYCLES, PHASE_LOAD)
        early = self.pending_write(0, FIRST_CAPTURE)
        if early is not None:
            raise ValueError(f"CONTROL write at edge {early.edge} falls in CLEAR or LOAD")
        self.load_profile(FIRST_CAPTURE)
        start = FIRST_CAPTURE
        while start is not None and start < horizon:
            start = self.iterate(start, horizon)
        while start is None and self.writes and self.writes[0].edge < horizon:
            if self.writes[0].edge <= self.idle_from:
                raise ValueError(f"CONTROL write at edge {self.writes[0].edge} falls in LOAD")
            start = self.accept(self.writes[0])
            while start is not None and start < horizon:
                start = self.iterate(start, horizon)
        self.advance_output(self.groups)
        self.result.ddc = output_port(self.valid, self.y)
        self.result.profile_memory = self.profile_memory
        return self.result


def run(valid, data, terms=3, control_writes=(), horizon=None, rule="1.0"):
    return Engine(valid, data, terms, control_writes, rule).run(horizon)
