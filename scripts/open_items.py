#!/usr/bin/env python3
"""Judge a layout's flow figures, or any command, against the open items."""

import argparse
import json
import os
import subprocess
import sys

PENDING = 'signoff/pending'


class ReadError(Exception):
    pass


def read_pending(path):
    if not os.path.isfile(path):
        raise ReadError('%s is missing' % path)
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                raise ReadError('%s:%d: row %s gives no reason' % (path, number, parts[0]))
            rows[parts[0]] = parts[1]
    return rows


def read_metrics(path):
    if not os.path.isfile(path):
        raise ReadError('%s is missing' % path)
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise ReadError('%s: %s' % (path, error))


def metric(metrics, path, key):
    if key not in metrics:
        raise ReadError('%s has no %s' % (path, key))
    try:
        return float(metrics[key])
    except (TypeError, ValueError):
        raise ReadError('%s: %s is %r, not a number' % (path, key, metrics[key]))


def judge(key, met, text, rows):
    """Print one item and return True where it keeps the run green."""
    listed = key in rows
    if met and not listed:
        print('pass  %s: %s' % (key, text))
        return True
    if met and listed:
        print('FAIL  %s: %s, but the open row %s is still listed: remove it' % (key, text, key))
        return False
    if listed:
        print('open  %s: %s (listed: %s)' % (key, text, rows[key]))
        return True
    print('FAIL  %s: %s' % (key, text))
    return False


def check_route(args, rows):
    route = read_metrics(args.route)
    report = read_metrics(args.report)
    errors = metric(route, args.route, 'detailedroute__route__drc_errors')
    setup = metric(report, args.report, 'finish__timing__setup__ws')
    hold = metric(report, args.report, 'finish__timing__hold__ws')
    print('%s: %d router DRC errors, setup WNS %.2f ps, hold WNS %.2f ps' % (args.level, errors, setup, hold))
    results = [
        judge('routed_drc_%s' % args.level, errors == 0, '%d router DRC errors' % errors, rows),
        judge('routed_setup_%s' % args.level, setup >= 0.0, 'setup WNS %.2f ps' % setup, rows),
        judge('routed_hold_%s' % args.level, hold >= 0.0, 'hold WNS %.2f ps' % hold, rows),
    ]
    return all(results)


def check_run(args, rows):
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        raise ReadError('no command given')
    print('running %s' % ' '.join(command))
    sys.stdout.flush()
    try:
        status = subprocess.call(command)
    except OSError as error:
        raise ReadError('%s: %s' % (command[0], error))
    text = 'exit %d' % status
    return judge(args.key, status == 0, text, rows)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--pending', default=PENDING)
    commands = parser.add_subparsers(dest='what', required=True)
    route = commands.add_parser('route', help="a routed level's DRC count and slack from the flow's metrics")
    route.add_argument('level')
    route.add_argument('--route', required=True, help="the detailed route step's metrics (JSON)")
    route.add_argument('--report', required=True, help="the final report step's metrics (JSON)")
    run = commands.add_parser('run', help='a command whose failure may stand as an open row')
    run.add_argument('key')
    run.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args(argv)
    try:
        rows = read_pending(args.pending)
        passed = check_route(args, rows) if args.what == 'route' else check_run(args, rows)
    except ReadError as error:
        print('FAIL  cannot judge: %s' % error)
        return 1
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
