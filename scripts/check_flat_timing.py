#!/usr/bin/env python3
# Flat timing check

import argparse
import math
import re
import sys

FIGURE = re.compile(r'(\w+)=(\S+)')
UNCERTAINTY = re.compile(r'\s*(-?\d+(?:\.\d+)?)\s+-?\d+(?:\.\d+)?\s+clock uncertainty\s*')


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


def hold_path_uncertainties(lines):
    """The clock uncertainty of each hold path in the timer's path reports."""
    values = []
    path_type = None
    uncertainty = None
    for line in lines + ['Startpoint: end']:
        if line.startswith('Startpoint:'):
            if path_type == 'min':
                values.append(0.0 if uncertainty is None else uncertainty)
            path_type = None
            uncertainty = None
        elif line.strip().startswith('Path Type:'):
            path_type = line.split(':', 1)[1].strip()
        else:
            match = UNCERTAINTY.fullmatch(line)
            if match and path_type is not None:
                uncertainty = float(match.group(1))
    return values


def read_logs(paths):
    """Collect the timer's figure lines by kind, mode and corner, and the uncertainty of
    the hold paths reported in each session's log."""
    found = {}
    errors = []
    hold_paths = {}
    for path in paths:
        try:
            with open(path, encoding='utf-8', errors='replace') as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ReadError('%s: %s' % (path, error.strerror))
        sessions = []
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
            if kind == 'FLAT':
                sessions.append((words[1], words[2]))

        # Path reports carry no session name, so a log may hold only one session
        uncertainties = hold_path_uncertainties(lines)
        if uncertainties and len(sessions) > 1:
            raise ReadError('%s: hold paths reported in a log of %d sessions' % (path, len(sessions)))
        if uncertainties and sessions:
            hold_paths[sessions[0]] = (uncertainties, path)
    return found, errors, hold_paths


def check_b0_hold(session, hold_wns, reported, options):
    """Judge hold against B0's uncertainty from the slack read with the constraints' own."""
    read = options.read_hold_uncertainty_ps
    wanted = options.b0_hold_uncertainty_ps
    if reported is None:
        return ['%s: no hold path reported, so the uncertainty that hold was read with is unknown' % session]
    uncertainties, where = reported
    other = sorted(set(value for value in uncertainties if abs(value - read) > 0.05))
    if other:
        print('FAIL B0 hold %s: hold paths in %s read with %s ps of uncertainty, not %.1f ps' % (
            session, where, ', '.join('%.1f' % value for value in other), read), flush=True)
        return ['%s: hold read with another uncertainty than %.1f ps' % (session, read)]

    # The constraints give every clock one hold uncertainty, so every hold slack moves by the same step
    slack = hold_wns - (wanted - read)
    good = slack >= 0.0
    print('%s B0 hold %s: hold WNS %.1f ps with %.1f ps of uncertainty, derived as the %.1f ps read with '
          '%.1f ps less %.1f ps (limit 0.0 ps)' % (
              'PASS' if good else 'FAIL', session, slack, wanted, hold_wns, read, wanted - read), flush=True)
    if not good:
        return ['%s: hold below zero with %.1f ps of uncertainty' % (session, wanted)]
    return []


def check(found, errors, hold_paths, options):
    misses = list(errors)
    if options.b0_hold_corner not in options.corners:
        misses.append('B0 hold not judged: the %s corner was not timed' % options.b0_hold_corner)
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
            if corner == options.b0_hold_corner:
                misses.extend(check_b0_hold(session, hold_wns, hold_paths.get((mode, corner)), options))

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
            # Report the SRAM clock lead only, since hold at the fast corner judges it
            if ('SRAM_OFFSET', mode, corner) not in found:
                misses.append('%s: no SRAM clock lead' % session)
            else:
                values, where = found[('SRAM_OFFSET', mode, corner)]
                print('NOTE SRAM lead %s: %d SRAM clock pins %.1f to %.1f ps ahead of their flops (reported, not judged)' % (
                    session, number(values, 'pins', where), number(values, 'least_ahead_ps', where),
                    number(values, 'most_ahead_ps', where)), flush=True)
    return misses


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Judge the logs of the flat timing sessions.')
    parser.add_argument('logs', nargs='+', metavar='LOG')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--setup-limit-ps', type=float, default=0.0, help='least setup slack that passes')
    parser.add_argument('--hold-limit-ps', type=float, default=0.0, help='least hold slack that passes')
    parser.add_argument('--skew-limit-ps', type=float, default=120.0)
    parser.add_argument('--skew-mode', default='func', help='the mode in which skew and SRAM clock lead are measured')
    parser.add_argument('--b0-hold-corner', default='fast', help='the corner at which hold is judged against B0')
    parser.add_argument('--read-hold-uncertainty-ps', type=float, default=5.0,
                        help='hold uncertainty of the constraints that the logs were timed with')
    parser.add_argument('--b0-hold-uncertainty-ps', type=float,
                        help='hold uncertainty that B0 is judged against: 10 ps across the hierarchy unless given, '
                             'and 16 ps for a level timed alone (--blocks 0), which reads hold about 6 ps better')
    parser.add_argument('--blocks', type=int, default=4, help='block copies that must be linked')
    parser.add_argument('--allow-missing-top-spef', action='store_true',
                        help='accept a top timed without parasitics (an estimate)')
    parser.add_argument('--allow-ideal-clocks', action='store_true',
                        help='accept a level timed before its clock tree, with skew and SRAM clock lead unmeasured')
    options = parser.parse_args(arguments)
    if options.b0_hold_uncertainty_ps is None:
        options.b0_hold_uncertainty_ps = 10.0 if options.blocks else 16.0

    try:
        print('-- reading %d timing logs' % len(options.logs), flush=True)
        found, errors, hold_paths = read_logs(options.logs)
        misses = check(found, errors, hold_paths, options)
    except ReadError as error:
        print('FAIL flat timing check: cannot read its inputs: %s' % error, flush=True)
        return 2
    for miss in misses:
        print('MISS %s' % miss, flush=True)
    print('%s flat timing check: %d misses' % ('PASS' if not misses else 'FAIL', len(misses)), flush=True)
    return 0 if not misses else 1


if __name__ == '__main__':
    sys.exit(main())
