# Slice budget tests

import os
import pathlib
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import slice_budget  # noqa: E402

SCRIPT = os.path.join(HERE, 'slice_budget.py')
CONSTRAINTS = os.path.join(HERE, '..', 'constraints', 'agg_slice')
RELEASE = os.path.join(HERE, '..', 'tests', 'cases', 'slice_budget', 'release_1_0')
RELEASE_PATH = pathlib.Path(RELEASE)


def log(required=300.0, arrival=400.0, done=True, skip=None):
    lines = ['BUDGET_CLOCK clock=core_clk period_ps=851.0']
    for name in slice_budget.SLICES:
        for direction, groups in (('input', slice_budget.INPUT_GROUPS), ('output', slice_budget.OUTPUT_GROUPS)):
            for group in groups:
                if (name, group) == skip:
                    continue
                kind, time = ('arrival_ps', arrival) if direction == 'input' else ('required_ps', required)
                lines.append('BUDGET_GROUP slice=%s group=%s direction=%s pins=2 %s=%.1f at=%s/%s[0] '
                             'slack_ps=50.0 slack_at=%s/%s[1]' % (name, group, direction, kind, time, name, group,
                                                                   name, group))
    if done:
        lines.append('BUDGET_DONE')
    return '\n'.join(lines) + '\n'


def test_reads_the_slice_constraints():
    print('slice budget: every group of the slice constraints has a budget')
    limits = slice_budget.read_constraints(CONSTRAINTS)
    assert limits['period'] == pytest.approx(851.0)
    assert limits['uncertainty'] == pytest.approx(25.0)
    assert sorted(limits['budget']) == sorted(slice_budget.INPUT_GROUPS + slice_budget.OUTPUT_GROUPS)
    assert all(0.0 < value < limits['period'] for value in limits['budget'].values())


def test_reads_the_release_constraints():
    print('slice budget: release 1.0 gave 40% before every input and 50% after every output')
    limits = slice_budget.read_constraints(RELEASE)
    assert limits['budget']['op_elements'] == pytest.approx(340.4)
    assert limits['budget']['pull_sums'] == pytest.approx(425.5)


def test_turns_required_times_into_output_delays():
    print('slice budget: an output required 300 ps after the mean edge leaves the top 526 ps')
    limits = slice_budget.read_constraints(RELEASE)
    _, groups = slice_budget.read_log(log())
    rows = slice_budget.table(groups, limits)
    inputs = [row for row in rows if row[1] == 'input']
    outputs = [row for row in rows if row[1] == 'output']
    assert inputs[0][4:8] == ['400.0'] * 4
    assert inputs[0][8] == '-59.6'
    assert outputs[0][4:8] == ['526.0'] * 4
    assert outputs[0][8] == '-100.5'
    assert outputs[-1][0] == 'scan_out[0:2]'


@pytest.mark.parametrize('text, message', [
    ('set core_input_shares {\n  op_valid 0.40\n}\n', 'lacks'),
    ('set core_output_shares {}\n', 'no list core_input_shares'),
    ('set core_input_shares {op_valid x}\n', 'the share'),
])
def test_refuses_incomplete_shares(tmp_path, text, message):
    print('slice budget: refuses port shares where %s' % message)
    for name in ('func.sdc', 'clocks.sdc'):
        (tmp_path / name).write_text((RELEASE_PATH / name).read_text())
    (tmp_path / 'ports.sdc').write_text(text)
    with pytest.raises(slice_budget.BudgetError, match=message):
        slice_budget.read_constraints(str(tmp_path))


@pytest.mark.parametrize('text, message', [
    (log(done=False), 'did not finish'),
    (log(skip=('u_slice2', 'pull_sums')), 'no figures for pull_sums of u_slice2'),
    ('BUDGET_ERROR cannot read top.v\n' + log(), 'cannot read top.v'),
    (log().replace('period_ps=851.0', 'period_ps=x'), 'cannot read'),
])
def test_refuses_an_incomplete_report(text, message):
    print('slice budget: refuses a report where %s' % message)
    with pytest.raises(slice_budget.BudgetError, match=message):
        slice_budget.read_log(text)


def test_fails_from_the_command_line(tmp_path):
    print('slice budget: a report without its end fails the command and writes nothing')
    report = tmp_path / 'budget.log'
    report.write_text(log(done=False))
    target = tmp_path / 'budget.rst'
    result = subprocess.run([sys.executable, SCRIPT, str(report), '--constraints', CONSTRAINTS, '--run', 'test',
                             '-o', str(target)], capture_output=True, text=True)
    assert result.returncode == 1
    assert 'FAIL the timer did not finish' in result.stdout
    assert not target.exists()


def test_writes_a_generated_table(tmp_path):
    print('slice budget: the table says what made it')
    report = tmp_path / 'budget.log'
    report.write_text(log(required=600.0, arrival=300.0))
    target = tmp_path / 'budget.rst'
    result = subprocess.run([sys.executable, SCRIPT, str(report), '--constraints', RELEASE, '--run', 'run T1',
                             '-o', str(target)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert text.startswith('.. Generated by scripts/slice_budget.py by make slice-budget')
    assert 'flat timing of run T1.' in text
    assert text.count('   * - ') == 1 + 15


def test_fails_on_the_release_table(tmp_path):
    print('slice budget: the release 1.0 layouts take more than their budget in 13 of 15 groups')
    target = tmp_path / 'budget.rst'
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(RELEASE, 'budget.log'), '--constraints', RELEASE,
                             '--run', 'release 1.0', '-o', str(target)], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert 'FAIL op_elements: the top takes 541.5 ps, 201.1 ps over the budget of 340.4 ps' in result.stdout
    assert 'FAIL 13 of 15 groups over budget' in result.stdout
    assert target.exists()


def test_passes_where_every_group_fits(tmp_path):
    print('slice budget: a top that keeps every budget passes')
    report = tmp_path / 'budget.log'
    report.write_text(log(required=600.0, arrival=300.0))
    target = tmp_path / 'budget.rst'
    result = subprocess.run([sys.executable, SCRIPT, str(report), '--constraints', RELEASE, '--run', 'run T2',
                             '-o', str(target)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert 'every group within its budget' in result.stdout
