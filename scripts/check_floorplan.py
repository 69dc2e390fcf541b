#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, namedtuple

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')

# Coordinates are in microns. Two database units of slack absorb the rounding of
# placed values to the 1 nm grid.
SLACK = 0.002

ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')

# Edge that a macro edge becomes under each DEF orientation
EDGE_MAP = {
    'N': {'west': 'west', 'east': 'east', 'south': 'south', 'north': 'north'},
    'S': {'west': 'east', 'east': 'west', 'south': 'north', 'north': 'south'},
    'FN': {'west': 'east', 'east': 'west', 'south': 'south', 'north': 'north'},
    'FS': {'west': 'west', 'east': 'east', 'south': 'north', 'north': 'south'},
    'W': {'west': 'south', 'south': 'east', 'east': 'north', 'north': 'west'},
    'E': {'west': 'north', 'north': 'east', 'east': 'south', 'south': 'west'},
    'FW': {'west': 'south', 'south': 'west', 'east': 'north', 'north': 'east'},
    'FE': {'west': 'north', 'north': 'west', 'east': 'south', 'south': 'east'},
}

FLOP = re.compile(r'^(DFF|SDF)')
SCAN_FLOP = re.compile(r'^SDF')
LATCH = re.compile(r'^(DHL|DLL)')
REPEATER = re.compile(r'^(BUF|HB\d|INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')


class ReadError(Exception):
    pass


class Rect(namedtuple('Rect', 'x0 y0 x1 y1')):
    __slots__ = ()

    @classmethod
    def of(cls, xa, ya, xb, yb):
        return cls(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    @property
    def area(self):
        return self.width * self.height

    @property
    def center(self):
        return ((self.x0 + self.x1) / 2.0, (self.y0 + self.y1) / 2.0)

    def overlaps(self, other):
        return (min(self.x1, other.x1) - max(self.x0, other.x0) > SLACK
                and min(self.y1, other.y1) - max(self.y0, other.y0) > SLACK)

    def contains(self, other):
        return (other.x0 >= self.x0 - SLACK and other.y0 >= self.y0 - SLACK
                and other.x1 <= self.x1 + SLACK and other.y1 <= self.y1 + SLACK)

    def __str__(self):
        return '(%.3f %.3f)-(%.3f %.3f)' % self


def covered(target, rects):
    """True when the union of rects covers target."""
    pieces = [rect for rect in rects if rect.overlaps(target)]
    xs = sorted({target.x0, target.x1} | {min(max(r.x0, target.x0), target.x1) for r in pieces}
                | {min(max(r.x1, target.x0), target.x1) for r in pieces})
    ys = sorted({target.y0, target.y1} | {min(max(r.y0, target.y0), target.y1) for r in pieces}
                | {min(max(r.y1, target.y0), target.y1) for r in pieces})
    for xa, xb in zip(xs, xs[1:]):
        if xb - xa <= SLACK:
            continue
        for ya, yb in zip(ys, ys[1:]):
            if yb - ya <= SLACK:
                continue
            x, y = (xa + xb) / 2.0, (ya + yb) / 2.0
            if not any(r.x0 <= x <= r.x1 and r.y0 <= y <= r.y1 for r in pieces):
                return False
    return True


def unescape(name):
    return name.replace('\\', '')


def bus_bit(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# LEF reading

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = 'INPUT'
        self.use = 'SIGNAL'
        self.shapes = []


class LefMacro:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.kind = ''
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ('POWER', 'GROUND')]

    def pin_edges(self):
        """Edges of the macro that its signal pins touch, with a pin count each."""
        edges = defaultdict(int)
        for pin in self.signal_pins():
            for _, rect in pin.shapes:
                touched = []
                if rect.x0 <= SLACK:
                    touched.append('west')
                if rect.x1 >= self.width - SLACK:
                    touched.append('east')
                if rect.y0 <= SLACK:
                    touched.append('south')
                if rect.y1 >= self.height - SLACK:
                    touched.append('north')
                for edge in touched:
                    edges[edge] += 1
        return dict(edges)

    def pin_edge(self):
        """The one edge that holds every signal pin, or None."""
        edges = self.pin_edges()
        return next(iter(edges)) if len(edges) == 1 else None

    def output_pins(self):
        return [pin.name for pin in self.pins.values() if pin.direction == 'OUTPUT']


class Library:
    def __init__(self):
        self.routing_layers = []
        self.layer_width = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.files = []

    def layer_index(self, layer):
        return self.routing_layers.index(layer) if layer in self.routing_layers else None


class Tokens:
    def __init__(self, path, text, tokens):
        self.path = path
        self.text = text
        self.tokens = tokens
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][0] if index < len(self.tokens) else None

    def next(self):
        if self.done():
            raise ReadError('%s: ends inside a statement' % self.path)
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ';':
                return words
            words.append(token)

    def error(self, message):
        index = min(self.position, len(self.tokens) - 1)
        line = self.text.count('\n', 0, self.tokens[index][1]) + 1 if self.tokens else 1
        return ReadError('%s:%d: %s' % (self.path, line, message))

    def skip_block(self, name):
        while not self.done():
            if self.peek() == 'END' and self.peek(1) == name:
                self.position += 2
                return
            self.statement()
        raise self.error('no END %s' % name)


def lef_number(tokens, word):
    try:
        return float(word)
    except ValueError:
        raise tokens.error('expected a number, found %r' % word)


def read_shapes(tokens, macro_name):
    """Shapes of a PORT or OBS block up to its bare END."""
    shapes = []
    layer = None
    while True:
        if tokens.peek() == 'END':
            tokens.next()
            return shapes
        words = tokens.statement()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] in ('RECT', 'POLYGON'):
            numbers = words[1:]
            if numbers and numbers[0] == 'MASK':
                numbers = numbers[2:]
            if numbers and numbers[0] == 'ITERATE':
                raise tokens.error('ITERATE shapes in %s are not read' % macro_name)
            values = [lef_number(tokens, word) for word in numbers]
            if len(values) < 4 or len(values) % 2:
                raise tokens.error('bad %s in %s' % (words[0], macro_name))
            xs, ys = values[0::2], values[1::2]
            if layer is None:
                raise tokens.error('%s before LAYER in %s' % (words[0], macro_name))
            shapes.append((layer, Rect.of(min(xs), min(ys), max(xs), max(ys))))


def read_macro(tokens, path, library):
    name = tokens.next()
    macro = LefMacro(name, path)
    while True:
        if tokens.peek() == 'END' and tokens.peek(1) == name:
            tokens.position += 2
            break
        word = tokens.peek()
        if word == 'PIN':
            tokens.next()
            pin = LefPin(tokens.next())
            while True:
                if tokens.peek() == 'END' and tokens.peek(1) == pin.name:
                    tokens.position += 2
                    break
                if tokens.peek() == 'PORT':
                    tokens.next()
                    pin.shapes.extend(read_shapes(tokens, name))
                    continue
                words = tokens.statement()
                if words and words[0] == 'DIRECTION':
                    pin.direction = words[1]
                elif words and words[0] == 'USE':
                    pin.use = words[1]
            macro.pins[pin.name] = pin
        elif word == 'OBS':
            tokens.next()
            read_shapes(tokens, name)
        else:
            words = tokens.statement()
            if not words:
                continue
            if words[0] == 'CLASS':
                macro.kind = ' '.join(words[1:])
            elif words[0] == 'SIZE':
                if len(words) != 4 or words[2] != 'BY':
                    raise tokens.error('bad SIZE in %s' % name)
                macro.width = lef_number(tokens, words[1])
                macro.height = lef_number(tokens, words[3])
            elif words[0] == 'ORIGIN':
                macro.origin = (lef_number(tokens, words[1]), lef_number(tokens, words[2]))
    if macro.width is None:
        raise tokens.error('macro %s has no SIZE' % name)

    # Move the shapes into the macro's own frame
    ox, oy = macro.origin
    if ox or oy:
        for pin in macro.pins.values():
            pin.shapes = [(layer, Rect(r.x0 + ox, r.y0 + oy, r.x1 + ox, r.y1 + oy)) for layer, r in pin.shapes]
    library.macros[name] = macro


def read_lef(path, library):
    if not os.path.isfile(path):
        raise ReadError('%s: no such LEF file' % path)
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    found = [(match.group(), match.start()) for match in LEF_TOKEN.finditer(text)]
    tokens = Tokens(path, text, [item for item in found if not item[0].startswith('#')])
    while not tokens.done():
        word = tokens.peek()
        if word == 'MACRO':
            tokens.next()
            read_macro(tokens, path, library)
        elif word == 'LAYER':
            tokens.next()
            name = tokens.next()
            kind = None
            while not (tokens.peek() == 'END' and tokens.peek(1) == name):
                words = tokens.statement()
                if words and words[0] == 'TYPE':
                    kind = words[1]
                elif words and words[0] == 'WIDTH' and len(words) == 2:
                    library.layer_width[name] = lef_number(tokens, words[1])
            tokens.position += 2
            if kind == 'ROUTING' and name not in library.routing_layers:
                library.routing_layers.append(name)
        elif word == 'VIA':
            tokens.next()
            name = tokens.next()
            if tokens.peek() in ('DEFAULT', 'Default', 'GENERATED'):
                tokens.next()
            shapes = []
            layer = None
            while not (tokens.peek() == 'END' and tokens.peek(1) == name):
                words = tokens.statement()
                if words and words[0] == 'LAYER':
                    layer = words[1]
                elif words and words[0] == 'RECT':
                    values = [lef_number(tokens, value) for value in words[-4:]]
                    shapes.append((layer, Rect.of(*values)))
            tokens.position += 2
            library.vias[name] = shapes
        elif word == 'SITE':
            tokens.next()
            name = tokens.next()
            while not (tokens.peek() == 'END' and tokens.peek(1) == name):
                words = tokens.statement()
                if words and words[0] == 'SIZE':
                    library.sites[name] = (lef_number(tokens, words[1]), lef_number(tokens, words[3]))
            tokens.position += 2
        elif word in ('VIARULE', 'NONDEFAULTRULE'):
            tokens.next()
            tokens.skip_block(tokens.next())
        elif word in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
            tokens.next()
            tokens.skip_block(word)
        elif word == 'BEGINEXT':
            while tokens.next() != 'ENDEXT':
                pass
        elif word == 'END':
            tokens.next()
            if tokens.next() != 'LIBRARY':
                raise tokens.error('unexpected END')
            break
        else:
            tokens.statement()
    library.files.append(path)


