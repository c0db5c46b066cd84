#!/usr/bin/env python3
"""Write a copy of the lane whose start_stage keeps shifting through the reset."""

import argparse
import pathlib

LINE = 67
ORIGINAL = "      start_stage <= '0;"
MUTATED = "      start_stage <= {start_stage[6:1], win_valid & win_burst_start};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/tarn_lane.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # a changed RTL line stops the script rather than leave the copy equal to the RTL
    lines = pathlib.Path(args.rtl).read_text().split("\n")
    if lines[LINE - 1] != ORIGINAL:
        raise SystemExit(f"{args.rtl}:{LINE} reads {lines[LINE - 1]!r}, expected {ORIGINAL!r}")
    if lines.count(ORIGINAL) != 1:
        raise SystemExit(f"{args.rtl}: {ORIGINAL.strip()!r} appears {lines.count(ORIGINAL)} times")
    lines[LINE - 1] = MUTATED

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"{out}: line {LINE} reads '{MUTATED.strip()}'")


if __name__ == "__main__":
    main()
