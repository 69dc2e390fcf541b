#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
BENCH = os.path.join(REPOSITORY, 'tb', 'gate', 'scan_flush_tb.sv')

CLOCKS = ('core_clk', 'ring_clk')

SCAN_FLOP = re.compile(r'^SDFH')
FALLING_SCAN_FLOP = re.compile(r'^SDFL')
PLAIN_FLOP = re.compile(r'^(DFF|DHL|DLL)')
BUFFER = re.compile(r'^(BUF|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')

# Output pins of the kit's cells and of the SRAM macros
CELL_OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN', 'rdata_out'}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)


class NetlistError(Exception):
    pass


def progress(text):
    print('scan flush: %s' % text, flush=True)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def unescape(name):
    return plain(name).replace('\\', '')


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    __slots__ = ('master', 'name', 'pins')

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(' ', text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError('%s: the text ends early' % self.source)
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise NetlistError('%s: %r where %r was expected (token %d)' % (self.source, token, expected,
                                                                             self.position))
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != 'module':
                raise NetlistError('%s: %r outside a module' % (self.source, token))
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == '(':
            self.take()
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.port_order.append(plain(token))
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(module, token)
            elif token == 'assign':
                self.assignment(module)
            else:
                self.instance(module, plain(token))

    def declaration(self, module, kind):
        span = None
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            span = (msb, lsb)
        while True:
            name = plain(self.take())
            if span is not None:
                module.ranges[name] = span
            if kind != 'wire':
                module.directions[name] = kind
            token = self.take()
            if token == ';':
                return
            if token != ',':
                raise NetlistError('%s: declaration of %s is not understood' % (self.source, name))

    def assignment(self, module):
        left = self.expression(module)
        self.take('=')
        right = self.expression(module)
        self.take(';')
        if len(left) != len(right):
            raise NetlistError('%s: an assignment joins %d bits to %d' % (self.source, len(left), len(right)))
        module.aliases.extend(zip(left, right))

    def instance(self, module, master):
        if self.peek() == '#':
            raise NetlistError('%s: parameters of %s instances are not understood' % (self.source, master))
        name = plain(self.take())
        self.take('(')
        pins = {}
        while self.peek() != ')':
            self.take('.')
            pin = plain(self.take())
            self.take('(')
            pins[pin] = self.expression(module) if self.peek() != ')' else []
            self.take(')')
            if self.peek() == ',':
                self.take()
        self.take(')')
        self.take(';')
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == '}':
                    return bits
                if token != ',':
                    raise NetlistError('%s: a concatenation is not understood' % self.source)
        if "'" in token:
            width, value = token.split("'")
            digits = value.lstrip('sS')[1:].replace('_', '')
            if value.lstrip('sS')[0] not in 'bB':
                raise NetlistError('%s: constant %s is not in binary' % (self.source, token))
            digits = digits.rjust(int(width), '0')[-int(width):]
            return ['1\'b%s' % digit for digit in digits]
        name = plain(token)
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            if self.peek() == ':':
                self.take()
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            self.take(']')
            return ['%s[%d]' % (name, high)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError('%s is missing' % path)
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


# Connectivity

class Graph:
    """Loads and drivers of every net of one module, with submodules taken from modules."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for name, direction in module.directions.items():
            for bit in port_bits(module, name):
                (self.inputs if direction == 'input' else self.outputs).add(bit)
        for index, instance in enumerate(module.instances):
            child = modules.get(instance.master)
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                if child is not None:
                    pin_bits = port_bits(child, pin)
                    if len(pin_bits) != len(nets):
                        raise NetlistError('%s.%s: %d nets on a %d-bit pin' % (instance.name, pin, len(nets),
                                                                              len(pin_bits)))
                    output = child.directions.get(pin) == 'output'
                else:
                    pin_bits = [pin] if len(nets) == 1 else ['%s[%d]' % (pin, len(nets) - 1 - position)
                                                             for position in range(len(nets))]
                    output = pin in CELL_OUTPUTS
                for pin_bit, net in zip(pin_bits, nets):
                    (self.drivers if output else self.loads)[net].append((index, pin_bit))
        for left, right in module.aliases:
            self.loads[right].append((None, left))
            self.drivers[left].append((None, right))

    def instance(self, index):
        return self.module.instances[index]

    def net_of(self, index, pin_bit):
        instance = self.module.instances[index]
        name, bit = pin_bit, None
        match = re.match(r'^(.*)\[(\d+)\]$', pin_bit)
        nets = instance.pins.get(pin_bit)
        if nets is None and match:
            name, bit = match.group(1), int(match.group(2))
            nets = instance.pins.get(name)
        if not nets:
            return None
        if bit is None:
            return nets[0]
        return nets[len(nets) - 1 - bit] if len(nets) > bit else None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net in self.inputs:
            drivers = drivers + [('port', net)]
        if len(drivers) != 1:
            return None, len(drivers)
        return drivers[0], 1

    def trace_back(self, net, through_gates):
        """Follow a net back through repeaters (and clock gates) to an input port."""
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                return None, inverted, 'a loop at %s' % net
            seen.add(net)
            driver, count = self.driver(net)
            if driver is None:
                return None, inverted, 'net %s has %d drivers' % (net, count)
            index, pin = driver
            if index == 'port':
                return net, inverted, None
            if index is None:
                net = pin
                continue
            master = self.instance(index).master
            if BUFFER.match(master):
                net = self.net_of(index, 'A')
            elif INVERTER.match(master):
                net = self.net_of(index, 'A')
                inverted ^= 1
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net_of(index, 'CLK')
            else:
                return None, inverted, 'net %s is driven by %s (%s)' % (net, self.instance(index).name, master)


def scan_sinks(graph, net, is_hop):
    """The scan inputs, hops and output ports that a net reaches through repeaters, with polarity."""
    sinks = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in graph.outputs and current.startswith('scan_out['):
            sinks.append(('port', current, inverted))
        for index, pin in graph.loads.get(current, []):
            if index is None:
                pending.append((pin, inverted))
                continue
            master = graph.instance(index).master
            if pin == 'SI' and (SCAN_FLOP.match(master) or FALLING_SCAN_FLOP.match(master)):
                sinks.append(('flop', index, inverted))
            elif pin == 'A' and BUFFER.match(master):
                pending.append((graph.net_of(index, 'Y'), inverted))
            elif pin == 'A' and INVERTER.match(master):
                pending.append((graph.net_of(index, 'Y'), inverted ^ 1))
            elif is_hop(index, pin):
                sinks.append(('hop', (index, pin), inverted))
    return sinks


class Chain:
    def __init__(self, number, clock):
        self.number = number
        self.clock = clock
        self.flops = []
        self.length = 0
        self.inverted = 0
        self.errors = []
        self.hops = []

    @property
    def own_flops(self):
        return len(self.flops)


def expected_clock(chain):
    return 'ring_clk' if chain % 4 == 3 else 'core_clk'


def trace_chains(module, modules, inner=None):
    """Trace every chain of a level from scan_in[i] to scan_out[i].

    inner maps a submodule name to its own traced chains, which are entered at scan_in[k]
    and left at scan_out[k] of the instance."""
    graph = Graph(module, modules)
    inner = inner or {}
    scan_flops = [index for index, instance in enumerate(module.instances) if SCAN_FLOP.match(instance.master)]
    falling = [module.instances[index].name for index, instance in enumerate(module.instances)
               if FALLING_SCAN_FLOP.match(instance.master)]
    plain_flops = [instance.name for instance in module.instances if PLAIN_FLOP.match(instance.master)]
    if 'scan_in' not in module.ranges or 'scan_out' not in module.ranges:
        raise NetlistError('%s has no scan_in and scan_out buses' % module.name)
    count = len(port_bits(module, 'scan_in'))

    def is_hop(index, pin):
        return module.instances[index].master in inner and pin.startswith('scan_in[')

    clock_memo = {}

    def clock_of(index):
        net = graph.net_of(index, 'CLK')
        if net not in clock_memo:
            port, inverted, error = graph.trace_back(net, through_gates=True)
            clock_memo[net] = (port, inverted, error)
        return clock_memo[net]

    enable_memo = {}

    def enable_of(index):
        net = graph.net_of(index, 'SE')
        if net not in enable_memo:
            enable_memo[net] = graph.trace_back(net, through_gates=False)
        return enable_memo[net]

    owner = {}
    chains = []
    for number in range(count):
        chain = Chain(number, expected_clock(number))
        chains.append(chain)
        net = 'scan_in[%d]' % number
        inverted = 0
        while True:
            sinks = scan_sinks(graph, net, is_hop)
            if not sinks:
                chain.errors.append('broken after %s: net %s reaches no scan input or scan output' % (
                    chain.flops and module.instances[chain.flops[-1]].name or 'scan_in[%d]' % number, net))
                break
            if len(sinks) > 1:
                names = [module.instances[sink[1]].name if sink[0] == 'flop' else str(sink[1]) for sink in sinks]
                chain.errors.append('net %s forks to %s' % (net, ', '.join(names[:4])))
                break
            kind, target, polarity = sinks[0]
            inverted ^= polarity
            if kind == 'port':
                if target != 'scan_out[%d]' % number:
                    chain.errors.append('ends on %s, not on scan_out[%d]' % (target, number))
                break
            if kind == 'hop':
                index, pin = target
                instance = module.instances[index]
                position = int(re.match(r'scan_in\[(\d+)\]', pin).group(1))
                wanted = ('u_slice%d' % (number // 4), number % 4)
                if (instance.name, position) != wanted:
                    chain.errors.append('enters %s.%s, not %s.scan_in[%d]' % (instance.name, pin, *wanted))
                sub = inner[instance.master][position]
                if sub.errors:
                    chain.errors.append('passes %s chain %d, which is broken' % (instance.name, position))
                if sub.clock != chain.clock:
                    chain.errors.append('passes %s chain %d on %s' % (instance.name, position, sub.clock))
                chain.hops.append((instance.name, position, sub.length))
                chain.length += sub.length
                inverted ^= sub.inverted
                net = graph.net_of(index, 'scan_out[%d]' % position)
                if net is None:
                    chain.errors.append('%s.scan_out[%d] is unconnected' % (instance.name, position))
                    break
                continue
            index = target
            instance = module.instances[index]
            if FALLING_SCAN_FLOP.match(instance.master):
                chain.errors.append('%s is a falling-edge scan flop' % instance.name)
            if index in owner:
                chain.errors.append('%s is reached a second time (from chain %d)' % (instance.name, owner[index]))
                break
            owner[index] = number
            chain.flops.append(index)
            chain.length += 1
            inverted ^= 1
            port, clock_inverted, error = clock_of(index)
            if error:
                chain.errors.append('clock of %s: %s' % (instance.name, error))
            elif port != chain.clock or clock_inverted:
                chain.errors.append('%s is clocked by %s%s, not %s' % (instance.name, 'inverted ' if clock_inverted
                                                                       else '', port, chain.clock))
            port, enable_inverted, error = enable_of(index)
            if error or port != 'scan_en' or enable_inverted:
                chain.errors.append('scan enable of %s does not come from scan_en (%s)' % (
                    instance.name, error or port))
            net = graph.net_of(index, 'QN')
            if net is None:
                chain.errors.append('%s has no QN net' % instance.name)
                break
        chain.inverted = inverted

    orphans = [module.instances[index].name for index in scan_flops if index not in owner]
    return chains, orphans, plain_flops, falling, len(scan_flops)


# Lists that the flow writes while it stitches

SLICE_LINE = re.compile(r'^scan: chain (\d+) on (\w+), (\d+) flops, (\S+) to (\S+)')
TOP_LINE = re.compile(r'^scan: chain (\d+), (\w+), (\d+) flops before (\w+) and (\d+) after')


def read_flow_list(path):
    if not os.path.isfile(path):
        raise NetlistError('flow log %s is missing' % path)
    found = {}
    with open(path, errors='replace') as handle:
        for line in handle:
            match = SLICE_LINE.match(line)
            if match:
                found[int(match.group(1))] = {'clock': match.group(2), 'flops': int(match.group(3)),
                                              'first': unescape(match.group(4)), 'last': unescape(match.group(5))}
                continue
            match = TOP_LINE.match(line)
            if match:
                found[int(match.group(1))] = {'clock': match.group(2),
                                              'flops': int(match.group(3)) + int(match.group(5)),
                                              'slice': match.group(4)}
    if not found:
        raise NetlistError('flow log %s holds no scan chain lines' % path)
    return found


def compare_with_flow(chains, module, listed, failures):
    for chain in chains:
        entry = listed.get(chain.number)
        if entry is None:
            failures.append('chain %d is not in the flow\'s list' % chain.number)
            continue
        if entry['clock'] != chain.clock:
            failures.append('chain %d: the flow lists it on %s' % (chain.number, entry['clock']))
        if entry['flops'] != chain.own_flops:
            failures.append('chain %d: %d flops of this level traced, the flow stitched %d' % (
                chain.number, chain.own_flops, entry['flops']))
        if 'first' in entry and chain.flops:
            first = unescape(module.instances[chain.flops[0]].name)
            last = unescape(module.instances[chain.flops[-1]].name)
            if (first, last) != (entry['first'], entry['last']):
                failures.append('chain %d runs from %s to %s, the flow stitched %s to %s' % (
                    chain.number, first, last, entry['first'], entry['last']))
    extra = sorted(set(listed) - {chain.number for chain in chains})
    if extra:
        failures.append('the flow lists chains %s that the netlist lacks' % extra)


# Chain order lists, kept from a good netlist to compare later ones with

def write_order(path, traced):
    with open(path, 'w') as handle:
        handle.write('# Scan chain order, written by scripts/scan_flush.py\n')
        for level, (module, chains) in traced.items():
            for chain in chains:
                for index in chain.flops:
                    handle.write('%s %d %s\n' % (level, chain.number, unescape(module.instances[index].name)))


def read_order(path):
    if not os.path.isfile(path):
        raise NetlistError('order list %s is missing' % path)
    order = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                raise NetlistError('%s:%d is not understood' % (path, number))
            order[(fields[0], int(fields[1]))].append(fields[2])
    if not order:
        raise NetlistError('order list %s is empty' % path)
    return order


def compare_order(level, module, chains, order, failures):
    for chain in chains:
        wanted = order.get((level, chain.number))
        if wanted is None:
            failures.append('%s chain %d is not in the order list' % (level, chain.number))
            continue
        found = [unescape(module.instances[index].name) for index in chain.flops]
        if found == wanted:
            continue
        position = next((index for index, (a, b) in enumerate(zip(found, wanted)) if a != b),
                        min(len(found), len(wanted)))
        failures.append('%s chain %d departs from the order list at flop %d (%s where %s was listed), '
                        '%d flops against %d' % (level, chain.number, position,
                                                 found[position] if position < len(found) else 'the end',
                                                 wanted[position] if position < len(wanted) else 'the end',
                                                 len(found), len(wanted)))


# Simulation

def write_dut(path, module, count):
    scan_ports = {'core_clk', 'ring_clk', 'scan_en', 'scan_in', 'scan_out'}
    lines = ['// Shift harness of %s, written by scripts/scan_flush.py' % module.name,
             'module scan_flush_dut (',
             '  input  logic core_clk,',
             '  input  logic ring_clk,',
             '  input  logic scan_en,',
             '  input  logic [%d:0] scan_in,' % (count - 1),
             '  output logic [%d:0] scan_out' % (count - 1),
             ');',
             '',
             '  %s u_dut (' % module.name]
    connections = []
    for name in module.port_order:
        if name in scan_ports:
            connections.append('    .%s(%s)' % (name, name))
        elif module.directions.get(name) == 'input':
            connections.append("    .%s('0)" % name)
        else:
            connections.append('    .%s()' % name)
    lines.append(',\n'.join(connections))
    lines += ['  );', '', 'endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def write_chains(path, chains, lengths, seed):
    count = len(chains)
    with open(path, 'w') as handle:
        handle.write('// Chains to flush, written by scripts/scan_flush.py\n')
        handle.write('localparam int CHAINS = %d;\n' % count)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ', '.join(str(value) for value in lengths))
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ', '.join(
            str(chain.inverted) for chain in chains))
        handle.write("localparam bit RING [CHAINS] = '{%s};\n" % ', '.join(
            '1' if chain.clock == 'ring_clk' else '0' for chain in chains))
        generator = random.Random(seed)
        handle.write("localparam logic [63:0] BURST [CHAINS] = '{%s};\n" % ', '.join(
            "64'h%016x" % generator.getrandbits(64) for _ in chains))


RESULT_LINE = re.compile(r'chain (\d+) (\w+) expected (-?\d+) measured (-?\d+) inverted (\d) '
                         r'mismatches (\d+) first (-?\d+) (PASS|FAIL)')


def simulate(simulator, files, work, count, timeout):
    listing = os.path.join(work, 'files.f')
    with open(listing, 'w') as handle:
        handle.write('+incdir+%s\n' % work)
        handle.write('\n'.join(files) + '\n')
    command = shlex.split(simulator) + ['-f', listing, '--top', 'scan_flush_tb']
    log_path = os.path.join(work, 'simulation.log')
    progress('running the simulator: %s' % ' '.join(command))
    started = time.time()
    results = {}
    final = None
    with open(log_path, 'w') as log:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return None, 'the simulator could not start: %s' % error, log_path
        for line in process.stdout:
            log.write(line)
            match = RESULT_LINE.search(line)
            if match:
                results[int(match.group(1))] = match
                print('  ' + line.strip(), flush=True)
            elif 'SCAN FLUSH' in line or 'Error' in line or 'error' in line:
                print('  ' + line.strip(), flush=True)
            if 'SCAN FLUSH PASS' in line:
                final = 'PASS'
            elif 'SCAN FLUSH FAIL' in line:
                final = 'FAIL'
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            return results, 'the simulator ran past %d s' % timeout, log_path
    progress('simulation took %.0f s, exit %d' % (time.time() - started, status))
    if status != 0:
        return results, 'the simulator exited with %d (see %s)' % (status, log_path), log_path
    if final != 'PASS':
        return results, 'the bench gave no SCAN FLUSH PASS (see %s)' % log_path, log_path
    missing = [number for number in range(count) if number not in results]
    if missing:
        return results, 'the bench reported no result for chains %s' % missing, log_path
    return results, None, log_path


def model_files(cells_dir):
    if not cells_dir or not os.path.isdir(cells_dir):
        raise NetlistError('cell model folder %s is missing' % cells_dir)
    files = sorted(os.path.join(os.path.abspath(cells_dir), name) for name in os.listdir(cells_dir)
                   if name.endswith('.v'))
    if not files:
        raise NetlistError('cell model folder %s holds no models' % cells_dir)

    # Read the files that define primitives first, so that later files see them as such
    def defines_primitives(path):
        with open(path, errors='replace') as handle:
            return re.search(r'^\s*primitive\s', handle.read(), re.M) is not None
    return sorted(files, key=lambda path: (not defines_primitives(path), path))


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors='replace') as handle:
            names.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    return names


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Flush a pattern through every scan chain of a netlist.')
    parser.add_argument('--level', required=True, help='top module of the netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--slice-netlist', help='netlist of the hardened slice that the level instantiates')
    parser.add_argument('--slice-module', default='agg_slice')
    parser.add_argument('--cells', help='folder of the cell models')
    parser.add_argument('--model', action='append', default=[], help='a further model (SRAMs)')
    parser.add_argument('--flow-log', action='append', default=[],
                        help='a log in which the flow listed its chains (level first, then the slice)')
    parser.add_argument('--save-order', help='write the traced order of every chain to this file')
    parser.add_argument('--expect-order', help='an order list that every chain must follow')
    parser.add_argument('--simulator', default=os.environ.get('SIMULATOR'),
                        help='the simulator command, to which the file list is added')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--trace-only', action='store_true', help='trace the chains and do not simulate')
    options = parser.parse_args(arguments)

    failures = []
    try:
        os.makedirs(options.work, exist_ok=True)
        work = os.path.abspath(options.work)

        # Read the netlists
        progress('reading %s' % options.netlist)
        modules = read_netlist(options.netlist)
        if options.level not in modules:
            raise NetlistError('%s defines no module %s' % (options.netlist, options.level))
        inner = {}
        sub_listed = {}
        sources = [os.path.abspath(options.netlist)]
        if options.slice_netlist:
            progress('reading %s' % options.slice_netlist)
            slice_modules = read_netlist(options.slice_netlist)
            if options.slice_module not in slice_modules:
                raise NetlistError('%s defines no module %s' % (options.slice_netlist, options.slice_module))
            modules[options.slice_module] = slice_modules[options.slice_module]
            sources.append(os.path.abspath(options.slice_netlist))
        module = modules[options.level]
        instances = defaultdict(int)
        for instance in module.instances:
            instances[instance.master] += 1
        progress('%s: %d instances, %d ports' % (options.level, len(module.instances), len(module.port_order)))

        # Trace the slice's chains first, then the level's through them
        if options.slice_netlist:
            slice_module = modules[options.slice_module]
            if instances.get(options.slice_module, 0) == 0:
                raise NetlistError('%s instantiates no %s' % (options.level, options.slice_module))
            sub_chains, sub_orphans, _, _, sub_total = trace_chains(slice_module, modules)
            progress('%s: %d scan flops in %d chains' % (options.slice_module, sub_total, len(sub_chains)))
            for chain in sub_chains:
                progress('  %s chain %d on %s: %d flops, %s' % (options.slice_module, chain.number, chain.clock,
                                                              chain.length, 'inverting' if chain.inverted
                                                              else 'not inverting'))
                for error in chain.errors:
                    failures.append('%s chain %d: %s' % (options.slice_module, chain.number, error))
            if sub_orphans:
                failures.append('%s: %d scan flops on no chain, such as %s' % (
                    options.slice_module, len(sub_orphans), ', '.join(sub_orphans[:3])))
            inner[options.slice_module] = sub_chains
            if len(options.flow_log) > 1:
                sub_listed = read_flow_list(options.flow_log[1])
                compare_with_flow(sub_chains, slice_module, sub_listed, failures)
                progress('compared with the flow\'s list in %s' % options.flow_log[1])

        chains, orphans, plain_flops, falling, total = trace_chains(module, modules, inner)
        progress('%s: %d scan flops of its own, %d other flops and latches, %d chains' % (
            options.level, total, len(plain_flops), len(chains)))
        for chain in chains:
            hops = ''.join(', %d in %s chain %d' % (hop[2], hop[0], hop[1]) for hop in chain.hops)
            progress('  chain %d on %s: %d flops (%d of its own%s), %s' % (
                chain.number, chain.clock, chain.length, chain.own_flops, hops,
                'inverting' if chain.inverted else 'not inverting'))
            for error in chain.errors:
                failures.append('chain %d: %s' % (chain.number, error))
        if orphans:
            failures.append('%d scan flops on no chain, such as %s' % (len(orphans), ', '.join(orphans[:3])))
        if falling:
            failures.append('%d falling-edge scan flops, such as %s' % (len(falling), falling[0]))
        if options.flow_log:
            listed = read_flow_list(options.flow_log[0])
            compare_with_flow(chains, module, listed, failures)
            progress('compared with the flow\'s list in %s' % options.flow_log[0])
        else:
            listed = {}

        # Hold the order of every chain to a list kept from a good netlist
        traced = {options.level: (module, chains)}
        if options.slice_netlist:
            traced[options.slice_module] = (modules[options.slice_module], inner[options.slice_module])
        if options.expect_order:
            order = read_order(options.expect_order)
            for level, (traced_module, traced_chains) in traced.items():
                compare_order(level, traced_module, traced_chains, order, failures)
            progress('compared with the order list %s' % options.expect_order)
            listed = {number: {'flops': len(order.get((options.level, number), []))} for number in range(len(chains))}
            sub_listed = {number: {'flops': len(order.get((options.slice_module, number), []))}
                          for number in range(len(inner[options.slice_module]))} if inner else {}
        if options.save_order and not failures:
            write_order(options.save_order, traced)
            progress('wrote the order of every chain to %s' % options.save_order)
        elif options.save_order:
            progress('order list left unwritten, because the trace failed')

        if options.trace_only:
            progress('simulation left out (--trace-only)')
        else:
            if not options.simulator:
                raise NetlistError('no simulator command (give --simulator or set SIMULATOR)')

            # Expect the length that the order list or the flow gives, else the traced length
            lengths = []
            for chain in chains:
                length = chain.length if not chain.errors else -1
                if chain.number in listed:
                    length = listed[chain.number]['flops']
                    if inner:
                        position = chain.number % 4
                        if position in sub_listed:
                            length += sub_listed[position]['flops']
                        else:
                            length += inner[options.slice_module][position].length
                lengths.append(length)
            models = model_files(options.cells) + [os.path.abspath(path) for path in options.model]
            for path in options.model:
                if not os.path.isfile(path):
                    raise NetlistError('model %s is missing' % path)
            known = defined_modules(models) | set(modules)
            masters = set(instances)
            if options.slice_netlist:
                masters |= {instance.master for instance in modules[options.slice_module].instances}
            unknown = sorted(masters - known)
            if unknown:
                raise NetlistError('no model for %s' % ', '.join(unknown[:6]))
            write_dut(os.path.join(work, 'scan_flush_dut.sv'), module, len(chains))
            write_chains(os.path.join(work, 'scan_flush_chains.svh'), chains, lengths, options.seed)
            progress('pattern: a walking one after 8 zeros, 8 zeros, a 64-bit random burst (seed %d) '
                     'and 8 zeros, at a 10 ns shift period on both clocks' % options.seed)
            files = models + sources + [os.path.join(work, 'scan_flush_dut.sv'), BENCH]
            results, error, log_path = simulate(options.simulator, files, work, len(chains), options.timeout)
            if error:
                failures.append('simulation: %s' % error)
            for number, match in sorted((results or {}).items()):
                if match.group(8) != 'PASS':
                    seen = ('measured %s' % match.group(4) if int(match.group(4)) >= 0
                            else 'the pattern never came out whole')
                    failures.append('simulation: chain %d expected %s flops, %s, %s mismatches' % (
                        number, match.group(3), seen, match.group(6)))
                chain = chains[number]
                if not chain.errors and int(match.group(4)) >= 0 and int(match.group(4)) != chain.length:
                    failures.append('simulation: chain %d measured %s flops, the netlist traces %d' % (
                        number, match.group(4), chain.length))
    except NetlistError as error:
        failures.append(str(error))

    if failures:
        for failure in failures:
            print('scan flush: FAIL %s' % failure)
        print('scan flush: %s FAILED' % options.level)
        return 1
    print('scan flush: %s PASSED' % options.level)
    return 0


if __name__ == '__main__':
    sys.exit(main())