# DEF reading

class Component:
    __slots__ = ('name', 'master', 'status', 'x', 'y', 'orient', 'rect')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = 'UNPLACED'
        self.x = self.y = None
        self.orient = 'N'
        self.rect = None

    @property
    def placed(self):
        return self.status in ('PLACED', 'FIXED', 'COVER')


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = 'INPUT'
        self.use = 'SIGNAL'
        self.special = False
        self.ports = []
        self.shapes = []

    @property
    def supply(self):
        return self.use in ('POWER', 'GROUND')


class Blockage:
    def __init__(self, kind, layer):
        self.kind = kind
        self.layer = layer
        self.rects = []
        self.polygon = False
        self.soft = False
        self.partial = None
        self.except_supply = False


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_use = {}
        self.wires = []
        self.special_wires = []
        self.vias_used = []
        self.special_vias = []
        self.via_defs = {}
        self.scan_chains = []
        self.sections = set()
        self.ended = False


class DefReader:
    def __init__(self, path, widths):
        self.path = path
        self.widths = widths
        self.line = 0

    def error(self, message):
        return ReadError('%s:%d: %s' % (self.path, self.line, message))

    def statements(self):
        """Yield (line, words) for every statement; END lines come alone."""
        words = []
        start = 0
        with open(self.path, encoding='utf-8', errors='replace') as handle:
            for number, text in enumerate(handle, 1):
                if '#' in text or '"' in text:
                    parts = [token for token in LEF_TOKEN.findall(text) if not token.startswith('#')]
                else:
                    parts = text.split()
                if not parts:
                    continue
                if not words:
                    start = number
                    if parts[0] in ('END', 'ENDEXT') and ';' not in parts:
                        yield number, parts
                        continue
                if parts[-1] == ';' and ';' not in parts[:-1]:
                    words.extend(parts[:-1])
                    yield start, words
                    words = []
                    continue
                for part in parts:
                    if part == ';':
                        yield start, words
                        words = []
                        start = number
                    else:
                        words.append(part)
        if words:
            self.line = start
            raise self.error('file ends inside a statement')

    def number(self, word):
        try:
            return int(word)
        except ValueError:
            try:
                return float(word)
            except ValueError:
                raise self.error('expected a number, found %r' % word)

    def point(self, words, index):
        """Parse '( x y )' at index; returns (x, y, next index)."""
        if index + 3 >= len(words) or words[index] != '(' or words[index + 3] != ')':
            raise self.error('expected ( x y ) at %r' % ' '.join(words[index:index + 4]))
        return self.number(words[index + 1]), self.number(words[index + 2]), index + 4

    def um(self, value):
        return value / self.units

    def read(self):
        design = Design(self.path)
        self.design = design
        if not os.path.isfile(self.path):
            raise ReadError('%s: no such DEF file' % self.path)
        section = None
        declared = 0
        items = 0
        for self.line, words in self.statements():
            keyword = words[0]
            if section:
                if section == 'BEGINEXT':
                    if keyword == 'ENDEXT':
                        section = None
                    continue
                if keyword == 'END':
                    if len(words) != 2 or words[1] != section:
                        raise self.error('expected END %s' % section)
                    if declared is not None and items != declared:
                        raise self.error('%s declares %d items and holds %d' % (section, declared, items))
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if keyword != '-':
                    raise self.error('unexpected %r in %s' % (keyword, section))
                items += 1
                self.item(section, words)
                continue
            if keyword in ITEM_SECTIONS:
                section = keyword
                declared = self.number(words[1]) if len(words) > 1 else None
                items = 0
                design.sections.add(section)
                continue
            if keyword == 'BEGINEXT':
                section = 'BEGINEXT'
                declared = None
                continue
            if keyword in SKIPPED_SECTIONS:
                section = keyword
                declared = None
                design.sections.add(section)
                continue
            self.header(words)
            if design.ended:
                break
        if section:
            raise self.error('no END %s' % section)
        if not design.ended:
            raise self.error('no END DESIGN')
        for needed in ('UNITS', 'DIEAREA'):
            if needed not in design.sections:
                raise ReadError('%s: no %s statement' % (self.path, needed))
        return design

    def header(self, words):
        design = self.design
        keyword = words[0]
        if keyword == 'END':
            if words[1:] != ['DESIGN']:
                raise self.error('unexpected END %s' % ' '.join(words[1:]))
            design.ended = True
        elif keyword == 'DESIGN':
            design.name = words[1]
        elif keyword == 'UNITS':
            if words[1:3] != ['DISTANCE', 'MICRONS']:
                raise self.error('bad UNITS')
            design.units = self.number(words[3])
            self.units = float(design.units)
            design.sections.add('UNITS')
        elif keyword == 'DIEAREA':
            points = []
            index = 1
            while index < len(words):
                x, y, index = self.point(words, index)
                points.append((x, y))
            xs = [self.um(x) for x, _ in points]
            ys = [self.um(y) for _, y in points]
            design.die = Rect(min(xs), min(ys), max(xs), max(ys))
            design.sections.add('DIEAREA')
        elif keyword == 'ROW':
            # ROW name site x y orient DO nx BY ny STEP sx sy
            if len(words) < 6:
                raise self.error('bad ROW')
            row = {'name': words[1], 'site': words[2], 'x': self.um(self.number(words[3])),
                   'y': self.um(self.number(words[4])), 'nx': 1, 'ny': 1, 'sx': 0.0, 'sy': 0.0}
            rest = words[6:]
            if rest[:1] == ['DO']:
                row['nx'] = self.number(rest[1])
                row['ny'] = self.number(rest[3])
                if rest[4:5] == ['STEP']:
                    row['sx'] = self.um(self.number(rest[5]))
                    row['sy'] = self.um(self.number(rest[6]))
            design.rows.append(row)
            design.sections.add('ROW')
        elif keyword in HEADER_STATEMENTS:
            pass
        else:
            raise self.error('unknown statement %r' % keyword)

    def item(self, section, words):
        if section == 'COMPONENTS':
            self.component(words)
        elif section == 'PINS':
            self.pin(words)
        elif section == 'BLOCKAGES':
            self.blockage(words)
        elif section == 'NETS':
            self.net(words, special=False)
        elif section == 'SPECIALNETS':
            self.net(words, special=True)
        elif section == 'VIAS':
            self.via(words)
        elif section == 'SCANCHAINS':
            self.scan_chain(words)

    def groups(self, words, start):
        """Split the words after start into '+' groups."""
        groups = []
        for word in words[start:]:
            if word == '+':
                groups.append([])
            elif not groups:
                raise self.error('expected + before %r' % word)
            else:
                groups[-1].append(word)
        return groups

    def component(self, words):
        if len(words) < 3:
            raise self.error('bad component')
        component = Component(unescape(words[1]), words[2])
        for group in self.groups(words, 3):
            key = group[0]
            if key in ('PLACED', 'FIXED', 'COVER'):
                x, y, index = self.point(group, 1)
                if index >= len(group) or group[index] not in ORIENTATIONS:
                    raise self.error('bad orientation of %s' % component.name)
                component.status = key
                component.x, component.y = self.um(x), self.um(y)
                component.orient = group[index]
            elif key == 'UNPLACED' and len(group) == 1:
                component.status = key
            elif key in COMPONENT_OPTIONS:
                pass
            else:
                raise self.error('unknown component option %r' % key)
        self.design.components[component.name] = component

    def pin(self, words):
        pin = DefPin(words[1])
        port = None
        for group in self.groups(words, 2):
            key = group[0]
            if key == 'NET':
                pin.net = group[1]
            elif key == 'SPECIAL':
                pin.special = True
            elif key == 'DIRECTION':
                pin.direction = group[1]
            elif key == 'USE':
                pin.use = group[1]
            elif key == 'PORT':
                port = {'shapes': [], 'place': None}
                pin.ports.append(port)
            elif key in ('LAYER', 'POLYGON'):
                if port is None:
                    port = {'shapes': [], 'place': None}
                    pin.ports.append(port)
                layer = group[1]
                index = 2
                while index < len(group) and group[index] != '(':
                    index += 2
                points = []
                while index < len(group):
                    x, y, index = self.point(group, index)
                    points.append((x, y))
                if len(points) < 2:
                    raise self.error('pin %s has a shape without corners' % pin.name)
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                port['shapes'].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key in ('PLACED', 'FIXED', 'COVER'):
                if port is None:
                    port = {'shapes': [], 'place': None}
                    pin.ports.append(port)
                x, y, index = self.point(group, 1)
                if index >= len(group) or group[index] not in ORIENTATIONS:
                    raise self.error('bad orientation of pin %s' % pin.name)
                port['place'] = (x, y, group[index])
            elif key in ('VIA', 'UNPLACED') or key in PIN_OPTIONS or key.startswith('ANTENNA'):
                pass
            else:
                raise self.error('unknown pin option %r' % key)

        # Place the port shapes
        for port in pin.ports:
            if port['place'] is None:
                continue
            px, py, orient = port['place']
            for layer, (xa, ya, xb, yb) in port['shapes']:
                corners = [turn(x, y, orient) for x, y in ((xa, ya), (xb, yb))]
                rect = Rect.of(self.um(px + corners[0][0]), self.um(py + corners[0][1]),
                               self.um(px + corners[1][0]), self.um(py + corners[1][1]))
                pin.shapes.append((layer, rect))
        self.design.pins[pin.name] = pin

    def blockage(self, words):
        if words[1] == 'LAYER':
            blockage = Blockage('layer', words[2])
            index = 3
        elif words[1] == 'PLACEMENT':
            blockage = Blockage('placement', None)
            index = 2
        else:
            raise self.error('unknown blockage kind %r' % words[1])
        while index < len(words):
            word = words[index]
            if word == '+':
                key = words[index + 1]
                index += 2
                if key == 'SOFT':
                    blockage.soft = True
                elif key == 'PARTIAL':
                    blockage.partial = self.number(words[index])
                    index += 1
                elif key == 'EXCEPTPGNET':
                    blockage.except_supply = True
                elif key in ('COMPONENT', 'SPACING', 'DESIGNRULEWIDTH', 'MASK'):
                    index += 1
                elif key in ('PUSHDOWN', 'SLOTS', 'FILLS'):
                    pass
                else:
                    raise self.error('unknown blockage option %r' % key)
            elif word == 'RECT':
                xa, ya, index = self.point(words, index + 1)
                xb, yb, index = self.point(words, index)
                blockage.rects.append(Rect.of(self.um(xa), self.um(ya), self.um(xb), self.um(yb)))
            elif word == 'POLYGON':
                index += 1
                points = []
                while index < len(words) and words[index] == '(':
                    x, y, index = self.point(words, index)
                    points.append((self.um(x), self.um(y)))
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                blockage.rects.append(Rect(min(xs), min(ys), max(xs), max(ys)))
                blockage.polygon = True
            else:
                raise self.error('unexpected %r in a blockage' % word)
        self.design.blockages.append(blockage)

    def via(self, words):
        name = words[1]
        rule = {}
        shapes = []
        for group in self.groups(words, 2):
            key = group[0]
            if key == 'RECT':
                xa, ya, index = self.point(group, 2)
                xb, yb, index = self.point(group, index)
                shapes.append((group[1], Rect.of(self.um(xa), self.um(ya), self.um(xb), self.um(yb))))
            elif key == 'POLYGON':
                points = []
                index = 2
                while index < len(group):
                    x, y, index = self.point(group, index)
                    points.append((self.um(x), self.um(y)))
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                shapes.append((group[1], Rect(min(xs), min(ys), max(xs), max(ys))))
            elif key in ('VIARULE', 'PATTERN'):
                rule[key] = group[1]
            elif key in ('CUTSIZE', 'CUTSPACING', 'ROWCOL', 'ORIGIN'):
                rule[key] = [self.um(self.number(value)) for value in group[1:3]]
                if key == 'ROWCOL':
                    rule[key] = [self.number(value) for value in group[1:3]]
            elif key in ('ENCLOSURE', 'OFFSET'):
                rule[key] = [self.um(self.number(value)) for value in group[1:5]]
            elif key == 'LAYERS':
                rule[key] = group[1:4]
            else:
                raise self.error('unknown via option %r' % key)
        if 'VIARULE' in rule:
            for needed in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
                if needed not in rule:
                    raise self.error('via %s has no %s' % (name, needed))
            rows, columns = rule.get('ROWCOL', [1, 1])
            cut_x, cut_y = rule['CUTSIZE']
            space_x, space_y = rule['CUTSPACING']
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
            origin_x, origin_y = rule.get('ORIGIN', [0.0, 0.0])
            offset = rule.get('OFFSET', [0.0, 0.0, 0.0, 0.0])
            enclosure = rule['ENCLOSURE']
            bottom, cut, top = rule['LAYERS']
            for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                          (top, enclosure[2], enclosure[3], offset[2], offset[3]),
                                          (cut, 0.0, 0.0, 0.0, 0.0)):
                cx, cy = origin_x + dx, origin_y + dy
                shapes.append((layer, Rect(cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey)))
        self.design.via_defs[name] = shapes

    def connections(self, words):
        terms = []
        index = 2
        while index < len(words) and words[index] in ('(', 'MUSTJOIN'):
            if words[index] == 'MUSTJOIN':
                index += 1
            end = words.index(')', index)
            inner = words[index + 1:end]
            if len(inner) < 2:
                raise self.error('bad connection in net %s' % words[1])
            terms.append((unescape(inner[0]), inner[1]))
            index = end + 1
        return terms, index

    def net(self, words, special):
        name = unescape(words[1])
        terms, index = self.connections(words)
        use = None
        while index < len(words):
            if words[index] != '+':
                raise self.error('unexpected %r in net %s' % (words[index], name))
            key = words[index + 1]
            index += 2
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHIELD'):
                if key == 'SHIELD':
                    index += 1
                index = self.wiring(words, index, name, special)
                continue
            if key == 'USE':
                use = words[index]
            elif key == 'RECT' and special:
                xa, ya, after = self.point(words, index + 1)
                xb, yb, after = self.point(words, after)
                self.design.special_wires.append((name, words[index], Rect.of(
                    self.um(xa), self.um(ya), self.um(xb), self.um(yb))))
            elif key not in NET_OPTIONS:
                raise self.error('unknown net option %r in %s' % (key, name))
            while index < len(words) and words[index] != '+':
                index += 1
        if special:
            return
        self.design.nets[name] = terms
        self.design.net_use[name] = use or 'SIGNAL'

    def wiring(self, words, index, net, special):
        """Read the wires of one net from index; returns the index after them."""
        wires = self.design.special_wires if special else self.design.wires
        vias = self.design.special_vias if special else self.design.vias_used
        count = len(words)
        while True:
            layer = words[index]
            index += 1
            width = None
            if special:
                width = self.um(self.number(words[index]))
                index += 1
            else:
                width = self.widths.get(layer, 0.0)
            while index < count:
                if words[index] == '+' and index + 1 < count and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                elif words[index] in ('TAPER',):
                    index += 1
                elif words[index] in ('TAPERRULE', 'STYLE'):
                    index += 2
                else:
                    break
            last = None
            while index < count:
                word = words[index]
                if word == '(':
                    end = words.index(')', index)
                    inner = words[index + 1:end]
                    if len(inner) < 2:
                        raise self.error('bad point in net %s' % net)
                    x = last[0] if inner[0] == '*' else self.number(inner[0])
                    y = last[1] if inner[1] == '*' else self.number(inner[1])
                    if last is not None and (x, y) != last:
                        wires.append((net, layer, self.segment(last, (x, y), width, special)))
                    last = (x, y)
                    index = end + 1
                elif word == 'NEW':
                    index += 1
                    break
                elif word == '+':
                    if index + 1 < count and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                        index += 3
                        continue
                    return index
                elif word == 'MASK':
                    index += 2
                elif word == 'VIRTUAL':
                    x, y, index = self.point(words, index + 1)
                    last = (x, y)
                elif word == 'RECT':
                    end = words.index(')', index)
                    values = [self.number(value) for value in words[index + 2:end]]
                    if len(values) != 4 or last is None:
                        raise self.error('bad RECT in net %s' % net)
                    wires.append((net, layer, Rect.of(self.um(last[0] + values[0]), self.um(last[1] + values[1]),
                                                      self.um(last[0] + values[2]), self.um(last[1] + values[3]))))
                    index = end + 1
                else:
                    if last is None:
                        raise self.error('via %s before any point in net %s' % (word, net))
                    index += 1
                    if index < count and words[index] in ORIENTATIONS:
                        index += 1
                    repeat = (1, 1, 0, 0)
                    if index < count and words[index] == 'DO':
                        repeat = (self.number(words[index + 1]), self.number(words[index + 3]),
                                  self.number(words[index + 5]), self.number(words[index + 6]))
                        index += 7
                    vias.append((net, word, self.um(last[0]), self.um(last[1]), repeat))
            else:
                return index

    def segment(self, start, end, width, special):
        half = (width or 0.0) / 2.0
        xa, ya = self.um(start[0]), self.um(start[1])
        xb, yb = self.um(end[0]), self.um(end[1])
        if xa == xb:
            extension = 0.0 if special else half
            return Rect(xa - half, min(ya, yb) - extension, xa + half, max(ya, yb) + extension)
        extension = 0.0 if special else half
        return Rect(min(xa, xb) - extension, ya - half, max(xa, xb) + extension, ya + half)

    def scan_chain(self, words):
        chain = {'name': words[1], 'start': None, 'stop': None, 'flops': 0}
        for group in self.groups(words, 2):
            key = group[0]
            if key in ('START', 'STOP'):
                chain[key.lower()] = ' '.join(group[1:])
            elif key in ('FLOATING', 'ORDERED'):
                depth = 0
                for word in group[1:]:
                    if word == '(':
                        depth += 1
                    elif word == ')':
                        depth -= 1
                    elif depth == 0:
                        chain['flops'] += 1
            elif key in ('PARTITION', 'COMMONSCANPINS'):
                pass
            else:
                raise self.error('unknown scan chain option %r' % key)
        self.design.scan_chains.append(chain)


