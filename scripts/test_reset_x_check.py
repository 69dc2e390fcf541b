# Reset check tests

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import reset_x_check  # noqa: E402

MODELS = [os.path.join(REPOSITORY, 'tb', 'models', 'ICGx1_ASAP7_75t_R.sv'),
          os.path.join(REPOSITORY, 'rtl', 'models', 'fakeregfile_128x64.sv'),
          os.path.join(REPOSITORY, 'rtl', 'models', 'fakeregfile_64x64.sv')]


def rtl_simulator_command():
    """The RTL simulator command of tools/sim.mk, unless RTL_SIMULATOR gives one."""
    command = os.environ.get('RTL_SIMULATOR')
    if command:
        return command
    result = subprocess.run(['make', '-s', '-f', os.path.join(REPOSITORY, 'tools', 'sim.mk'),
                             'rtl-simulator-command'], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def run_rtl(tmp_path, design_json, extra=()):
    arguments = ['--rtl', design_json, '--simulator', rtl_simulator_command(), '--work', str(tmp_path / 'work'),
                 '--idle-cycles', '400']
    for model in MODELS:
        arguments += ['--model', model]
    return reset_x_check.main(arguments + list(extra))


def copy_design(tmp_path):
    """A copy of the RTL and design.json, for a variant with one line changed."""
    shutil.copytree(os.path.join(REPOSITORY, 'rtl'), tmp_path / 'rtl')
    shutil.copy(os.path.join(REPOSITORY, 'design.json'), tmp_path / 'design.json')
    return tmp_path


def test_rtl_passes(tmp_path, capsys):
    assert run_rtl(tmp_path, os.path.join(REPOSITORY, 'design.json')) == 0
    output = capsys.readouterr().out
    for name in reset_x_check.CONTROL_OUTPUTS:
        assert 'output %s ' % name in output
    assert 'RESET X PASS' in output


def test_no_reset_fails(tmp_path, capsys):
    assert run_rtl(tmp_path, os.path.join(REPOSITORY, 'design.json'), ['--no-reset']) == 1
    output = capsys.readouterr().out
    assert 'FAIL req0_ready: unknown in' in output
    assert 'FAIL resp3_valid: unknown in' in output


def test_logic_reset_removed_fails(tmp_path, capsys):
    design = copy_design(tmp_path)
    path = design / 'rtl' / 'reset_sync.sv'
    text = path.read_text()
    assert 'logic_reset <= ~synced_reset_n;' in text
    path.write_text(text.replace('logic_reset <= ~synced_reset_n;', "logic_reset <= 1'b0;"))
    assert run_rtl(tmp_path, str(design / 'design.json')) == 1
    assert 'FAIL req1_ready: unknown in' in capsys.readouterr().out


def test_missing_source_fails(tmp_path, capsys):
    design = copy_design(tmp_path)
    os.remove(design / 'rtl' / 'ingress_queue.sv')
    assert run_rtl(tmp_path, str(design / 'design.json')) == 1
    assert 'ingress_queue.sv is missing' in capsys.readouterr().out


def test_missing_simulator_fails(tmp_path, capsys):
    assert run_rtl(tmp_path, os.path.join(REPOSITORY, 'design.json'), ['--simulator', 'no-such-simulator']) == 1
    assert 'the simulator could not start' in capsys.readouterr().out


def test_silent_bench_fails():
    failures = []
    reset_x_check.judge(0, ['RESET X PASS'], 'log', failures)
    assert 'req0_ready: the bench reported nothing' in failures
    assert 'the bench did not report the end of the core reset' in failures


def test_design_list_is_read():
    with open(os.path.join(REPOSITORY, 'design.json')) as handle:
        names = json.load(handle)['files']
    assert len(reset_x_check.design_files(os.path.join(REPOSITORY, 'design.json'))) == len(names)


@pytest.mark.parametrize('name', reset_x_check.CONTROL_OUTPUTS)
def test_control_outputs_are_ports(name):
    with open(os.path.join(REPOSITORY, 'rtl', 'kanawha_agg.sv')) as handle:
        assert re.search(r'output\s+logic\s+%s\b' % name, handle.read())
