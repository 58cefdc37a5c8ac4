"""Write every test case folder under tests/cases."""

import os
import random
import sys
from collections import Counter

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import program as conv
from model.assembler import Op, Program
from model.cluster import TILES, Cluster
from model.numbers import STATE_MASK, pack_row, to_coef, to_state, unpack_row
from model.tile import BLOCKING, NEGATIVE, POSITIVE

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
EV_LEAD = 8
START_WORD = 0xF0000000
REALIGN_WORD = 0xF1000000
STOP_WORD = 0xF2000000


def event_word(tile, leg, level, time, window):
    return (tile << 28) | (leg << 27) | (level << 26) | (time << 20) | ((window & 3) << 18)


def probe_item(slot0, slot1, enable0=True, enable1=True):
    return slot0 | (int(enable0) << 5) | (slot1 << 8) | (int(enable1) << 13)


def detector_item(current, voltage, enable=True):
    return current | (voltage << 8) | (int(enable) << 16)


def table_item(magnetizing, inductor):
    return (magnetizing << 8) | (inductor << 16)


def grid(length, substep):
    return 64 + length * substep


def realigned_grid(length, realign_cycle, realign_step):
    """Grid points at the pins when a realign word is handed over in window realign_step."""
    def point(substep):
        if substep <= realign_step:
            return grid(length, substep)
        return realign_cycle + 320 + length * (substep - realign_step - 1)
    return point


def place_edges(edges, point, length, windows, taken=()):
    """Hand each edge over in its own window, at least EV_LEAD cycles before its nominal end."""
    wanted = []
    for tile, tile_edges in edges.items():
        for time, leg, level in tile_edges:
            window, offset = divmod(time, 64)
            if window >= windows:
                continue
            cycle = point(window) + offset * (length - EV_LEAD) // 64
            wanted.append((cycle, time, tile, leg, level))
    wanted.sort()
    placed = []
    busy = set(taken)
    free = 0
    for cycle, time, tile, leg, level in wanted:
        cycle = max(cycle, free)
        while cycle in busy:
            cycle += 1
        window, offset = divmod(time, 64)
        if cycle > point(window) + length - EV_LEAD:
            raise ValueError(f"no cycle left for tile {tile} in window {window}")
        placed.append((cycle, event_word(tile, leg, level, offset, window)))
        free = cycle + 1
    return placed