ITEM_SECTIONS = ('COMPONENTS', 'PINS', 'BLOCKAGES', 'NETS', 'SPECIALNETS', 'VIAS', 'SCANCHAINS')
SKIPPED_SECTIONS = ('PROPERTYDEFINITIONS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'STYLES', 'SLOTS',
                    'FILLS', 'PINPROPERTIES', 'COMPONENTMASKSHIFT', 'BEGINEXT')
HEADER_STATEMENTS = ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'TECHNOLOGY', 'HISTORY', 'TRACKS',
                     'GCELLGRID', 'NAMESCASESENSITIVE')
COMPONENT_OPTIONS = ('SOURCE', 'WEIGHT', 'REGION', 'EEQMASTER', 'HALO', 'ROUTEHALO', 'PROPERTY',
                     'GENERATE', 'MASKSHIFT')
PIN_OPTIONS = ('NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'MUSTJOIN')
NET_OPTIONS = ('SOURCE', 'FIXEDBUMP', 'FREQUENCY', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'WEIGHT', 'PROPERTY',
               'NONDEFAULTRULE', 'XTALK', 'SHIELDNET', 'VPIN', 'SUBNET', 'VOLTAGE', 'POLYGON', 'VIA',
               'RECT')


def turn(x, y, orient):
    """Turn a pin shape corner about the pin's own origin."""
    return {
        'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
        'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x),
    }[orient]


def read_design(path, library):
    design = DefReader(path, library.layer_width).read()

    # Size every component from its LEF
    missing = defaultdict(int)
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            missing[component.master] += 1
            continue
        if component.placed:
            if component.orient in ('N', 'S', 'FN', 'FS'):
                width, height = macro.width, macro.height
            else:
                width, height = macro.height, macro.width
            component.rect = Rect(component.x, component.y, component.x + width, component.y + height)
    if missing:
        listed = ', '.join('%s (%d)' % item for item in sorted(missing.items())[:5])
        raise ReadError('%s: no LEF for %d masters: %s' % (path, len(missing), listed))
    return design


def row_rect(row, library):
    site = library.sites.get(row['site'])
    if site is None:
        raise ReadError('no LEF SITE %s for row %s' % (row['site'], row['name']))
    width = (row['nx'] - 1) * row['sx'] + site[0] if row['nx'] > 1 else site[0]
    height = (row['ny'] - 1) * row['sy'] + site[1] if row['ny'] > 1 else site[1]
    return Rect(row['x'], row['y'], row['x'] + width, row['y'] + height)


def via_shapes(design, library, name):
    shapes = design.via_defs.get(name)
    if shapes is None:
        shapes = library.vias.get(name)
    if shapes is None:
        raise ReadError('%s: via %s is defined neither in the DEF nor in a LEF' % (design.path, name))
    return shapes


# Settings

def read_settings(config, variables):
    """Evaluate the level's config.mk as the flow does and return its settings."""
    if not os.path.isfile(config):
        raise ReadError('%s: no such config file' % config)
    names = ('DESIGN_NAME', 'DIE_AREA', 'CORE_AREA', 'MAX_ROUTING_LAYER', 'MIN_ROUTING_LAYER',
             'TECH_LEF', 'SC_LEF', 'ADDITIONAL_LEFS', 'PLACE_DENSITY')
    platform = os.path.join(FLOW_HOME, 'platforms', 'asap7')
    lines = ['include %s' % config, 'include $(PLATFORM_DIR)/config.mk', 'fpcheck-settings:']
    lines += ['\t@echo "%s=$(%s)"' % (name, name) for name in names]
    with tempfile.NamedTemporaryFile('w', suffix='.mk', delete=False) as handle:
        handle.write('\n'.join(lines) + '\n')
        makefile = handle.name
    command = ['make', '--no-print-directory', '-s', '-f', makefile,
               'FLOW_HOME=%s' % FLOW_HOME, 'PLATFORM_HOME=%s' % os.path.dirname(platform),
               'PLATFORM_DIR=%s' % platform, 'PLATFORM=asap7']
    command += ['%s=%s' % item for item in variables.items()]
    command.append('fpcheck-settings')
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError('%s: make could not evaluate it: %s' % (config, error))
    finally:
        os.unlink(makefile)
    if result.returncode != 0:
        raise ReadError('%s: make could not evaluate it: %s' % (config, result.stderr.strip()[-400:]))
    settings = {}
    for line in result.stdout.splitlines():
        if '=' in line:
            name, value = line.split('=', 1)
            settings[name] = value.strip()
    for name in ('DESIGN_NAME', 'DIE_AREA', 'CORE_AREA', 'MAX_ROUTING_LAYER', 'TECH_LEF', 'SC_LEF'):
        if not settings.get(name):
            raise ReadError('%s: sets no %s' % (config, name))
    return settings


def area_setting(settings, name):
    values = settings[name].split()
    if len(values) != 4:
        raise ReadError('%s is not four numbers: %r' % (name, settings[name]))
    return Rect(*[float(value) for value in values])


def tcl_numbers(path):
    """Plain numeric 'set name value' lines of a flow script."""
    if not os.path.isfile(path):
        raise ReadError('%s: no such flow script' % path)
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*set\s+(?:::)?(\w+)\s+(-?[0-9.]+)\s*$', line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def tcl_braced(path, name):
    """The braced value of 'set name {...}' in a flow script."""
    if not os.path.isfile(path):
        raise ReadError('%s: no such flow script' % path)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'set\s+(?:::)?%s\s+\{' % re.escape(name), text)
    if not match:
        raise ReadError('%s: sets no %s' % (path, name))
    depth = 1
    index = match.end()
    while depth:
        if index >= len(text):
            raise ReadError('%s: unbalanced braces in %s' % (path, name))
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[match.end():index - 1]


