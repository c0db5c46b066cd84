#!/usr/bin/env python3
"""Compare a mode's hand-off constraints with the sign-off ones at one corner:
no warning while the hand-off file is read, and the same worst slack of every
clock and every port path."""

import argparse
import sys


def figures(path):
    rows = []
    done = False
    for line in open(path):
        words = line.split()
        if words == ["done"]:
            done = True
        elif words:
            rows.append(words)
    if not done:
        raise SystemExit(f"FAIL {path} did not finish")
    return rows


def read_warnings(log):
    inside = False
    found = []
    seen = False
    for line in open(log):
        if line.startswith("sdc read: begin"):
            inside = True
            seen = True
        elif line.startswith("sdc read: end"):
            inside = False
        elif inside and ("WARNING" in line or "Error" in line or "ERROR" in line or "not found" in line):
            found.append(line.strip())
    if not seen:
        found.append(f"the read of the constraints is not in {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="figures with the sign-off constraints")
    parser.add_argument("--handoff", required=True, help="figures with the hand-off constraints")
    parser.add_argument("--handoff-log", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = figures(args.signoff)
    handoff = figures(args.handoff)
    lines = []
    failures = []

    for warning in read_warnings(args.handoff_log):
        failures.append(f"read: {warning}")

    def clocks(rows):
        return {(row[1], row[2], row[3]): row[4] for row in rows if row[0] == "clock"}

    # An output's worst path with the credit may start at another register
    # than its worst path without it, since the credit differs from register
    # to register. The hand-off constraints carry no credit, so such a row is
    # keyed by its port alone, and its start is judged against the sign-off's
    # worst path without credit below.
    def ports(rows):
        found = {}
        for row in rows:
            if row[0] not in ("input", "output"):
                continue
            start = "*" if row[0] == "output" and row[2] == "credited" else row[5]
            found[(row[0], row[1], row[2], start, row[6])] = (row[3], row[4], row[5])
        return found

    def plain_row(table, kind, check, end):
        for (k, c, crpr, start, e), (value, _, _) in table.items():
            if (k, c, crpr, e) == (kind, check, "plain", end):
                return value, start
        return "none", None

    def equal(one, other):
        if "none" in (one, other):
            return one == other
        return abs(float(one) - float(other)) <= args.tolerance

    clock_before, clock_after = clocks(signoff), clocks(handoff)
    port_before, port_after = ports(signoff), ports(handoff)
    if not clock_before or not port_before:
        failures.append("no clock or no port path in the sign-off figures")
    if set(clock_before) != set(clock_after):
        failures.append(f"clocks differ: sign-off {sorted(clock_before)}, hand-off {sorted(clock_after)}")
    missing = sorted(set(port_before) - set(port_after))
    extra = sorted(set(port_after) - set(port_before))
    if missing:
        failures.append(f"{len(missing)} port paths only with the sign-off constraints, first {' '.join(missing[0])}")
    if extra:
        failures.append(f"{len(extra)} port paths only with the hand-off constraints, first {' '.join(extra[0])}")

    # Without the credit for common clock paths, every slack is the same.
    worst = None
    for key in sorted(set(port_before) & set(port_after)):
        if key[2] != "plain":
            continue
        value, other = port_before[key][0], port_after[key][0]
        if not equal(value, other):
            difference = float(other) - float(value) if "none" not in (value, other) else float("inf")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key, value, other)
    compared = sum(1 for key in set(port_before) & set(port_after) if key[2] == "plain")
    lines.append(f"port paths without credit: {compared} compared, "
                 + ("all equal" if worst is None else f"largest difference at {' '.join(worst[1])}: "
                    f"sign-off {worst[2]}, hand-off {worst[3]}"))
    if worst is not None:
        failures.append(f"port path {' '.join(worst[1])} without credit: sign-off {worst[2]}, hand-off {worst[3]}")

    # With it, inputs keep their slack and outputs lose exactly the credit of
    # the reference register's clock path.
    dropped = []
    odd = []
    for key in sorted(set(port_before) & set(port_after)):
        kind, check, crpr, start, end = key
        if crpr != "credited":
            continue
        value, other = port_before[key][0], port_after[key][0]
        if kind == "input":
            plain = port_before.get((kind, check, "plain", start, end), ("none",))[0]
            expected = value
        else:
            plain, plain_start = plain_row(port_before, kind, check, end)
            expected = plain
            if plain_start is not None and port_after[key][2] != plain_start:
                odd.append((key + (port_after[key][2],), value, plain, other))
                continue
        if not equal(expected, other):
            odd.append((key, value, plain, other))
        elif kind == "output" and "none" not in (value, other):
            dropped.append((float(value) - float(other), check, end))
    for key, value, plain, other in odd[:5]:
        failures.append(f"port path {' '.join(key)}: sign-off {value} ({plain} without credit), hand-off {other}")
    if odd:
        failures.append(f"{len(odd)} port paths with credit differ otherwise")
    for check, name in (("max", "setup"), ("min", "hold")):
        found = [item for item in dropped if item[1] == check]
        if found:
            largest = max(found)
            lines.append(f"output {name} credit dropped: up to {largest[0]:.3f} ps ({largest[2]}), "
                         f"{sum(1 for item in found if item[0] > args.tolerance)} of {len(found)} outputs")

    # worst of each clock
    for key in sorted(clock_before):
        clock, check, crpr = key
        name = "setup" if check == "max" else "hold"
        value, other = clock_before[key], clock_after.get(key, "missing")
        lines.append(f"{clock} {name} {'with' if crpr == 'credited' else 'without'} credit: "
                     f"sign-off {value}, hand-off {other}")
        if other == "missing":
            failures.append(f"{clock} {name}: no hand-off figure")
            continue
        if equal(value, other):
            continue
        outputs = [float(slack) for (kind, c, mode, _, _), (slack, owner, _) in port_after.items()
                   if kind == "output" and c == check and mode == crpr and owner == clock and slack != "none"]
        if crpr == "credited" and outputs and "none" not in (value, other) \
                and float(other) < float(value) and abs(min(outputs) - float(other)) <= args.tolerance:
            lines.append(f"  the hand-off's worst {clock} {name} path is an output that lost its credit")
            continue
        failures.append(f"{clock} {name} slack {'with' if crpr == 'credited' else 'without'} credit: "
                        f"sign-off {value}, hand-off {other}")

    with open(args.out, "w") as out:
        out.write(f"hand-off constraints against sign-off ones, {args.label}, tolerance {args.tolerance} ps\n")
        for line in lines:
            out.write(line + "\n")
        for failure in failures[:40]:
            out.write(f"FAIL {failure}\n")
        if failures:
            out.write(f"FAIL {args.label}: {len(failures)} differences or warnings, first: {failures[0]}\n")
        else:
            out.write(f"PASS {args.label}: the sign-off slacks, outputs less their common clock credit, no warning\n")
    print(open(args.out).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
