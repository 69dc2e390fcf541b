# Scan flush tests

import os
import re
import shlex
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import scan_flush  # noqa: E402

FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
KIT_MODELS = os.path.join(FLOW_HOME, 'platforms', 'asap7', 'verilog', 'stdcell')
KIT_FILES = ('asap7sc7p5t_INVBUF_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
             'asap7sc7p5t_SIMPLE_RVT_TT_201020.v')

# Flops a chain in the small slice; chain 3 is the ring chain
SLICE_LENGTHS = (5, 3, 4, 2)


def simulator_command():
    """The simulator command of tools/sim.mk, unless SIMULATOR gives one."""
    command = os.environ.get('SIMULATOR')
    if command:
        return command
    result = subprocess.run(['make', '-s', '-f', os.path.join(REPOSITORY, 'tools', 'sim.mk'), 'simulator-command'],
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


@pytest.fixture(scope='module')
def cells(tmp_path_factory):
    folder = tmp_path_factory.mktemp('cells')
    for name in KIT_FILES:
        source = os.path.join(KIT_MODELS, name)
        assert os.path.isfile(source), 'cell model %s is missing' % source
        os.symlink(source, folder / name)
    return str(folder)


def flop(name, clock, scan_input, output, data='data_in'):
    return (' SDFHx1_ASAP7_75t_R %s (.CLK(%s), .D(%s), .SE(scan_enable_buffered), .SI(%s), .QN(%s));'
            % (name, clock, data, scan_input, output))


def small_slice(name='agg_slice', lengths=SLICE_LENGTHS):
    """A slice-like netlist: chain 0 has a buffer and an inverter on its links, the core
    chains run on a gated clock and the ring chain on a buffered one."""
    body = [
        ' BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable_buffered));',
        ' ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk), .ENA(data_in), .SE(scan_en), .GCLK(core_gated));',
        ' BUFx2_ASAP7_75t_R ring_buffer (.A(ring_clk), .Y(ring_buffered));',
    ]
    wires = {'scan_enable_buffered', 'core_gated', 'ring_buffered'}
    for chain, length in enumerate(lengths):
        clock = 'ring_buffered' if chain == 3 else 'core_gated'
        previous = 'scan_in[%d]' % chain
        for index in range(length):
            output = 'chain%d_q%d' % (chain, index)
            wires.add(output)
            body.append(flop('chain%d_flop%d' % (chain, index), clock, previous, output))
            previous = output
            if chain == 0 and index == 1:
                body.append(' BUFx2_ASAP7_75t_R link_buffer (.A(%s), .Y(chain0_buffered));' % output)
                previous = 'chain0_buffered'
                wires.add(previous)
            if chain == 0 and index == 2:
                body.append(' INVx1_ASAP7_75t_R link_inverter (.A(%s), .Y(chain0_inverted));' % output)
                previous = 'chain0_inverted'
                wires.add(previous)
        body.append(' BUFx2_ASAP7_75t_R scan_out_buffer_%d (.A(%s), .Y(scan_out[%d]));' % (chain, previous, chain))

    # Functional loads on scan outputs, which the trace must pass over
    body.append(' NAND2xp33_ASAP7_75t_R logic_gate (.A(chain0_q0), .B(chain1_q0), .Y(logic_out));')
    body.append(' INVx1_ASAP7_75t_R result_driver (.A(chain2_q1), .Y(result));')
    wires.add('logic_out')
    header = ('module %s (core_clk, ring_clk, scan_en, data_in, result, scan_in, scan_out);\n'
              ' input core_clk;\n input ring_clk;\n input scan_en;\n input data_in;\n output result;\n'
              ' input [3:0] scan_in;\n output [3:0] scan_out;\n' % name)
    declarations = ''.join(' wire %s;\n' % wire for wire in sorted(wires))
    return header + declarations + '\n'.join(body) + '\nendmodule\n'


def small_top():
    """A top with one slice: chain k passes two top flops, u_slice0's chain k and one more."""
    body = [' BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable_buffered));']
    wires = {'scan_enable_buffered'}
    for chain in range(4):
        clock = 'ring_clk' if chain == 3 else 'core_clk'
        body.append(flop('head%d_a' % chain, clock, 'scan_in[%d]' % chain, 'head%d_a_q' % chain))
        body.append(flop('head%d_b' % chain, clock, 'head%d_a_q' % chain, 'head%d_b_q' % chain))
        body.append(flop('tail%d' % chain, clock, 'slice_out%d' % chain, 'scan_out[%d]' % chain))
        wires.update({'head%d_a_q' % chain, 'head%d_b_q' % chain, 'slice_out%d' % chain})
    body.append(' agg_slice u_slice0 (.core_clk(core_clk), .ring_clk(ring_clk), .scan_en(scan_en), '
                '.data_in(scan_en), .result(), .scan_in({head3_b_q, head2_b_q, head1_b_q, head0_b_q}), '
                '.scan_out({slice_out3, slice_out2, slice_out1, slice_out0}));')
    header = ('module kanawha_agg (core_clk, ring_clk, scan_en, scan_in, scan_out);\n'
              ' input core_clk;\n input ring_clk;\n input scan_en;\n'
              ' input [3:0] scan_in;\n output [3:0] scan_out;\n')
    declarations = ''.join(' wire %s;\n' % wire for wire in sorted(wires))
    return header + declarations + '\n'.join(body) + '\nendmodule\n'


def slice_flow_log(lengths=SLICE_LENGTHS):
    lines = []
    for chain, length in enumerate(lengths):
        lines.append('scan: chain %d on %s, %d flops, chain%d_flop0 to chain%d_flop%d' % (
            chain, 'ring_clk' if chain == 3 else 'core_clk', length, chain, chain, length - 1))
    return '\n'.join(lines) + '\n'


def set_scan_input(text, instance, net):
    pattern = re.compile(r'(%s \([^;]*?\.SI\()([^)]*)(\))' % re.escape(instance))
    assert pattern.search(text), instance
    return pattern.sub(lambda match: match.group(1) + net + match.group(3), text, count=1)


def scan_input_of(text, instance):
    return re.search(r'%s \([^;]*?\.SI\(([^)]*)\)' % re.escape(instance), text).group(1)


def swap_scan_inputs(text, first, second):
    first_net, second_net = scan_input_of(text, first), scan_input_of(text, second)
    return set_scan_input(set_scan_input(text, first, second_net), second, first_net)


def run(tmp_path, cells, netlist_text, flow_log=None, level='agg_slice', slice_text=None, simulate=True,
        extra=()):
    netlist = tmp_path / 'netlist.v'
    netlist.write_text(netlist_text)
    arguments = ['--level', level, '--netlist', str(netlist), '--cells', cells, '--work', str(tmp_path / 'work')]
    if slice_text is not None:
        slice_netlist = tmp_path / 'slice.v'
        slice_netlist.write_text(slice_text)
        arguments += ['--slice-netlist', str(slice_netlist)]
    if flow_log is not None:
        log = tmp_path / 'flow.log'
        log.write_text(flow_log)
        arguments += ['--flow-log', str(log)]
    if simulate:
        arguments += ['--simulator', simulator_command()]
    else:
        arguments += ['--trace-only']
    return scan_flush.main(arguments + list(extra))


# Tracing

def test_trace_finds_lengths_and_polarity():
    modules = scan_flush.Parser(small_slice(), 'small').modules()
    chains, orphans, plain_flops, falling, total = scan_flush.trace_chains(modules['agg_slice'], modules)
    assert [chain.length for chain in chains] == list(SLICE_LENGTHS)
    assert [chain.clock for chain in chains] == ['core_clk', 'core_clk', 'core_clk', 'ring_clk']
    assert [chain.inverted for chain in chains] == [0, 1, 0, 0]
    assert not orphans and not plain_flops and not falling and total == sum(SLICE_LENGTHS)
    assert all(not chain.errors for chain in chains)


def test_trace_enters_the_slice():
    modules = scan_flush.Parser(small_top(), 'top').modules()
    modules.update(scan_flush.Parser(small_slice(), 'slice').modules())
    inner = {'agg_slice': scan_flush.trace_chains(modules['agg_slice'], modules)[0]}
    chains = scan_flush.trace_chains(modules['kanawha_agg'], modules, inner)[0]
    assert [chain.length for chain in chains] == [3 + length for length in SLICE_LENGTHS]
    assert all(not chain.errors for chain in chains)


def test_trace_reports_a_swap_inside_a_chain(tmp_path):
    text = swap_scan_inputs(small_slice(), 'chain0_flop1', 'chain0_flop3')
    modules = scan_flush.Parser(text, 'swapped').modules()
    chains, orphans = scan_flush.trace_chains(modules['agg_slice'], modules)[:2]
    assert chains[0].length == 3
    assert sorted(orphans) == ['chain0_flop1', 'chain0_flop2']


# Whole runs with the simulator

def test_good_slice_passes(tmp_path, cells, capsys):
    assert run(tmp_path, cells, small_slice(), slice_flow_log()) == 0
    output = capsys.readouterr().out
    assert 'chain 0 core_clk expected 5 measured 5 inverted 0 mismatches 0' in output
    assert 'chain 1 core_clk expected 3 measured 3 inverted 1 mismatches 0' in output
    assert 'agg_slice PASSED' in output


def test_good_top_passes(tmp_path, cells, capsys):
    assert run(tmp_path, cells, small_top(), level='kanawha_agg', slice_text=small_slice()) == 0
    assert 'chain 3 ring_clk expected 5 measured 5' in capsys.readouterr().out


def test_swap_inside_a_chain_fails(tmp_path, cells, capsys):
    text = swap_scan_inputs(small_slice(), 'chain0_flop1', 'chain0_flop3')
    assert run(tmp_path, cells, text, slice_flow_log()) == 1
    output = capsys.readouterr().out
    assert '2 scan flops on no chain' in output
    assert 'chain 0 core_clk expected 5 measured 3' in output
    assert 'FAIL simulation: chain 0 expected 5 flops, measured 3' in output


def test_swap_between_chains_fails(tmp_path, cells, capsys):
    text = swap_scan_inputs(small_slice(), 'chain1_flop1', 'chain2_flop1')
    assert run(tmp_path, cells, text) == 1
    output = capsys.readouterr().out
    assert 'chain 1: ends on scan_out[2], not on scan_out[1]' in output
    assert 'chain 2: ends on scan_out[1], not on scan_out[2]' in output


def test_cut_link_fails(tmp_path, cells, capsys):
    text = set_scan_input(small_slice(), 'chain2_flop2', 'data_in')
    assert run(tmp_path, cells, text, slice_flow_log()) == 1
    output = capsys.readouterr().out
    assert 'chain 2: broken after chain2_flop1' in output
    assert re.search(r'chain 2 core_clk expected 4 measured -?\d+ inverted \d mismatches [1-9]', output)


def test_buffer_in_place_of_inverter_keeps_polarity(tmp_path, cells):
    text = small_slice().replace('INVx1_ASAP7_75t_R link_inverter', 'BUFx2_ASAP7_75t_R link_inverter')
    modules = scan_flush.Parser(text, 'buffered').modules()
    assert scan_flush.trace_chains(modules['agg_slice'], modules)[0][0].inverted == 1
    assert run(tmp_path, cells, text, slice_flow_log()) == 0


def test_wrong_clock_fails(tmp_path, cells, capsys):
    text = small_slice().replace('flop1 (.CLK(core_gated)', 'flop1 (.CLK(ring_buffered)', 1)
    assert run(tmp_path, cells, text, simulate=False) == 1
    assert 'chain0_flop1 is clocked by ring_clk, not core_clk' in capsys.readouterr().out


def test_crossed_slice_pins_fail(tmp_path, cells, capsys):
    text = small_top().replace('{head3_b_q, head2_b_q, head1_b_q, head0_b_q}', '{head3_b_q, head1_b_q, head2_b_q, '
                               'head0_b_q}')
    assert run(tmp_path, cells, text, level='kanawha_agg', slice_text=small_slice(), simulate=False) == 1
    assert 'chain 1: enters u_slice0.scan_in[2], not u_slice0.scan_in[1]' in capsys.readouterr().out


def test_flow_list_disagreement_fails(tmp_path, cells, capsys):
    assert run(tmp_path, cells, small_slice(), slice_flow_log((5, 3, 4, 3)), simulate=False) == 1
    assert 'chain 3: 2 flops of this level traced, the flow stitched 3' in capsys.readouterr().out


def test_order_list_catches_a_reordered_chain(tmp_path, cells, capsys):
    order = tmp_path / 'order.txt'
    assert run(tmp_path, cells, small_slice(), simulate=False, extra=['--save-order', str(order)]) == 0
    assert 'agg_slice 2 chain2_flop1' in order.read_text()

    # Link chain 2 as flop 0, 2, 1, 3: same length and polarity, another order
    text = small_slice()
    text = set_scan_input(text, 'chain2_flop2', 'chain2_q0')
    text = set_scan_input(text, 'chain2_flop1', 'chain2_q2')
    text = set_scan_input(text, 'chain2_flop3', 'chain2_q1')
    capsys.readouterr()
    assert run(tmp_path, cells, text, extra=['--expect-order', str(order)]) == 1
    output = capsys.readouterr().out
    assert 'chain 2 core_clk expected 4 measured 4' in output
    assert ('agg_slice chain 2 departs from the order list at flop 1 (chain2_flop2 where chain2_flop1 was listed)'
            in output)


def test_order_list_sets_the_expected_length(tmp_path, cells, capsys):
    order = tmp_path / 'order.txt'
    assert run(tmp_path, cells, small_slice(), simulate=False, extra=['--save-order', str(order)]) == 0
    text = swap_scan_inputs(small_slice(), 'chain0_flop1', 'chain0_flop3')
    capsys.readouterr()
    assert run(tmp_path, cells, text, extra=['--expect-order', str(order)]) == 1
    assert 'FAIL simulation: chain 0 expected 5 flops, measured 3' in capsys.readouterr().out


def test_missing_netlist_fails(tmp_path, cells, capsys):
    assert scan_flush.main(['--level', 'agg_slice', '--netlist', str(tmp_path / 'none.v'), '--cells', cells,
                            '--work', str(tmp_path / 'work'), '--trace-only']) == 1
    assert 'none.v is missing' in capsys.readouterr().out


def test_missing_simulator_fails(tmp_path, cells, capsys):
    assert run(tmp_path, cells, small_slice(), extra=['--simulator', 'no-such-simulator']) == 1
    assert 'the simulator could not start' in capsys.readouterr().out


def test_unparsed_netlist_fails(tmp_path, cells, capsys):
    assert run(tmp_path, cells, small_slice().replace('endmodule', 'always @(posedge core_clk);\nendmodule'),
               simulate=False) == 1
    assert 'FAILED' in capsys.readouterr().out


def test_simulator_command_is_set():
    assert shlex.split(simulator_command())
