#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
BENCH = os.path.join(REPOSITORY, 'tb', 'gate', 'reset_x_tb.sv')

CONTROL_OUTPUTS = ('req0_ready', 'req1_ready', 'req2_ready', 'req3_ready',
                   'resp0_valid', 'resp1_valid', 'resp2_valid', 'resp3_valid', 'ring_out_valid')

OUTPUT_LINE = re.compile(r'output (\w+) (\w+) samples (\d+) unknown (\d+) first_unknown (-?\d+) known_from (-?\d+) '
                         r'rose_at (-?\d+) last (\S+) (PASS|FAIL)')
RELEASE_LINE = re.compile(r'core reset released after core_clk edge (-?\d+), unknown values between samples (\d+)')


class CheckError(Exception):
    pass


def progress(text):
    print('reset x check: %s' % text, flush=True)


def design_files(path):
    if not os.path.isfile(path):
        raise CheckError('%s is missing' % path)
    with open(path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(path))
    return [os.path.join(root, name) for name in design['files']]


def cell_models(folder):
    if not folder or not os.path.isdir(folder):
        raise CheckError('cell model folder %s is missing' % folder)
    files = sorted(os.path.join(os.path.abspath(folder), name) for name in os.listdir(folder) if name.endswith('.v'))
    if not files:
        raise CheckError('cell model folder %s holds no models' % folder)

    # Read the files that define primitives first, so that later files see them as such
    def defines_primitives(path):
        with open(path, errors='replace') as handle:
            return re.search(r'^\s*primitive\s', handle.read(), re.M) is not None
    return sorted(files, key=lambda path: (not defines_primitives(path), path))


def run(simulator, files, work, plusargs, timeout):
    listing = os.path.join(work, 'files.f')
    with open(listing, 'w') as handle:
        handle.write('\n'.join(files) + '\n')
    command = shlex.split(simulator) + ['-f', listing, '--top', 'reset_x_tb'] + plusargs
    log_path = os.path.join(work, 'simulation.log')
    progress('running the simulator: %s' % ' '.join(command))
    started = time.time()
    lines = []
    with open(log_path, 'w') as log:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError('the simulator could not start: %s' % error)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip('\n'))
            if line.startswith(('output ', 'core reset', 'resets ', 'RESET X')) or 'rror' in line:
                print('  ' + line.rstrip(), flush=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError('the simulator ran past %d s' % timeout)
    progress('simulation took %.0f s, exit %d' % (time.time() - started, status))
    return status, lines, log_path


def judge(status, lines, log_path, failures):
    outputs = {}
    release = None
    verdict = None
    for line in lines:
        match = OUTPUT_LINE.search(line)
        if match:
            outputs[match.group(1)] = match
            continue
        match = RELEASE_LINE.search(line)
        if match:
            release = match
        if 'RESET X PASS' in line:
            verdict = 'PASS'
        elif 'RESET X FAIL' in line:
            verdict = 'FAIL'
    for name in CONTROL_OUTPUTS:
        match = outputs.get(name)
        if match is None:
            failures.append('%s: the bench reported nothing' % name)
            continue
        samples, unknown = int(match.group(3)), int(match.group(4))
        if samples == 0:
            failures.append('%s: never sampled' % name)
        if unknown:
            failures.append('%s: unknown in %d of %d %s samples, first after edge %s' % (
                name, unknown, samples, match.group(2), match.group(5)))
    if release is None:
        failures.append('the bench did not report the end of the core reset')
    elif int(release.group(2)):
        failures.append('%s unknown values between samples' % release.group(2))
    if verdict is None:
        failures.append('the bench gave no verdict (see %s)' % log_path)
    elif verdict == 'FAIL':
        failures.append('the bench failed (see %s)' % log_path)
    if status != 0:
        failures.append('the simulator exited with %d (see %s)' % (status, log_path))
    return outputs, release


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Check that no control output of the top is unknown after reset.')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--rtl', metavar='DESIGN_JSON', help='simulate the RTL that design.json lists')
    source.add_argument('--netlist', action='append', help='simulate these netlists (the top first)')
    parser.add_argument('--cells', help='folder of the cell models (netlists only)')
    parser.add_argument('--model', action='append', default=[], help='a further model (SRAMs, clock gate)')
    parser.add_argument('--simulator', default=os.environ.get('SIMULATOR'),
                        help='the simulator command, to which the file list is added')
    parser.add_argument('--work', required=True)
    parser.add_argument('--idle-cycles', type=int, default=2000)
    parser.add_argument('--no-reset', action='store_true', help='never assert either reset (the check must fail)')
    parser.add_argument('--timeout', type=int, default=1800)
    options = parser.parse_args(arguments)

    failures = []
    try:
        if not options.simulator:
            raise CheckError('no simulator command (give --simulator or set SIMULATOR)')
        os.makedirs(options.work, exist_ok=True)
        work = os.path.abspath(options.work)

        # Collect the design and its models
        if options.rtl:
            design = design_files(options.rtl)
            models = []
            progress('RTL: %d files from %s' % (len(design), options.rtl))
        else:
            design = [os.path.abspath(path) for path in options.netlist]
            models = cell_models(options.cells)
            progress('netlists: %s' % ', '.join(options.netlist))
        models += [os.path.abspath(path) for path in options.model]
        for path in design + models:
            if not os.path.isfile(path):
                raise CheckError('%s is missing' % path)

        progress('checking %s from an unknown start' % ', '.join(CONTROL_OUTPUTS))
        progress('rst_n held low for 8 core_clk cycles and ring_rst_n for 8 ring_clk cycles%s, '
                 'then %d idle core_clk cycles' % (' (NOT asserted)' if options.no_reset else '',
                                                   options.idle_cycles))
        plusargs = ['+idle_cycles=%d' % options.idle_cycles] + (['+no_reset'] if options.no_reset else [])
        status, lines, log_path = run(options.simulator, models + design + [BENCH], work, plusargs,
                                      options.timeout)
        outputs, release = judge(status, lines, log_path, failures)

        # Report when the ports opened
        if release is not None and not failures:
            edge = int(release.group(1))
            for name in CONTROL_OUTPUTS[:4]:
                rose = int(outputs[name].group(7))
                if rose >= 0:
                    progress('%s rose %d core_clk cycles after rst_n rose' % (name, rose - edge))
                else:
                    progress('%s stayed low' % name)
    except CheckError as error:
        failures.append(str(error))

    if failures:
        for failure in failures:
            print('reset x check: FAIL %s' % failure)
        print('reset x check: FAILED')
        return 1
    print('reset x check: PASSED')
    return 0


if __name__ == '__main__':
    sys.exit(main())
