#!/usr/bin/env python3
# Abstract of one layout against another's: outline, pins and pin shapes

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF of the layout whose abstract must be kept")
parser.add_argument("candidate", help="LEF to hold to it")
parser.add_argument("--macro", default="scioto_bmc")
arguments = parser.parse_args()


def say(text):
    print(f"compare_lef: {text}", flush=True)


class Unreadable(Exception):
    pass


# Read the macro's class, origin, size and each pin's direction, use and shapes
def read_abstract(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    start = next((n for n, line in enumerate(lines) if line.split()[:2] == ["MACRO", arguments.macro]), None)
    if start is None:
        raise Unreadable(f"{path}: no MACRO {arguments.macro}")
    abstract = {"pins": {}}
    pin = None
    layer = None
    for number, line in enumerate(lines[start + 1:], start + 2):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["END", arguments.macro]:
            break
        if pin is None:
            if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                abstract[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in abstract["pins"]:
                    raise Unreadable(f"{path}:{number}: pin {pin} given twice")
                abstract["pins"][pin] = {"shapes": []}
            continue
        if words[:2] == ["END", pin]:
            if not abstract["pins"][pin]["shapes"]:
                raise Unreadable(f"{path}:{number}: pin {pin} has no shape")
            pin = None
            continue
        if words[0] in ("DIRECTION", "USE"):
            abstract["pins"][pin][words[0]] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Unreadable(f"{path}:{number}: unparsed shape '{line.strip()}'")
            abstract["pins"][pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:])))
    else:
        raise Unreadable(f"{path}: MACRO {arguments.macro} has no END")
    for key in ("CLASS", "SIZE"):
        if key not in abstract:
            raise Unreadable(f"{path}: no {key} in MACRO {arguments.macro}")
    if not abstract["pins"]:
        raise Unreadable(f"{path}: no pins")
    return abstract


def main():
    try:
        reference = read_abstract(Path(arguments.reference))
        candidate = read_abstract(Path(arguments.candidate))
    except Unreadable as error:
        say(f"FAIL {error}")
        return 1
    say(f"{arguments.candidate} against {arguments.reference}")
    problems = []
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        if reference.get(key) != candidate.get(key):
            problems.append(f"{key} {candidate.get(key)}, kept {reference.get(key)}")
    say(f"outline {candidate['SIZE']} um, class {candidate['CLASS']}")
    names = set(reference["pins"]) | set(candidate["pins"])
    moved = 0
    for name in sorted(names, key=lambda text: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", text)]):
        kept = reference["pins"].get(name)
        pin = candidate["pins"].get(name)
        if kept is None or pin is None:
            problems.append(f"pin {name} only in {'the candidate' if kept is None else 'the reference'}")
            continue
        for key in ("DIRECTION", "USE"):
            if kept.get(key) != pin.get(key):
                problems.append(f"pin {name} {key} {pin.get(key)}, kept {kept.get(key)}")
        if sorted(kept["shapes"]) != sorted(pin["shapes"]):
            moved += 1
            problems.append(f"pin {name} shapes {sorted(pin['shapes'])[:2]}, kept {sorted(kept['shapes'])[:2]}")
    say(f"{len(names)} pins compared, {moved} with other shapes")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAIL, {len(problems)} differences")
        return 1
    say("PASS, the same outline, pins and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
