# Bench figure check tests

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_bench_figures  # noqa: E402


def write_log(path, figures, verdict='BENCH PASS'):
    lines = ['BENCH test pulls seed 1 core period 0.851 ns ring period 10.0 ns', '[121.7 ns] ports ready after power-up']
    lines += ['FIGURE %s %s' % item for item in figures]
    lines += ['BENCH checked 2370 pulls and 16 ring frames in 2944 core cycles', verdict]
    path.write_text('\n'.join(lines) + '\n')
    return str(path)


def logs(tmp_path, latency='15', rate='1.0000', throughput='75.206', verdict='BENCH PASS'):
    pulls = [('pull_rate_per_cycle', rate), ('pull_latency_cycles', latency)]
    workload = [('peak_gelem_per_s', throughput), ('steady_start_ns', '462.9'), ('pull_latency_cycles', '15')]
    return [write_log(tmp_path / 'pulls.log', [item for item in pulls if item[1] is not None], verdict),
            write_log(tmp_path / 'workload.log', [item for item in workload if item[1] is not None])]


def test_figures_within_bounds_pass(tmp_path, capsys):
    assert check_bench_figures.main(logs(tmp_path)) == 0
    assert 'PASS bench figure check' in capsys.readouterr().out


def test_late_pull_fails(tmp_path, capsys):
    assert check_bench_figures.main(logs(tmp_path, latency='17')) == 1
    assert 'FAIL pull_latency_cycles' in capsys.readouterr().out


def test_fifteen_pulls_in_sixteen_cycles_fail(tmp_path, capsys):
    assert check_bench_figures.main(logs(tmp_path, rate='0.9375')) == 1
    assert 'FAIL pull_rate_per_cycle: pull rate 0.9375' in capsys.readouterr().out


def test_slowest_run_sets_the_pull_rate(tmp_path, capsys):
    stream = write_log(tmp_path / 'stream.log', [('pull_rate_per_cycle', '0.9987'), ('pull_latency_cycles', '15')])
    assert check_bench_figures.main(logs(tmp_path) + [stream]) == 1
    assert 'FAIL pull_rate_per_cycle: pull rate 0.9987' in capsys.readouterr().out


def test_low_throughput_fails(tmp_path):
    assert check_bench_figures.main(logs(tmp_path, throughput='74.990')) == 1


def test_missing_figure_fails(tmp_path, capsys):
    assert check_bench_figures.main(logs(tmp_path, rate=None)) == 1
    assert 'no FIGURE pull_rate_per_cycle' in capsys.readouterr().out


def test_failed_run_cannot_pass(tmp_path):
    assert check_bench_figures.main(logs(tmp_path, verdict='BENCH FAIL at 10.0 ns: resp0 late')) == 2


def test_unreadable_figure_cannot_pass(tmp_path):
    assert check_bench_figures.main(logs(tmp_path, throughput='fast')) == 2


def test_missing_log_cannot_pass(tmp_path):
    assert check_bench_figures.main(logs(tmp_path) + [str(tmp_path / 'absent.log')]) == 2
