#!/usr/bin/env python3
# Hold buffer, SLVT and utilization check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import Library, ReadError, read_lef, slice_utilization  # noqa: E402

FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
PLATFORM_LEF = os.path.join(FLOW_HOME, 'platforms', 'asap7', 'lef')
KIT_LEFS = [
    'asap7_tech_1x_201209.lef',
    'asap7sc7p5t_28_L_1x_220121a.lef',
    'asap7sc7p5t_28_R_1x_220121a.lef',
    'asap7sc7p5t_28_SL_1x_220121a.lef',
    'fakeregfile_128x64.lef',
    'fakeregfile_64x64.lef',
]

# The flow's hold repair names its buffers hold<N>. Delay cells (ASAP7's HB1xp67 to
# HB4xp67, DLY elsewhere) serve only to add delay, so they count as hold buffers whatever
# their name, which also catches cells that a later ECO adds under names of its own.
HOLD_NAME = re.compile(r'^hold\d*$')
DELAY_CELL = re.compile(r'^(HB\d|DLY)')
SLVT_CELL = re.compile(r'_SL$')

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
DIEAREA = re.compile(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;')


def progress(text):
    print('-- %s' % text, flush=True)


def read_def(path):
    """Die area and components of a DEF; rows, nets and wires are skipped."""
    if not os.path.isfile(path):
        raise ReadError('%s: no such DEF file' % path)
    units = None
    die = None
    components = []
    declared = None
    inside = False
    ended = False
    with open(path, encoding='utf-8', errors='replace') as handle:
        for line in handle:
            if inside:
                if line.startswith('END COMPONENTS'):
                    inside = False
                    ended = True
                    continue
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(1), match.group(2)))
                continue
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                match = DIEAREA.match(line)
                if not match:
                    raise ReadError('%s: DIEAREA is not a rectangle: %s' % (path, line.strip()))
                die = [int(value) for value in match.groups()]
            elif line.startswith('COMPONENTS '):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith('NETS ') or line.startswith('SPECIALNETS '):
                if ended:
                    break
    if units is None or die is None:
        raise ReadError('%s: no UNITS or DIEAREA' % path)
    if not ended:
        raise ReadError('%s: no complete COMPONENTS section' % path)
    if declared != len(components):
        raise ReadError('%s: declares %d components and holds %d' % (path, declared, len(components)))
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / float(units * units)
    return die_area, components


class Mix:
    def __init__(self):
        self.cells = 0
        self.cell_area = 0.0
        self.taps = 0
        self.tap_area = 0.0
        self.macros = 0
        self.macro_area = 0.0
        self.blocks = 0
        self.spacers = 0
        self.slvt = 0
        self.hold_named = 0
        self.delay_cells = 0
        self.hold = 0
        self.hold_area = 0.0


def tally(components, library):
    mix = Mix()
    unknown = {}
    for name, master in components:
        macro = library.macros.get(master)
        if macro is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        kind = macro.kind.split()
        if kind[:1] == ['BLOCK']:
            if master.startswith('fakeregfile'):
                mix.macros += 1
                mix.macro_area += macro.area
            else:
                mix.blocks += 1
            continue
        if kind[:1] != ['CORE']:
            raise ReadError('%s: master %s has class %s, which this check does not count' % (
                name, master, macro.kind or 'none'))
        if 'SPACER' in kind:
            mix.spacers += 1
            continue
        if 'WELLTAP' in kind:
            mix.taps += 1
            mix.tap_area += macro.area
            continue
        mix.cells += 1
        mix.cell_area += macro.area
        if SLVT_CELL.search(master):
            mix.slvt += 1
        named = bool(HOLD_NAME.match(name))
        delay = bool(DELAY_CELL.match(master))
        mix.hold_named += named
        mix.delay_cells += delay
        if named or delay:
            mix.hold += 1
            mix.hold_area += macro.area
    if unknown:
        listed = ', '.join('%s (%d)' % item for item in sorted(unknown.items())[:5])
        raise ReadError('no LEF for %d masters: %s' % (len(unknown), listed))
    if mix.cells == 0:
        raise ReadError('no standard cells among %d components' % len(components))
    return mix


def check(level, design, library, options):
    die_area, components = design
    mix = tally(components, library)
    misses = []

    def judge(good, name, text):
        print('%s %s %s: %s' % ('PASS' if good else 'FAIL', level, name, text), flush=True)
        if not good:
            misses.append(name)

    print('CELLS %s cells=%d cell_area_um2=%.1f taps=%d tap_area_um2=%.1f srams=%d sram_area_um2=%.1f blocks=%d fill=%d' % (
        level, mix.cells, mix.cell_area, mix.taps, mix.tap_area, mix.macros, mix.macro_area, mix.blocks, mix.spacers),
        flush=True)

    hold_share = 100.0 * mix.hold_area / mix.cell_area
    print('HOLD %s buffers=%d named_hold=%d delay_cells=%d area_um2=%.1f share_pct=%.2f' % (
        level, mix.hold, mix.hold_named, mix.delay_cells, mix.hold_area, hold_share), flush=True)
    judge(hold_share < options.hold_limit_pct, 'hold buffers',
          '%d cells of %.1f um2, %.2f%% of the %.1f um2 of standard cells (limit under %.0f%%)' % (
              mix.hold, mix.hold_area, hold_share, mix.cell_area, options.hold_limit_pct))

    slvt_share = 100.0 * mix.slvt / mix.cells
    print('SLVT %s cells=%d of=%d share_pct=%.2f' % (level, mix.slvt, mix.cells, slvt_share), flush=True)
    judge(slvt_share <= options.slvt_limit_pct, 'SLVT cells',
          '%d of %d cells, %.2f%% (limit %.0f%%)' % (mix.slvt, mix.cells, slvt_share, options.slvt_limit_pct))

    if options.utilization:
        if mix.macros == 0:
            raise ReadError('no SRAM to count into the utilization')
        good, utilization, text = slice_utilization(mix.cell_area, mix.tap_area, mix.macro_area, die_area)
        print('UTILIZATION %s outline_pct=%.2f die_um2=%.1f' % (level, 100.0 * utilization, die_area), flush=True)
        judge(good, 'utilization', text)
    return misses


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Hold a level\'s final DEF to its hold buffer, SLVT and utilization targets.')
    parser.add_argument('level')
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef', action='append', default=[], help='a further LEF, such as a hardened block\'s')
    parser.add_argument('--utilization', action='store_true', help='also judge the utilization (the slice)')
    parser.add_argument('--hold-limit-pct', type=float, default=7.0)
    parser.add_argument('--slvt-limit-pct', type=float, default=25.0)
    options = parser.parse_args(arguments)

    try:
        library = Library()
        lefs = [os.path.join(PLATFORM_LEF, name) for name in KIT_LEFS] + options.lef
        progress('reading %d LEF files' % len(lefs))
        for path in lefs:
            read_lef(path, library)
        progress('reading %s' % options.def_file)
        design = read_def(options.def_file)
        progress('%d components' % len(design[1]))
        misses = check(options.level, design, library, options)
    except ReadError as error:
        print('FAIL %s cell mix check: cannot read its inputs: %s' % (options.level, error), flush=True)
        return 2
    print('%s %s cell mix check: %d misses' % ('PASS' if not misses else 'FAIL', options.level, len(misses)), flush=True)
    return 0 if not misses else 1


if __name__ == '__main__':
    sys.exit(main())
