# Floorplan check tests

import math
import os
import re
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import check_cell_mix  # noqa: E402
import check_floorplan as floorplan  # noqa: E402

CASES = os.path.join(REPOSITORY, 'tests', 'cases', 'floorplan')
SLICE_FLOW = os.path.join(REPOSITORY, 'flow', 'agg_slice')
TOP_FLOW = os.path.join(REPOSITORY, 'flow', 'kanawha_agg')
LOGIC_CELL = 'BUFx24_ASAP7_75t_R'
SCAN_CELL = 'SDFHx1_ASAP7_75t_R'


def dbu(value):
    return int(round(value * 1000))


def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def bits(name, width):
    return ['%s[%d]' % (name, bit) for bit in range(width)] if width > 1 else [name]


class Layout:
    """A DEF under construction, written out by text()."""

    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special = []
        self.raw_nets = []
        self.vias = []
        self.dropped = set()

    def component(self, name, master, x, y, orient='N', status='PLACED'):
        self.components[name] = [master, x, y, orient, status]

    def pin(self, name, direction, rect, layer='M5'):
        self.pins[name] = [direction, rect, layer]

    def connect(self, net, *terms):
        self.nets.setdefault(net, {'terms': [], 'wires': []})['terms'].extend(terms)

    def south(self, x):
        return floorplan.Rect(x - 0.012, self.die.y0, x + 0.012, self.die.y0 + 0.24)

    def west(self, y):
        return floorplan.Rect(self.die.x0, y - 0.012, self.die.x0 + 0.24, y + 0.012)

    def east(self, y):
        return floorplan.Rect(self.die.x1 - 0.24, y - 0.012, self.die.x1, y + 0.012)

    def text(self):
        lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN %s ;' % self.design,
                 'UNITS DISTANCE MICRONS 1000 ;',
                 'DIEAREA ( %d %d ) ( %d %d ) ;' % tuple(dbu(value) for value in self.die)]
        for name, x, y, sites in self.rows:
            lines.append('ROW %s asap7sc7p5t %d %d N DO %d BY 1 STEP 54 0 ;' % (name, dbu(x), dbu(y), sites))
        if self.vias:
            lines.append('VIAS %d ;' % len(self.vias))
            lines.extend(self.vias)
            lines.append('END VIAS')
        if 'COMPONENTS' not in self.dropped:
            lines.append('COMPONENTS %d ;' % len(self.components))
            for name, (master, x, y, orient, status) in self.components.items():
                if status == 'UNPLACED':
                    lines.append('    - %s %s + UNPLACED ;' % (escape(name), master))
                    continue
                lines.append('    - %s %s + %s ( %d %d ) %s ;' % (escape(name), master, status, dbu(x), dbu(y), orient))
            lines.append('END COMPONENTS')
        if 'PINS' not in self.dropped:
            lines.append('PINS %d ;' % (len(self.pins) + 1))
            lines.append('    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;')
            for name, (direction, rect, layer) in self.pins.items():
                lines.append('    - %s + NET %s + DIRECTION %s + USE SIGNAL' % (name, name, direction))
                lines.append('      + PORT + LAYER %s ( 0 0 ) ( %d %d )' % (layer, dbu(rect.width), dbu(rect.height)))
                lines.append('        + FIXED ( %d %d ) N ;' % (dbu(rect.x0), dbu(rect.y0)))
            lines.append('END PINS')
        if 'BLOCKAGES' not in self.dropped and self.blockages:
            lines.append('BLOCKAGES %d ;' % len(self.blockages))
            for layer, options, rect in self.blockages:
                kind = 'PLACEMENT' if layer is None else 'LAYER %s' % layer
                lines.append('    - %s%s RECT ( %d %d ) ( %d %d ) ;' % (kind, options, *(dbu(value) for value in rect)))
            lines.append('END BLOCKAGES')
        if self.special:
            lines.append('SPECIALNETS 1 ;')
            lines.append('    - VDD ( * VDD )')
            for index, (layer, width, start, end) in enumerate(self.special):
                lead = '+ ROUTED' if index == 0 else 'NEW'
                if layer == 'VIA':
                    lines.append('      %s M1 0 + SHAPE STRIPE ( %d %d ) %s' % (lead, dbu(start[0]), dbu(start[1]), end))
                    continue
                lines.append('      %s %s %d + SHAPE STRIPE ( %d %d ) ( %d %d )' % (
                    lead, layer, dbu(width), dbu(start[0]), dbu(start[1]), dbu(end[0]), dbu(end[1])))
            lines.append('      + USE POWER ;')
            lines.append('END SPECIALNETS')
        if 'NETS' not in self.dropped:
            nets = dict(self.nets)
            for name in self.pins:
                nets.setdefault(name, {'terms': [], 'wires': []})
            lines.append('NETS %d ;' % (len(nets) + len(self.raw_nets)))
            lines.extend(self.raw_nets)
            for name, net in nets.items():
                terms = net['terms'] or []
                if name in self.pins and ('PIN', name) not in terms:
                    terms = [('PIN', name)] + terms
                text = ' '.join('( %s %s )' % (escape(inst) if inst != 'PIN' else inst, pin) for inst, pin in terms)
                routes = ''
                for index, (layer, xa, ya, xb, yb) in enumerate(net['wires']):
                    routes += ' %s %s ( %d %d ) ( %d %d )' % ('+ ROUTED' if index == 0 else 'NEW', layer,
                                                              dbu(xa), dbu(ya), dbu(xb), dbu(yb))
                lines.append('    - %s %s%s + USE SIGNAL ;' % (escape(name), text, routes))
            lines.append('END NETS')
        lines.append('END DESIGN')
        return '\n'.join(lines) + '\n'


