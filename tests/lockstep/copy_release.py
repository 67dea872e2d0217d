#!/usr/bin/env python3
# Renamed release copy

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/, apply a release's patches and prefix its module names.")
    parser.add_argument("--rtl", default="rtl", help="folder of the release 1.0 RTL")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, in order")
    parser.add_argument("--edit", action="append", default=[],
                        help="FILE:PERL, a Perl substitution to make in one file after patching")
    parser.add_argument("--prefix", required=True, help="prefix of every module that the RTL declares")
    parser.add_argument("--out", required=True, help="output folder, replaced")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)

    # Copy and patch
    sources = sorted(Path(args.rtl).glob("*.sv"))
    if not sources:
        sys.exit(f"copy_release: FAIL, no RTL in {args.rtl}")
    for source in sources:
        shutil.copy(source, out / "rtl" / source.name)
    for patch in args.patch:
        print(f"copy_release: applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch"],
                                    cwd=out, stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"copy_release: FAIL, {patch} does not apply")

    # Make the edits of a broken copy, each of which must change its file
    for edit in args.edit:
        name, _, expression = edit.partition(":")
        target = out / "rtl" / name
        before = target.read_text()
        subprocess.run(["perl", "-0pi", "-e", expression, str(target)], check=True)
        if target.read_text() == before:
            sys.exit(f"copy_release: FAIL, the edit of {name} changed nothing: {expression}")
        print(f"copy_release: edited {name}: {expression}")

    # Prefix every declared module, wherever it is named
    files = sorted((out / "rtl").glob("*.sv"))
    texts = {path: path.read_text() for path in files}
    modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    if "scioto_bmc" not in modules:
        sys.exit("copy_release: FAIL, no module scioto_bmc in the copy")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
    for path, text in texts.items():
        renamed = out / (args.prefix + path.name)
        renamed.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))

    print(f"copy_release: {len(files)} files, {len(modules)} modules prefixed with {args.prefix} in {out}")


if __name__ == "__main__":
    main()