def read_libraries(settings, extra):
    library = Library()
    files = [settings['TECH_LEF']] + settings['SC_LEF'].split() + settings.get('ADDITIONAL_LEFS', '').split()
    files += extra
    for path in files:
        if path not in library.files:
            read_lef(path, library)
    return library


# Report

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.pending = 0

    def record(self, status, name, text):
        print('%-8s %s: %s' % (status, name, text), flush=True)
        if status == 'PASS':
            self.passed += 1
        elif status == 'FAIL':
            self.failed += 1
        else:
            self.pending += 1

    def check(self, good, name, text):
        self.record('PASS' if good else 'FAIL', name, text)
        return bool(good)


def progress(text):
    print('-- %s' % text, flush=True)


def listed(names, limit=4):
    names = sorted(names)
    text = ', '.join(names[:limit])
    if len(names) > limit:
        text += ' and %d more' % (len(names) - limit)
    return text


# Checks of both levels

def check_outline(design, settings, report):
    die = area_setting(settings, 'DIE_AREA')
    same = all(abs(a - b) <= SLACK for a, b in zip(die, design.die))
    report.check(same and design.name == settings['DESIGN_NAME'], 'outline',
                 'DEF %s die %s, config.mk %s die %s' % (design.name, design.die, settings['DESIGN_NAME'], die))


def check_placed(design, report):
    unplaced = [c.name for c in design.components.values() if not c.placed]
    report.check(not unplaced and design.components, 'placement',
                 '%d components, %d unplaced%s' % (len(design.components), len(unplaced),
                                                   ' (%s)' % listed(unplaced) if unplaced else ''))


def pin_edge(pin, die):
    """Die edges that a placed pin touches."""
    edges = set()
    for _, rect in pin.shapes:
        if rect.x0 <= die.x0 + SLACK:
            edges.add('west')
        if rect.x1 >= die.x1 - SLACK:
            edges.add('east')
        if rect.y0 <= die.y0 + SLACK:
            edges.add('south')
        if rect.y1 >= die.y1 - SLACK:
            edges.add('north')
    return edges


def pin_center(pin):
    rect = pin.shapes[0][1]
    return rect.center


def signal_pins(design):
    return [pin for pin in design.pins.values() if not pin.supply]


def check_routing_layers(design, settings, library, expected, report):
    top = settings.get('MAX_ROUTING_LAYER')
    report.check(top == expected, 'routing layers',
                 'MAX_ROUTING_LAYER %s in config.mk, the level routes on M1 to %s' % (top, expected))
    limit = library.layer_index(expected)
    if limit is None:
        report.check(False, 'pin layers', 'the technology LEF has no routing layer %s' % expected)
        return
    high = []
    unplaced = []
    for pin in signal_pins(design):
        if not pin.shapes:
            unplaced.append(pin.name)
        for layer, _ in pin.shapes:
            index = library.layer_index(layer)
            if index is None or index > limit:
                high.append('%s on %s' % (pin.name, layer))
    layers = sorted({layer for pin in signal_pins(design) for layer, _ in pin.shapes})
    report.check(not high and not unplaced, 'pin layers',
                 'signal pins on %s, %d above %s, %d without a placed shape%s' % (
                     ' '.join(layers) or 'no layer', len(high), expected, len(unplaced),
                     ' (%s)' % listed(high + unplaced) if high or unplaced else ''))
    if design.wires:
        above = {net for net, layer, _ in design.wires
                 if library.layer_index(layer) is None or library.layer_index(layer) > limit}
        report.check(not above, 'wire layers', '%d routed wires, %d nets above %s%s' % (
            len(design.wires), len(above), expected, ' (%s)' % listed(above) if above else ''))


