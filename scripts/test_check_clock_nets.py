# Clock net check tests

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, '..', 'tests', 'cases', 'clock_nets')
sys.path.insert(0, HERE)

import check_clock_nets  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def run(path, *extra):
    return check_clock_nets.main(['--limit', '50', '--clock', 'core_clk', '--clock', 'ring_clk'] + list(extra) + [path])


def edited(tmp_path, old, new):
    """A copy of the good log with one piece of text replaced."""
    with open(case('good.log')) as handle:
        text = handle.read()
    assert old in text
    path = tmp_path / 'edited.log'
    path.write_text(text.replace(old, new))
    return str(path)


def test_good_log_passes(capsys):
    assert run(case('good.log')) == 0
    out = capsys.readouterr().out
    assert 'PASS clock net check' in out
    assert '18 pins read, 0 over 50.0 ps' in out


def test_pin_over_the_limit_fails(capsys):
    assert run(case('over_limit.log')) == 1
    out = capsys.readouterr().out
    assert '1 pins over 50.0 ps on the clock nets, worst 53.15 ps at g_ingress.u_read_gate.u_icg/CLK' in out
    assert 'ICGx1_ASAP7_75t_R) on sram_clock_branch_3_out' in out


def test_missing_done_line_fails(capsys):
    assert run(case('no_done.log')) == 1
    assert 'no CLOCK_NET_DONE line' in capsys.readouterr().out


def test_clock_without_nets_fails(capsys):
    assert run(case('no_clock.log')) == 1
    assert 'no net of clock ring_clk found' in capsys.readouterr().out


def test_empty_log_fails(capsys):
    assert run(case('empty.log')) == 1
    assert 'is empty' in capsys.readouterr().out


def test_missing_log_fails(tmp_path, capsys):
    assert run(str(tmp_path / 'none.log')) == 1
    assert 'cannot judge' in capsys.readouterr().out


def test_error_line_fails(tmp_path, capsys):
    path = edited(tmp_path, 'CLOCK_NET_DONE', 'CLOCK_NET_ERROR the timer exited with 2\nCLOCK_NET_DONE')
    assert run(path) == 1
    assert 'error line: CLOCK_NET_ERROR the timer exited with 2' in capsys.readouterr().out


def test_timer_error_line_fails(tmp_path, capsys):
    path = edited(tmp_path, 'loading the layout', '[ERROR] no such pin')
    assert run(path) == 1
    assert 'error line: [ERROR] no such pin' in capsys.readouterr().out


def test_unparsed_line_fails(tmp_path, capsys):
    path = edited(tmp_path, 'kind=sram pins=2 over=0', 'kind=sram pins=2')
    assert run(path) == 1
    assert 'cannot parse' in capsys.readouterr().out


def test_unknown_line_fails(tmp_path, capsys):
    path = edited(tmp_path, 'CLOCK_NET_DONE', 'CLOCK_NET_NOTE pins=3\nCLOCK_NET_DONE')
    assert run(path) == 1
    assert 'unknown line CLOCK_NET_NOTE' in capsys.readouterr().out


def test_number_that_is_not_one_fails(tmp_path, capsys):
    path = edited(tmp_path, 'worst_ps=47.05 limit_ps', 'worst_ps=nan limit_ps')
    assert run(path) == 1
    assert 'worst_ps=nan is not a number' in capsys.readouterr().out


def test_no_nets_or_pins_read_fails(tmp_path, capsys):
    path = edited(tmp_path, 'nets=7 unloaded_nets=0 pins=18', 'nets=0 unloaded_nets=0 pins=0')
    assert run(path) == 1
    assert '0 clock nets and 0 pins read' in capsys.readouterr().out


def test_summary_that_hides_a_pin_fails(tmp_path, capsys):
    path = edited(tmp_path, 'CLOCK_NET_WORST rank=1',
                  'CLOCK_NET_OVER pin=u_a/CLK kind=register cell=DFFHQNx1_ASAP7_75t_R net=n1 clock=core_clk '
                  'edge=fall slew_ps=50.20\nCLOCK_NET_WORST rank=1')
    assert run(path) == 1
    out = capsys.readouterr().out
    assert '1 pin lines over the limit, the summary says 0' in out
    assert 'a pin reads 50.20 ps, the summary says 47.05 ps' in out


def test_other_limit_in_the_session_fails(tmp_path, capsys):
    path = edited(tmp_path, 'limit_ps=50.0\nCLOCK_NET_WORST', 'limit_ps=75.0\nCLOCK_NET_WORST')
    assert run(path) == 1
    assert 'judged against 75.0 ps, not 50.0 ps' in capsys.readouterr().out


def test_log_of_another_design_fails(capsys):
    assert run(case('good.log'), '--design', 'kanawha_agg') == 1
    assert 'the log is of agg_slice, not kanawha_agg' in capsys.readouterr().out


def test_summary_over_the_limit_fails_without_pin_lines(tmp_path, capsys):
    path = edited(tmp_path, 'over=0 worst_ps=47.05 limit_ps', 'over=0 worst_ps=51.00 limit_ps')
    assert run(path) == 1
    assert 'the summary reads a worst of 51.00 ps, over 50.0 ps, and lists no pin' in capsys.readouterr().out