def settings_of(level, variables=None):
    config = os.path.join(REPOSITORY, 'flow', level, 'config.mk')
    return floorplan.read_settings(config, variables or {})


def lef_macro(path, name):
    library = floorplan.Library()
    floorplan.read_lef(path, library)
    return library.macros[name]


def spread(names, low, high):
    step = (high - low) / (len(names) + 1)
    return [(name, low + step * (index + 1)) for index, name in enumerate(names)]


SLICE_PORTS = [
    ('core_clk', 'INPUT', 1), ('ring_clk', 'INPUT', 1), ('rst_n', 'INPUT', 1), ('ring_rst_n', 'INPUT', 1),
    ('op_valid', 'INPUT', 1), ('op_kind', 'INPUT', 2), ('op_slot', 'INPUT', 9), ('op_iteration', 'INPUT', 8),
    ('op_worker', 'INPUT', 16), ('op_port', 'INPUT', 2), ('op_elements', 'INPUT', 256),
    ('pull_valid', 'OUTPUT', 1), ('pull_port', 'OUTPUT', 2), ('pull_tag', 'OUTPUT', 16),
    ('pull_sums', 'OUTPUT', 512), ('pull_versions', 'OUTPUT', 128), ('slice_ready', 'OUTPUT', 1),
    ('ring_in_valid', 'INPUT', 1), ('ring_in_data', 'INPUT', 45), ('ring_out_valid', 'OUTPUT', 1),
    ('ring_out_data', 'OUTPUT', 45), ('scan_en', 'INPUT', 1), ('scan_in', 'INPUT', 4), ('scan_out', 'OUTPUT', 4),
]


def sram_name(kind, bank):
    match = re.match(r'^(sum|version)(\d+)$', kind)
    return 'u_slot_memory.g_bank[%d].g_%s_column[%s].u_sram.u_macro' % (bank, match.group(1), match.group(2))


def add_chains(layout, chains, stitched, place, flop_name, block=None):
    """Two scan flops a chain, chain 3 of every four on ring_clk."""
    layout.connect('core_clk_buffered', ('clock_buffer', 'Y'))
    layout.connect('core_clk', ('clock_buffer', 'A'))
    layout.connect('ring_clk_gated', ('ring_gate', 'GCLK'))
    layout.connect('ring_clk', ('ring_gate', 'CLK'))
    x, y = place(0)
    layout.component('clock_buffer', 'BUFx4_ASAP7_75t_R', x, y)
    layout.component('ring_gate', 'ICGx1_ASAP7_75t_R', x, y)
    for chain in range(chains):
        first, second = flop_name(chain, 0), flop_name(chain, 1)
        for flop in (first, second):
            x, y = place(chain)
            layout.component(flop, SCAN_CELL, x, y)
            layout.connect('ring_clk_gated' if chain % 4 == 3 else 'core_clk_buffered', (flop, 'CLK'))
            layout.connect('scan_en', (flop, 'SE'))
            layout.connect('%s_d' % flop, (flop, 'D'))
            if not stitched:
                layout.connect('%s_d' % flop, (flop, 'SI'))
        if not stitched:
            layout.connect('%s_q' % first, (first, 'QN'))
            layout.connect('%s_q' % second, (second, 'QN'))
            continue
        layout.connect('scan_in[%d]' % chain, (first, 'SI'))
        if block:
            inst, pin = block(chain)
            layout.connect('%s_q' % first, (first, 'QN'), (inst, 'scan_in[%d]' % pin))
            layout.connect('%s_scan_out_%d' % (inst, pin), (inst, 'scan_out[%d]' % pin), (second, 'SI'))
        else:
            layout.connect('%s_q' % first, (first, 'QN'), (second, 'SI'))
        layout.connect('scan_out[%d]' % chain, (second, 'QN'))


