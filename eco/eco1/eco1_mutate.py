#!/usr/bin/env python3
"""Write a copy of the patched RTL with one fault of tests/eco1/mutants.txt."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults")
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("out", help="folder for the mutated copy")
    parser.add_argument("name", nargs="?", help="the fault; without it, list the names")
    arguments = parser.parse_args()

    faults = read_faults(arguments.faults)
    if arguments.name is None:
        print(" ".join(faults))
        return 0
    if arguments.name not in faults:
        print(f"{arguments.name}: no such fault in {arguments.faults}")
        return 1
    file, old, new = faults[arguments.name]
    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree(arguments.rtl, arguments.out)
    path = os.path.join(arguments.out, file)
    text = open(path, encoding="utf-8").read()
    if text.count(old) != 1:
        print(f"{arguments.name}: the text to replace is found {text.count(old)} times in {file}")
        return 1
    open(path, "w", encoding="utf-8").write(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
