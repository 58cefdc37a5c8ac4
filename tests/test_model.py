import pytest

from model.assembler import AssemblyError, Program
from model.numbers import (STATE_MAX, STATE_MIN, divide_fraction, pack_row, pwl, rnd, sat,
                           to_state, unpack_row)
from model.tile import BLOCKING, POSITIVE, Tile

HALF = 0x8000


def test_rounding_ties_to_even():
    assert [rnd(value, HALF) for value in (1, 3, 5, -1, -3, -5)] == [0, 2, 2, 0, -2, -2]
    assert rnd(7, 0x4000) == 2
    assert rnd(-7, 0x4000) == -2


def test_saturation():
    assert sat(STATE_MAX + 1) == STATE_MAX
    assert sat(STATE_MIN - 1) == STATE_MIN
    assert rnd(STATE_MAX, 0x1FFFF) == STATE_MAX
    assert rnd(STATE_MAX, -0x20000) == STATE_MIN
    assert rnd(STATE_MIN, -0x20000) == STATE_MAX


def test_pwl_segments():
    rows = [pack_row(to_state(point), 0x10000, point << 12) for point in range(-4, 4)]
    table = [unpack_row(row) for row in rows]
    assert pwl(to_state(-6.5), table) == (to_state(-6.5), 0)
    assert pwl(to_state(-4.0), table)[1] == 0
    assert pwl(to_state(0.25), table) == (to_state(0.25), 4)
    assert pwl(to_state(9.0), table) == (to_state(9.0), 7)
    table[5] = (to_state(-8.0), 0, 100)
    assert pwl(to_state(0.25), table) == (100 << 10, 5)


def test_detector_division():
    assert divide_fraction(1, 2) == 32
    assert divide_fraction(1, 3) == 21
    assert divide_fraction(5, 5) == 63
    assert divide_fraction(0, 0) == 0


def test_dzon():
    tile = Tile(0)
    program = Program(1)
    program.put(0, 0, "DZON", a=0, b=1)
    op = program.rows[0][0]
    assert tile._execute(0, op, 50, 20) == 30
    assert tile._execute(0, op, -50, 20) == -30
    assert tile._execute(0, op, 15, 20) == 0
    assert tile._execute(0, op, -20, 20) == 0


def run_tile(program, substeps, registers=(), events=(), detector=0):
    tile = Tile(0)
    tile.configure(1, detector)
    for entry, value in registers:
        tile.load_register(entry, value)
    words = program.assemble()
    timed = dict(events)
    for cycle in range((substeps + 1) * program.length + 8):
        substep, row = divmod(cycle, program.length)
        if substep < substeps:
            tile.tick(words[row], False, row == 0, True, substep, timed.get(cycle))
        else:
            tile.tick(run=True, event=timed.get(cycle))
    return tile


def test_bypass_at_distance_five():
    program = Program(16)
    program.put(0, 0, "ADD", a=1, b=2, d=3)
    program.put(4, 1, "MOV", a=3, d=4)
    program.put(5, 2, "MOV", a=3, d=5)
    with pytest.raises(AssemblyError):
        program.assemble()
    program.allow(4, 1)
    tile = run_tile(program, 1, [(1, 10), (2, 20), (3, 7)])
    assert tile.rf[3:6] == [30, 7, 30]


def test_averager():
    program = Program(32)
    program.put(0, 0, "MULV", b=1, d=2)
    rise_a = (1 << 26) | (16 << 20) | (1 << 18)
    rise_b = (1 << 27) | (1 << 26) | (48 << 20) | (1 << 18)
    tile = run_tile(program, 3, [(1, 0x10000)], [(40, rise_a), (45, rise_b)])
    assert tile.rf[2] == (48 - 16) << 16


def test_mode_from_diode_term():
    program = Program(32)
    program.put(5, 1, "MULS", a=3, d=4)
    tile = run_tile(program, 2, [(3, 99)])
    assert tile.mode == BLOCKING and tile.rf[4] == 0
    tile = run_tile(program, 2, [(3, 99)], detector=3 | (3 << 8) | (1 << 16))
    assert tile.mode == POSITIVE and tile.rf[4] == 99
