#!/usr/bin/env python3
"""Verdict on the locked four-state reset run, allowing its listed misses.

The run passes when it printed its PASS line. It passes as a listed miss when
it reached its verdict, every error it reported matches a listed pattern, and
its closing counts of unknown and wrong samples equal the errors reported.
Anything else fails, a log without a verdict included.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--misses', required=True)
    parser.add_argument('log')
    args = parser.parse_args()
    try:
        with open(args.misses) as handle:
            patterns = [re.compile(line.strip()) for line in handle
                        if line.strip() and not line.startswith('#')]
        with open(args.log, errors='replace') as handle:
            lines = handle.read().splitlines()
    except (OSError, re.error) as error:
        print('reset-x verdict: FAIL: %s' % error)
        return 1

    if any(line.startswith('reset-x: PASS') for line in lines):
        print('reset-x verdict: PASS')
        return 0
    errors = [line.split('reset-x: ', 1)[1] for line in lines
              if line.startswith('ERROR') and 'reset-x: ' in line]
    totals = [re.search(r'samples checked, (\d+) unknown, (\d+) wrong$', line) for line in lines]
    totals = [match for match in totals if match]
    unlisted = [error for error in errors if not any(p.search(error) for p in patterns)]
    if unlisted:
        print('reset-x verdict: FAIL: %s' % unlisted[0])
        return 1
    if not totals:
        print('reset-x verdict: FAIL: the run has no closing counts, so it did not reach its verdict')
        return 1
    unknown, wrong = int(totals[-1].group(1)), int(totals[-1].group(2))
    listed_unknown = sum(1 for error in errors if error.startswith('unknown '))
    listed_wrong = len(errors) - listed_unknown
    if (unknown, wrong) != (listed_unknown, listed_wrong) or not errors:
        print('reset-x verdict: FAIL: closing counts %d unknown and %d wrong against %d and %d listed errors'
              % (unknown, wrong, listed_unknown, listed_wrong))
        return 1
    print('reset-x verdict: listed miss, %d unknown and %d wrong samples, all listed' % (unknown, wrong))
    return 0


if __name__ == '__main__':
    sys.exit(main())
