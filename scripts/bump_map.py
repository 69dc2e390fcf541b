#!/usr/bin/env python3
# Bump map and supply feed points

import argparse
import re
import shlex
import sys

STRAP_LAYERS = ('M8', 'M9')
FEED_LAYER = 'M9'
TOKEN = re.compile(r'[();]|[^\s();]+')


class MapError(Exception):
    pass


class Segment:
    def __init__(self, layer, width, start, end):
        self.layer = layer
        self.width = width
        self.x1, self.x2 = sorted((start[0], end[0]))
        self.y1, self.y2 = sorted((start[1], end[1]))

    @property
    def vertical(self):
        return self.x1 == self.x2 and self.y1 != self.y2

    @property
    def horizontal(self):
        return self.y1 == self.y2 and self.x1 != self.x2


def read_def(path):
    units = None
    die = None
    section = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if inside:
                if line.startswith('END SPECIALNETS'):
                    break
                section.append(line)
            elif line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                if len(numbers) != 4:
                    raise MapError(f'{path}: DIEAREA is not a rectangle: {line.strip()}')
                die = tuple(numbers)
            elif line.startswith('SPECIALNETS'):
                inside = True
    if units is None:
        raise MapError(f'{path}: no UNITS DISTANCE MICRONS line')
    if die is None:
        raise MapError(f'{path}: no DIEAREA line')
    if not inside:
        raise MapError(f'{path}: no SPECIALNETS section')
    return units, die, parse_special_nets(''.join(section), path)


def parse_point(tokens, index, previous, path):
    # Read "( x y [extension] )", where "*" repeats the previous coordinate
    if tokens[index] != '(':
        raise MapError(f'{path}: expected "(" in a special wire, found {tokens[index]!r}')
    values = []
    index += 1
    while index < len(tokens) and tokens[index] not in (')', ';'):
        values.append(tokens[index])
        index += 1
    if index == len(tokens) or tokens[index] != ')':
        raise MapError(f'{path}: unclosed point ( {" ".join(values)}')
    if len(values) not in (2, 3):
        raise MapError(f'{path}: bad point ( {" ".join(values)} )')
    point = []
    for axis, value in enumerate(values[:2]):
        if value == '*':
            if previous is None:
                raise MapError(f'{path}: "*" in the first point of a wire')
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), index + 1


def parse_special_nets(text, path):
    try:
        return walk_special_nets(TOKEN.findall(text), path)
    except IndexError:
        raise MapError(f'{path}: a special net ends without its semicolon') from None


def walk_special_nets(tokens, path):
    nets = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != '-':
            index += 1
            continue
        name = tokens[index + 1]
        segments = nets.setdefault(name, [])
        index += 2

        # Walk the statement up to its semicolon
        while tokens[index] != ';':
            if tokens[index] != '+':
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
                index += 2
                if keyword == 'SHIELD':
                    index += 1
                index = parse_wiring(tokens, index, segments, path)
            elif keyword == 'RECT':
                layer = tokens[index + 2]
                first, index = parse_point(tokens, index + 3, None, path)
                second, index = parse_point(tokens, index, first, path)
                segments.append(rectangle_segment(layer, first, second))
            else:
                index += 2
        index += 1
    return nets


