#!/usr/bin/env python3
"""Verdict on one run of the locked testbench, allowing its listed misses.

A run passes when it printed BENCH PASS and no failure. A run listed in the
misses file passes as a listed miss when it reached its end, every failure
line carries the listed message, and the closing count equals their number.
Anything else fails, a log without an end included.
"""
import argparse
import re
import sys


def listed(path):
    misses = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            run, message = line.split(None, 1)
            misses[run] = message
    return misses


def verdict(log, run, misses):
    with open(log, errors='replace') as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if 'BENCH FAIL' in line]
    passed = any(line.strip() == 'BENCH PASS' for line in lines)
    if passed and not failures:
        return True, 'BENCH PASS'
    if run not in misses:
        return False, failures[0] if failures else 'no BENCH PASS and no failure line'
    message = misses[run]
    counted = []
    unlisted = []
    closing = None
    for line in failures:
        cycle = re.search(r'BENCH FAIL cycle \d+: (.*)$', line)
        count = re.search(r'BENCH FAIL (\d+) mismatches', line)
        if cycle and cycle.group(1).startswith(message):
            counted.append(line)
        elif count and closing is None:
            closing = int(count.group(1))
        else:
            unlisted.append(line)
    if unlisted:
        return False, unlisted[0]
    if closing is None:
        return False, 'the run has no closing count, so it did not reach its end'
    if closing != len(counted):
        return False, 'closing count %d against %d listed failures' % (closing, len(counted))
    if not counted:
        return False, 'no failure line'
    return True, 'listed miss, %d failures: %s' % (len(counted), message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--misses', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('log')
    args = parser.parse_args()
    try:
        ok, text = verdict(args.log, args.run, listed(args.misses))
    except OSError as error:
        ok, text = False, str(error)
    print('%s: %s%s' % (args.run, '' if ok else 'FAIL: ', text))
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
