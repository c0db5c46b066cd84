#!/usr/bin/env python3
"""Write a mode's constraints as one file that stands alone: the files it
sources are inlined, and the port budgets count from measured clock arrivals
given as numbers, one set for each corner."""

import argparse
import os
import re
import sys

ARRIVAL_PROCS = re.compile(r"^\s*source\s+/\S+/sdc\.tcl\s*$")
INLINE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
MEASURE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$")

# The timer takes a reference register's late arrival for an input's maximum
# and an output's minimum delay, and its early one for the others. An input
# then arrives that much later, and an output is required that much later.
SIDE = {
    ("set_input_delay", "max"): "late",
    ("set_input_delay", "min"): "early",
    ("set_output_delay", "max"): "early",
    ("set_output_delay", "min"): "late",
}


def fail(text):
    print(f"handoff_sdc: {text}", file=sys.stderr)
    sys.exit(1)


def read_measured(pairs):
    measured = {}
    for corner, path in pairs:
        if not os.path.exists(path):
            fail(f"no measured arrivals for {corner}: {path}")
        lines = open(path).read().splitlines()
        if not lines or lines[-1] != "done":
            fail(f"{path} did not finish")
        for line in lines:
            words = line.split()
            if words and words[0] == "reference":
                if len(words) != 6 or "none" in words:
                    fail(f"{path}: unparsed reference line: {line}")
                clock, pin, early, late, mean = words[1:]
                measured.setdefault(clock, {})[corner] = {
                    "pin": pin, "early": float(early), "late": float(late), "mean": float(mean)}
    return measured


def body_of(path):
    """The lines of a sourced file below its opening comment."""
    lines = open(path).read().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    return lines[start:]


def expand(path, seen):
    out = []
    for line in open(path).read().splitlines():
        match = INLINE.match(line)
        if match:
            name = os.path.join(os.path.dirname(path), match.group(1))
            if name in seen:
                fail(f"{name} sources itself")
            seen.append(name)
            out.append(f"# from {os.path.relpath(name)}")
            for inner in body_of(name):
                out.extend(expand_line(inner, name, seen))
            out.append(f"# end of {os.path.relpath(name)}")
        else:
            out.append(line)
    return out


def expand_line(line, path, seen):
    if INLINE.match(line):
        fail(f"{path}: nested source is not handled: {line}")
    return [line]


def latency_block(clock, corners, plan, database):
    out = [
        f"# {clock} budgets count from the arrival of its rising edge at a reference",
        "# register, the one nearest the mean arrival over the clock's registers,",
        f"# measured on {database}",
        "# with extracted wires and the 5% derates (early and late, in ps):",
    ]
    for corner in corners:
        m = MEASURED[clock][corner]
        out.append(f"#   {corner}: {m['pin']}")
        out.append(f"#       early {m['early']:.2f}, late {m['late']:.2f}, mean of the registers {m['mean']:.2f}")
    if clock in plan:
        slow = MEASURED[clock].get("SS")
        text = f"# The clock plan puts the neighbours' port registers near {plan[clock]} ps"
        out.append(text + (f" at SS, against {slow['mean']:.2f} measured." if slow else "."))
    out.append("# A number takes no credit for clock tree that a launching register shares")
    out.append("# with the reference register, so output slacks lie below sign-off's by that.")
    for side in ("early", "late"):
        values = " ".join(f"{corner} {MEASURED[clock][corner][side]:.2f}" for corner in corners)
        out.append(f"set {clock}_{side} [dict get {{{values}}} $::tarn_eq_corner]")
    return out


def main():
    global MEASURED
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the mode's sign-off constraints")
    parser.add_argument("--measured", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--plan", nargs=2, action="append", metavar=("CLOCK", "PS"), default=[])
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    MEASURED = read_measured(args.measured)
    corners = [corner for corner, _ in args.measured]
    plan = dict(args.plan)

    lines = expand(args.sdc, [])
    variables = {}
    body = []
    procs_sourced = False
    for number, line in enumerate(lines, 1):
        if ARRIVAL_PROCS.match(line):
            procs_sourced = True
            continue
        match = MEASURE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in MEASURED:
                fail(f"no measured arrival of {clock}")
            missing = [corner for corner in corners if corner not in MEASURED[clock]]
            if missing:
                fail(f"no measured arrival of {clock} at {' '.join(missing)}")
            variables[variable] = clock
            body.extend(latency_block(clock, corners, plan, os.path.relpath(args.database)))
            continue
        match = DELAY.match(line)
        if match:
            indent, command, variable, side, value, rest = match.groups()
            if variable not in variables:
                fail(f"line {number}: {variable} is no measured clock: {line}")
            clock = variables[variable]
            reference = SIDE[(command, side)]
            sign = "+" if command == "set_input_delay" else "-"
            body.append(f"{indent}{command} -clock {clock} -{side} "
                        f"[expr {{{value} {sign} ${clock}_{reference}}}] {rest}")
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\b", line):
            fail(f"line {number} is not handled: {line}")
        body.append(line)
    if variables and not procs_sourced:
        fail("the budgets use the arrival procedures, but no line sources them")

    sources = [os.path.relpath(args.sdc)]
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/handoff_sdc.py from {' and '.join(sources)}\n")
        out.write("# and the files it sources, with the clock arrivals measured by\n")
        out.write("# flow/handoff/sdc_timing.tcl. Regenerate it with make handoff, do not edit it.\n")
        out.write("#\n")
        out.write(f"# Set tarn_eq_corner to {', '.join(corners[:-1])} or {corners[-1]} before reading it, for\n")
        out.write("# the reference latencies of that corner.\n")
        out.write("\n")
        out.write("if { ![info exists ::tarn_eq_corner] || ")
        out.write(" && ".join(f"$::tarn_eq_corner ne \"{corner}\"" for corner in corners))
        out.write(" } {\n")
        out.write(f"  error \"tarn_eq constraints: set ::tarn_eq_corner to one of {' '.join(corners)}\"\n")
        out.write("}\n\n")
        for line in body:
            out.write(line.rstrip() + "\n")
    print(f"handoff_sdc: wrote {args.out}: {len(variables)} clock references, corners {' '.join(corners)}")
    return 0


if __name__ == "__main__":
    MEASURED = {}
    sys.exit(main())