def check_scan_flops(design, report):
    flops = defaultdict(int)
    plain = defaultdict(int)
    latches = defaultdict(int)
    for component in design.components.values():
        if SCAN_FLOP.match(component.master):
            flops[component.master] += 1
        elif FLOP.match(component.master):
            plain[component.master] += 1
        elif LATCH.match(component.master):
            latches[component.master] += 1
    text = '%d scan flops, %d plain flops, %d latches' % (sum(flops.values()), sum(plain.values()),
                                                          sum(latches.values()))
    if plain or latches:
        text += ' (%s)' % listed(['%s x%d' % item for item in list(plain.items()) + list(latches.items())])
    report.check(flops and not plain and not latches, 'scan flops', text)


class Netlist:
    """Connectivity of a DEF for tracing scan chains and clocks."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.terms = design.nets
        self.pins_of = defaultdict(dict)
        self.port_net = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == 'PIN':
                    self.port_net[pin] = net
                else:
                    self.pins_of[inst][pin] = net

    def master(self, inst):
        component = self.design.components.get(inst)
        return self.library.macros.get(component.master) if component else None

    def direction(self, inst, pin):
        if inst == 'PIN':
            port = self.design.pins.get(pin)
            return port.direction if port else None
        macro = self.master(inst)
        if macro is None or pin not in macro.pins:
            return None
        return macro.pins[pin].direction

    def repeater(self, macro):
        if macro is None or not REPEATER.match(macro.name):
            return None
        inputs = [p.name for p in macro.signal_pins() if p.direction == 'INPUT']
        outputs = [p.name for p in macro.signal_pins() if p.direction == 'OUTPUT']
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def scan_loads(self, net):
        """Scan inputs, block scan pins and scan output ports behind a net and its repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.terms.get(current, []):
                if inst == 'PIN':
                    if bus_bit(pin)[0] == 'scan_out':
                        found.append(('port', pin))
                    continue
                macro = self.master(inst)
                if macro is None:
                    continue
                if SCAN_FLOP.match(macro.name) and pin == 'SI':
                    found.append(('flop', inst))
                    continue
                through = self.repeater(macro)
                if through and pin == through[0]:
                    pending.append(self.pins_of[inst].get(through[1]))
                    continue
                name, bit = bus_bit(pin)
                if name == 'scan_in' and macro.kind.startswith('BLOCK'):
                    found.append(('block', inst, bit))
        return found

    def output_net(self, inst):
        macro = self.master(inst)
        for pin in macro.output_pins():
            net = self.pins_of[inst].get(pin)
            if net:
                return net
        return None

    def driver(self, net):
        for inst, pin in self.terms.get(net, []):
            if inst == 'PIN':
                port = self.design.pins.get(pin)
                if port and port.direction == 'INPUT':
                    return inst, pin
            elif self.direction(inst, pin) == 'OUTPUT':
                return inst, pin
        return None

    def source(self, net):
        """The net behind a net's chain of repeaters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = self.driver(net)
            if found is None or found[0] == 'PIN':
                return net
            through = self.repeater(self.master(found[0]))
            if through is None:
                return net
            net = self.pins_of[found[0]].get(through[0])
        return net

    def clock_root(self, inst):
        """Port that clocks a flop, through repeaters and clock gates."""
        net = self.pins_of[inst].get('CLK')
        seen = set()
        while net and net not in seen:
            seen.add(net)
            found = self.driver(net)
            if found is None:
                return None
            source, pin = found
            if source == 'PIN':
                return pin
            macro = self.master(source)
            through = self.repeater(macro)
            if through:
                net = self.pins_of[source].get(through[0])
            elif macro is not None and CLOCK_GATE.match(macro.name):
                net = self.pins_of[source].get('CLK')
            else:
                return None
        return None


def trace_chain(netlist, start_port):
    """Follow one chain from its scan input port; returns (flops, blocks, end, fault)."""
    flops = []
    blocks = []
    net = netlist.port_net.get(start_port)
    if net is None:
        return flops, blocks, None, '%s is on no net' % start_port
    seen = set()
    while True:
        loads = netlist.scan_loads(net)
        if not loads:
            last = flops[-1] if flops else start_port
            return flops, blocks, None, 'ends after %s' % last
        if len(loads) > 1:
            last = flops[-1] if flops else start_port
            return flops, blocks, None, 'forks after %s into %d scan inputs' % (last, len(loads))
        load = loads[0]
        if load[0] == 'port':
            return flops, blocks, load[1], None
        if load[0] == 'block':
            inst, bit = load[1], load[2]
            blocks.append((inst, bit))
            net = netlist.pins_of[inst].get('scan_out[%d]' % bit)
            if net is None:
                return flops, blocks, None, '%s scan_out[%d] is on no net' % (inst, bit)
            continue
        inst = load[1]
        if inst in seen:
            return flops, blocks, None, 'loops at %s' % inst
        seen.add(inst)
        flops.append(inst)
        net = netlist.output_net(inst)
        if net is None:
            return flops, blocks, None, '%s drives no net' % inst


def check_scan(design, library, chains, stitched, report, block_chains=None):
    """Scan ports, and the chains once they are stitched."""
    expected = ['scan_en'] + ['scan_in[%d]' % i for i in range(chains)] + ['scan_out[%d]' % i for i in range(chains)]
    missing = [name for name in expected if name not in design.pins]
    report.check(not missing, 'scan ports', 'scan_en, scan_in[%d:0] and scan_out[%d:0] %s' % (
        chains - 1, chains - 1, 'present' if not missing else 'missing: %s' % listed(missing)))
    if missing:
        return

    # Count chains in the DEF's own section
    if design.scan_chains:
        lengths = [chain['flops'] for chain in design.scan_chains]
        report.check(len(lengths) == chains, 'scan chain section',
                     'SCANCHAINS lists %d chains of %d to %d flops' % (len(lengths), min(lengths), max(lengths)))

    # Trace the chains through the connectivity
    netlist = Netlist(design, library)
    flops = [c.name for c in design.components.values() if SCAN_FLOP.match(c.master)]
    traced = []
    faults = []
    for index in range(chains):
        chain_flops, blocks, end, fault = trace_chain(netlist, 'scan_in[%d]' % index)
        if fault is None and end != 'scan_out[%d]' % index:
            fault = 'reaches %s' % end
        if fault is None and block_chains is not None:
            wanted = block_chains(index)
            if blocks != [wanted]:
                fault = 'passes %s, not %s chain %d' % (
                    ' '.join('%s chain %d' % block for block in blocks) or 'no block', wanted[0], wanted[1])
        if fault is None and chain_flops and 'first_stage' in chain_flops[-1]:
            fault = 'ends on the synchronizer stage %s' % chain_flops[-1]
        if fault is None and not chain_flops:
            fault = 'holds no flop'
        traced.append((index, chain_flops, blocks, fault))
        if fault:
            faults.append('chain %d %s' % (index, fault))
    complete = [entry for entry in traced if entry[3] is None]
    chained = {inst for entry in complete for inst in entry[1]}
    off_chain = len(flops) - len(chained)

    # Count the flops left with the scan input on their own data signal, as swapped
    own_data = 0
    for inst in flops:
        pins = netlist.pins_of[inst]
        if inst not in chained and pins.get('SI') is not None \
                and netlist.source(pins.get('SI')) == netlist.source(pins.get('D')):
            own_data += 1
    summary = '%d of %d chains run from scan_in to scan_out, %d of %d scan flops on them, %d of the rest with the scan input on their own data signal' % (
        len(complete), chains, len(chained), len(flops), own_data)
    if complete:
        lengths = [len(entry[1]) for entry in complete]
        summary += ', %d to %d flops a chain' % (min(lengths), max(lengths))
    if not complete and not stitched:
        report.record('PENDING', 'scan chains', 'not stitched yet, run with --stitched once they are: %s (%s)' % (
            summary, listed(faults, 2)))
        return
    good = len(complete) == chains and (off_chain == 0 or not stitched)
    report.check(good, 'scan chains', summary + (' (%s)' % listed(faults, 3) if faults else ''))

    # Hold each chain to the clock of its own domain
    mixed = []
    lengths = defaultdict(list)
    for index, chain_flops, _, _ in complete:
        wanted = 'ring_clk' if index % 4 == 3 else 'core_clk'
        roots = defaultdict(int)
        for inst in chain_flops:
            roots[netlist.clock_root(inst)] += 1
        lengths[wanted].append(len(chain_flops))
        if set(roots) != {wanted}:
            mixed.append('chain %d: %s' % (index, ', '.join(
                '%s x%d' % (root or 'no clock port', count) for root, count in sorted(roots.items(), key=str))))
    if complete:
        report.check(not mixed, 'scan domains', 'chain 3 of every four on ring_clk, the rest on core_clk: %s%s' % (
            ', '.join('%d %s chains of %d to %d flops' % (len(values), clock, min(values), max(values))
                      for clock, values in sorted(lengths.items())),
            ' (%s)' % listed(mixed, 3) if mixed else ''))


def pins_of_pattern(design, pattern):
    return [pin for pin in signal_pins(design) if re.match(pattern, pin.name)]


# Slice checks

# The specification sizes the slice outline for 62% utilization, the area of the standard
# cells, taps and SRAMs over the die. One point either side covers the locked die-area goal
# of 28,200 to 28,800 um2, which puts the first full pass's 17,671 um2 at 61.4 to 62.7%.
# The cell mix check calls the same function, so both checks report one figure.
SLICE_UTILIZATION_TARGET = 0.62
SLICE_UTILIZATION_BAND = (0.61, 0.63)


def slice_utilization(cell_area, tap_area, sram_area, die_area):
    """Verdict, fraction and description of the slice utilization, from areas in um2."""
    utilization = (cell_area + tap_area + sram_area) / die_area
    low, high = SLICE_UTILIZATION_BAND
    text = ('%.2f%% of the outline by cells, taps and SRAMs (target %.0f%%, band %.0f to %.0f%%): '
            'cells %.0f um2, taps %.0f um2, SRAMs %.0f um2, die %.0f um2' % (
                100 * utilization, 100 * SLICE_UTILIZATION_TARGET, 100 * low, 100 * high,
                cell_area, tap_area, sram_area, die_area))
    return low <= utilization <= high, utilization, text


def check_utilization(design, library, report):
    cells = taps = macros = 0.0
    for component in design.components.values():
        macro = library.macros[component.master]
        if 'SPACER' in macro.kind:
            continue
        if macro.kind.startswith('BLOCK'):
            macros += macro.area
        elif 'WELLTAP' in macro.kind:
            taps += macro.area
        else:
            cells += macro.area
    good, _, text = slice_utilization(cells, taps, macros, design.die.area)
    report.check(good, 'utilization', text)


def column_groups(components, key):
    """Group placed macros into columns by their left edge."""
    columns = []
    for component in sorted(components, key=lambda c: (key(c), c.rect.y0)):
        if columns and abs(key(columns[-1][0]) - key(component)) <= SLACK:
            columns[-1].append(component)
        else:
            columns.append([component])
    return columns


def sram_layout(flow_dir):
    path = os.path.join(flow_dir, 'sram_columns.tcl')
    floor_order = tcl_braced(path, '::sram_floor_order').split()
    block = tcl_braced(path, '::sram_name_patterns')
    patterns = re.findall(r'(\w+)\s+\{([^}]*)\}', block)
    master = re.search(r'set\s+::sram_master\s+(\S+)', open(path).read())
    if not floor_order or not patterns or not master:
        raise ReadError('%s: no SRAM floor order, name patterns or master' % path)
    return floor_order, [(kind, re.compile(pattern)) for kind, pattern in patterns], master.group(1)


def check_slice(design, settings, library, flow_dir, stitched, report):
    progress('checking agg_slice against the slice floorplan')
    die = design.die
    check_outline(design, settings, report)
    check_placed(design, report)
    check_utilization(design, library, report)

    # SRAM columns
    floor_order, patterns, sram_master = sram_layout(flow_dir)
    srams = [c for c in design.components.values() if c.master == sram_master]
    placed = [c for c in srams if c.placed]
    columns = column_groups(placed, lambda c: c.rect.x0)
    counts = [len(column) for column in columns]
    unknown = []
    wrong = []
    for position, column in enumerate(columns):
        for component in column:
            found = None
            for kind, pattern in patterns:
                match = pattern.search(component.name)
                if match:
                    found = (kind + match.group(2), int(match.group(1)))
            if found is None:
                unknown.append(component.name)
            elif position >= len(floor_order) or found[0] != floor_order[position]:
                wrong.append('%s (%s) in column %d' % (component.name, found[0], position))
        banks = sorted(component.rect.y0 for component in column)
        for lower, upper in zip(banks, banks[1:]):
            if upper - lower < library.macros[sram_master].height - SLACK:
                wrong.append('column %d has overlapping SRAMs' % position)
    layout_good = len(srams) == 40 and len(placed) == 40 and counts == [4] * 10 and not unknown and not wrong
    report.check(layout_good, 'sram columns',
                 '%d %s, %d placed, columns of %s, floor order %s%s' % (
                     len(srams), sram_master, len(placed), '/'.join(str(n) for n in counts) or 'none',
                     ' '.join(floor_order),
                     ''.join(' (%s)' % listed(items, 3) for items in (unknown, wrong) if items)))

    # SRAM pin edges: each pair of columns faces the channel between them
    macro = library.macros[sram_master]
    edge = macro.pin_edge()
    facing = []
    for position, column in enumerate(columns):
        wanted = 'east' if position % 2 == 0 else 'west'
        for component in column:
            turned = EDGE_MAP[component.orient][edge] if edge else None
            if turned != wanted:
                facing.append('%s %s faces %s' % (component.name, component.orient, turned))
    report.check(edge is not None and not facing and columns, 'sram pin edges',
                 'LEF pins on the %s edge; even columns must face east and odd ones west, toward the channel of their pair: %s' % (
                     edge or 'several edges (%s)' % macro.pin_edges(),
                     '%d of %d wrong (%s)' % (len(facing), len(placed), listed(facing, 3)) if facing else 'all %d do' % len(placed)))

    # SRAM pin edges against the placed lane logic
    sides = []
    figures = []
    logic_of = {}
    for position, kind in enumerate(floor_order):
        match = re.match(r'^sum(\d+)$', kind)
        if match:
            pair = int(match.group(1))
            logic_of[position] = ('lane pair %d' % pair, re.compile(r'^g_lane\[(%d|%d)\]\.' % (2 * pair, 2 * pair + 1)))
        else:
            logic_of[position] = ('version unit', re.compile(r'^u_version_unit\.'))
    if len(columns) == len(floor_order):
        for position, column in enumerate(columns):
            label, pattern = logic_of[position]
            xs = [c.rect.center[0] for c in design.components.values() if c.placed and pattern.match(c.name)]
            if not xs:
                sides.append('%s: no placed cells' % label)
                continue
            west = min(c.rect.x0 for c in column)
            east = max(c.rect.x1 for c in column)
            shares = {'west': sum(1 for x in xs if x < west) / len(xs), 'east': sum(1 for x in xs if x > east) / len(xs)}
            figures.append('%s %.0f%% west, %.0f%% east' % (label, 100 * shares['west'], 100 * shares['east']))
            for component in column:
                turned = EDGE_MAP[component.orient][edge] if edge else None
                if turned not in shares or shares[turned] < 0.5:
                    sides.append('%s faces %s, where %.0f%% of its %s lies' % (
                        component.name, turned, 100 * shares.get(turned, 0.0), label))
                    break
        report.check(not sides, 'sram lane logic',
                     'named cells of each column\'s logic beside it, west to east: %s; most must lie on the pin side%s' % (
                         ', '.join(figures) or 'none', ' (%s)' % listed(sides, 3) if sides else ''))
    else:
        report.check(False, 'sram lane logic', 'the SRAM columns are not in place, so the lane logic cannot be matched to them')

    # Pin edge
    pins = signal_pins(design)
    off = [pin.name for pin in pins if pin_edge(pin, die) != {'south'}]
    report.check(pins and not off, 'pin edge',
                 '%d signal pins, %d not on the south edge, which faces the band%s' % (
                     len(pins), len(off), ' (%s)' % listed(off) if off else ''))

    # Pin order under the columns
    check_slice_pin_order(design, columns, floor_order, report)

    check_routing_layers(design, settings, library, 'M6', report)
    check_scan_flops(design, report)
    check_scan(design, library, 4, stitched, report)


def check_slice_pin_order(design, columns, floor_order, report):
    if len(columns) != len(floor_order):
        report.check(False, 'pin order', 'the SRAM columns are not in place, so pins cannot be matched to them')
        return
    core_x0 = design.die.x0
    core_x1 = design.die.x1
    spans = []
    for position, column in enumerate(columns):
        x0 = min(c.rect.x0 for c in column)
        x1 = max(c.rect.x1 for c in column)
        spans.append((x0, x1))
    reach = []
    for position, (x0, x1) in enumerate(spans):
        west = (spans[position - 1][1] + x0) / 2.0 if position else core_x0
        east = (x1 + spans[position + 1][0]) / 2.0 if position + 1 < len(spans) else core_x1
        reach.append((west, east))

    # Sort pins into lane pairs
    pairs = defaultdict(list)
    rest = []
    for pin in signal_pins(design):
        if not pin.shapes:
            continue
        name, bit = bus_bit(pin.name)
        x = pin_center(pin)[0]
        if name == 'op_elements' and bit is not None:
            pairs[bit // 32].append((x, pin.name))
        elif name == 'pull_sums' and bit is not None:
            pairs[bit // 64].append((x, pin.name))
        else:
            rest.append((x, pin.name))

    # Hold each lane pair to its own column's reach
    faults = []
    ranges = []
    for pair in range(8):
        kind = 'sum%d' % pair
        if kind not in floor_order:
            faults.append('no column %s' % kind)
            continue
        west, east = reach[floor_order.index(kind)]
        found = pairs.get(pair, [])
        if len(found) != 96:
            faults.append('lane pair %d has %d of 96 pins' % (pair, len(found)))
        outside = [name for x, name in found if not west - SLACK <= x <= east + SLACK]
        if outside:
            faults.append('lane pair %d: %d pins outside x %.1f to %.1f (%s)' % (pair, len(outside), west, east, listed(outside, 2)))
        if found:
            ranges.append((pair, min(x for x, _ in found), max(x for x, _ in found)))
    ascending = all(a[2] < b[1] for a, b in zip(ranges, ranges[1:]))
    if not ascending:
        faults.append('lane pairs are not in ascending x order')
    report.check(not faults, 'pin order',
                 'lane pairs 0 to 7 at x %s%s' % (
                     ' '.join('%.0f-%.0f' % (low, high) for _, low, high in ranges),
                     ' (%s)' % listed(faults, 3) if faults else ''))

    # Hold versions, control, clocks, resets, ring and scan to the version columns
    versions = [position for position, kind in enumerate(floor_order) if kind.startswith('version')]
    if len(versions) != 2:
        report.check(False, 'control pins', 'the floor order has %d version columns, not 2' % len(versions))
        return
    west = reach[versions[0]][0]
    east = reach[versions[1]][1]
    outside = [name for x, name in rest if not west - SLACK <= x <= east + SLACK]
    report.check(rest and not outside, 'control pins',
                 '%d version, control, clock, reset, ring and scan pins, %d outside the version columns at x %.1f to %.1f%s' % (
                     len(rest), len(outside), west, east, ' (%s)' % listed(outside) if outside else ''))

    # Put the clock pin at the middle of the edge
    clock = design.pins.get('core_clk')
    channel = (spans[versions[0]][1], spans[versions[1]][0])
    if clock is None or not clock.shapes:
        report.check(False, 'clock pin', 'core_clk is not placed')
        return
    x = pin_center(clock)[0]
    middle = (design.die.x0 + design.die.x1) / 2.0
    report.check(channel[0] - SLACK <= x <= channel[1] + SLACK, 'clock pin',
                 'core_clk at x %.3f, %.1f um from the middle of the edge; it must lie between the version columns (x %.1f to %.1f)' % (
                     x, abs(x - middle), channel[0], channel[1]))


# Top checks

ASPECT = 1.2
ASPECT_TOLERANCE = 0.03
KEEPOUT = (50.0, 40.0)
KEEPOUT_LAYERS = ('M1', 'M2', 'M3', 'M4')
CHANNEL_LIMIT = 12.0
TOP_CHAINS = 16
SLICE_PLACES = {'u_slice0': ('north', 'west', 'N'), 'u_slice1': ('north', 'east', 'N'),
                'u_slice2': ('south', 'west', 'FS'), 'u_slice3': ('south', 'east', 'FS')}


def check_top(design, settings, library, flow_dir, stitched, report):
    progress('checking kanawha_agg against the top floorplan')
    die = design.die
    check_outline(design, settings, report)
    check_placed(design, report)

    # Aspect ratio
    aspect = die.width / die.height
    report.check(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, 'aspect ratio',
                 'die %.3f x %.3f um, %.3f:1 (target %.1f:1 within %.0f%%)' % (
                     die.width, die.height, aspect, ASPECT, 100 * ASPECT_TOLERANCE))

    # Slices
    scripts = tcl_numbers(os.path.join(flow_dir, 'macros.tcl'))
    if 'west_strip' not in scripts:
        raise ReadError('%s: sets no west_strip' % os.path.join(flow_dir, 'macros.tcl'))
    west_strip = scripts['west_strip']
    slices = {name: design.components.get(name) for name in SLICE_PLACES}
    absent = [name for name, component in slices.items() if component is None or not component.placed]
    if absent:
        report.check(False, 'slices', 'not placed: %s' % listed(absent))
        report.check(False, 'channels', 'the slices are not placed')
        report.check(False, 'keep-out', 'the slices are not placed, so the band is unknown')
        band = None
    else:
        band = check_slices(design, slices, library, west_strip, report)
        check_channels(design, slices, settings, library, report)
        check_keepout(design, slices, library, band, report)

    check_top_pins(design, slices if not absent else None, report)
    check_ingress(design, library, slices if not absent else None, report)
    check_routing_layers(design, settings, library, 'M7', report)
    check_scan_flops(design, report)
    check_scan(design, library, TOP_CHAINS, stitched, report,
               block_chains=lambda index: ('u_slice%d' % (index // 4), index % 4))


def check_slices(design, slices, library, west_strip, report):
    die = design.die
    masters = {component.master for component in slices.values()}
    macro = library.macros[next(iter(masters))]
    edge = macro.pin_edge()
    north_y = min(slices['u_slice0'].rect.y0, slices['u_slice1'].rect.y0)
    south_top = max(slices['u_slice2'].rect.y1, slices['u_slice3'].rect.y1)
    faults = []
    if len(masters) != 1:
        faults.append('masters %s' % listed(masters))
    if edge is None:
        faults.append('the slice LEF has signal pins on several edges (%s)' % macro.pin_edges())
    for name, (row, column, orient) in SLICE_PLACES.items():
        component = slices[name]
        if component.orient != orient:
            faults.append('%s is %s, not %s' % (name, component.orient, orient))
        facing = EDGE_MAP[component.orient][edge] if edge else None
        toward = 'south' if row == 'north' else 'north'
        if facing != toward:
            faults.append('%s pins face %s, away from the band' % (name, facing))
    for west, east in (('u_slice0', 'u_slice1'), ('u_slice2', 'u_slice3')):
        if slices[west].rect.x1 > slices[east].rect.x0 + SLACK:
            faults.append('%s is not west of %s' % (west, east))
    if north_y < south_top:
        faults.append('the rows overlap')
    west_edge = min(slices['u_slice0'].rect.x0, slices['u_slice2'].rect.x0)
    east_edge = max(slices['u_slice1'].rect.x1, slices['u_slice3'].rect.x1)
    east_strip = die.x1 - east_edge
    if abs(west_edge - die.x0 - west_strip) > SLACK:
        faults.append('west strip %.3f um, not the %.3f um of macros.tcl' % (west_edge - die.x0, west_strip))
    if east_strip < west_strip - SLACK:
        faults.append('east strip %.3f um, narrower than the west strip of %.3f um' % (east_strip, west_strip))
    report.check(not faults, 'slices',
                 'u_slice0/1 %s and %s north, u_slice2/3 %s and %s south, LEF pins on the %s edge, strips %.3f and %.3f um, band %.3f um%s' % (
                     slices['u_slice0'].orient, slices['u_slice1'].orient, slices['u_slice2'].orient,
                     slices['u_slice3'].orient, edge, west_edge - die.x0, east_strip, north_y - south_top,
                     ' (%s)' % listed(faults, 3) if faults else ''))

    # Reach the four slice clock pins at equal distance from the band's middle
    band = Rect(west_edge, south_top, east_edge, north_y)
    centre = band.center
    clock = macro.pins.get('core_clk')
    if clock and clock.shapes:
        distances = []
        for name in sorted(slices):
            x, y = place_point(slices[name], macro, clock.shapes[0][1].center)
            distances.append(abs(x - centre[0]) + abs(y - centre[1]))
        spread = max(distances) - min(distances)
        report.check(spread <= 5.0, 'slice clock pins',
                     'distance from the band middle to the core_clk pin of u_slice0 to u_slice3: %s um, spread %.1f um (at most 5 um)' % (
                         ' '.join('%.1f' % d for d in distances), spread))
    else:
        report.check(False, 'slice clock pins', 'the slice LEF has no core_clk pin shape')
    return band


def place_point(component, macro, point):
    x, y = point
    w, h = macro.width, macro.height
    local = {
        'N': (x, y), 'S': (w - x, h - y), 'FN': (w - x, y), 'FS': (x, h - y),
        'W': (h - y, x), 'E': (y, w - x), 'FW': (y, x), 'FE': (h - y, w - x),
    }[component.orient]
    return component.x + local[0], component.y + local[1]


def hard_placement(design):
    return [rect for blockage in design.blockages
            if blockage.kind == 'placement' and not blockage.soft and blockage.partial is None and not blockage.polygon
            for rect in blockage.rects]


def layer_blockages(design, layer, supply_allowed):
    return [rect for blockage in design.blockages
            if blockage.kind == 'layer' and blockage.layer == layer and not blockage.polygon
            and (supply_allowed or not blockage.except_supply)
            for rect in blockage.rects]


def intruders(design, region, skip=()):
    return [c.name for c in design.components.values() if c.rect and c.name not in skip and c.rect.overlaps(region)]


def rows_in(design, library, region):
    return [row['name'] for row in design.rows if row_rect(row, library).overlaps(region)]


def routing_range(settings, library):
    low = settings.get('MIN_ROUTING_LAYER') or library.routing_layers[0]
    high = settings['MAX_ROUTING_LAYER']
    layers = library.routing_layers
    if low not in layers or high not in layers:
        raise ReadError('routing layers %s to %s are not in the technology LEF' % (low, high))
    return layers[layers.index(low):layers.index(high) + 1]


def check_channels(design, slices, settings, library, report):
    if 'BLOCKAGES' not in design.sections:
        report.check(False, 'channels', 'the DEF has no BLOCKAGES section')
        return
    placement = hard_placement(design)
    layers = routing_range(settings, library)
    for west, east in (('u_slice0', 'u_slice1'), ('u_slice2', 'u_slice3')):
        a, b = slices[west].rect, slices[east].rect
        channel = Rect(a.x1, max(a.y0, b.y0), b.x0, min(a.y1, b.y1))
        label = 'channel %s-%s' % (west[-1], east[-1])
        faults = []
        if channel.width > CHANNEL_LIMIT + SLACK:
            faults.append('wider than %.0f um' % CHANNEL_LIMIT)
        if channel.width <= 0 or channel.height <= 0:
            report.check(False, label, 'the slices %s and %s leave no channel (%.3f um)' % (west, east, channel.width))
            continue
        cells = intruders(design, channel, skip=slices)
        if cells:
            faults.append('%d cells in it (%s)' % (len(cells), listed(cells, 2)))
        rows = rows_in(design, library, channel)
        if rows:
            faults.append('%d rows reach into it' % len(rows))
        if not covered(channel, placement):
            faults.append('no hard placement blockage covers it')
        unblocked = [layer for layer in layers if not covered(channel, layer_blockages(design, layer, True))]
        wires = sorted({net for net, layer, rect in design.wires if rect.overlaps(channel)
                        and design.net_use.get(net, 'SIGNAL') not in ('POWER', 'GROUND')})
        if wires:
            faults.append('%d signal nets routed through it (%s)' % (len(wires), listed(wires, 2)))
        if unblocked and not design.wires:
            faults.append('no routing blockage on %s, and the design is not routed yet' % ' '.join(unblocked))
        report.check(not faults, label, '%.3f um wide (at most %.0f), %.3f um tall at x %.3f, blocked to cells and to signals on %s%s' % (
            channel.width, CHANNEL_LIMIT, channel.height, channel.x0,
            ' '.join(layer for layer in layers if layer not in unblocked) or 'no layer',
            ' (%s)' % '; '.join(faults) if faults else ''))


def check_keepout(design, slices, library, band, report):
    if 'BLOCKAGES' not in design.sections:
        report.check(False, 'keep-out', 'the DEF has no BLOCKAGES section')
        return
    inside = [rect for rect in hard_placement(design) if band.contains(rect)]
    if len(inside) != 1:
        report.check(False, 'keep-out', '%d hard placement blockages in the band %s, not 1 (%s)' % (
            len(inside), band, listed([str(rect) for rect in inside], 3)))
        return
    keepout = inside[0]
    faults = []
    width, height = KEEPOUT
    if abs(keepout.width - width) > 0.1 or abs(keepout.height - height) > 0.1:
        faults.append('not %.0f x %.0f um' % KEEPOUT)
    centre = band.center
    if keepout.x1 > centre[0] + SLACK:
        faults.append('not west of the band middle at x %.3f' % centre[0])
    cells = intruders(design, keepout)
    if cells:
        faults.append('%d cells in it (%s)' % (len(cells), listed(cells, 2)))
    rows = rows_in(design, library, keepout)
    if rows:
        faults.append('%d rows reach into it' % len(rows))
    open_layers = [layer for layer in KEEPOUT_LAYERS if not covered(keepout, layer_blockages(design, layer, False))]
    if open_layers:
        faults.append('no full routing obstruction on %s' % ' '.join(open_layers))

    # Look for wires and vias of any net on M1 to M4 over it
    if 'SPECIALNETS' not in design.sections:
        faults.append('the DEF has no SPECIALNETS section, so the supply wiring over it is unknown')
    wired = set()
    for net, layer, rect in design.wires + design.special_wires:
        if layer in KEEPOUT_LAYERS and rect.overlaps(keepout):
            wired.add('%s on %s' % (net, layer))
    shapes_of = {}
    for net, name, x, y, repeat in design.vias_used + design.special_vias:
        if name not in shapes_of:
            shapes_of[name] = [(layer, r) for layer, r in via_shapes(design, library, name) if layer in KEEPOUT_LAYERS]
        columns, rows, step_x, step_y = repeat
        span_x = (columns - 1) * step_x / design.units
        span_y = (rows - 1) * step_y / design.units
        for layer, r in shapes_of[name]:
            if Rect(x + r.x0, y + r.y0, x + r.x1 + span_x, y + r.y1 + span_y).overlaps(keepout):
                wired.add('%s via %s on %s' % (net, name, layer))
    if wired:
        faults.append('%d wires on M1 to M4 over it (%s)' % (len(wired), listed(wired, 2)))
    report.check(not faults, 'keep-out',
                 '%.3f x %.3f um at %s, %.3f um west of the band middle (its east edge %.3f um), %.3f um above the band floor, M1 to M4 %s%s' % (
                     keepout.width, keepout.height, keepout, centre[0] - keepout.center[0], centre[0] - keepout.x1,
                     keepout.y0 - band.y0, 'obstructed' if not open_layers else 'open on %s' % ' '.join(open_layers),
                     ' (%s)' % '; '.join(faults) if faults else ''))


SOUTH_PINS = r'^(core_clk|ring_clk|rst_n|ring_rst_n|ring_in_.*|ring_out_.*|scan_.*)$'


def check_top_pins(design, slices, report):
    die = design.die
    strip_east = None
    if slices:
        strip_east = min(slices['u_slice0'].rect.x0, slices['u_slice2'].rect.x0)
    groups = (('request pins', r'^req\d+_', 'west'), ('response pins', r'^resp\d+_', 'east'),
              ('south pins', SOUTH_PINS, 'south'))
    claimed = set()
    for label, pattern, edge in groups:
        pins = pins_of_pattern(design, pattern)
        claimed.update(pin.name for pin in pins)
        off = [pin.name for pin in pins if pin_edge(pin, die) != {edge}]
        text = '%d pins, %d not on the %s edge' % (len(pins), len(off), edge)
        if edge == 'south':
            if strip_east is None:
                off.append('the west strip is unknown')
            else:
                east = [pin.name for pin in pins if pin.shapes and pin_center(pin)[0] > strip_east + SLACK]
                off.extend(east)
                xs = [pin_center(pin)[0] for pin in pins if pin.shapes]
                text += ', %d east of the west strip (x %.3f)%s' % (
                    len(east), strip_east, ', spread over x %.1f to %.1f' % (min(xs), max(xs)) if xs else '')
        report.check(pins and not off, label, text + (' (%s)' % listed(off) if off else ''))
    stray = [pin.name for pin in signal_pins(design) if pin.name not in claimed]
    report.check(not stray, 'other pins', '%d signal pins outside the request, response and south groups%s' % (
        len(stray), ' (%s)' % listed(stray) if stray else ''))


def check_ingress(design, library, slices, report):
    srams = [c for c in design.components.values() if c.master == 'fakeregfile_64x64']
    placed = [c for c in srams if c.placed]
    faults = []
    if slices is None:
        report.check(False, 'ingress srams', 'the slices are not placed, so the west strip is unknown')
        return
    strip = Rect(design.die.x0, design.die.y0, min(slices['u_slice0'].rect.x0, slices['u_slice2'].rect.x0), design.die.y1)
    outside = [c.name for c in placed if not strip.contains(c.rect)]
    if outside:
        faults.append('%d outside the west strip (%s)' % (len(outside), listed(outside, 2)))
    columns = column_groups(placed, lambda c: c.rect.x0)
    counts = [len(column) for column in columns]
    if len(srams) != 20 or len(placed) != 20 or counts != [10, 10]:
        faults.append('%d SRAMs, %d placed, columns of %s' % (len(srams), len(placed), '/'.join(map(str, counts)) or 'none'))
    macro = library.macros.get('fakeregfile_64x64')
    edge = macro.pin_edge() if macro else None
    if len(columns) == 2 and edge:
        for wanted, column in zip(('east', 'west'), columns):
            turned = [c.name for c in column if EDGE_MAP[c.orient][edge] != wanted]
            if turned:
                faults.append('%d of the %s column do not face %s (%s)' % (
                    len(turned), 'west' if wanted == 'east' else 'east', wanted, listed(turned, 2)))
    elif edge is None:
        faults.append('the SRAM LEF has signal pins on several edges')
    report.check(not faults, 'ingress srams', '%d fakeregfile_64x64 in columns of %s at x %s in the west strip (x up to %.3f), facing each other%s' % (
        len(placed), '/'.join(map(str, counts)) or 'none', ' '.join('%.3f' % column[0].rect.x0 for column in columns),
        strip.x1, ' (%s)' % '; '.join(faults) if faults else ''))


# Command line

def main(arguments=None):
    parser = argparse.ArgumentParser(description='Hold a placed DEF to the floorplan and scan targets of its level.')
    parser.add_argument('level', choices=('agg_slice', 'kanawha_agg'))
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--config', help='the level\'s config.mk (default flow/LEVEL/config.mk)')
    parser.add_argument('--flow-dir', help='the level\'s flow scripts (default the folder of config.mk)')
    parser.add_argument('--lef', action='append', default=[], help='a further LEF to read')
    parser.add_argument('--var', action='append', default=[], metavar='NAME=VALUE',
                        help='a make variable for config.mk, such as SLICE_LEF=...')
    parser.add_argument('--stitched', action='store_true', help='the scan chains must be stitched')
    options = parser.parse_args(arguments)

    config = options.config or os.path.join(REPOSITORY, 'flow', options.level, 'config.mk')
    flow_dir = options.flow_dir or os.path.dirname(os.path.abspath(config))
    variables = {}
    for item in options.var:
        if '=' not in item:
            parser.error('--var takes NAME=VALUE, not %r' % item)
        name, value = item.split('=', 1)
        variables[name] = value

    report = Report()
    try:
        progress('reading the settings of %s' % config)
        settings = read_settings(config, variables)
        progress('reading %d LEF files' % (2 + len(settings.get('ADDITIONAL_LEFS', '').split()) + len(options.lef)))
        library = read_libraries(settings, options.lef)
        progress('reading %s' % options.def_file)
        design = read_design(options.def_file, library)
        progress('%d components, %d pins, %d nets, %d blockages, sections %s' % (
            len(design.components), len(design.pins), len(design.nets), len(design.blockages),
            ' '.join(sorted(design.sections))))
        for needed in ('COMPONENTS', 'PINS', 'NETS'):
            if needed not in design.sections:
                raise ReadError('%s: no %s section' % (options.def_file, needed))
        if options.level == 'agg_slice':
            check_slice(design, settings, library, flow_dir, options.stitched, report)
        else:
            check_top(design, settings, library, flow_dir, options.stitched, report)
    except ReadError as error:
        report.record('FAIL', 'read', str(error))
        print('%s floorplan check: cannot read its inputs' % options.level, flush=True)
        return 2

    verdict = 'PASS' if report.failed == 0 else 'FAIL'
    print('%s %s floorplan check: %d checks met, %d missed, %d pending' % (
        verdict, options.level, report.passed, report.failed, report.pending), flush=True)
    return 0 if report.failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