def slice_layout(stitched=True):
    settings = settings_of('agg_slice')
    die = floorplan.area_setting(settings, 'DIE_AREA')
    core = floorplan.area_setting(settings, 'CORE_AREA')
    floor_order, _, master = floorplan.sram_layout(SLICE_FLOW)
    sram = lef_macro(os.path.join(floorplan.FLOW_HOME, 'platforms', 'asap7', 'lef', '%s.lef' % master), master)
    layout = Layout('agg_slice', die)

    # Stand the SRAMs in ten columns of four, each pair facing its shared channel
    channel = (core.width - 10 * sram.width) / 5.0
    stack_bottom = core.y1 - 4 * sram.height
    spans = []
    for position, kind in enumerate(floor_order):
        x = core.x0 + position // 2 * (2 * sram.width + channel)
        if position % 2:
            x += sram.width + channel
        spans.append((x, x + sram.width))
        for bank in range(4):
            flipped = bank < 2
            orient = ('FS' if flipped else 'N') if position % 2 else ('S' if flipped else 'FN')
            layout.component(sram_name(kind, bank), master, x, stack_bottom + bank * sram.height, orient)

    # Put each column's logic in the half channel on its pin side
    def logic_strip(position):
        west, east = spans[position]
        return (east, east + channel / 2.0) if position % 2 == 0 else (west - channel / 2.0, west)

    cell_area = 1.62 * 0.27
    needed = (floorplan.SLICE_UTILIZATION_TARGET * die.area - 40 * sram.area) / cell_area
    count = int(needed / 18)
    groups = []
    for position, kind in enumerate(floor_order):
        match = re.match(r'^sum(\d+)$', kind)
        if match:
            pair = int(match.group(1))
            groups += [('g_lane[%d]' % lane, position) for lane in (2 * pair, 2 * pair + 1)]
        elif kind == 'version0':
            groups.append(('u_version_unit', position))
            groups.append(('u_version_unit', position + 1))
    for prefix, position in groups:
        low, high = logic_strip(position)
        for index in range(count):
            x = low + (index % 4) * (high - low - 1.7) / 4.0
            y = core.y0 + (index // 4) % 40 * 0.27
            layout.component('%s.logic_%d_%d' % (prefix, position, index), LOGIC_CELL, x, y)

    # Place the pins under their columns, lane pairs by column, the rest under the versions
    def reach(position):
        west, east = spans[position]
        middle_west = (spans[position - 1][1] + west) / 2.0 if position else core.x0
        middle_east = (east + spans[position + 1][0]) / 2.0 if position + 1 < len(spans) else core.x1
        return (west, middle_east) if position % 2 == 0 else (middle_west, east)

    lanes = {}
    others = []
    for name, direction, width in SLICE_PORTS:
        for pin in bits(name, width):
            bus, bit = floorplan.bus_bit(pin)
            if bus == 'op_elements':
                lanes.setdefault(bit // 32, []).append((pin, direction))
            elif bus == 'pull_sums':
                lanes.setdefault(bit // 64, []).append((pin, direction))
            elif pin != 'core_clk':
                others.append((pin, direction))
    for pair, pins in lanes.items():
        low, high = reach(floor_order.index('sum%d' % pair))
        for (pin, direction), (_, x) in zip(pins, spread([pin for pin, _ in pins], low, high)):
            layout.pin(pin, direction, layout.south(x))
    versions = [floor_order.index('version0'), floor_order.index('version1')]
    low, high = spans[versions[0]][0], spans[versions[1]][1]
    for (pin, direction), (_, x) in zip(others, spread([pin for pin, _ in others], low, high)):
        layout.pin(pin, direction, layout.south(x))
    middle = (spans[versions[0]][1] + spans[versions[1]][0]) / 2.0
    layout.pin('core_clk', 'INPUT', layout.south(middle + 0.3))

    # Add the scan flops
    def place(chain):
        if chain == 3:
            return (middle, core.y0 + 2.0)
        low, high = logic_strip(floor_order.index('sum%d' % (chain // 2)))
        return (low, core.y0 + 1.0)

    def flop_name(chain, index):
        if chain == 3:
            return 'u_ring_node.frame_stage_%d' % index
        return 'g_lane[%d].stage_%d' % (chain, index)

    add_chains(layout, 4, stitched, place, flop_name)
    return layout


def slice_abstract(path):
    settings = settings_of('agg_slice')
    die = floorplan.area_setting(settings, 'DIE_AREA')
    pins = [('core_clk', 'INPUT', die.width / 2.0), ('ring_clk', 'INPUT', die.width / 2.0 + 0.5),
            ('rst_n', 'INPUT', die.width / 2.0 + 1.0), ('ring_rst_n', 'INPUT', die.width / 2.0 + 1.5),
            ('scan_en', 'INPUT', die.width / 2.0 - 1.0)]
    pins += [('scan_in[%d]' % k, 'INPUT', die.width / 2.0 - 2.0 - k) for k in range(4)]
    pins += [('scan_out[%d]' % k, 'OUTPUT', die.width / 2.0 + 2.0 + k) for k in range(4)]
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', 'MACRO agg_slice', '  CLASS BLOCK ;',
             '  ORIGIN 0 0 ;', '  SIZE %.3f BY %.3f ;' % (die.width, die.height), '  SYMMETRY X Y ;']
    for name, direction, x in pins:
        lines += ['  PIN %s' % name, '    DIRECTION %s ;' % direction, '    USE SIGNAL ;', '    PORT',
                  '      LAYER M5 ;', '        RECT %.3f 0.000 %.3f 0.240 ;' % (x - 0.012, x + 0.012),
                  '    END', '  END %s' % name]
    lines += ['  PIN VDD', '    DIRECTION INOUT ;', '    USE POWER ;', '    PORT', '      LAYER M6 ;',
              '        RECT 0.000 10.000 %.3f 10.288 ;' % die.width, '    END', '  END VDD',
              '  OBS', '    LAYER M1 ;', '      RECT 0 0 %.3f %.3f ;' % (die.width, die.height), '  END',
              'END agg_slice', 'END LIBRARY']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def top_layout(slice_lef, stitched=True):
    settings = settings_of('kanawha_agg', {'SLICE_LEF': slice_lef})
    die = floorplan.area_setting(settings, 'DIE_AREA')
    core = floorplan.area_setting(settings, 'CORE_AREA')
    scripts = floorplan.tcl_numbers(os.path.join(TOP_FLOW, 'macros.tcl'))
    block = lef_macro(slice_lef, 'agg_slice')
    ram = lef_macro(os.path.join(floorplan.FLOW_HOME, 'platforms', 'asap7', 'lef', 'fakeregfile_64x64.lef'),
                    'fakeregfile_64x64')
    layout = Layout('kanawha_agg', die)

    # Place the slices from the strip, channel and track figures of macros.tcl
    west_x = scripts['west_strip']
    step = scripts['track_step']
    east_x = math.floor((west_x + block.width + scripts['channel_limit']) / step) * step
    south_y = core.y0
    north_y = core.y1 - block.height
    places = {'u_slice0': (west_x, north_y, 'N'), 'u_slice1': (east_x, north_y, 'N'),
              'u_slice2': (west_x, south_y, 'FS'), 'u_slice3': (east_x, south_y, 'FS')}
    for name, (x, y, orient) in places.items():
        layout.component(name, 'agg_slice', x, y, orient, 'FIXED')

    # Close the channels and the keep-out
    for y in (north_y, south_y):
        box = (west_x + block.width, y, east_x, y + block.height)
        layout.blockages.append((None, '', box))
        for layer in ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7'):
            layout.blockages.append((layer, ' + EXCEPTPGNET', box))
    # As macros.tcl: the keep-out's east edge 4.5 um west of the middle between the columns
    columns_x = (west_x + east_x + block.width) / 2.0
    band_y = (south_y + block.height + north_y) / 2.0
    keepout = (columns_x - 54.5, band_y - 20.0, columns_x - 4.5, band_y + 20.0)
    layout.blockages.append((None, '', keepout))
    for layer in ('M1', 'M2', 'M3', 'M4'):
        layout.blockages.append((layer, '', keepout))

    # Lay rows and rails across the band, cut at the keep-out
    for index in range(8):
        y = south_y + block.height + 10.0 + index * 0.27 * 60
        pieces = [(core.x0, core.x1)]
        if keepout[1] - 0.27 < y < keepout[3]:
            pieces = [(core.x0, keepout[0]), (keepout[2], core.x1)]
        for part, (low, high) in enumerate(pieces):
            layout.rows.append(('ROW_%d_%d' % (index, part), low, y, int((high - low) / 0.054)))
            layout.special.append(('M1', 0.018, (low, y), (high, y)))

    # Stand the ingress SRAMs in two columns of ten in the west strip
    pitch = (core.y1 - core.y0) / 10.0
    for index in range(20):
        port, word = divmod(index, 5)
        level = 9 - index // 2
        y = core.y0 + (pitch - ram.height) / 2.0 + level * pitch
        name = 'g_ingress[%d].u_queue.g_word[%d].u_sram.u_macro' % (port, word)
        if index % 2 == 0:
            layout.component(name, 'fakeregfile_64x64', core.x0 + 4.68, y, 'FN', 'FIXED')
        else:
            layout.component(name, 'fakeregfile_64x64', west_x - 2.16 - ram.width, y, 'N', 'FIXED')

    # Place the pins: requests west, responses east, the rest south under the west strip
    requests = []
    responses = []
    for port in range(4):
        requests += [('req%d_valid' % port, 'INPUT'), ('req%d_ready' % port, 'OUTPUT')]
        requests += [(pin, 'INPUT') for pin in bits('req%d_data' % port, 4)]
        responses += [('resp%d_valid' % port, 'OUTPUT'), ('resp%d_ready' % port, 'INPUT')]
        responses += [(pin, 'OUTPUT') for pin in bits('resp%d_data' % port, 4)]
    for (name, direction), (_, y) in zip(requests, spread([n for n, _ in requests], core.y1, core.y0)):
        layout.pin(name, direction, layout.west(y), 'M4')
    for (name, direction), (_, y) in zip(responses, spread([n for n, _ in responses], core.y1, core.y0)):
        layout.pin(name, direction, layout.east(y), 'M4')
    south = [('ring_in_valid', 'INPUT'), ('ring_out_valid', 'OUTPUT'), ('scan_en', 'INPUT'),
             ('ring_rst_n', 'INPUT'), ('rst_n', 'INPUT'), ('ring_clk', 'INPUT'), ('core_clk', 'INPUT')]
    south += [(pin, 'INPUT') for pin in bits('ring_in_data', 3) + bits('scan_in', 16)]
    south += [(pin, 'OUTPUT') for pin in bits('ring_out_data', 3) + bits('scan_out', 16)]
    for (name, direction), (_, x) in zip(south, spread([n for n, _ in south], core.x0 + 1.0, west_x - 3.0)):
        layout.pin(name, direction, layout.south(x))

    # Add logic in the band and the strips, and the scan flops of the top
    for index in range(40):
        layout.component('u_request_crossbar.logic_%d' % index, LOGIC_CELL, west_x + 2.0 + index * 2.0,
                         south_y + block.height + 5.0)
        layout.component('u_response_crossbar.logic_%d' % index, LOGIC_CELL, die.x1 / 2.0 + 5.0 + index * 2.0,
                         band_y)

    def place(chain):
        return (west_x - 20.0 + (chain % 8), core.y0 + 2.0 + chain * 0.27)

    add_chains(layout, 16, stitched, place, lambda chain, index: 'u_scan_anchor_%d_%d' % (chain, index),
               block=lambda chain: ('u_slice%d' % (chain // 4), chain % 4))
    return layout, keepout, places, block


def statuses(text):
    return {match.group(2): match.group(1)
            for match in re.finditer(r'^(PASS|FAIL|PENDING)\s{2,}([^:]+):', text, re.MULTILINE)}


def failed(results):
    return {name for name, status in results.items() if status == 'FAIL'}


def run(capsys, tmp_path, level, layout, *options):
    path = tmp_path / ('%s.def' % level)
    path.write_text(layout.text() if isinstance(layout, Layout) else layout)
    code = floorplan.main([level, str(path)] + list(options))
    output = capsys.readouterr().out
    print(output)
    return code, statuses(output), output


@pytest.fixture
def slice_lef(tmp_path):
    path = str(tmp_path / 'agg_slice.lef')
    slice_abstract(path)
    return path


# Slice

def test_slice_good(capsys, tmp_path):
    code, results, output = run(capsys, tmp_path, 'agg_slice', slice_layout(), '--stitched')
    assert code == 0, output
    assert set(results.values()) == {'PASS'}
    for name in ('utilization', 'sram columns', 'sram pin edges', 'sram lane logic', 'pin edge', 'pin order',
                 'control pins', 'clock pin', 'routing layers', 'pin layers', 'scan flops', 'scan chains',
                 'scan domains'):
        assert results[name] == 'PASS', name


def test_slice_unstitched_is_pending(capsys, tmp_path):
    code, results, output = run(capsys, tmp_path, 'agg_slice', slice_layout(stitched=False))
    assert code == 0
    assert results['scan chains'] == 'PENDING'
    assert 'not stitched yet' in output


def test_slice_unstitched_fails_when_claimed(capsys, tmp_path):
    code, results, _ = run(capsys, tmp_path, 'agg_slice', slice_layout(stitched=False), '--stitched')
    assert code == 1
    assert failed(results) == {'scan chains'}


def test_slice_partly_stitched(capsys, tmp_path):
    layout = slice_layout()
    flop = 'g_lane[1].stage_1'
    layout.nets['g_lane[1].stage_0_q']['terms'].remove((flop, 'SI'))
    layout.connect('%s_d' % flop, (flop, 'SI'))
    code, results, output = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'scan chains'}
    assert 'chain 1 ends after g_lane[1].stage_0' in output


def test_slice_flipped_sram(capsys, tmp_path):
    layout = slice_layout()
    name = sram_name('sum1', 3)
    layout.components[name][3] = 'FN'
    code, results, output = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'sram pin edges', 'sram lane logic'}
    assert name in output


def test_slice_sram_in_wrong_column(capsys, tmp_path):
    layout = slice_layout()
    first, second = sram_name('sum0', 0), sram_name('version0', 0)
    layout.components[first], layout.components[second] = layout.components[second], layout.components[first]
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'sram columns'}


def test_slice_missing_sram(capsys, tmp_path):
    layout = slice_layout()
    del layout.components[sram_name('sum7', 2)]
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'sram columns'}


def test_slice_lane_logic_behind_column(capsys, tmp_path):
    layout = slice_layout()
    for name, entry in layout.components.items():
        if name.startswith('g_lane[0].') or name.startswith('g_lane[1].'):
            entry[1] = 0.5
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'sram lane logic'}


def test_slice_pin_on_north_edge(capsys, tmp_path):
    layout = slice_layout()
    rect = layout.pins['op_elements[40]'][1]
    layout.pins['op_elements[40]'][1] = floorplan.Rect(rect.x0, layout.die.y1 - 0.24, rect.x1, layout.die.y1)
    code, results, output = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'pin edge'}
    assert 'op_elements[40]' in output


def test_slice_lane_pairs_swapped(capsys, tmp_path):
    layout = slice_layout()
    for bit in range(32):
        first, second = 'op_elements[%d]' % bit, 'op_elements[%d]' % (bit + 32)
        layout.pins[first][1], layout.pins[second][1] = layout.pins[second][1], layout.pins[first][1]
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'pin order'}


def test_slice_clock_at_west_end(capsys, tmp_path):
    layout = slice_layout()
    layout.pins['core_clk'][1] = layout.south(2.0)
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'clock pin', 'control pins'}