class Case:
    def __init__(self, name, program, registers, config, events, host=(), bench_tile=0,
                 magnetizing=None, inductor=None):
        self.name = name
        self.program = program
        self.length = program.length
        self.words = program.assemble()
        library = conv.curve_library()
        self.magnetizing = magnetizing or library[0]
        self.inductor = inductor or library[1]
        self.registers = registers
        self.config = config
        self.events = sorted(events)
        self.host = list(host)
        self.bench_tile = bench_tile
        self.required = ()
        self.expected_drops = {}
        self.expected_ev_drop = 0
        self.transitions = set()

    def cluster(self):
        return Cluster(self.words, self.magnetizing, self.inductor, self.registers, self.config,
                       self.length)

    def run(self):
        self.model = self.cluster().run(self.events, self.host)
        self.substeps = self.model.schedule.stopped_after + 1
        self.compared = self.substeps - 1
        self.probes = sorted(
            (word for tile in self.model.tiles for word in tile.probes),
            key=lambda word: ((word >> 28) & 0xFFFF, word >> 60, (word >> 59) & 1))
        self.tile_events = self.bench_events()
        self.check_bench()
        self.check()
        return self

    # what the case is meant to show
    def check(self):
        tiles = self.model.tiles
        for word in self.probes:
            if (word >> 28) & 0xFFFF >= self.compared:
                raise ValueError(f"{self.name}: probe word past the compared sub-steps")
        landed = {}
        for substep, tile, entry, value in self.host:
            landed.setdefault(tile, []).append(substep)
        for tile, steps in landed.items():
            if tiles[tile].host_steps != steps:
                raise ValueError(f"{self.name}: host write to tile {tile} did not land")
        coverage = sum((tile.coverage for tile in tiles), Counter())
        missing = [item for item in self.required if not coverage[item]]
        if missing:
            raise ValueError(f"{self.name}: not covered: {', '.join(missing)}")
        for tile in tiles:
            if tile.drops != self.expected_drops.get(tile.number, 0):
                raise ValueError(f"{self.name}: tile {tile.number} dropped {tile.drops}")
            if not self.transitions <= set(tile.transitions):
                raise ValueError(f"{self.name}: tile {tile.number} misses a mode change")
        if self.model.ev_drop != self.expected_ev_drop:
            raise ValueError(f"{self.name}: EV_DROP is {self.model.ev_drop}")

    def bench_events(self):
        points = self.model.points
        events = []
        for cycle, word in self.events:
            if word >> 28 != self.bench_tile:
                continue
            window = max(step for step in points if points[step] <= cycle)
            offset = cycle - points[window]
            if offset >= self.length:
                raise ValueError(f"{self.name}: event in a realign gap")
            events.append((window * self.length + offset + 1, word))
        return events

    # the tile bench plays a contiguous grid and must see the same results
    def check_bench(self):
        cluster = self.cluster()
        tile = cluster.tiles[self.bench_tile]
        for substep, number, entry, value in self.host:
            if number == self.bench_tile:
                tile.schedule_host_write(substep, entry, value)
        events = dict(self.tile_events)
        end = (self.substeps + 1) * self.length + 16
        for cycle in range(end):
            substep, row = divmod(cycle, self.length)
            run = cycle < (self.substeps + 1) * self.length
            event = events.get(cycle)
            if substep < self.substeps:
                word = self.words[row]
                tile.tick(word, bool((word >> 60) & 1), row == 0, run, substep, event)
            elif run:
                tile.tick(0, False, False, True, substep, event)
            else:
                tile.tick(run=False, event=event)
        reference = self.model.tiles[self.bench_tile]
        if (tile.probes != reference.probes or tile.rf != reference.rf
                or tile.status() != reference.status()):
            raise ValueError(f"{self.name}: tile bench grid gives other results")

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        model = self.model
        params = [self.length, self.compared, len(self.events), len(self.probes), len(self.host),
                  self.bench_tile, self.substeps, len(self.tile_events)]
        ucode = self.words + [0] * (256 - len(self.words))
        status = [tile.status() for tile in model.tiles] + [model.ev_drop, 0]
        final = [value & STATE_MASK for tile in model.tiles for value in tile.rf]
        files = {
            "params": (params, 8),
            "ucode": (ucode, 16),
            "mag": (self.magnetizing, 16),
            "ind": (self.inductor, 16),
            "rf": ([value & STATE_MASK for value in self.registers], 7),
            "cfg": (self.config, 8),
            "events": ([(cycle << 32) | word for cycle, word in self.events], 16),
            "tile_events": ([(cycle << 32) | word for cycle, word in self.tile_events], 16),
            "host": ([(substep << 48) | (tile << 40) | (entry << 32) | (value & STATE_MASK)
                      for substep, tile, entry, value in self.host], 16),
            "probes": (self.probes, 16),
            "status": (status, 8),
            "final_rf": (final, 7),
        }
        for name, (values, digits) in files.items():
            lines = [f"{value:0{digits}x}" for value in values] or ["0" * digits]
            with open(os.path.join(folder, name + ".hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")


# converter tiles
def converter_set(seed, load_scale=1.0, period_scale=1.0):
    rng = random.Random(seed)
    tiles = []
    for number in range(TILES):
        converter = conv.Converter(
            vin=round(rng.uniform(0.85, 1.15), 3),
            turns=round(rng.uniform(0.9, 1.1), 3),
            inductance=round(rng.uniform(1.8, 2.2), 3),
            capacitance=round(rng.uniform(0.45, 0.55), 3),
            magnetizing=round(rng.uniform(7.0, 10.0), 3),
            resistance=round(rng.uniform(0.3, 0.45), 3),
            output_capacitance=round(rng.uniform(3.0, 5.0), 3),
            load=round(rng.uniform(1.5, 3.0) * load_scale, 3),
            resonance=round(rng.uniform(30.0, 40.0), 2),
        )
        switching = round(converter.resonance * period_scale * rng.uniform(0.95, 1.2) * 64)
        phase = rng.randrange(0, switching // 8)
        first = 64 + rng.randrange(0, 64)
        tiles.append((converter, switching & ~1, phase, first))
    return tiles


def converter_config(tiles, probes, seed):
    rng = random.Random(seed)
    config = []
    for number in range(TILES):
        slot0, slot1 = probes[number % len(probes)]
        config += [probe_item(slot0, slot1), detector_item(conv.ID, conv.U),
                   table_item(rng.randrange(32), rng.randrange(32))]
    return config


def converter_case(name, tiles, probes, substeps, seed, length=conv.PROGRAM_LENGTH, extra=(),
                   host=(), bench_tile=0, point=None, quiet=()):
    registers = []
    for converter, switching, phase, first in tiles:
        registers += converter.registers()
    edges = {number: conv.bridge_edges(switching, phase, first, substeps - 1)
             for number, (converter, switching, phase, first) in enumerate(tiles)
             if number not in quiet}
    point = point or (lambda substep: grid(length, substep))
    extra = list(extra)
    taken = {cycle for cycle, word in extra}
    events = [(0, START_WORD)] + place_edges(edges, point, length, substeps - 1, taken) + extra
    events.append((point(substeps - 1) + length // 2, STOP_WORD))
    config = converter_config(tiles, probes, seed)
    return Case(name, conv.converter_program(length), registers, config, events, host, bench_tile)


def workload():
    tiles = converter_set(11)
    probes = [(conv.IL, conv.VO), (conv.ID, conv.VC), (conv.VAB, conv.LM), (conv.IM, conv.ZF)]
    return converter_case("workload", tiles, probes, 201, 11, bench_tile=3)


# random microcode over constants and scratch entries
CONSTANTS = 16
OPS_COVERAGE = (
    ["op " + name for name in ("HOLD", "MUL", "MAC", "ADD", "SUB", "MOV", "PWLM", "PWLI", "MULV",
                               "MACV", "MULS", "MACS", "MOVZ", "DZON", "MACB", "HOLD15")]
    + ["saturate high", "saturate low", "tie odd", "tie even", "collision", "edge"]
    + [f"pwl {table} segment {segment}" for table in (0, 1) for segment in range(8)]
    + [f"pwl {table} below" for table in (0, 1)]
)


def random_table(rng, monotonic=True):
    breakpoints = sorted(rng.uniform(-8.0, 8.0) for _ in range(8))
    if not monotonic:
        rng.shuffle(breakpoints)
    rows = []
    for breakpoint in breakpoints:
        slope = rng.choice([rng.randrange(-(1 << 17), 1 << 17), (1 << 17) - 1, -(1 << 17),
                            rng.randrange(-(1 << 16), 1 << 16)])
        offset = rng.choice([rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-4096, 4096),
                             (1 << 17) - 1, -(1 << 17)])
        rows.append(pack_row(to_state(breakpoint), slope, offset))
    return rows


def ops_registers(rng, tables, number):
    constants = [
        (1 << 27) - 1, -(1 << 27), rng.randrange(-(1 << 27), 1 << 27),
        (rng.randrange(-(1 << 9), 1 << 9) << 18) | 0x08000,
        (rng.randrange(-(1 << 9), 1 << 9) << 18) | 0x1FFFF,
        (rng.randrange(-(1 << 9), 1 << 9) << 18) | 0x20000,
        2 * rng.randrange(-50, 50) + 1, 2 * rng.randrange(-50, 50) + 1,
        to_state(-9.5),
    ]

    # one point in each of four segments of each table
    for table, first in ((0, number), (1, number + 1)):
        for segment in (first % 8, (first + 4) % 8):
            breakpoint = unpack_row(tables[table][segment])[0]
            constants.append(min((1 << 27) - 1, breakpoint + rng.randrange(0, 1 << 18)))
    while len(constants) < CONSTANTS:
        constants.append(rng.randrange(-(1 << 27), 1 << 27))
    scratch = [rng.randrange(-(1 << 25), 1 << 25) for _ in range(32 - CONSTANTS)]
    return constants + scratch


def pick_read(rng, row, written):
    entry = rng.randrange(32)
    for distance in range(1, 5):
        if entry in written.get(row - distance, []):
            return rng.randrange(CONSTANTS)
    return entry


def ops_program(rng, length=32):
    program = Program(length)
    codes = ["HOLD", "MUL", "MAC", "ADD", "SUB", "MOV", "PWLM", "PWLI", "MULV", "MACV", "MULS",
             "MACS", "MOVZ", "DZON", "MACB", "HOLD15"]
    host_row = 3
    collision_rows = {8: (0, 1, 2), 20: (1, 2)}
    producer_row, consumer_row = 13, 18
    segment_reads = {(21, 0): ("PWLM", 9), (23, 0): ("PWLM", 10), (26, 0): ("PWLI", 11),
                     (29, 1): ("PWLI", 12)}
    switch_rows = {(4, 2): "MULS", (10, 0): "MOVZ", (11, 0): "MOVZ"}
    written = {}
    for row in range(length):
        for lane in range(3):
            while True:
                name = rng.choice(codes)
                if name in ("MULS", "MACS", "MACB") and row < 5:
                    continue
                if name == "MOVZ" and row < 11:
                    continue
                break
            a = pick_read(rng, row, written)
            b = pick_read(rng, row, written)
            if name == "PWLM":
                a = rng.choice([8, 9, 10, a])
            if name == "PWLI":
                a = rng.choice([8, 11, 12, a])
            d = CONSTANTS + rng.randrange(32 - CONSTANTS) if rng.random() < 0.7 else None
            if row == host_row and lane == 0:
                name, d = rng.choice(["MOV", "PWLM", "HOLD"]), None
            if row in collision_rows and lane in collision_rows[row]:
                d = 31
            if row == producer_row and lane == 1:
                name, d = "ADD", 30
            if row == consumer_row and lane == 2:
                name, a = "MUL", 30
            if d == 30 and producer_row < row < consumer_row:
                d = 29
            if (row, lane) in segment_reads:
                name, a = segment_reads[row, lane]
                d = None

            # rows 4 and 10 still see the old mode and fraction
            if (row, lane) in switch_rows:
                name = switch_rows[row, lane]
                d = CONSTANTS + rng.randrange(32 - CONSTANTS)
                program.allow(row, lane, "mode")
            program.rows[row][lane] = Op(name, a, b, d)
            if d is not None:
                written.setdefault(row, []).append(d)
    program.host_rows.add(host_row)

    # reads across the wrap go to constants
    for row in range(4):
        late = {op.d for earlier in program.rows[length - 4 + row:] for op in earlier if op.we}
        for op in program.rows[row]:
            if op.a in late:
                op.a = rng.randrange(CONSTANTS)
            if op.b in late:
                op.b = rng.randrange(CONSTANTS)
    return program


def ops():
    rng = random.Random(7)
    magnetizing = []
    inductor = []
    for model in range(32):
        magnetizing += random_table(rng, monotonic=model != 31)
        inductor += random_table(rng, monotonic=model != 30)
    program = ops_program(rng)
    registers = []
    config = []
    for number in range(TILES):
        mag_model = 31 if number == 11 else rng.randrange(31)
        ind_model = 30 if number == 10 else rng.randrange(30)
        tables = [magnetizing[8 * mag_model:8 * mag_model + 8],
                  inductor[8 * ind_model:8 * ind_model + 8]]
        registers += ops_registers(rng, tables, number)
        scratch = list(range(CONSTANTS, 32))
        rng.shuffle(scratch)
        config += [probe_item(scratch[0], scratch[1]),
                   detector_item(scratch[2], scratch[3], enable=number != 5),
                   table_item(mag_model, ind_model)]
    substeps = 40
    edges = {number: [(64 * 2 + 10 * number, 0, 1), (64 * 5 + 7, 1, 1), (64 * 9 + 40, 0, 0)]
             for number in range(0, TILES, 3)}
    events = [(0, START_WORD)] + place_edges(edges, lambda substep: grid(program.length, substep),
                                             program.length, substeps - 1)
    events.append((grid(program.length, substeps - 1) + 11, STOP_WORD))
    case = Case("ops", program, registers, config, events, bench_tile=3, magnetizing=magnetizing,
                inductor=inductor)
    case.required = OPS_COVERAGE
    return case


# window edges, early, late and stale events, a full buffer and a realign
def events():
    length = conv.PROGRAM_LENGTH
    substeps = 40
    realign_step = 20
    realign_cycle = grid(length, realign_step) + 14
    point = realigned_grid(length, realign_cycle, realign_step)
    tiles = converter_set(23)
    for converter, switching, phase, first in tiles:
        converter.vin = 1.0
    special = 2

    def word(leg, level, time, window, tile=special):
        return event_word(tile, leg, level, time, window)

    extra = [
        (point(5), word(0, 1, 10, 5)),
        (point(6) - EV_LEAD, word(0, 0, 50, 5)),
        (point(8) + 5, word(1, 1, 20, 9)),
        (point(12) + 10, word(1, 0, 0, 12)),
        (point(14) + 6, word(0, 1, 30, 13)),
        (point(16) + 9, word(0, 1, 30, 18)),
        (point(17) + 3, word(0, 1, 33, 17)),
        (point(19) + 4, word(0, 0, 12, 19)),
        (point(19) + 12, (13 << 28) | word(1, 1, 4, 19, 0)),
        (point(20) + 2, 0xF7000000),
        (realign_cycle, REALIGN_WORD),
        (point(23) + 7, START_WORD),
    ]
    for index, (leg, level, time) in enumerate([(0, 1, 5), (1, 1, 8), (0, 0, 40), (1, 0, 45),
                                                (0, 1, 50)]):
        extra.append((point(24) + 3 + index, word(leg, level, time, 25)))
    extra.append((point(27) + 1, word(0, 0, 0, 27)))
    extra.append((point(27) + 2, word(1, 0, 0, 27)))
    probes = [(conv.VAB, conv.ID)]
    case = converter_case("events", tiles, probes, substeps, 23, extra=extra, bench_tile=special,
                          point=point, quiet={special})
    case.expected_drops = {special: 3}
    case.expected_ev_drop = 3
    return case


# coefficient writes in mid-run
def host():
    tiles = converter_set(31)
    probes = [(conv.IL, conv.VO)] * TILES
    probes[5] = (conv.VO, conv.K_NGL)
    probes[9] = (conv.VAB, conv.K_VIN)
    writes = [(40, 5, conv.K_NGL, to_coef(-0.06)), (70, 9, conv.K_VIN, to_coef(0.6))]
    return converter_case("host", tiles, probes, 100, 31, host=writes, bench_tile=5)


# discontinuous conduction below resonance
def dcm():
    tiles = converter_set(41, load_scale=4.0, period_scale=1.9)
    probes = [(conv.ID, conv.U), (conv.IL, conv.VO)]
    case = converter_case("dcm", tiles, probes, 160, 41, length=40, bench_tile=1)
    case.transitions = {(POSITIVE, BLOCKING), (BLOCKING, NEGATIVE), (NEGATIVE, BLOCKING),
                        (BLOCKING, POSITIVE)}
    return case


CASE_BUILDERS = [workload, ops, events, host, dcm]


def main():
    for builder in CASE_BUILDERS:
        builder().run().write()


if __name__ == "__main__":
    main()
