#!/usr/bin/env python3
# Clock insertion delay table

import argparse
import os
import re
import sys

REVISIONS = ('A0', 'B0')
LEVELS = ('agg_slice', 'kanawha_agg')
CORNERS = ('slow', 'typical', 'fast')
CORNER_NAMES = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
CLOCKS = ('core_clk', 'ring_clk')
SRAM_CLOCKS = ('core_clk',)
SLICES = ('u_slice0', 'u_slice1', 'u_slice2', 'u_slice3')
DIRECTIONS = ('input', 'output')
FIGURE = re.compile(r'(\w+)=(\S+)')


class InsertionError(Exception):
    pass


def log_name(revision, level, corner):
    return '%s_%s_%s.log' % (revision, level, corner)


def figures(line):
    words = line.split()
    values = {}
    for word in words[1:]:
        match = FIGURE.fullmatch(word)
        if not match:
            raise InsertionError('cannot read: %s' % line)
        values[match.group(1)] = match.group(2)
    return words[0], values


def spread(values, line):
    try:
        pins = int(values['pins'])
        if pins == 0:
            return {'pins': 0}
        return {'pins': pins, 'min': float(values['min_ps']), 'mean': float(values['mean_ps']),
                'max': float(values['max_ps'])}
    except (KeyError, ValueError):
        raise InsertionError('cannot read: %s' % line)


def read_log(text, revision, level, corner):
    """The figures of one session: each clock's sinks, the slice pins and the port slacks."""
    where = '%s %s %s' % (revision, level, corner)
    lines = [line.strip() for line in text.splitlines() if line.startswith('INSERTION')]
    errors = [line for line in lines if line.startswith('INSERTION_ERROR')]
    if errors:
        raise InsertionError('%s: %s' % (where, errors[0]))
    if not lines or not lines[-1].startswith('INSERTION_DONE'):
        raise InsertionError('%s: the timer did not finish (no INSERTION_DONE)' % where)
    found = {'sinks': {}, 'pins': {}, 'ports': {}, 'period': {}}
    for line in lines:
        kind, values = figures(line)
        expected = {'level': level, 'revision': revision, 'corner': corner}
        for key, value in expected.items():
            if values.get(key) != value:
                raise InsertionError('%s: a line of another session: %s' % (where, line))
        try:
            if kind == 'INSERTION':
                found['sinks'][(values['clock'], values['sinks'])] = spread(values, line)
            elif kind == 'INSERTION_PIN':
                found['pins'][(values['clock'], values['pin'])] = float(values['arrival_ps'])
            elif kind == 'INSERTION_PORTS':
                found['ports'][(values['clock'], values['direction'])] = {
                    'ports': int(values['ports']), 'setup': float(values['setup_slack_ps']),
                    'setup_at': values['setup_at'], 'hold': float(values['hold_slack_ps']),
                    'hold_at': values['hold_at']}
            elif kind == 'INSERTION_CLOCK':
                found['period'][values['clock']] = float(values['period_ps'])
            elif kind not in ('INSERTION_INPUTS', 'INSERTION_DONE'):
                raise InsertionError('cannot read: %s' % line)
        except (KeyError, ValueError):
            raise InsertionError('%s: cannot read: %s' % (where, line))

    # Check that every figure of the tables is there
    for clock in CLOCKS:
        if clock not in found['period']:
            raise InsertionError('%s: no period of %s' % (where, clock))
        registers = found['sinks'].get((clock, 'registers'))
        if not registers or not registers['pins']:
            raise InsertionError('%s: no register arrival of %s' % (where, clock))
        sram = found['sinks'].get((clock, 'sram'))
        if sram is None or (clock in SRAM_CLOCKS and not sram['pins']):
            raise InsertionError('%s: no SRAM clock pin arrival of %s' % (where, clock))
        if level == 'kanawha_agg':
            for name in SLICES:
                if (clock, '%s/%s' % (name, clock)) not in found['pins']:
                    raise InsertionError('%s: no arrival of %s at %s/%s' % (where, clock, name, clock))
        for direction in DIRECTIONS:
            if (clock, direction) not in found['ports']:
                raise InsertionError('%s: no %s port slack of %s' % (where, direction, clock))
    return found