def test_slice_pin_above_m6(capsys, tmp_path):
    layout = slice_layout()
    layout.pins['slice_ready'][2] = 'M7'
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'pin layers'}


def test_slice_routing_layer_setting(capsys, tmp_path):
    code, results, _ = run(capsys, tmp_path, 'agg_slice', slice_layout(), '--var', 'MAX_ROUTING_LAYER=M7')
    assert code == 1
    assert failed(results) == {'routing layers'}


def test_slice_low_utilization(capsys, tmp_path):
    layout = slice_layout()
    for name in [name for name in layout.components if '.logic_' in name][::2]:
        del layout.components[name]
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'utilization'}


def outline_utilization(output):
    return float(re.search(r'([0-9.]+)% of the outline', output).group(1))


def test_slice_utilization_below_band(capsys, tmp_path):
    layout = slice_layout()
    for name in [name for name in layout.components if '.logic_' in name][::8]:
        del layout.components[name]
    code, results, output = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'utilization'}
    assert 55.0 < outline_utilization(output) < 61.0


def test_slice_utilization_above_band(capsys, tmp_path):
    layout = slice_layout()
    for name in [name for name in layout.components if '.logic_' in name][::6]:
        layout.components[name + '_copy'] = list(layout.components[name])
    code, results, output = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'utilization'}
    assert 63.0 < outline_utilization(output) < 70.0


