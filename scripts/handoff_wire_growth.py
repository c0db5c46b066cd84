#!/usr/bin/env python3
"""Add the measured late growth of the input wires with the input slew to the
setup tables of a Liberty model, in place."""

import argparse
import re
import sys

MARK = "The setup tables of the inputs hold the late growth of their wires with the input slew"


def fail(text):
    print(f"FAIL handoff_wire_growth: {text}", file=sys.stderr)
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


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"{where}: not a list of numbers: {text}")


def read_growth(path):
    slews = {}
    growth = {}
    untimed = set()
    done = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path} line {number}"
        if words == ["done"]:
            done = True
        elif len(words) == 3 and words[0] == "slews":
            slews[words[1]] = numbers(words[2], where)
        elif len(words) == 4 and words[0] == "growth" and words[2] in ("rise", "fall"):
            growth[(words[1], words[2])] = numbers(words[3], where)
        elif len(words) == 2 and words[0] == "no_setup":
            untimed.add(words[1])
        else:
            fail(f"{where}: cannot read: {line.strip()}")
    if not done:
        fail(f"{path} did not finish")
    if not slews:
        fail(f"{path} holds no port")
    for port, points in slews.items():
        for edge in ("rise", "fall"):
            if len(growth.get((port, edge), [])) != len(points):
                fail(f"{path}: {port} has no {edge} growth at each of its {len(points)} slews")
    return slews, growth, untimed


def templates(text):
    found = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        variables = {int(n): v for n, v in re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2))}
        indices = {int(n): v for n, v in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", match.group(2))}
        found[match.group(1)] = (variables, indices)
    return found


def correct(table, name, edge, template, slews, growth):
    """The table with the growth added along its data slew, and the largest addition."""
    variables, indices = template
    slots = [n for n, v in variables.items() if v == "constrained_pin_transition"]
    if len(slots) != 1:
        fail(f"{name} {edge}_constraint: its template has no data slew")
    indices = dict(indices)
    for n, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", table):
        indices[int(n)] = values
    if sorted(indices) != sorted(variables):
        fail(f"{name} {edge}_constraint: indices {sorted(indices)} for variables {sorted(variables)}")
    data = numbers(indices[slots[0]], name)
    added = []
    for slew in data:
        near = [k for k, point in enumerate(slews) if abs(point - slew) < 1e-3]
        if not near:
            fail(f"{name} {edge}_constraint: data slew {slew:g} was not measured")
        added.append(growth[near[0]])

    values = re.search(r"\bvalues\s*\(([^;]*)\)\s*;", table)
    if not values:
        fail(f"{name} {edge}_constraint: no values")
    rows = [numbers(row, name) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    sizes = [len(numbers(indices[n], name)) for n in sorted(variables)]
    if len(sizes) == 1:
        sizes = [1] + sizes
    if len(rows) != sizes[0] or any(len(row) != sizes[1] for row in rows):
        fail(f"{name} {edge}_constraint: values are not {sizes[0]} by {sizes[1]}")
    if slots[0] == 2 or len(variables) == 1:
        rows = [[value + added[k] for k, value in enumerate(row)] for row in rows]
    else:
        rows = [[value + added[i] for value in row] for i, row in enumerate(rows)]

    def row_text(row):
        return ",".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in row)
    written = "\"" + "\",\\\n \"".join(row_text(row) for row in rows) + "\""
    table = table[:values.start(1)] + written + table[values.end(1):]
    return table, max(added)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--growth", required=True, help="the session's measured growth of the input wires")
    args = parser.parse_args()

    slews, growth, untimed = read_growth(args.growth)
    text = open(args.lib).read()
    if MARK in text:
        fail(f"{args.lib} holds the growth already")
    shapes = templates(text)

    pins = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text):
        pins[pin.group(1)] = (pin.end(), group_end(text, pin.start()))
    for port in list(slews) + sorted(untimed):
        if port not in pins:
            fail(f"{args.lib} has no pin {port}")

    changed = 0
    largest = (0.0, "none")
    skipped = []
    edits = []
    for name, (start, end) in pins.items():
        body = text[start:end]
        setup = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group_stop = group_end(body, timing.start())
            group = body[timing.start():group_stop]
            if re.search(r"timing_type\s*:\s*\"?setup_(rising|falling)", group):
                setup.append((timing.start(), group_stop))
        if not setup:
            if name in slews:
                fail(f"{name} has no setup table in {args.lib}")
            continue
        if name in untimed:
            fail(f"{name} has setup tables in {args.lib}, and none was measured")
        if name not in slews:
            skipped.append(name)
            continue
        for group_start, group_stop in setup:
            group = body[group_start:group_stop]
            tables = list(re.finditer(r"\b(rise|fall)_constraint\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", group))
            if not tables:
                fail(f"{name}: a setup check without tables")
            for table in tables:
                edge, template = table.group(1), table.group(2)
                if template not in shapes:
                    fail(f"{name} {edge}_constraint: no template {template}")
                table_stop = group_end(group, table.start())
                new, added = correct(group[table.end():table_stop], name, edge, shapes[template],
                                     slews[name], growth[(name, edge)])
                edits.append((start + group_start + table.end(), start + group_start + table_stop, new))
                changed += 1
                if added > largest[0]:
                    largest = (added, f"{name} {edge}")

    for edit_start, edit_stop, new in sorted(edits, reverse=True):
        text = text[:edit_start] + new + text[edit_stop:]
    text = text.replace("\n", f"\n/* {MARK}, added by scripts/handoff_wire_growth.py. */\n", 1)
    with open(args.lib, "w") as out:
        out.write(text)
    print(f"handoff_wire_growth: {args.lib}: {changed} setup tables of {len(slews)} inputs changed, "
          f"largest correction {largest[0]:.3f} ps ({largest[1]}); {len(untimed)} inputs without setup tables; "
          f"{len(skipped)} other pins' setup tables left as they are{(': ' + ' '.join(skipped[:3]) + ' ...') if skipped else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
