# Flat timing check tests

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_flat_timing  # noqa: E402

MODES = ('func', 'shift')
CORNERS = ('slow', 'fast')


def session_log(mode, corner, setup=12.0, hold=8.0, spread=60.0, ahead=(31.0, 38.0), top_spef='top.spef',
                clocks='propagated', blocks=4, error=None, done=True):
    lines = ['read something', 'Startpoint: a', '']
    lines.append('FLAT %s %s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f' % (
        mode, corner, setup, min(setup, 0.0) * 10, hold, min(hold, 0.0) * 10))
    lines.append('FLAT_INPUTS %s %s top=kanawha_agg clocks=%s top_spef=%s blocks=%d unannotated_drivers=0 cells=370000' % (
        mode, corner, clocks, top_spef, blocks))
    if mode == 'func':
        lines.append('SKEW %s %s clock=core_clk flops=69602 sram_pins=360 earliest_ps=200.0 latest_ps=%.1f '
                     'spread_ps=%.1f flop_spread_ps=40.0' % (mode, corner, 200.0 + spread, spread))
        lines.append('SRAM_OFFSET %s %s pins=360 least_ahead_ps=%.1f most_ahead_ps=%.1f' % (mode, corner, *ahead))
    if error:
        lines.append('FLAT_ERROR %s %s %s' % (mode, corner, error))
    if done:
        lines.append('FLAT_DONE %s %s 20 s' % (mode, corner))
    return '\n'.join(lines) + '\n'


def write_logs(folder, changes=None, skip=()):
    """One log a session; changes maps (mode, corner) to keyword arguments of session_log."""
    paths = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) in skip:
                continue
            path = folder / ('%s_%s.log' % (mode, corner))
            path.write_text(session_log(mode, corner, **(changes or {}).get((mode, corner), {})))
            paths.append(str(path))
    return paths


def run(paths, *extra):
    return check_flat_timing.main(list(extra) + paths)


def test_clean_logs_pass(tmp_path, capsys):
    assert run(write_logs(tmp_path)) == 0
    assert 'PASS flat timing check' in capsys.readouterr().out


def test_negative_setup_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'slow'): {'setup': -3.2}})
    assert run(paths) == 1
    assert 'FAIL flat func slow' in capsys.readouterr().out


def test_negative_hold_fails_unless_a_limit_allows_it(tmp_path):
    paths = write_logs(tmp_path, {('shift', 'fast'): {'hold': -4.0}})
    assert run(paths) == 1
    assert run(paths, '--hold-limit-ps', '-5') == 0


def test_skew_over_limit_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'fast'): {'spread': 121.0}})
    assert run(paths) == 1
    assert 'FAIL skew func fast' in capsys.readouterr().out


def test_sram_behind_its_flops_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'slow'): {'ahead': (-10.5, 33.3)}})
    assert run(paths) == 1
    assert 'FAIL SRAM offset func slow' in capsys.readouterr().out


def test_sram_too_far_ahead_fails(tmp_path):
    assert run(write_logs(tmp_path, {('func', 'fast'): {'ahead': (31.0, 44.0)}})) == 1


def test_missing_session_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, skip=[('shift', 'fast')])
    assert run(paths) == 1
    assert 'shift fast: no slack figures' in capsys.readouterr().out


def test_unfinished_session_fails(tmp_path):
    assert run(write_logs(tmp_path, {('shift', 'slow'): {'done': False}})) == 1


def test_timer_error_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'slow'): {'error': 'cannot read top.spef'}})
    assert run(paths) == 1
    assert 'cannot read top.spef' in capsys.readouterr().out


def test_top_without_parasitics_fails_unless_allowed(tmp_path):
    paths = write_logs(tmp_path, {(mode, corner): {'top_spef': 'none'} for mode in MODES for corner in CORNERS})
    assert run(paths) == 1
    assert run(paths, '--allow-missing-top-spef') == 0


def test_ideal_clocks_fail_unless_allowed(tmp_path):
    paths = write_logs(tmp_path, {('func', 'slow'): {'clocks': 'ideal'}})
    assert run(paths) == 1
    assert run(paths, '--allow-ideal-clocks') == 0


def test_missing_block_copy_fails(tmp_path):
    assert run(write_logs(tmp_path, {('func', 'fast'): {'blocks': 3}})) == 1


def test_missing_skew_line_fails(tmp_path):
    paths = write_logs(tmp_path)
    path = tmp_path / 'func_slow.log'
    path.write_text(''.join(line + '\n' for line in path.read_text().splitlines() if not line.startswith('SKEW')))
    assert run(paths) == 1


def test_unreadable_figure_cannot_pass(tmp_path):
    paths = write_logs(tmp_path)
    path = tmp_path / 'func_fast.log'
    path.write_text(path.read_text().replace('hold_wns_ps=8.0', 'hold_wns_ps=INF'))
    assert run(paths) == 2


def test_missing_log_cannot_pass(tmp_path):
    paths = write_logs(tmp_path) + [str(tmp_path / 'absent.log')]
    assert run(paths) == 2


def test_timing_script_stops_on_a_missing_netlist(tmp_path):
    environment = dict(os.environ, FLAT_MODE='func', FLAT_CORNER='slow', FLAT_TOP='kanawha_agg', FLAT_LIBS='x.lib',
                       FLAT_TOP_NETLIST=str(tmp_path / 'absent.v'), FLAT_SDC=str(tmp_path / 'absent.sdc'))
    result = subprocess.run(['tclsh', os.path.join(HERE, 'flat_timing.tcl')], env=environment,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert 'FLAT_ERROR cannot read' in result.stdout
