import argparse
import json
import os
import sys
import time

import numpy as np

from . import casefiles
from . import clamp
from . import runs
from . import scenario as scenarios
from . import stream

# bursts printed at each end of a long run
LISTED_BURSTS = 8


def report_run(name, sc, result, folder):
    print('%s: %d cycles, %d bursts, %d symbol words, %d reports, %d updates, %.1f kB' % (
        name, result.cycles, len(result.bursts), len(result.symbols), len(result.reports),
        len(result.updates), casefiles.folder_size(folder) / 1000))
    for note in sc.notes:
        print('  note: %s' % note)
    figures = scenarios.burst_figures(sc, result)
    skipped = 0
    if len(figures) > 2 * LISTED_BURSTS:
        skipped = len(figures) - 2 * LISTED_BURSTS
        figures = figures[:LISTED_BURSTS] + figures[-LISTED_BURSTS:]
    for n, line in enumerate(figures):
        if skipped and n == LISTED_BURSTS:
            print('  ... %d bursts not listed' % skipped)
        print_burst(*line)

    # stored-burst count in each onu's last report
    final = {}
    for report in result.reports:
        final[report[0] & 0xFF] = report[3] & 0xFFFF
    if final:
        count, onu = max((count, onu) for onu, count in final.items())
        print('  final stored-burst count: %d (0x%04x), onu %d' % (count, count, onu))


def print_burst(burst, committed, first, last, errors, payload):
    state = 'cut' if burst.cut is not None else 'stored' if burst.stored else 'not stored'
    first_text = '-' if first is None else '%.1f' % first
    last_text = '-' if last is None else '%.1f' % last
    ser = '-' if payload == 0 else '%d/%d' % (errors, payload)
    print('  burst %d at %d: onu %d %s, %d words, %d updates, mse first %s last %s, '
          'payload symbol errors %s' % (
              burst.number, burst.start, burst.onu,
              'matched' if burst.matched else 'unannounced',
              (burst.end if burst.cut is None else burst.cut - 1) - burst.start + 1,
              committed, first_text, last_text, ser) + ', ' + state)
    clipped = burst.clipped
    if clipped is not None and clipped.any():
        words = np.nonzero(clipped.any(axis=(1, 2)))[0]
        high = np.nonzero((clipped > 0).any(axis=(0, 2)))[0]
        low = np.nonzero((clipped < 0).any(axis=(0, 2)))[0]
        print('    saturated: %d components at 127 on lanes %s, %d at -128 on lanes %s, '
              'in %d words from %d to %d' % (
                  (clipped > 0).sum(), ','.join(map(str, high)), (clipped < 0).sum(),
                  ','.join(map(str, low)), len(words), words[0], words[-1]))


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model')
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--timings', type=int, default=6, help='random timing sets besides the three fixed ones')
    parser.add_argument('--scenario', help='json file with a scenario of its own')
    parser.add_argument('runs', nargs='*')
    args = parser.parse_args(argv)

    if args.scenario:
        with open(args.scenario) as handle:
            description = json.load(handle)
        builders = {description['name']: lambda: scenarios.from_description(description)}
    else:
        known = dict(runs.RUNS, **clamp.RUNS)
        builders = {name: known[name] for name in (args.runs or list(known))}
    timings = stream.timing_set(count=args.timings)
    total_cycles = 0
    total_size = 0
    for name, build in builders.items():
        began = time.time()
        sc = build()
        stimulus = sc.stimulus()
        result = scenarios.run_checked(stimulus, timings)
        result.cycles = stimulus.cycles
        for check in sc.checks:
            check(result)
        folder = os.path.join(args.out, name)
        casefiles.write_case(folder, stimulus, result)
        if sc.shifts:
            casefiles.write_shifts(folder, sc.shifts)
        report_run(name, sc, result, folder)
        print('  %.1f s' % (time.time() - began))
        total_cycles += stimulus.cycles
        total_size += casefiles.folder_size(folder)
    print('total: %d cycles, %.2f MB' % (total_cycles, total_size / 1e6))
    return 0


if __name__ == '__main__':
    sys.exit(main())
