# Hold buffer, SLVT and utilization check tests

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_cell_mix  # noqa: E402

# Cell areas in um2 from the kit's LEF
LOGIC = ('BUFx2_ASAP7_75t_R', 0.27 * 0.27)
LOGIC_SLVT = ('BUFx2_ASAP7_75t_SL', 0.27 * 0.27)
DELAY = ('HB1xp67_ASAP7_75t_R', 0.216 * 0.27)
TAP = ('TAPCELL_ASAP7_75t_R', 0.108 * 0.27)
FILL = 'FILLER_ASAP7_75t_R'
SRAM = ('fakeregfile_128x64', 8.36 * 33.6)

BLOCK_LEF = '''VERSION 5.8 ;
MACRO test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
END test_block
END LIBRARY
'''


def write_def(path, components, die=(100.0, 100.0), rows=10, row_sites=200, declared=None, end=True):
    """A placed DEF with the given (name, master) components, in 1000 units a micron."""
    lines = ['VERSION 5.8 ;', 'DESIGN test ;', 'UNITS DISTANCE MICRONS 1000 ;',
             'DIEAREA ( 0 0 ) ( %d %d ) ;' % (round(die[0] * 1000), round(die[1] * 1000))]
    for row in range(rows):
        lines.append('ROW ROW_%d asap7sc7p5t 1080 %d N DO %d BY 1 STEP 54 0 ;' % (row, 1080 + 270 * row, row_sites))
    lines.append('COMPONENTS %d ;' % (len(components) if declared is None else declared))
    for index, (name, master) in enumerate(components):
        lines.append('    - %s %s + PLACED ( %d 1080 ) N ;' % (name, master, 1080 + 10 * index))
    if end:
        lines.append('END COMPONENTS')
    lines += ['NETS 0 ;', 'END NETS', 'END DESIGN']
    path.write_text('\n'.join(lines) + '\n')
    return str(path)


def cells(count, master, prefix):
    return [('%s%d' % (prefix, index), master) for index in range(count)]


def base(logic=940, hold=40, slvt=0, delay=0, taps=20, fill=30, srams=0):
    return (cells(logic, LOGIC[0], 'u_logic_') + cells(hold, LOGIC[0], 'hold') + cells(slvt, LOGIC_SLVT[0], 'u_fast_')
            + cells(delay, DELAY[0], 'u_delay_') + cells(taps, TAP[0], 'TAP_') + cells(fill, FILL, 'FILLER_')
            + cells(srams, SRAM[0], 'u_sram_'))


def run(path, *extra):
    return check_cell_mix.main(['agg_slice', path] + list(extra))


def test_clean_level_passes(tmp_path, capsys):
    assert run(write_def(tmp_path / 'clean.def', base())) == 0
    output = capsys.readouterr().out
    assert 'HOLD agg_slice buffers=40 named_hold=40 delay_cells=0' in output
    assert 'PASS agg_slice cell mix check' in output


def test_hold_buffers_over_limit_fail(tmp_path, capsys):
    assert run(write_def(tmp_path / 'hold.def', base(logic=900, hold=80))) == 1
    assert 'FAIL agg_slice hold buffers' in capsys.readouterr().out


def test_delay_cells_count_whatever_their_name(tmp_path, capsys):
    assert run(write_def(tmp_path / 'delay.def', base(logic=880, hold=40, delay=90))) == 1
    assert 'delay_cells=90' in capsys.readouterr().out


def test_slvt_over_limit_fails(tmp_path, capsys):
    assert run(write_def(tmp_path / 'slvt.def', base(logic=700, slvt=260))) == 1
    assert 'FAIL agg_slice SLVT cells' in capsys.readouterr().out


def test_slvt_at_limit_passes(tmp_path):
    assert run(write_def(tmp_path / 'slvt.def', base(logic=710, hold=40, slvt=250))) == 0


def die_for(utilization, components):
    area = {LOGIC[0]: LOGIC[1], LOGIC_SLVT[0]: LOGIC_SLVT[1], DELAY[0]: DELAY[1], TAP[0]: TAP[1], SRAM[0]: SRAM[1]}
    used = sum(area.get(master, 0.0) for _, master in components)
    side = (used / utilization) ** 0.5
    return (side, side)


def test_utilization_on_target_passes(tmp_path, capsys):
    components = base(srams=4)
    path = write_def(tmp_path / 'util.def', components, die=die_for(0.62, components))
    assert run(path, '--utilization') == 0
    assert 'UTILIZATION agg_slice outline_pct=62.0' in capsys.readouterr().out


def test_utilization_off_target_fails(tmp_path, capsys):
    components = base(srams=4)
    path = write_def(tmp_path / 'util.def', components, die=die_for(0.597, components))
    assert run(path, '--utilization') == 1
    assert 'FAIL agg_slice utilization' in capsys.readouterr().out


def test_utilization_over_band_fails(tmp_path, capsys):
    components = base(srams=4)
    path = write_def(tmp_path / 'util.def', components, die=die_for(0.635, components))
    assert run(path, '--utilization') == 1
    assert 'FAIL agg_slice utilization: 63.50% of the outline' in capsys.readouterr().out


def test_utilization_without_srams_cannot_pass(tmp_path):
    assert run(write_def(tmp_path / 'util.def', base()), '--utilization') == 2


def test_blocks_are_no_cells(tmp_path, capsys):
    lef = tmp_path / 'block.lef'
    lef.write_text(BLOCK_LEF)
    path = write_def(tmp_path / 'top.def', base() + cells(4, 'test_block', 'u_slice'))
    assert check_cell_mix.main(['kanawha_agg', path, '--lef', str(lef)]) == 0
    assert 'blocks=4' in capsys.readouterr().out


def test_unknown_master_cannot_pass(tmp_path):
    assert run(write_def(tmp_path / 'unknown.def', base() + [('u_odd', 'NOSUCHCELL_ASAP7_75t_R')])) == 2


def test_truncated_def_cannot_pass(tmp_path):
    assert run(write_def(tmp_path / 'cut.def', base(), end=False)) == 2


def test_miscounted_components_cannot_pass(tmp_path):
    assert run(write_def(tmp_path / 'count.def', base(), declared=5000)) == 2


def test_missing_def_cannot_pass(tmp_path):
    assert run(str(tmp_path / 'absent.def')) == 2
