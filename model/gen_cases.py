#!/usr/bin/env python3
# Scioto-BMC test vector generator

import os

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import argparse
import pathlib
import sys
import textwrap

import numpy as np

import scenarios
import scioto_bmc_model as model

TERMS = model.DESIGN_TERMS
ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FULL_SCALE_HIGH = 2047
FULL_SCALE_LOW = -2048


# Hex formatting

def pack_lanes(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for k, value in enumerate(values):
        word |= (int(value) & mask) << (bits * k)
    return word


def stim_lines(valid, data):
    return [f"{(int(v) << 96) | pack_lanes(row, 12):025x}" for v, row in zip(valid, data)]


def expect_lines(valid, ddc):
    return [f"{(int(v) << 112) | pack_lanes(row, 14):029x}" for v, row in zip(valid, ddc)]


def coef_line(bank):
    return f"{pack_lanes(np.asarray(bank).reshape(-1), 10):0{len(bank) * 20}x}"


# Edges stimulus

def separated(groups):
    # Put a zero group after each crafted group, so no filter tap reaches a neighbour.
    out = np.zeros((2 * len(groups), 8), np.int64)
    out[0::2] = groups
    return out


def tie_groups(bank, count, seed):
    rng = np.random.default_rng(seed)
    candidates = rng.integers(FULL_SCALE_LOW, FULL_SCALE_HIGH + 1, (20000, 8))
    x = separated(candidates)
    regs = model.regressors(x, TERMS)
    v = model.weighted_sum(x, regs, bank)[0::2]
    ties = np.sum((v & 4095) == 2048, axis=1)
    chosen = np.flatnonzero(ties > 0)[:count]
    return candidates[chosen]


def impulse_groups():
    groups = []
    for amplitude in (FULL_SCALE_HIGH, FULL_SCALE_LOW, 32, -1):
        for lane in range(8):
            group = np.zeros(8, np.int64)
            group[lane] = amplitude
            groups.append(group)
    return np.array(groups)


def full_scale_groups():
    alternating = np.array([FULL_SCALE_HIGH, FULL_SCALE_LOW] * 4)
    patterns = [alternating, -alternating - 1, np.full(8, FULL_SCALE_HIGH), np.full(8, FULL_SCALE_LOW)]
    blocks = [np.tile(pattern, (6, 1)) for pattern in patterns]
    steps = np.array([[FULL_SCALE_HIGH] * 4 + [FULL_SCALE_LOW] * 4] * 3
                     + [[FULL_SCALE_LOW] * 4 + [FULL_SCALE_HIGH] * 4] * 3)
    return np.vstack(blocks + [steps])


def random_block(rng, count):
    return rng.integers(FULL_SCALE_LOW, FULL_SCALE_HIGH + 1, (count, 8))


def edge_segment(bank, count, seed):
    rng = np.random.default_rng(seed)
    valid_parts, data_parts = [], []

    def add(data, valid=True):
        data_parts.append(np.asarray(data, np.int64))
        valid_parts.append(np.full(len(data), valid, bool))

    add(np.zeros((1, 8), np.int64))
    add(separated(tie_groups(bank, 60, seed)))
    add(full_scale_groups())
    add(separated(impulse_groups()))
    for _ in range(12):
        add(random_block(rng, int(rng.integers(8, 40))))
        add(random_block(rng, int(rng.integers(1, 3))), valid=False)
    used = sum(len(part) for part in data_parts)
    if used > count:
        raise ValueError("edge segment does not fit")
    add(random_block(rng, count - used))
    return np.concatenate(valid_parts), np.concatenate(data_parts)


def edges_case(groups):
    valid = np.ones(groups, bool)
    data = np.zeros((groups, 8), np.int64)
    warm = 1600
    data[:warm] = scenarios.strong_mismatch(warm)

    # Craft ties against the bank of update 1, then against the bank of update 2
    second = model.first_group_using(model.update_edges(2)[1])
    first_bank = model.run(valid, data, TERMS).updates[0].bank
    valid[warm:second], data[warm:second] = edge_segment(first_bank, second - warm, 21)
    second_bank = model.run(valid, data, TERMS).updates[1].bank
    valid[second:], data[second:] = edge_segment(second_bank, groups - second, 22)
    return valid, data


# Other stimuli

def bursty_case(groups, seed=31):
    rng = np.random.default_rng(seed)
    valid = np.ones(groups, bool)
    position = int(rng.integers(20, 60))
    while position < groups:
        gap = int(rng.integers(1, 5))
        valid[position:position + gap] = False
        position += gap + int(rng.geometric(1 / 45))
    data = scenarios.workload(groups, seed=32)
    garbage = rng.integers(FULL_SCALE_LOW, FULL_SCALE_HIGH + 1, (groups, 8))
    data = np.where(valid[:, None], data, garbage)
    return valid, data


def continuous(samples):
    return np.ones(len(samples), bool), samples


CASE_DEFINITIONS = [
    ("workload", 8500, lambda n: continuous(scenarios.workload(n)),
     "multi-tone input with bandwidth mismatch and adc_valid high in every group"),
    ("edges", 4000, edges_case,
     "full-scale patterns, per-lane impulses, crafted rounding ties and invalid groups "
     "with random data, after the loop has made the coefficients nonzero on a strong mismatch"),
    ("bursty", model.update_edges(4)[-1] + 40, bursty_case,
     "multi-tone input with bursts of invalid groups that carry random data"),
    ("single_tone", model.update_edges(20)[-1] + 40, lambda n: continuous(scenarios.single_tone(n)),
     "one tone with bandwidth mismatch"),
    ("limit", model.update_edges(8)[-1] + 40, lambda n: continuous(scenarios.beyond_range(n)),
     "a near-Nyquist tone with a mismatch beyond the coefficient range"),
]


# Statistics

def statistics(result):
    valid = result.valid
    x = result.x
    stream = model.padded_stream(x)
    h = model.hilbert_sum(stream, x.size).reshape(x.shape)
    v = result.v[valid]
    rounded = model.round_half_even(v, 12)
    held = [(u.index, t) for u in result.updates for t, flag in enumerate(u.limits) if flag]
    return {
        "invalid groups": int(np.sum(~valid)),
        "Hilbert ties": int(np.sum((h[valid] & 63) == 32)),
        "output ties": int(np.sum((v & 4095) == 2048)),
        "output ties rounded up": int(np.sum(((v & 4095) == 2048) & ((v >> 12) & 1 == 1))),
        "saturated high": int(np.sum(rounded > 8191)),
        "saturated low": int(np.sum(rounded < -8192)),
        "zeroed residual rows": sum(u.zeroed_rows for u in result.updates),
        "saturated residuals": sum(u.saturated_residuals for u in result.updates),
        "held terms": len(held),
        "first hold": f"update {held[0][0]}, term {held[0][1]}" if held else "none",
        "largest coefficient": int(max(np.abs(u.bank).max() for u in result.updates)),
    }


# Output

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path.stat().st_size


def write_case(name, groups, build, rule):
    valid, data = build(groups)
    result = model.run(valid, data, TERMS, rule=rule)
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    updates = result.updates
    sizes = {
        "info.hex": write_lines(folder / "info.hex",
                                [f"{value:08x}" for value in (groups, len(updates),
                                                              model.STEP_RESET, TERMS)]),
        "stim.hex": write_lines(folder / "stim.hex", stim_lines(valid, data)),
        "expect.hex": write_lines(folder / "expect.hex", expect_lines(valid, result.ddc)),
        "updates.hex": write_lines(folder / "updates.hex", [f"{u.edge:08x}" for u in updates]),
        "coef.hex": write_lines(folder / "coef.hex", [coef_line(u.bank) for u in updates]),
    }
    for update in updates:
        if update.edge >= groups:
            raise ValueError(f"{name}: update {update.index} lies past the last group")
    return result, sizes


README_HEAD = """\
Test vectors
============

The files in this folder are generated by ``model/gen_cases.py`` from the
reference model in ``model/``. Do not edit them. Regenerate them with
``python3 model/gen_cases.py`` after a change to the model, and commit them
with the change.

Each case is a folder with five plain ``$readmemh`` files, all in hex without
comments.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``info.hex``
     - 4
     - ``N`` (groups), ``J`` (updates), ``STEP`` and ``TERMS``, 8 digits each
   * - ``stim.hex``
     - ``N``
     - ``{adc_valid, adc_data[95:0]}`` of group ``i``, 25 digits
   * - ``expect.hex``
     - ``N``
     - ``{ddc_valid, ddc_data[111:0]}`` of group ``i``, 29 digits
   * - ``updates.hex``
     - ``J``
     - edge of bank replacement ``j``, relative to ``B``, 8 digits
   * - ``coef.hex``
     - ``J``
     - bank after update ``j``, term ``t`` phase ``k`` in bits
       ``[(8t + k) 10 +: 10]``, ``TERMS`` times 20 digits

Edge ``B`` is the first edge at which the core accepts a group, three edges
after ``rst_core_n`` is first sampled high. Group ``i`` must be driven so that
it is sampled at edge ``B + i``, and its output is on the ports after edge
``B + i + 5``. Release the register reset before the core reset and make no
register access other than COEF reads, so every case runs with the reset
value of CONTROL (STEP @STEP@).

Drive ``adc_valid`` low and ``adc_data`` to zero at every edge before ``B``
and from group ``N`` on. The model takes the samples of all those groups as
zero, as for any invalid group, and treats them as invalid for the residual.
The testbench can compare every ``expect.hex`` line, groups 0 and 1 included,
because their filter taps see only zero or accepted samples.

The bank is zero from the core reset until update 1, because the profile
memory is cleared and profile 0 is loaded before the first capture. Update
``j`` replaces the bank at edge ``B + @FIRST@ + @PERIOD@ (j - 1)``, and group
``u - 3`` is the first to use a bank replaced at edge ``u``. A COEF read is
compared with line ``j`` of ``coef.hex`` once edge ``B`` plus line ``j`` of
``updates.hex`` has passed.

Cases
-----

The counts below come from the model run that wrote the files. Ties and
saturations are counted over valid groups. A zeroed residual row is a
captured row whose residual is forced to zero because a group within two of
it was invalid.

"""


def readme(records, rule, options):
    head = README_HEAD.replace("@STEP@", str(model.STEP_RESET))
    if rule != "1.0":
        head = head.replace(
            "reference model in ``model/``. Do not edit them. Regenerate them with\n"
            "``python3 model/gen_cases.py`` after a change to the model, and commit them\n",
            f"reference model in ``model/``, with the coefficient update of release {rule}.\n"
            f"Do not edit them. Regenerate them with\n``python3 model/gen_cases.py{options}``"
            " after a change to the model, and commit them\n")
    head = head.replace("@FIRST@", str(model.update_edges(1)[0]))
    lines = [head.replace("@PERIOD@", str(model.ITERATION_CYCLES))]
    for name, groups, description, result, sizes, stats in records:
        lines.append(f"{name}\n{'~' * len(name)}\n\n")
        text = (f"The {name} case uses {description}. It runs {groups} groups with "
                f"{len(result.updates)} updates.")
        lines.append(textwrap.fill(text, 78) + "\n\n")
        lines.append(".. list-table::\n   :header-rows: 1\n\n   * - Figure\n     - Value\n")
        entries = [("N", groups), ("J", len(result.updates)),
                   ("file size (bytes)", sum(sizes.values()))]
        entries += list(stats.items())
        for key, value in entries:
            lines.append(f"   * - {key}\n     - {value}\n")
        lines.append("\n")
    total = sum(sum(record[4].values()) for record in records)
    lines.append(f"The cases take {total} bytes in all.\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the Scioto-BMC test vectors")
    parser.add_argument("--only", help="write one case")
    parser.add_argument("--out", type=pathlib.Path, help="write into this folder instead")
    parser.add_argument("--rule", choices=sorted(model.RULES), default="1.0",
                        help="the coefficient update of this release")
    args = parser.parse_args()
    global CASES
    if args.out:
        CASES = args.out.resolve()
    CASES.mkdir(parents=True, exist_ok=True)
    records = []
    for name, groups, build, description in CASE_DEFINITIONS:
        if args.only and name != args.only:
            continue
        print(f"case {name}: {groups} groups", flush=True)
        result, sizes = write_case(name, groups, build, args.rule)
        stats = statistics(result)
        print(f"  {len(result.updates)} updates, {sum(sizes.values())} bytes, "
              + ", ".join(f"{key} {value}" for key, value in stats.items()), flush=True)
        records.append((name, groups, description, result, sizes, stats))
    if not args.only:
        options = f" --rule {args.rule} --out eco/cases" if args.rule != "1.0" else ""
        (CASES / "README.rst").write_text(readme(records, args.rule, options))
        print(f"wrote {CASES / 'README.rst'}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