def read_logs(folder):
    sessions = {}
    for revision in REVISIONS:
        for level in LEVELS:
            for corner in CORNERS:
                path = os.path.join(folder, log_name(revision, level, corner))
                try:
                    with open(path) as handle:
                        text = handle.read()
                except OSError as error:
                    raise InsertionError('cannot read %s: %s' % (path, error.strerror))
                sessions[(revision, level, corner)] = read_log(text, revision, level, corner)
    return sessions


def ps(value):
    return '%.1f' % value


def spread_cells(figure):
    if not figure['pins']:
        return ['none', '', '', '']
    return ['{:,}'.format(figure['pins']), ps(figure['min']), ps(figure['mean']), ps(figure['max'])]


def level_rows(sessions, level):
    rows = []
    for revision in REVISIONS:
        for clock in CLOCKS:
            for corner in CORNERS:
                found = sessions[(revision, level, corner)]
                rows.append([revision, clock, CORNER_NAMES[corner]]
                            + spread_cells(found['sinks'][(clock, 'registers')])
                            + spread_cells(found['sinks'][(clock, 'sram')]))
    return rows


def slice_rows(sessions):
    """Each slice pin at the top, and the slice's flops inside the top as the sum of the
    pin arrivals and the slice's own insertion."""
    rows = []
    for revision in REVISIONS:
        for clock in CLOCKS:
            for corner in CORNERS:
                top = sessions[(revision, 'kanawha_agg', corner)]
                own = sessions[(revision, 'agg_slice', corner)]['sinks'][(clock, 'registers')]
                pins = [top['pins'][(clock, '%s/%s' % (name, clock))] for name in SLICES]
                mean = sum(pins) / len(pins)
                rows.append([revision, clock, CORNER_NAMES[corner]] + [ps(pin) for pin in pins]
                            + [ps(min(pins) + own['min']), ps(mean + own['mean']), ps(max(pins) + own['max'])])
    return rows


def offset(value):
    """A signed offset from the mean arrival: a window whose late end is negative lies wholly
    before the mean, and one whose early end is positive wholly after it."""
    return '%+.1f' % value


def window(early, early_at, late, late_at):
    return '%s (%s) to %s (%s)' % (offset(-early), early_at, offset(late), late_at)


def supply_rows(sessions):
    """The clock that the port registers outside each level must see, after the level's
    clock pin, and how far they may stray from it before the level's own port paths fail."""
    rows = []
    for level in LEVELS:
        for revision in REVISIONS:
            for clock in CLOCKS:
                for corner in CORNERS:
                    found = sessions[(revision, level, corner)]
                    mean = found['sinks'][(clock, 'registers')]['mean']
                    inputs = found['ports'][(clock, 'input')]
                    outputs = found['ports'][(clock, 'output')]
                    rows.append([level, revision, clock, CORNER_NAMES[corner], ps(mean),
                                 window(inputs['hold'], inputs['hold_at'], inputs['setup'], inputs['setup_at']),
                                 window(outputs['setup'], outputs['setup_at'], outputs['hold'], outputs['hold_at'])])
    return rows


def narrowest_rows(sessions):
    """The window that holds at all three corners, for each level, revision and clock."""
    rows = []
    for level in LEVELS:
        for revision in REVISIONS:
            for clock in CLOCKS:
                cells = [level, revision, clock]
                for direction, early, late in (('input', 'hold', 'setup'), ('output', 'setup', 'hold')):
                    found = [sessions[(revision, level, corner)]['ports'][(clock, direction)] for corner in CORNERS]
                    cells.append('%s to %s' % (offset(-min(entry[early] for entry in found)),
                                               offset(min(entry[late] for entry in found))))
                rows.append(cells)
    return rows


def write_table(out, header, rows, widths=None):
    out.write('.. list-table::\n   :header-rows: 1\n')
    if widths:
        out.write('   :widths: %s\n' % ' '.join(str(width) for width in widths))
    out.write('\n')
    for row in [header] + rows:
        out.write('   * - %s\n' % row[0])
        for cell in row[1:]:
            out.write('     - %s\n' % cell)
    out.write('\n')


def title(out, text, mark):
    out.write('%s\n%s\n\n' % (text, mark * len(text)))


