"""Tests of the open-item judge"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import open_items  # noqa: E402


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)
    return str(path)


def metrics(tmp_path, errors=0, setup=5.0, hold=3.0):
    route = write(tmp_path / 'route.json', json.dumps({'detailedroute__route__drc_errors': errors}))
    report = write(tmp_path / 'report.json', json.dumps({'finish__timing__setup__ws': setup,
                                                          'finish__timing__hold__ws': hold}))
    return ['--route', route, '--report', report]


def test_clean_route_passes(tmp_path, capsys):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'route', 'agg_slice'] + metrics(tmp_path)) == 0
    assert 'pass  routed_setup_agg_slice' in capsys.readouterr().out


def test_negative_slack_fails(tmp_path, capsys):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'route', 'agg_slice'] + metrics(tmp_path, setup=-1.5)) == 1
    assert 'FAIL  routed_setup_agg_slice: setup WNS -1.50 ps' in capsys.readouterr().out


def test_router_markers_fail(tmp_path):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'route', 'agg_slice'] + metrics(tmp_path, errors=3)) == 1


def test_listed_miss_stays_open(tmp_path, capsys):
    pending = write(tmp_path / 'pending', 'routed_hold_kanawha_agg   -4 ps at FF, repair ran out\n')
    assert open_items.main(['--pending', pending, 'route', 'kanawha_agg'] + metrics(tmp_path, hold=-4.0)) == 0
    assert 'open  routed_hold_kanawha_agg' in capsys.readouterr().out


def test_listed_row_that_passes_fails(tmp_path, capsys):
    pending = write(tmp_path / 'pending', 'routed_hold_kanawha_agg   old miss\n')
    assert open_items.main(['--pending', pending, 'route', 'kanawha_agg'] + metrics(tmp_path)) == 1
    assert 'remove it' in capsys.readouterr().out


def test_missing_metric_fails(tmp_path, capsys):
    pending = write(tmp_path / 'pending', '')
    route = write(tmp_path / 'route.json', '{}')
    report = write(tmp_path / 'report.json', '{"finish__timing__setup__ws": 1, "finish__timing__hold__ws": 1}')
    assert open_items.main(['--pending', pending, 'route', 'x', '--route', route, '--report', report]) == 1
    assert 'cannot judge' in capsys.readouterr().out


def test_missing_file_fails(tmp_path):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'route', 'x', '--route', str(tmp_path / 'none.json'),
                            '--report', str(tmp_path / 'none.json')]) == 1


def test_row_without_reason_fails(tmp_path):
    pending = write(tmp_path / 'pending', 'routed_hold_x\n')
    assert open_items.main(['--pending', pending, 'route', 'x'] + metrics(tmp_path)) == 1


def test_failing_command_listed_stays_open(tmp_path, capsys):
    pending = write(tmp_path / 'pending', 'equivalence_routed_x   undecided\n')
    assert open_items.main(['--pending', pending, 'run', 'equivalence_routed_x', '--', 'false']) == 0
    assert 'open  equivalence_routed_x: exit 1' in capsys.readouterr().out


def test_failing_command_unlisted_fails(tmp_path):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'run', 'equivalence_routed_x', '--', 'false']) == 1


def test_passing_command_passes(tmp_path):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'run', 'equivalence_routed_x', '--', 'true']) == 0


def test_missing_command_fails(tmp_path):
    pending = write(tmp_path / 'pending', '')
    assert open_items.main(['--pending', pending, 'run', 'key', '--', str(tmp_path / 'no_such_tool')]) == 1
