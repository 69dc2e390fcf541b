#!/usr/bin/env python3
# Bench figure check

import argparse
import math
import re
import sys

FIGURE = re.compile(r'^FIGURE\s+(\w+)\s+(\S+)\s*$')

# The specification's bounds: a pull without contention within 16 cycles, one pull a
# cycle on a port whose response ready stays high, and at least 75.0 G elements/s
LATENCY = 'pull_latency_cycles'
RATE = 'pull_rate_per_cycle'
THROUGHPUT = 'peak_gelem_per_s'


class ReadError(Exception):
    pass


def read_log(path):
    """The FIGURE lines of one bench log, and whether the run passed."""
    try:
        with open(path, encoding='utf-8', errors='replace') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError('%s: %s' % (path, error.strerror))
    figures = {}
    passed = False
    failed = False
    for number, line in enumerate(lines, 1):
        if line.startswith('BENCH PASS'):
            passed = True
        elif line.startswith('BENCH FAIL'):
            failed = True
        if not line.startswith('FIGURE'):
            continue
        match = FIGURE.match(line)
        if not match:
            raise ReadError('%s:%d: cannot read %r' % (path, number, line))
        name, text = match.groups()
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise ReadError('%s:%d: %s is not a finite number: %r' % (path, number, name, text))
        figures.setdefault(name, []).append(value)
    return figures, passed and not failed


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Hold the bench\'s pull latency, pull rate and throughput to the specification.')
    parser.add_argument('logs', nargs='+', metavar='LOG', help='bench logs, such as the pulls and workload runs')
    parser.add_argument('--latency-limit', type=float, default=16, help='most cycles from acceptance to respP_valid')
    parser.add_argument('--rate-least', type=float, default=1.0, help='least pulls a cycle on one port')
    parser.add_argument('--throughput-least', type=float, default=75.0, help='least G elements/s')
    options = parser.parse_args(arguments)

    figures = {}
    try:
        for path in options.logs:
            print('-- reading %s' % path, flush=True)
            found, passed = read_log(path)
            if not passed:
                raise ReadError('%s: the run did not end in BENCH PASS' % path)
            for name, values in found.items():
                figures.setdefault(name, []).extend(values)
    except ReadError as error:
        print('FAIL bench figure check: cannot read its inputs: %s' % error, flush=True)
        return 2

    misses = []
    checks = (
        (LATENCY, max, lambda value: value <= options.latency_limit,
         'longest pull latency %g cycles (limit %g)', options.latency_limit),
        (RATE, min, lambda value: value >= options.rate_least,
         'pull rate %.4f a cycle on one port (least %g)', options.rate_least),
        (THROUGHPUT, min, lambda value: value >= options.throughput_least,
         'throughput %.3f G elements/s (least %g)', options.throughput_least),
    )
    for name, worst, good, text, bound in checks:
        if name not in figures:
            print('FAIL %s: no FIGURE %s line in the logs' % (name, name), flush=True)
            misses.append(name)
            continue
        value = worst(figures[name])
        met = good(value)
        print('%s %s: %s' % ('PASS' if met else 'FAIL', name, text % (value, bound)), flush=True)
        if not met:
            misses.append(name)
    print('%s bench figure check: %d misses' % ('PASS' if not misses else 'FAIL', len(misses)), flush=True)
    return 0 if not misses else 1


if __name__ == '__main__':
    sys.exit(main())
