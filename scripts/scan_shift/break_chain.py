#!/usr/bin/env python3
"""Writes a copy of a placed netlist with one scan chain broken."""

import argparse
import re
import sys


def read_order(path, chain):
    stages = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and int(fields[0]) == chain:
                stages.append((fields[1].replace("\\", ""), fields[2]))
    if not stages:
        sys.exit(f"break_chain: no chain {chain} in {path}")
    return stages


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"break_chain: no instance {name}")
    end = text.index(";", start)
    return start, end


SI_PIN = re.compile(r"\.SI\((\\\S+ |[^)\s]+)\)")


def si_net(text, name):
    start, end = instance_span(text, name)
    match = SI_PIN.search(text, start, end)
    if not match:
        sys.exit(f"break_chain: {name} has no SI connection")
    return match.group(1)


def set_si(text, name, net):
    start, end = instance_span(text, name)
    match = SI_PIN.search(text, start, end)
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["skip", "swap"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = read_order(args.order, args.chain)
    flops = [name for name, master in stages if master.startswith("SDF")]
    with open(args.netlist) as file:
        text = file.read()

    if args.fault == "skip":
        # the flop ahead leaves the chain, which is one stage short
        middle = len(flops) // 2
        victim, ahead = flops[middle], flops[middle - 1]
        text = set_si(text, victim, si_net(text, ahead))
        print(f"chain {args.chain}: {victim} reads the scan input of {ahead}, "
              f"which leaves the chain")
    else:
        # A rising-edge flop moved ahead of a falling-edge one passes its bit
        # on in the same shift, so the pair counts as one stage.
        edges = [master.startswith("SDFL") for name, master in stages if master.startswith("SDF")]
        boundary = next((index for index in range(len(flops) - 2)
                         if edges[index] and not edges[index + 1]), None)
        if boundary is None:
            sys.exit(f"break_chain: chain {args.chain} has no falling-edge flop ahead of a rising-edge one")
        falling, rising, after = flops[boundary:boundary + 3]
        into_falling = si_net(text, falling)
        into_rising = si_net(text, rising)
        into_after = si_net(text, after)
        text = set_si(text, rising, into_falling)
        text = set_si(text, falling, into_after)
        text = set_si(text, after, into_rising)
        print(f"chain {args.chain}: {rising} now stands ahead of {falling}")

    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
