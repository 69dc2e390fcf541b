# Flat timing check tests

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_flat_timing  # noqa: E402

MODES = ('func', 'shift')
CORNERS = ('slow', 'fast')


def path_report(path_type, uncertainty, slack):
    lines = ['Startpoint: u_a/q', 'Endpoint: u_b/d', 'Path Group: core_clk', 'Path Type: %s' % path_type, '',
             ' Delay   Time   Description', '   0.0    0.0   clock core_clk (rise edge)']
    if uncertainty is not None:
        lines.append('%6.1f  500.0   clock uncertainty' % uncertainty)
    lines += ['        500.0   data required time', '%13.1f   slack' % slack, '']
    return lines


def session_log(mode, corner, setup=12.0, hold=8.0, spread=60.0, ahead=(31.0, 38.0), top_spef='top.spef',
                clocks='propagated', blocks=4, error=None, done=True, hold_uncertainty=(5.0, 5.0)):
    lines = ['read something', 'Startpoint: a', '']
    lines.append('FLAT %s %s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f' % (
        mode, corner, setup, min(setup, 0.0) * 10, hold, min(hold, 0.0) * 10))
    lines.append('FLAT_INPUTS %s %s top=kanawha_agg clocks=%s top_spef=%s blocks=%d unannotated_drivers=0 cells=370000' % (
        mode, corner, clocks, top_spef, blocks))
    lines += path_report('max', -25.0, setup)
    for uncertainty in hold_uncertainty:
        lines += path_report('min', uncertainty, hold)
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
    paths = write_logs(tmp_path, {('shift', 'slow'): {'hold': -4.0}})
    assert run(paths) == 1
    assert run(paths, '--hold-limit-ps', '-5') == 0


def test_skew_over_limit_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'fast'): {'spread': 121.0}})
    assert run(paths) == 1
    assert 'FAIL skew func fast' in capsys.readouterr().out


def test_sram_lead_is_reported_at_both_corners_and_not_judged(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'slow'): {'ahead': (30.3, 45.2)}, ('func', 'fast'): {'ahead': (-10.5, 29.5)}})
    assert run(paths) == 0
    output = capsys.readouterr().out
    assert 'NOTE SRAM lead func slow: 360 SRAM clock pins 30.3 to 45.2 ps ahead of their flops (reported, not judged)' in output
    assert 'NOTE SRAM lead func fast: 360 SRAM clock pins -10.5 to 29.5 ps' in output


def test_missing_sram_lead_fails(tmp_path, capsys):
    paths = write_logs(tmp_path)
    path = tmp_path / 'func_fast.log'
    path.write_text(''.join(line + '\n' for line in path.read_text().splitlines() if not line.startswith('SRAM_OFFSET')))
    assert run(paths) == 1
    assert 'MISS func fast: no SRAM clock lead' in capsys.readouterr().out


def test_b0_hold_is_derived_from_the_a0_uncertainty(tmp_path, capsys):
    assert run(write_logs(tmp_path)) == 0
    output = capsys.readouterr().out
    for mode in MODES:
        assert ('PASS B0 hold %s fast: hold WNS 3.0 ps with 10.0 ps of uncertainty, derived as the 8.0 ps read '
                'with 5.0 ps less 5.0 ps' % mode) in output
    assert 'B0 hold func slow' not in output


def test_b0_hold_fails_at_fast_in_each_mode(tmp_path, capsys):
    for mode in MODES:
        paths = write_logs(tmp_path, {(mode, 'fast'): {'hold': 4.9}})
        assert run(paths) == 1
        output = capsys.readouterr().out
        assert 'FAIL B0 hold %s fast: hold WNS -0.1 ps with 10.0 ps' % mode in output
        assert 'PASS flat %s fast' % mode in output


def test_b0_hold_passes_at_zero(tmp_path):
    assert run(write_logs(tmp_path, {('func', 'fast'): {'hold': 5.0}, ('shift', 'fast'): {'hold': 5.0}})) == 0


def test_b0_hold_is_not_judged_at_slow(tmp_path):
    assert run(write_logs(tmp_path, {('func', 'slow'): {'hold': 1.0}, ('shift', 'slow'): {'hold': 1.0}})) == 0


def test_level_alone_is_judged_with_16_ps(tmp_path, capsys):
    alone = {'blocks': 0}
    paths = write_logs(tmp_path, {(mode, corner): dict(alone, hold=10.9) for mode in MODES for corner in CORNERS})
    assert run(paths, '--blocks', '0') == 1
    assert 'FAIL B0 hold func fast: hold WNS -0.1 ps with 16.0 ps' in capsys.readouterr().out
    paths = write_logs(tmp_path, {(mode, corner): dict(alone, hold=11.0) for mode in MODES for corner in CORNERS})
    assert run(paths, '--blocks', '0') == 0


def test_b0_hold_read_with_another_uncertainty_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('shift', 'fast'): {'hold_uncertainty': (5.0, 10.0)}})
    assert run(paths) == 1
    assert 'FAIL B0 hold shift fast: hold paths' in capsys.readouterr().out
    paths = write_logs(tmp_path, {(mode, corner): {'hold_uncertainty': (10.0,), 'hold': 2.0}
                                  for mode in MODES for corner in CORNERS})
    assert run(paths, '--read-hold-uncertainty-ps', '10') == 0


def test_b0_hold_without_a_hold_path_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, {('func', 'fast'): {'hold_uncertainty': ()}})
    assert run(paths) == 1
    assert 'func fast: no hold path reported' in capsys.readouterr().out


def test_b0_hold_without_the_fast_corner_fails(tmp_path, capsys):
    paths = write_logs(tmp_path, skip=[(mode, 'fast') for mode in MODES])
    assert check_flat_timing.main(paths + ['--corners', 'slow']) == 1
    assert 'B0 hold not judged: the fast corner was not timed' in capsys.readouterr().out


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
