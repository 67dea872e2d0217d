#!/usr/bin/env python3
# Proof result

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Read a proof's log and status and print one result line.")
    parser.add_argument("log", help="the prover's log")
    parser.add_argument("workdir", help="the prover's work folder, which holds its status file")
    parser.add_argument("--label", required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    log = Path(args.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    status_file = Path(args.workdir) / "status"
    words = status_file.read_text().split() if status_file.exists() else []
    status = words[0] if words else ""
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    answer = done[-1] if done else ""
    where = f"{args.seconds} s, limit {args.limit} s"

    # A pass needs both the status file and the log's last word, and a depth
    if status == "PASS" and answer == "PASS":
        frames = [int(value) for value in re.findall(r"Proved output \d+ in frame (\d+)", text)]
        induction = re.findall(r"Temporal induction successful", text)
        depth = re.search(r"^depth (\d+)", (Path(args.workdir) / "config.sby").read_text(), re.M) \
            if (Path(args.workdir) / "config.sby").exists() else None
        if frames:
            print(f"proof: PASS, {args.label}, unbounded, inductive invariant at frame {max(frames)} (PDR), {where}")
        elif induction and depth:
            print(f"proof: PASS, {args.label}, unbounded, {depth.group(1)}-step induction, {where}")
        else:
            print(f"proof: FAIL, {args.label}, the prover passed but its log gives no depth, {where}")
            sys.exit(1)
        return

    if status == "FAIL" and answer == "FAIL":
        failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", text)
        trace = sorted(Path(args.workdir).glob("engine_*/trace*.vcd"))
        length = f"counterexample at step {failed[-1][1]} ({failed[-1][0]})" if failed else "counterexample"
        print(f"proof: FAIL, {args.label}, {length}{', trace ' + str(trace[0]) if trace else ''}, {where}")
        sys.exit(1)

    if status in ("TIMEOUT", "UNKNOWN") or answer in ("TIMEOUT", "UNKNOWN") or args.seconds >= args.limit:
        print(f"proof: no answer, {args.label}, {answer or status or 'stopped'} after {where}")
        sys.exit(1)

    print(f"proof: FAIL, {args.label}, the prover ended with {answer or status or 'no status'}, see {log}, {where}")
    sys.exit(1)


if __name__ == "__main__":
    main()