def test_slice_utilization_matches_cell_mix(capsys, tmp_path):
    path = tmp_path / 'agg_slice.def'
    path.write_text(slice_layout().text())
    floorplan.main(['agg_slice', str(path)])
    floorplan_output = capsys.readouterr().out
    check_cell_mix.main(['agg_slice', str(path), '--utilization'])
    cell_mix_output = capsys.readouterr().out
    assert 'PASS     utilization' in floorplan_output
    assert 'PASS agg_slice utilization' in cell_mix_output
    assert outline_utilization(floorplan_output) == outline_utilization(cell_mix_output)


def test_slice_plain_flop(capsys, tmp_path):
    layout = slice_layout()
    layout.component('g_lane[4].plain_register', 'DFFHQNx1_ASAP7_75t_R', 50.0, 2.0)
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'scan flops'}


def test_slice_unplaced_cell(capsys, tmp_path):
    layout = slice_layout()
    layout.components['g_lane[2].logic_1_0'][4] = 'UNPLACED'
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 1
    assert failed(results) == {'placement'}


def test_slice_chain_on_wrong_clock(capsys, tmp_path):
    layout = slice_layout()
    flop = 'u_ring_node.frame_stage_1'
    layout.nets['ring_clk_gated']['terms'].remove((flop, 'CLK'))
    layout.connect('core_clk_buffered', (flop, 'CLK'))
    code, results, _ = run(capsys, tmp_path, 'agg_slice', layout, '--stitched')
    assert code == 1
    assert failed(results) == {'scan domains'}


