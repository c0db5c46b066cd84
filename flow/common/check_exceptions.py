#!/usr/bin/env python3
"""Check that the SDCs of later layout stages keep every constraint of the first."""

import argparse
import re
import sys
from collections import Counter

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def statements(path):
    with open(path) as text:
        joined = re.sub(r"\\\n", " ", text.read())
    found = Counter()
    for line in joined.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            found[line] += 1
    return found


def kind(statement):
    return statement.split(" ", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SDC of the first stage (1_synth.sdc)")
    parser.add_argument("stages", nargs="+", help="SDCs of later stages")
    args = parser.parse_args()

    reference = statements(args.reference)
    counts = Counter()
    for statement, count in reference.items():
        if kind(statement) in EXCEPTIONS:
            counts[kind(statement)] += count
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "no exceptions"
    print(f"{args.reference}: {sum(reference.values())} constraints, {summary}")

    failed = False
    for stage in args.stages:
        found = statements(stage)
        missing = reference - found
        lost = sum(count for statement, count in missing.items() if kind(statement) in EXCEPTIONS)
        verdict = "FAIL" if missing else "pass"
        print(f"{verdict}  {stage}: {sum(missing.values())} constraints missing, {lost} of them exceptions")
        for statement in list(missing)[:10]:
            print(f"        {statement[:160]}")
        failed = failed or bool(missing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
