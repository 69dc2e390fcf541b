#!/usr/bin/env python3
# Flat timing check

import argparse
import math
import re
import sys

FIGURE = re.compile(r'(\w+)=(\S+)')


class ReadError(Exception):
    pass


def figures(words):
    values = {}
    for word in words:
        match = FIGURE.fullmatch(word)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def number(values, name, where):
    if name not in values:
        raise ReadError('%s: no %s' % (where, name))
    try:
        value = float(values[name])
    except ValueError:
        value = math.nan
    # An infinite slack means that nothing was timed
    if not math.isfinite(value):
        raise ReadError('%s: %s=%s is not a finite number' % (where, name, values[name]))
    return value


def read_logs(paths):
    """Collect the timer's figure lines by kind, mode and corner."""
    found = {}
    errors = []
    for path in paths:
        try:
            with open(path, encoding='utf-8', errors='replace') as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ReadError('%s: %s' % (path, error.strerror))
        for number_, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == 'FLAT_ERROR':
                errors.append('%s:%d: %s' % (path, number_, line))
                continue
            if kind not in ('FLAT', 'FLAT_INPUTS', 'FLAT_DONE', 'SKEW', 'SRAM_OFFSET'):
                continue
            if len(words) < 3:
                raise ReadError('%s:%d: a %s line without mode and corner' % (path, number_, kind))
            key = (kind, words[1], words[2])
            if key in found:
                raise ReadError('%s:%d: a second %s line for %s %s' % (path, number_, kind, words[1], words[2]))
            found[key] = (figures(words[3:]), '%s:%d' % (path, number_))
    return found, errors


def check(found, errors, options):
    misses = list(errors)
    for mode in options.modes:
        for corner in options.corners:
            session = '%s %s' % (mode, corner)
            if ('FLAT_DONE', mode, corner) not in found:
                misses.append('%s: the timing session did not finish' % session)
            if ('FLAT', mode, corner) not in found:
                misses.append('%s: no slack figures' % session)
                continue
            values, where = found[('FLAT', mode, corner)]
            setup_wns = number(values, 'setup_wns_ps', where)
            setup_tns = number(values, 'setup_tns_ps', where)
            hold_wns = number(values, 'hold_wns_ps', where)
            hold_tns = number(values, 'hold_tns_ps', where)
            good = setup_wns >= options.setup_limit_ps and hold_wns >= options.hold_limit_ps
            print('%s flat %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (limits %.1f and %.1f ps)' % (
                'PASS' if good else 'FAIL', session, setup_wns, setup_tns, hold_wns, hold_tns,
                options.setup_limit_ps, options.hold_limit_ps), flush=True)
            if not good:
                misses.append('%s: slack below its limit' % session)

            if ('FLAT_INPUTS', mode, corner) not in found:
                misses.append('%s: no record of the inputs' % session)
            else:
                inputs, where = found[('FLAT_INPUTS', mode, corner)]
                if inputs.get('top_spef', 'none') == 'none' and not options.allow_missing_top_spef:
                    misses.append('%s: the top was timed without parasitics' % session)
                ideal = inputs.get('clocks') != 'propagated'
                if ideal and not options.allow_ideal_clocks:
                    misses.append('%s: timed with ideal clocks' % session)
                if number(inputs, 'blocks', where) != options.blocks:
                    misses.append('%s: %s block copies linked, %d expected' % (session, inputs['blocks'], options.blocks))

            if mode != options.skew_mode:
                continue
            if options.allow_ideal_clocks and found.get(('FLAT_INPUTS', mode, corner), ({}, ''))[0].get('clocks') == 'ideal':
                print('NOTE skew %s: not measured on ideal clocks' % session, flush=True)
                continue
            if ('SKEW', mode, corner) not in found:
                misses.append('%s: no core clock skew' % session)
            else:
                values, where = found[('SKEW', mode, corner)]
                spread = number(values, 'spread_ps', where)
                good = spread <= options.skew_limit_ps
                print('%s skew %s: core_clk spread %.1f ps over %d flops and %d SRAM clock pins (limit %.1f ps)' % (
                    'PASS' if good else 'FAIL', session, spread, number(values, 'flops', where),
                    number(values, 'sram_pins', where), options.skew_limit_ps), flush=True)
                if not good:
                    misses.append('%s: core clock skew over its limit' % session)
            if ('SRAM_OFFSET', mode, corner) not in found:
                misses.append('%s: no SRAM clock offset' % session)
            else:
                values, where = found[('SRAM_OFFSET', mode, corner)]
                least = number(values, 'least_ahead_ps', where)
                most = number(values, 'most_ahead_ps', where)
                low, high = options.sram_ahead_ps
                good = low <= least and most <= high
                print('%s SRAM offset %s: %d SRAM clock pins %.1f to %.1f ps ahead of their flops (target %.0f to %.0f ps)' % (
                    'PASS' if good else 'FAIL', session, number(values, 'pins', where), least, most, low, high),
                    flush=True)
                if not good:
                    misses.append('%s: SRAM clock offset outside its target' % session)
    return misses


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Judge the logs of the flat timing sessions.')
    parser.add_argument('logs', nargs='+', metavar='LOG')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--setup-limit-ps', type=float, default=0.0, help='least setup slack that passes')
    parser.add_argument('--hold-limit-ps', type=float, default=0.0, help='least hold slack that passes')
    parser.add_argument('--skew-limit-ps', type=float, default=120.0)
    parser.add_argument('--sram-ahead-ps', type=float, nargs=2, default=[30.0, 40.0], metavar=('LEAST', 'MOST'))
    parser.add_argument('--skew-mode', default='func', help='the mode in which skew and SRAM offset are measured')
    parser.add_argument('--blocks', type=int, default=4, help='block copies that must be linked')
    parser.add_argument('--allow-missing-top-spef', action='store_true',
                        help='accept a top timed without parasitics (an estimate)')
    parser.add_argument('--allow-ideal-clocks', action='store_true',
                        help='accept a level timed before its clock tree, with skew and SRAM offset unmeasured')
    options = parser.parse_args(arguments)

    try:
        print('-- reading %d timing logs' % len(options.logs), flush=True)
        found, errors = read_logs(options.logs)
        misses = check(found, errors, options)
    except ReadError as error:
        print('FAIL flat timing check: cannot read its inputs: %s' % error, flush=True)
        return 2
    for miss in misses:
        print('MISS %s' % miss, flush=True)
    print('%s flat timing check: %d misses' % ('PASS' if not misses else 'FAIL', len(misses)), flush=True)
    return 0 if not misses else 1


if __name__ == '__main__':
    sys.exit(main())
