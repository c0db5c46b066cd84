#!/usr/bin/env python3
"""Write the measured insertion to the port registers into the clock tree
paths of a Liberty model, in place, and name the model's mode in it."""

import argparse
import re
import sys


def fail(text):
    print(f"FAIL handoff_lib: {text}", file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--latency", required=True, help="the session's measured insertion")
    parser.add_argument("--library", help="the name the model's library must have")
    parser.add_argument("--mode", help="the mode of the constraints the model was written from")
    parser.add_argument("--registers", default="port registers", help="what the measured registers are")
    args = parser.parse_args()

    measured = {}
    registers = {}
    done = False
    for line in open(args.latency):
        words = line.split()
        if words == ["done"]:
            done = True
        elif words[0] == "registers":
            registers[words[1]] = int(words[2])
        elif words[0] == "latency":
            if "none" in words[3].split(","):
                fail(f"no {words[2]} insertion of {words[1]}")
            measured[(words[1], words[2])] = words[3]
    if not done or not measured:
        fail(f"{args.latency} did not finish")

    text = open(args.lib).read()
    if args.library:
        named = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not named or named.group(1) != args.library:
            fail(f"{args.lib} names its library {named.group(1) if named else 'nothing'}, not {args.library}")
    written = 0
    parts = []
    cursor = 0
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body_end = group_end(text, pin.start())
        body = text[pin.end():body_end]
        if "clock_tree_path" not in body:
            continue
        clock = pin.group(1)
        if clock not in registers:
            fail(f"the model has clock tree paths of {clock}, which was not measured")
        pieces = []
        last = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            end = group_end(body, timing.start())
            group = body[timing.start():end]
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group)
            if kind:
                for edge in ("rise", "fall"):
                    key = (clock, f"{kind.group(1)}_{edge}")
                    table = re.search(r"(cell_" + edge + r"\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\")([^\"]+)(\")", group)
                    if not table or key not in measured:
                        fail(f"no {key[1]} table or measure of {clock}")
                    if len(table.group(2).split(",")) != len(measured[key].split(",")):
                        fail(f"{clock} {key[1]}: {len(measured[key].split(','))} values for a table of "
                             f"{len(table.group(2).split(','))}")
                    group = group[:table.start(2)] + measured[key] + group[table.end(2):]
                    written += 1
            pieces.append(body[last:timing.start()] + group)
            last = end
        pieces.append(body[last:])
        parts.append(text[cursor:pin.end()] + "".join(pieces))
        cursor = body_end
    parts.append(text[cursor:])
    text = "".join(parts)
    if written == 0:
        fail("no clock tree path in the model")
    clocks = ", ".join(f"{clock} ({count} registers)" for clock, count in sorted(registers.items()))
    mode = f" {args.mode.capitalize()} mode." if args.mode else ""
    text = text.replace("\n", f"\n/* Written by flow/handoff/timing_model.tcl.{mode} The clock tree paths hold the nominal "
                        f"insertion to the {args.registers} of {clocks}, set by scripts/handoff_lib.py. */\n", 1)
    with open(args.lib, "w") as out:
        out.write(text)
    print(f"handoff_lib: {args.lib}: {written} clock tree tables set, {args.registers} of {clocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
