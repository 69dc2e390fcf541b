#!/usr/bin/env python3
# Clock net transition check

import argparse
import math
import re
import sys

# Fields of each line that the timing session prints
FIELDS = {
    'CLOCK_NET_INPUTS': ('design', 'layout', 'spef', 'sdc', 'libraries', 'clocks', 'limit_ps'),
    'CLOCK_NET_OVER': ('pin', 'kind', 'cell', 'net', 'clock', 'edge', 'slew_ps'),
    'CLOCK_NET_WORST': ('rank', 'pin', 'kind', 'cell', 'net', 'clock', 'edge', 'slew_ps'),
    'CLOCK_NET_KIND': ('kind', 'pins', 'over', 'worst_ps'),
    'CLOCK_NET_CLOCK': ('clock', 'nets', 'pins', 'over', 'worst_ps'),
    'CLOCK_NET_SUMMARY': ('design', 'nets', 'unloaded_nets', 'pins', 'over', 'worst_ps', 'limit_ps'),
    'CLOCK_NET_DONE': ('design', 'seconds'),
}
NUMBERS = {'libraries', 'limit_ps', 'slew_ps', 'rank', 'pins', 'over', 'worst_ps', 'nets', 'unloaded_nets', 'seconds'}
FIELD = re.compile(r'([a-z_]+)=(\S+)')
TOOL_ERROR = re.compile(r'^(\[ERROR\b|Error\b)')
SHOWN = 10


class ReadError(Exception):
    pass


def parse_line(number, line):
    """Return (tag, fields) of one of the session's lines."""
    words = line.split()
    tag = words[0]
    if tag not in FIELDS:
        raise ReadError('line %d: unknown line %s' % (number, tag))
    names = FIELDS[tag]
    matches = [FIELD.fullmatch(word) for word in words[1:]]
    if len(words) - 1 != len(names) or not all(matches) or tuple(m.group(1) for m in matches) != names:
        raise ReadError('line %d: cannot parse %r' % (number, line))
    fields = {}
    for match in matches:
        name, value = match.group(1), match.group(2)
        if name in NUMBERS:
            try:
                value = float(value)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise ReadError('line %d: %s=%s is not a number' % (number, name, match.group(2)))
        fields[name] = value
    return tag, fields


def read_log(path):
    """Return the session's lines by tag, and its error lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError('%s: %s' % (path, error.strerror))
    if not lines:
        raise ReadError('%s is empty' % path)
    found = {tag: [] for tag in FIELDS}
    errors = []
    for number, line in enumerate(lines, 1):
        if line.startswith('CLOCK_NET_ERROR'):
            errors.append(line)
        elif line.startswith('CLOCK_NET'):
            tag, fields = parse_line(number, line)
            found[tag].append(fields)
        elif TOOL_ERROR.match(line):
            errors.append(line)
    return found, errors


def one(found, tag, path):
    if len(found[tag]) != 1:
        raise ReadError('%s has %d %s lines, not one' % (path, len(found[tag]), tag))
    return found[tag][0]


def judge(path, limit, clocks, design=None):
    """Print the figures and every miss of one log, and return the misses."""
    found, errors = read_log(path)
    misses = ['error line: %s' % line for line in errors]
    if not found['CLOCK_NET_DONE']:
        misses.append('no CLOCK_NET_DONE line: the session did not finish')
    if misses:
        return misses
    inputs = one(found, 'CLOCK_NET_INPUTS', path)
    summary = one(found, 'CLOCK_NET_SUMMARY', path)
    one(found, 'CLOCK_NET_DONE', path)

    # Hold the session to the judge's own limit, design and clocks
    if inputs['limit_ps'] != limit or summary['limit_ps'] != limit:
        misses.append('the session judged against %.1f ps, not %.1f ps' % (inputs['limit_ps'], limit))
    if design is not None and summary['design'] != design:
        misses.append('the log is of %s, not %s' % (summary['design'], design))
    if summary['nets'] <= 0 or summary['pins'] <= 0:
        misses.append('%d clock nets and %d pins read' % (summary['nets'], summary['pins']))
    by_clock = {entry['clock']: entry for entry in found['CLOCK_NET_CLOCK']}
    for clock in clocks:
        entry = by_clock.get(clock)
        if entry is None or entry['nets'] <= 0 or entry['pins'] <= 0:
            misses.append('no net of clock %s found' % clock)
    kind_pins = sum(entry['pins'] for entry in found['CLOCK_NET_KIND'])
    if kind_pins != summary['pins']:
        misses.append('the pin kinds add up to %d pins, the summary says %d' % (kind_pins, summary['pins']))

    # Count the pins over the limit, from the pin lines and from the summary
    over = found['CLOCK_NET_OVER']
    if len(over) != summary['over']:
        misses.append('%d pin lines over the limit, the summary says %d' % (len(over), summary['over']))
    pins = {}
    for entry in over + found['CLOCK_NET_WORST']:
        pins.setdefault(entry['pin'], entry)
    worst = sorted(pins.values(), key=lambda entry: -entry['slew_ps'])
    if worst and worst[0]['slew_ps'] > summary['worst_ps']:
        misses.append('a pin reads %.2f ps, the summary says %.2f ps' % (worst[0]['slew_ps'], summary['worst_ps']))
    print('%s: %d clock nets (%d unloaded), %d pins read, %d over %.1f ps, worst %.2f ps' % (
        summary['design'], summary['nets'], summary['unloaded_nets'], summary['pins'], len(over), limit,
        summary['worst_ps']))
    for entry in found['CLOCK_NET_KIND']:
        print('  %-12s %6d pins, %d over, worst %.2f ps' % (entry['kind'], entry['pins'], entry['over'],
                                                           entry['worst_ps']))
    for entry in worst[:SHOWN]:
        print('  %.2f ps %s %s (%s) on %s, %s clock' % (entry['slew_ps'], entry['edge'], entry['pin'], entry['cell'],
                                                       entry['net'], entry['clock']))
    if over:
        misses.append('%d pins over %.1f ps on the clock nets, worst %.2f ps at %s' % (
            len(over), limit, worst[0]['slew_ps'], worst[0]['pin']))
    elif summary['worst_ps'] > limit:
        misses.append('the summary reads a worst of %.2f ps, over %.1f ps, and lists no pin' % (
            summary['worst_ps'], limit))
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(description='Judge the clock net transitions of one timing session.')
    parser.add_argument('--limit', type=float, required=True, help='transition limit on clock nets, ps')
    parser.add_argument('--clock', dest='clocks', action='append', required=True,
                        help='a clock that must have nets; once a clock')
    parser.add_argument('--design', help='design the log must be of')
    parser.add_argument('log')
    args = parser.parse_args(argv)
    try:
        misses = judge(args.log, args.limit, args.clocks, args.design)
    except ReadError as error:
        misses = ['cannot judge: %s' % error]
    for miss in misses:
        print('FAIL %s: %s' % (args.log, miss))
    if misses:
        return 1
    print('PASS clock net check of %s' % args.log)
    return 0


if __name__ == '__main__':
    sys.exit(main())