def test_slice_missing_nets_section(capsys, tmp_path):
    layout = slice_layout()
    layout.dropped.add('NETS')
    code, results, output = run(capsys, tmp_path, 'agg_slice', layout)
    assert code == 2
    assert results['read'] == 'FAIL'
    assert 'no NETS section' in output


# Top

def test_top_good(capsys, tmp_path, slice_lef):
    layout = top_layout(slice_lef)[0]
    code, results, output = run(capsys, tmp_path, 'kanawha_agg', layout, '--stitched', '--var', 'SLICE_LEF=' + slice_lef)
    assert code == 0, output
    assert set(results.values()) == {'PASS'}
    for name in ('aspect ratio', 'slices', 'slice clock pins', 'channel 0-1', 'channel 2-3', 'keep-out',
                 'request pins', 'response pins', 'south pins', 'other pins', 'ingress srams', 'routing layers',
                 'scan flops', 'scan chains', 'scan domains'):
        assert results[name] == 'PASS', name


def top_case(capsys, tmp_path, slice_lef, change, *options):
    layout, keepout, places, block = top_layout(slice_lef)
    change(layout, keepout, places, block)
    return run(capsys, tmp_path, 'kanawha_agg', layout, '--var', 'SLICE_LEF=' + slice_lef, *options)


