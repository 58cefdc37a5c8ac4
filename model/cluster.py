"""Cluster model: sequencer, window grid, event routing and the twelve tiles."""

from model.numbers import unpack_row
from model.tile import Tile

TILES = 12
CONTROL_TILE = 15
START = 0
REALIGN = 1
STOP = 2
START_DELAY = 64
REALIGN_DELAY = 320
DRAIN = 16


class GridError(Exception):
    pass


class Schedule:
    """Sub-step grid at the cluster pins, built from the control words."""

    def __init__(self, length):
        self.length = length
        self.stopped_after = None
        self.drops = 0
        self.origin = None
        self.origin_step = 0

    def running_step(self, cycle):
        return self.origin_step + (cycle - self.origin) // self.length

    def control(self, cycle, command):
        running = self.origin is not None and self.stopped_after is None
        if command == START:
            if running:
                self.drops += 1
                return
            self.origin = cycle + START_DELAY
            self.origin_step = 0
            return
        if command not in (REALIGN, STOP):
            self.drops += 1
            return
        # a stop while stopped is ignored without a count
        if not running:
            if command == REALIGN:
                self.drops += 1
            return
        if cycle < self.origin:
            raise GridError(f"control word at {cycle} before the grid point {self.origin}")
        step = self.running_step(cycle)
        if command == REALIGN:
            self.origin = cycle + REALIGN_DELAY
            self.origin_step = step + 1
        else:
            self.stopped_after = step

    def finish(self):
        if self.stopped_after is None:
            raise GridError("no stop word")


def build_schedule(events, length):
    schedule = Schedule(length)
    starts = {}
    if events[0][0] != 0 or (events[0][1] >> 24) != 0xF0:
        raise GridError("the first word must be a start word at cycle 0")
    for cycle, word in events:
        if word >> 28 == CONTROL_TILE:
            before = schedule.origin, schedule.origin_step
            schedule.control(cycle, (word >> 24) & 15)
            if (schedule.origin, schedule.origin_step) != before:
                starts[schedule.origin_step] = schedule.origin
    schedule.finish()
    points = {}
    origin_steps = sorted(starts)
    for index, first in enumerate(origin_steps):
        if index + 1 < len(origin_steps):
            last = origin_steps[index + 1]
        else:
            last = schedule.stopped_after + 1
        for step in range(first, last):
            points[step] = starts[first] + length * (step - first)
    return schedule, points


class Cluster:
    def __init__(self, ucode, mag_rows, ind_rows, rf, config, length):
        self.ucode = ucode
        self.length = length
        self.tiles = []
        for number in range(TILES):
            tile = Tile(number)
            for entry in range(32):
                tile.load_register(entry, rf[number * 32 + entry])
            probe, detector, table = config[number * 3:number * 3 + 3]
            tile.configure(0, probe)
            tile.configure(1, detector)
            mag_model = (table >> 8) & 31
            ind_model = (table >> 16) & 31
            magnetizing = mag_rows[8 * mag_model:8 * mag_model + 8]
            inductor = ind_rows[8 * ind_model:8 * ind_model + 8]
            tile.load_table(0, [unpack_row(row) for row in magnetizing])
            tile.load_table(1, [unpack_row(row) for row in inductor])
            self.tiles.append(tile)

    def run(self, events, host_writes=()):
        schedule, points = build_schedule(events, self.length)
        self.schedule = schedule
        self.points = points
        ev_drop = schedule.drops
        routed = [dict() for _ in range(TILES)]
        for cycle, word in events:
            target = word >> 28
            if target == CONTROL_TILE:
                continue
            if target >= TILES:
                ev_drop += 1
                continue
            routed[target][cycle] = word
        for substep, tile, entry, value in host_writes:
            self.tiles[tile].schedule_host_write(substep, entry, value)

        # tile time is pin time less the event latency, so op_step of n is at P(n) - 1
        issue = {}
        for substep, point in points.items():
            for row in range(self.length):
                issue[point - 1 + row] = (self.ucode[row], row == 0, substep)
        last = max(points)
        run_end = points[last] - 1 + 2 * self.length
        end = run_end + DRAIN
        for tile, tile_events in zip(self.tiles, routed):
            simulate(tile, issue, tile_events, points[0] - 1, run_end, end)

        self.ev_drop = ev_drop
        return self


def simulate(tile, issue, events, run_start, run_end, end):
    for cycle in range(end):
        slot = issue.get(cycle)
        run = run_start <= cycle < run_end
        event = events.get(cycle)
        if slot is None:
            tile.tick(run=run, event=event)
        else:
            word, step, substep = slot
            tile.tick(word, bool((word >> 60) & 1), step, run, substep, event)