def parse_wiring(tokens, index, segments, path):
    # Read "layer width [+ SHAPE s] [+ STYLE n] points [via] [NEW ...]"
    while True:
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        previous = None
        while True:
            token = tokens[index]
            if token == '(':
                point, index = parse_point(tokens, index, previous, path)
                if previous is not None and width > 0 and point != previous:
                    segments.append(Segment(layer, width, previous, point))
                previous = point
            elif token == '+' and tokens[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                index += 3
            elif token in ('NEW', '+', ';'):
                break
            else:
                index += 1
        if token != 'NEW':
            return index
        index += 1


def rectangle_segment(layer, first, second):
    # Treat a rectangle as a strap along its longer side
    (x1, y1), (x2, y2) = sorted((first, second))
    y1, y2 = sorted((y1, y2))
    if x2 - x1 >= y2 - y1:
        middle = (y1 + y2) // 2
        return Segment(layer, y2 - y1, (x1, middle), (x2, middle))
    middle = (x1 + x2) // 2
    return Segment(layer, x2 - x1, (middle, y1), (middle, y2))


def strap_crossings(segments):
    # Cross each M9 strap with every perpendicular M8 or M9 strap of the net
    feed_straps = [segment for segment in segments if segment.layer == FEED_LAYER]
    other_straps = [segment for segment in segments if segment.layer in STRAP_LAYERS]
    points = set()
    for strap in feed_straps:
        for other in other_straps:
            if strap.vertical and other.horizontal:
                vertical, horizontal = strap, other
            elif strap.horizontal and other.vertical:
                vertical, horizontal = other, strap
            else:
                continue
            x = vertical.x1
            y = horizontal.y1
            if horizontal.x1 <= x <= horizontal.x2 and vertical.y1 <= y <= vertical.y2:
                points.add((x, y))
    return sorted(points)


def bump_sites(die, pitch, area, rails):
    # Centre both rails' arrays on the die, the later rail offset by half a pitch
    x_low, y_low, x_high, y_high = die
    width = x_high - x_low
    height = y_high - y_low
    offset = pitch // 2
    columns = (width - offset - area) // pitch + 1
    rows = (height - offset - area) // pitch + 1
    if columns < 1 or rows < 1:
        raise MapError(f'the die ({width} x {height}) holds no bump with its feed area')
    x_origin = x_low + (width - (columns - 1) * pitch - offset) // 2
    y_origin = y_low + (height - (rows - 1) * pitch - offset) // 2
    sites = {}
    for rank, rail in enumerate(rails):
        shift = offset * rank
        sites[rail] = [(x_origin + shift + column * pitch, y_origin + shift + row * pitch)
                       for row in range(rows)
                       for column in range(columns)]
    return sites


def feed_points(bump, crossings, area):
    half = area // 2
    return [(x, y) for x, y in crossings
            if abs(x - bump[0]) <= half and abs(y - bump[1]) <= half]


def strap_under(bump, segments, area):
    # Report whether any M9 strap of the net passes through the feed area
    half = area // 2
    for segment in segments:
        if segment.layer != FEED_LAYER:
            continue
        edge = segment.width // 2
        if (segment.x1 - edge <= bump[0] + half and segment.x2 + edge >= bump[0] - half
                and segment.y1 - edge <= bump[1] + half and segment.y2 + edge >= bump[1] - half):
            return True
    return False


def build_map(path, rails, pitch_um, area_um):
    units, die, nets = read_def(path)
    pitch = round(pitch_um * units)
    area = round(area_um * units)

    # Collect each rail's strap crossings
    crossings = {}
    for rail in rails:
        if rail not in nets:
            raise MapError(f'{path}: no special net {rail}')
        layers = {segment.layer for segment in nets[rail]}
        missing = [layer for layer in STRAP_LAYERS if layer not in layers]
        if missing:
            raise MapError(f'{path}: net {rail} has no {" or ".join(missing)} straps')
        crossings[rail] = strap_crossings(nets[rail])
        if not crossings[rail]:
            raise MapError(f'{path}: net {rail} has no crossing of its {FEED_LAYER} straps')

    # Place bumps and find their feed points
    sites = bump_sites(die, pitch, area, rails)
    result = {}
    for rail in rails:
        bumps = []
        for bump in sites[rail]:
            bumps.append((bump, feed_points(bump, crossings[rail], area),
                          strap_under(bump, nets[rail], area)))
        if not any(points for _, points, _ in bumps):
            raise MapError(f'{path}: no {rail} bump has a strap crossing in its feed area')
        result[rail] = bumps
    return units, result


def microns(value, units):
    return f'{value / units:.3f}'


def write_fragment(stream, command, units, result, pitch_um, area_um):
    stream.write(f'# Generated by scripts/bump_map.py, do not edit. Rebuild with: {command}\n')
    stream.write(f'# Bumps {pitch_um:g} um apart a rail, the second rail offset by half a pitch.\n')
    stream.write(f'# Each bump is fed at the M8/M9 strap crossings of its net within '
                 f'{area_um:g} x {area_um:g} um.\n')
    stream.write('[power]\n')
    for rail, bumps in result.items():
        stream.write(f'sources.{rail} = [\n')
        for bump, points, _ in bumps:
            place = f'{microns(bump[0], units)} {microns(bump[1], units)}'
            if not points:
                stream.write(f'  # bump {place}: no crossing\n')
                continue
            stream.write(f'  # bump {place}\n')
            for x, y in points:
                stream.write(f'  ["{FEED_LAYER}", {microns(x, units)}, {microns(y, units)}],\n')
        stream.write(']\n')


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Write the bump feed points of the supply rails.')
    parser.add_argument('def_file', help='routed DEF with the M8 and M9 straps')
    parser.add_argument('-o', '--output', required=True, help='TOML fragment to write')
    parser.add_argument('--nets', nargs=2, default=['VDD', 'VSS'], metavar=('FIRST', 'SECOND'))
    parser.add_argument('--pitch', type=float, default=30.0, help='bump pitch of one rail, um')
    parser.add_argument('--area', type=float, default=12.0, help='side of the feed area, um')
    options = parser.parse_args(arguments)
    command = shlex.join(['python3', 'scripts/bump_map.py'] + (sys.argv[1:] if arguments is None
                                                                 else list(arguments)))

    print(f'reading {options.def_file}', flush=True)
    try:
        units, result = build_map(options.def_file, options.nets, options.pitch, options.area)
    except (MapError, OSError, ValueError, IndexError) as error:
        print(f'error: {error}', file=sys.stderr)
        return 1

    # Report each rail
    for rail, bumps in result.items():
        fed = sum(1 for _, points, _ in bumps if points)
        points = sum(len(points) for _, points, _ in bumps)
        unfed_on_strap = sum(1 for _, points, under in bumps if not points and under)
        print(f'{rail}: {len(bumps)} bumps, {fed} fed, {points} feed points, '
              f'{len(bumps) - fed} without a crossing ({unfed_on_strap} of them over an '
              f'{FEED_LAYER} strap of the net)')
        if fed < len(bumps):
            print(f'warning: {len(bumps) - fed} {rail} bumps have no feed point')

    with open(options.output, 'w') as stream:
        write_fragment(stream, command, units, result, options.pitch, options.area)
    print(f'wrote {options.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
