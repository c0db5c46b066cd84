#!/usr/bin/env python3
import argparse
import re
import sys


def ports_of(text, module):
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\);", text, re.S)
    if not match:
        sys.exit(f"mutant_top_miter: no module {module}")
    header = match.group(1)
    if "#(" in header:
        header = header[header.index(") (") + 3:]
    ports = []
    for line in header.splitlines():
        line = re.sub(r"/\*.*?\*/|//.*", "", line).strip().rstrip(",")
        found = re.match(r"(input|output)\s+(?:wire|logic)\s*(\[[^\]]*\])?\s*(\w+)$", line)
        if found:
            ports.append((found.group(1), found.group(2) or "", found.group(3)))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("module")
    parser.add_argument("mutant")
    parser.add_argument("wrapper")
    parser.add_argument("target")
    parser.add_argument("--free", nargs="*", default=[])
    parser.add_argument("--extra")
    args = parser.parse_args()

    ports = ports_of(open(args.source).read(), args.module)
    inputs = [f"  input wire {width} {name}".replace("  ", " ").rstrip() for kind, width, name in ports if kind == "input"]
    lines = [f"module {args.wrapper} (", ",\n".join("  " + item.strip() for item in inputs), ");", ""]

    # both copies on the same inputs
    for kind, width, name in ports:
        if kind == "output":
            lines.append(f"  wire {width} gold_{name};".replace("  ;", ";"))
            lines.append(f"  wire {width} mutant_{name};".replace("  ;", ";"))
    lines.append("")
    for copy, module in (("gold", args.module), ("mutant", args.mutant)):
        connections = []
        for kind, width, name in ports:
            signal = name if kind == "input" else f"{copy}_{name}"
            connections.append(f"    .{name} ({signal})")
        lines.append(f"  {module} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # outputs compared in every cycle
    lines.append("  always_comb begin")
    for kind, width, name in ports:
        if kind == "output" and name not in args.free:
            lines.append(f"    assert (gold_{name} == mutant_{name});")
    lines.append("  end")
    lines.append("")
    if args.extra:
        lines.append(open(args.extra).read().rstrip())
        lines.append("")
    lines.append("endmodule")
    open(args.target, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