def write_rst(sessions, run, command, out):
    spread_header = ['Revision', 'Clock', 'Corner', 'Register pins', 'Min', 'Mean', 'Max',
                     'SRAM clock pins', 'Min', 'Mean', 'Max']
    out.write('.. Generated by scripts/clock_insertion.py by %s; rebuild it, do not edit it.\n\n' % command)
    title(out, 'Clock insertion delay', '=')
    out.write('Figures in ps from the clock pin of each level, with no source latency, from the '
              'routed layouts of %s. Each level, revision and corner is timed in a session of its own '
              'with only that corner\'s libraries (and at the top the slice views of that corner), the '
              'parasitics of the routed layout (at the top OpenROAD\'s extraction, which sign-off runs, and in '
              'the slice the flow\'s own) and the functional constraints of its revision, on the '
              'built trees. Each figure is the rising edge at a pin, midway between its early and late '
              'arrival under the constraints\' 5%% derates, which is how the port budgets measure the mean '
              'clock arrival. Register pins are the rising-edge flops, without the clock gates and the '
              'macros. SRAM clock pins are rclk and wclk behind their clock gates. ring_clk reaches no '
              'SRAM.\n\n' % run)

    title(out, 'agg_slice', '-')
    write_table(out, spread_header, level_rows(sessions, 'agg_slice'))

    title(out, 'kanawha_agg', '-')
    out.write('The top times each slice through its timing view, so its register figures leave the '
              'slices\' flops out.\n\n')
    write_table(out, spread_header, level_rows(sessions, 'kanawha_agg'))
    out.write('The slice flops inside the top are given as the sum of the arrival at the slice clock '
              'pins and the slice\'s own register insertion of the same revision and corner: the '
              'earliest pin with the slice\'s minimum, the mean of the four pins with its mean and the '
              'latest pin with its maximum. The slice\'s own figure comes from the slice timed alone, '
              'with the driving cell of its constraints at its clock pin instead of the top\'s buffer, so '
              'the sum differs from flat timing of the hierarchy (make flat-timing), which times these '
              'flops directly. Take the flat figure where the difference matters.\n\n')
    write_table(out, ['Revision', 'Clock', 'Corner'] + ['%s clock pin' % name for name in SLICES]
                + ['Slice flops, min', 'Mean', 'Max'], slice_rows(sessions))

    title(out, 'Clock at the port registers outside', '-')
    out.write('The port budgets of each level count from the mean register arrival of that level. '
              'Your launching and capturing registers on its ports must therefore see the clock edge '
              'that mean after it reaches the level\'s clock pin, at every corner. The spread is how much '
              'earlier (-) or later (+) they may see it, as the level\'s own worst setup and hold slack '
              'on the port paths of that clock allows when your side uses its whole budget. A '
              'launching register drives an input of the level and a capturing register takes an '
              'output. The slacks already hold the uncertainty and derates of the revision\'s '
              'constraints. For the slice, the top\'s tree supplies these registers.\n\n')
    write_table(out, ['Level', 'Revision', 'Clock', 'Corner', 'Port registers after the clock pin',
                      'Spread, launching', 'Spread, capturing'], supply_rows(sessions))
    out.write('Over the three corners together, the spread that holds at every one of them is the '
              'following.\n\n')
    write_table(out, ['Level', 'Revision', 'Clock', 'Spread, launching', 'Spread, capturing'],
                narrowest_rows(sessions))


def main(argv=None):
    parser = argparse.ArgumentParser(description='Write the clock insertion table from the timer\'s logs.')
    parser.add_argument('logs', help='folder with the logs of scripts/clock_insertion.tcl, one a session')
    parser.add_argument('--run', required=True, help='the layouts that were timed, for the table\'s heading')
    parser.add_argument('--command', default='make clock-insertion', help='command that rebuilds the table')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args(argv)

    print('clock insertion: reading %d logs in %s' % (len(REVISIONS) * len(LEVELS) * len(CORNERS), args.logs))
    try:
        sessions = read_logs(args.logs)
    except InsertionError as error:
        print('clock insertion: FAIL %s' % error)
        return 1

    with open(args.output, 'w') as out:
        write_rst(sessions, args.run, args.command, out)
    for revision in REVISIONS:
        for level in LEVELS:
            for corner in CORNERS:
                found = sessions[(revision, level, corner)]['sinks']
                core = found[('core_clk', 'registers')]
                ring = found[('ring_clk', 'registers')]
                print('clock insertion: %s %-11s %-7s core_clk %.1f to %.1f, mean %.1f ps; ring_clk mean %.1f ps' % (
                    revision, level, corner, core['min'], core['max'], core['mean'], ring['mean']))
    print('clock insertion: written to %s' % args.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
