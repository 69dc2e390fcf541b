#!/usr/bin/env python3
# Slice timing budget table

import argparse
import os
import re
import sys

SLICES = ('u_slice0', 'u_slice1', 'u_slice2', 'u_slice3')
INPUT_GROUPS = ('op_valid', 'op_kind', 'op_slot', 'op_iteration', 'op_worker', 'op_port', 'op_elements', 'scan_in')
OUTPUT_GROUPS = ('pull_valid', 'pull_port', 'pull_tag', 'pull_sums', 'pull_versions', 'slice_ready', 'scan_out')
FIGURE = re.compile(r'(\w+)=(\S+)')


class BudgetError(Exception):
    pass


def sdc_number(text, pattern, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise BudgetError('%s: no line matches %s' % (where, pattern))
    return float(match.group(1))


def sdc_shares(text, name, groups, where):
    """A Tcl list of group and share pairs set in the SDC, one share for every group."""
    match = re.search(r'^set %s\s*\{([^}]*)\}' % name, text, re.M)
    if not match:
        raise BudgetError('%s: no list %s' % (where, name))
    words = match.group(1).split()
    if len(words) % 2:
        raise BudgetError('%s: %s does not pair every group with a share' % (where, name))
    shares = {}
    for group, share in zip(words[0::2], words[1::2]):
        try:
            shares[group] = float(share)
        except ValueError:
            raise BudgetError('%s: %s gives %s the share %r' % (where, name, group, share))
    missing = [group for group in groups if group not in shares]
    unknown = [group for group in shares if group not in groups]
    if missing or unknown:
        raise BudgetError('%s: %s lacks %s and has no group %s' % (
            where, name, ' '.join(missing) or 'nothing', ' '.join(unknown) or 'too many'))
    return shares


def read_constraints(folder):
    """The slice's own budgets: period, setup uncertainty and each group's delay outside the slice, in ps."""
    texts = {}
    for name in ('func.sdc', 'clocks.sdc', 'ports.sdc'):
        path = os.path.join(folder, name)
        try:
            with open(path) as handle:
                texts[name] = handle.read()
        except OSError as error:
            raise BudgetError('cannot read %s: %s' % (path, error))
    period = sdc_number(texts['func.sdc'], r'^set core_clk_period\s+([\d.]+)', 'func.sdc')
    uncertainty = sdc_number(texts['clocks.sdc'], r'^set_clock_uncertainty -setup\s+([\d.]+)', 'clocks.sdc')
    budgets = {}
    for name, groups in (('core_input_shares', INPUT_GROUPS), ('core_output_shares', OUTPUT_GROUPS)):
        for group, share in sdc_shares(texts['ports.sdc'], name, groups, 'ports.sdc').items():
            budgets[group] = share * period
    return {'period': period, 'uncertainty': uncertainty, 'budget': budgets}


def read_log(text):
    """The timer's figures: the period, each slice's mean clock arrival and each group's worst pin."""
    errors = [line for line in text.splitlines() if line.startswith('BUDGET_ERROR')]
    if errors:
        raise BudgetError(errors[0])
    if not re.search(r'^BUDGET_DONE\s*$', text, re.M):
        raise BudgetError('the timer did not finish (no BUDGET_DONE)')
    period = None
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if not words or not words[0].startswith('BUDGET_'):
            continue
        values = dict(FIGURE.fullmatch(word).groups() for word in words[1:] if FIGURE.fullmatch(word))
        try:
            if words[0] == 'BUDGET_CLOCK':
                period = float(values['period_ps'])
            elif words[0] == 'BUDGET_GROUP':
                kind = 'arrival_ps' if values['direction'] == 'input' else 'required_ps'
                groups[(values['slice'], values['group'])] = {
                    'direction': values['direction'], 'pins': int(values['pins']), 'time': float(values[kind]),
                    'at': values['at'], 'slack': float(values['slack_ps']), 'slack_at': values['slack_at']}
        except (KeyError, ValueError):
            raise BudgetError('cannot read: %s' % line)
    if period is None:
        raise BudgetError('no BUDGET_CLOCK line')
    for group in INPUT_GROUPS + OUTPUT_GROUPS:
        for name in SLICES:
            if (name, group) not in groups:
                raise BudgetError('no figures for %s of %s' % (group, name))
    return period, groups


def top_part(entry, limits):
    """The share of the cycle that the top takes outside the slice pin, as the slice's
    input or output delay would state it."""
    if entry['direction'] == 'input':
        return entry['time']
    return limits['period'] - limits['uncertainty'] - entry['time']


def table(groups, limits):
    rows = []
    for direction, names in (('input', INPUT_GROUPS), ('output', OUTPUT_GROUPS)):
        for group in names:
            budget = limits['budget'][group]
            entries = [groups[(name, group)] for name in SLICES]
            parts = [top_part(entry, limits) for entry in entries]
            worst = max(parts)
            slacks = [entry['slack'] for entry in entries]
            label = group + ('[0:2]' if group.startswith('scan') else '')
            rows.append([label, direction, str(entries[0]['pins']), '%.1f' % budget]
                        + ['%.1f' % part for part in parts]
                        + ['%+.1f' % (budget - worst), '%+.1f' % min(slacks), SLICES[slacks.index(min(slacks))]])
    return rows


def over_budget(rows):
    """The rows in which the top takes more than the slice's constraints leave it."""
    return [row for row in rows if float(row[8]) < 0.0]


def write_rst(rows, limits, run, command, notes, out):
    header = ['Port group', 'Direction', 'Pins', 'Budget in the slice constraints'] + \
        ['Top part, %s' % name for name in SLICES] + ['Budget less worst top part', 'Worst flat slack', 'At']
    out.write('.. Generated by scripts/slice_budget.py by %s; rebuild it, do not edit it.\n\n' % command)
    out.write('Slice timing budget\n===================\n\n')
    out.write('Figures in ps at SS against core_clk (period %.0f ps, setup uncertainty %.0f ps), from '
              'flat timing of %s.\n\n' % (limits['period'], limits['uncertainty'], run))
    for note in notes:
        out.write('%s\n\n' % note)
    out.write('.. list-table::\n   :header-rows: 1\n\n')
    for row in [header] + rows:
        out.write('   * - %s\n' % row[0])
        for cell in row[1:]:
            out.write('     - %s\n' % cell)
    out.write('\n')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Write the slice timing budget from the flat timing report.')
    parser.add_argument('log', help='output of scripts/slice_budget.tcl')
    parser.add_argument('--constraints', default='constraints/agg_slice')
    parser.add_argument('--run', required=True, help='the layouts that were timed, for the table\'s heading')
    parser.add_argument('--command', default='make slice-budget', help='command that rebuilds the table')
    parser.add_argument('--note', action='append', default=[], help='paragraph under the heading')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args(argv)

    print('slice budget: reading %s' % args.log)
    try:
        limits = read_constraints(args.constraints)
        with open(args.log) as handle:
            period, groups = read_log(handle.read())
        if abs(period - limits['period']) > 0.05:
            raise BudgetError('the timer ran core_clk at %.1f ps, the slice constraints at %.1f ps' % (
                period, limits['period']))
    except (OSError, BudgetError) as error:
        print('slice budget: FAIL %s' % error)
        return 1

    rows = table(groups, limits)
    with open(args.output, 'w') as out:
        write_rst(rows, limits, args.run, args.command, args.note, out)
    for row in rows:
        print('slice budget: %-16s %-6s budget %s, worst top part %s, flat slack %s' % (
            row[0], row[1], row[3], max(row[4:8], key=float), row[9]))
    print('slice budget: %d groups written to %s' % (len(rows), args.output))
    misses = over_budget(rows)
    for row in misses:
        print('slice budget: FAIL %s: the top takes %s ps, %s ps over the budget of %s ps' % (
            row[0], max(row[4:8], key=float), row[8].lstrip('-'), row[3]))
    if misses:
        print('slice budget: FAIL %d of %d groups over budget' % (len(misses), len(rows)))
        return 1
    print('slice budget: every group within its budget')
    return 0


if __name__ == '__main__':
    sys.exit(main())