def test_top_cell_in_keepout(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.component('u_request_crossbar.stray', LOGIC_CELL, keepout[0] + 10.0, keepout[1] + 10.0)
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}
    assert 'u_request_crossbar.stray' in output


def test_top_keepout_open_on_m3(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.blockages.remove(('M3', '', keepout))
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}


def test_top_keepout_rail_across(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        y = keepout[1] + 5.0
        layout.special.append(('M2', 0.018, (keepout[0] - 5.0, y), (keepout[2] + 5.0, y)))
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}
    assert 'VDD on M2' in output


def test_top_keepout_east_of_centre(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        moved = (keepout[0] + 70.0, keepout[1], keepout[2] + 70.0, keepout[3])
        layout.blockages[:] = [(layer, options, moved if box == keepout else box)
                               for layer, options, box in layout.blockages]
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}


def test_top_keepout_missing(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.blockages[:] = [entry for entry in layout.blockages if entry[2] != keepout]
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}


def test_top_request_pin_on_east_edge(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.pins['req2_data[1]'][1] = layout.east(200.0)
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'request pins'}
    assert 'req2_data[1]' in output


def test_top_clock_pin_east_of_west_strip(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.pins['core_clk'][1] = layout.south(places['u_slice2'][0] + 5.0)
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'south pins'}


def test_top_stray_pin(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.pin('debug_out', 'OUTPUT', layout.south(100.0))
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'other pins'}


def test_top_channel_too_wide(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        for name in ('u_slice1', 'u_slice3'):
            layout.components[name][1] += 0.576
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'channel 0-1', 'channel 2-3'}
    assert 'wider than 12 um' in output


def test_top_cell_in_channel(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        x = places['u_slice0'][0] + block.width + 2.0
        layout.component('u_request_crossbar.channel_buffer', LOGIC_CELL, x, places['u_slice0'][1] + 20.0)
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'channel 0-1'}
    assert results['channel 2-3'] == 'PASS'


def test_top_signal_routed_through_channel(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        x = places['u_slice2'][0] + block.width + 5.0
        layout.connect('resp0_data[0]')
        layout.nets['resp0_data[0]']['wires'].append(('M7', x, 10.0, x, 100.0))
        layout.blockages[:] = [entry for entry in layout.blockages if entry[0] is None or entry[1] == '']
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'channel 2-3'}
    assert 'resp0_data[0]' in output


