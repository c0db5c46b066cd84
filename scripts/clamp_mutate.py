#!/usr/bin/env python3
"""Write a copy of rtl/ with one fault of tests/clamp/mutants.txt."""

import argparse
import os
import shutil
import sys


def read_faults(path):
    lines = [line.rstrip("\n") for line in open(path, encoding="utf-8") if not line.startswith("#")]
    blocks = "\n".join(lines).strip("\n").split("\n\n")
    faults = {}
    for block in blocks:
        name, file, old, new = block.split("\n")
        faults[name] = (file, old.replace("\\n", "\n"), new.replace("\\n", "\n"))
    return faults


def matches(rtl, fault):
    file, old, _ = fault
    path = os.path.join(rtl, file)
    if not os.path.isfile(path):
        return 0
    return open(path, encoding="utf-8").read().count(old)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults")
    parser.add_argument("rtl", help="folder of the RTL to copy")
    parser.add_argument("out", help="folder for the mutated copy")
    parser.add_argument("name", nargs="?", help="the fault; without it, list the names")
    arguments = parser.parse_args()

    faults = read_faults(arguments.faults)

    # a listing also checks that every fault still applies to the RTL as it stands
    if arguments.name is None:
        stale = [name for name, fault in faults.items() if matches(arguments.rtl, fault) != 1]
        for name in stale:
            file = faults[name][0]
            count = matches(arguments.rtl, faults[name])
            print(f"{name}: the text to replace is found {count} times in {file}", file=sys.stderr)
        if stale:
            return 1
        print(" ".join(faults))
        return 0

    if arguments.name not in faults:
        print(f"{arguments.name}: no such fault in {arguments.faults}", file=sys.stderr)
        return 1
    file, old, new = faults[arguments.name]
    count = matches(arguments.rtl, faults[arguments.name])
    if count != 1:
        print(f"{arguments.name}: the text to replace is found {count} times in {file}", file=sys.stderr)
        return 1
    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree(arguments.rtl, arguments.out)
    path = os.path.join(arguments.out, file)
    text = open(path, encoding="utf-8").read()
    open(path, "w", encoding="utf-8").write(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