def test_top_routed_wire_over_keepout(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        x0, y0 = dbu(keepout[0] - 3.0), dbu(keepout[1] + 4.0)
        x1 = dbu(keepout[0] + 6.0)
        layout.raw_nets.append('\n'.join([
            '    - u_request_crossbar.detour ( u_request_crossbar.logic_0 A )',
            '      + ROUTED M5 ( %d %d ) ( * %d ) VIA45' % (x0, y0 - 2000, y0),
            '      NEW M4 ( %d %d ) ( %d * ) NEW M4 ( %d %d ) RECT ( -20 -12 20 12 )' % (x0, y0, x1, x1, y0),
            '      + USE SIGNAL ;']))
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}
    assert 'u_request_crossbar.detour on M4' in output


def test_top_via_array_over_keepout(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.vias.append('    - via1_array + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18'
                           ' + ENCLOSURE 0 0 2 0 + ROWCOL 1 2001 ;')
        layout.special.append(('VIA', 0.0, (keepout[0] - 30.0, keepout[1] + 0.5), 'via1_array'))
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}
    assert 'via via1_array on M1' in output


def test_top_signal_routed_above_m7(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.connect('resp3_valid')
        layout.nets['resp3_valid']['wires'].append(('M8', 480.0, 30.0, 480.0, 60.0))
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'wire layers'}
    assert 'resp3_valid' in output


def test_top_channel_without_routing_blockage(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.blockages[:] = [entry for entry in layout.blockages if entry[0] != 'M5']
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'channel 0-1', 'channel 2-3'}


def test_top_wrong_aspect_ratio(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.die = floorplan.Rect(layout.die.x0, layout.die.y0, layout.die.x1, layout.die.y1 + 40.0)
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'aspect ratio', 'outline'}


def test_top_slice_not_mirrored(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.components['u_slice3'][3] = 'N'
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'slices', 'slice clock pins'}
    assert 'u_slice3 pins face south' in output


def test_top_flipped_ingress_sram(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.components['g_ingress[1].u_queue.g_word[2].u_sram.u_macro'][3] = 'FN'
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'ingress srams'}


def test_top_pin_above_m7(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.pins['resp1_valid'][2] = 'M8'
    code, results, _ = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'pin layers'}


def test_top_chain_through_wrong_slice(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        for net in layout.nets.values():
            net['terms'] = [('u_slice1', pin) if inst == 'u_slice0' and pin.endswith('[2]') else
                            ('u_slice0', pin) if inst == 'u_slice1' and pin.endswith('[2]') else (inst, pin)
                            for inst, pin in net['terms']]
    code, results, output = top_case(capsys, tmp_path, slice_lef, change, '--stitched')
    assert code == 1
    assert failed(results) == {'scan chains'}
    assert 'chain 2 passes u_slice1 chain 2' in output


def test_top_missing_blockages_section(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.dropped.add('BLOCKAGES')
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'channels', 'keep-out'}
    assert 'no BLOCKAGES section' in output


def test_top_missing_specialnets_section(capsys, tmp_path, slice_lef):
    def change(layout, keepout, places, block):
        layout.special = []
    code, results, output = top_case(capsys, tmp_path, slice_lef, change)
    assert code == 1
    assert failed(results) == {'keep-out'}
    assert 'no SPECIALNETS section' in output


def test_top_missing_slice_lef(capsys, tmp_path):
    layout = Layout('kanawha_agg', floorplan.Rect(0, 0, 10, 10))
    code, results, output = run(capsys, tmp_path, 'kanawha_agg', layout, '--var',
                                'SLICE_LEF=' + str(tmp_path / 'absent.lef'))
    assert code == 2
    assert 'no such LEF file' in output


# Inputs that cannot be read

@pytest.mark.parametrize('case, message', [
    ('no_components.def', 'no COMPONENTS section'),
    ('unknown_statement.def', "unknown statement 'DIEBOX'"),
    ('truncated.def', 'no END COMPONENTS'),
    ('count_mismatch.def', 'COMPONENTS declares 3 items and holds 2'),
    ('bad_component_option.def', "unknown component option 'PLACE'"),
    ('unknown_master.def', 'no LEF for 1 masters'),
])
def test_unreadable_def(capsys, case, message):
    code = floorplan.main(['agg_slice', os.path.join(CASES, case)])
    output = capsys.readouterr().out
    print(output)
    assert code == 2
    assert message in output
    assert re.search(r'^FAIL\s+read:', output, re.MULTILINE)


def test_missing_def(capsys, tmp_path):
    code = floorplan.main(['agg_slice', str(tmp_path / 'absent.def')])
    assert code == 2
    assert 'no such DEF file' in capsys.readouterr().out


def test_missing_config(capsys, tmp_path):
    code = floorplan.main(['agg_slice', os.path.join(CASES, 'no_components.def'), '--config',
                           str(tmp_path / 'config.mk')])
    assert code == 2
    assert 'no such config file' in capsys.readouterr().out
