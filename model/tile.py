"""Cycle model of one solver tile."""

from collections import Counter
from functools import lru_cache

from model.assembler import LANES, decode
from model.numbers import (COEF_FRAC, ONE_COEF, STATE_MASK, STATE_MAX, STATE_MIN, coef,
                           divide_fraction, signed)

ENTRIES = 32
BUFFER_DEPTH = 4
EDGE_STEPS = 64

BLOCKING = 0
POSITIVE = 1
NEGATIVE = 3
MODE_COEF = {BLOCKING: 0, POSITIVE: ONE_COEF, NEGATIVE: -ONE_COEF}


@lru_cache(maxsize=None)
def decode_word(word, lanes):
    return decode(word, lanes)


class Tile:
    def __init__(self, number, lanes=LANES):
        self.number = number
        self.lanes = lanes
        self.rf = [0] * ENTRIES
        self.tables = [[(0, 0, 0)] * 8, [(0, 0, 0)] * 8]
        self.coverage = Counter()
        self.reset()

    # reset of control state; register file and tables keep their contents
    def reset(self):
        self.cycle = 0
        self.written = [0] * ENTRIES
        self.acc = [0] * self.lanes
        self.probe_entry = [0, 0]
        self.probe_enable = [False, False]
        self.detector_current = 0
        self.detector_voltage = 0
        self.detector_enable = False
        self.mode = BLOCKING
        self.fraction = 0
        self.history = (0, 0)
        self.collision = False
        self.drops = 0

        self.level = [0, 0]
        self.high = [0, 0]
        self.window = 0
        self.voltage = 0
        self.buffer = []

        self.run = False
        self.fresh_run = False
        self.first_step = False
        self.r_stage = None
        self.p_stage = None
        self.event_pin = None
        self.writes = {}
        self.boundaries = {}
        self.fraction_updates = {}
        self.host_writes = {}
        self.host_read = None
        self.host_steps = []
        self.readback = []
        self.probes = []
        self.transitions = []

    # configuration
    def configure(self, item, value):
        if item == 0:
            self.probe_entry = [value & 31, (value >> 8) & 31]
            self.probe_enable = [bool((value >> 5) & 1), bool((value >> 13) & 1)]
        elif item == 1:
            self.detector_current = value & 31
            self.detector_voltage = (value >> 8) & 31
            self.detector_enable = bool((value >> 16) & 1)
        elif item == 2:
            if value & 1:
                self.collision = False
            if value & 2:
                self.drops = 0
            if value & 4:
                self.mode = BLOCKING
                self.history = (0, 0)

    def load_table(self, table, rows):
        self.tables[table] = list(rows)

    # a register write while stopped goes through lane 0's write port at once
    def load_register(self, entry, value):
        value = signed(value, 28)
        self.rf[entry] = value
        self.written[entry] = value

    def schedule_host_write(self, substep, entry, value):
        self.host_writes.setdefault(substep, []).append((entry, signed(value, 28)))

    def status(self):
        return (int(self.collision) | (self.mode << 1) | (min(self.drops, 255) << 8)
                | (self.fraction << 16))

    # arithmetic with coverage
    def _sat(self, value):
        if value > STATE_MAX:
            self.coverage["saturate high"] += 1
            return STATE_MAX
        if value < STATE_MIN:
            self.coverage["saturate low"] += 1
            return STATE_MIN
        return value

    def _rnd(self, state, coefficient):
        quotient, remainder = divmod(state * coefficient, 1 << COEF_FRAC)
        half = 1 << (COEF_FRAC - 1)
        if remainder == half:
            self.coverage["tie odd" if quotient & 1 else "tie even"] += 1
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        return self._sat(quotient)

    def _pwl(self, x, which):
        table = self.tables[which]
        segment = 0
        for index, row in enumerate(table):
            if x >= row[0]:
                segment = index
        if x < table[0][0]:
            self.coverage[f"pwl {which} below"] += 1
        else:
            self.coverage[f"pwl {which} segment {segment}"] += 1
        breakpoint, slope, offset = table[segment]
        return self._sat((offset << 10) + self._rnd(self._sat(x - breakpoint), slope))

    def _execute(self, lane, op, a, b):
        acc = self.acc[lane]
        k = coef(b)
        name = op.name
        self.coverage["op " + name] += 1
        if name in ("HOLD", "HOLD15"):
            return acc
        if name == "MUL":
            return self._rnd(a, k)
        if name == "MAC":
            return self._sat(acc + self._rnd(a, k))
        if name == "ADD":
            return self._sat(a + b)
        if name == "SUB":
            return self._sat(a - b)
        if name == "MOV":
            return a
        if name == "PWLM":
            return self._pwl(a, 0)
        if name == "PWLI":
            return self._pwl(a, 1)
        if name == "MULV":
            return self._rnd(self.voltage, k)
        if name == "MACV":
            return self._sat(acc + self._rnd(self.voltage, k))
        if name == "MULS":
            return self._rnd(a, MODE_COEF[self.mode])
        if name == "MACS":
            return self._sat(acc + self._rnd(a, MODE_COEF[self.mode]))
        if name == "MOVZ":
            return self.fraction << 16
        if name == "DZON":
            if a > b:
                return self._sat(a - b)
            if a < -b:
                return self._sat(a + b)
            return 0
        if name == "MACB":
            if self.mode == BLOCKING:
                return self._sat(acc + self._rnd(a, k))
            return acc
        raise ValueError(name)

    # write ports, highest lane first; the host write counts as lane 0
    def _write(self, cycle):
        pending = self.writes.pop(cycle, [])
        chosen = {}
        for port, entry, value in pending:
            if entry in chosen:
                self.collision = True
                self.coverage["collision"] += 1
                if chosen[entry][0] == port:
                    raise ValueError(f"tile {self.number}: two writes on port {port}")
                if port < chosen[entry][0]:
                    continue
            chosen[entry] = (port, value)
        for entry, (port, value) in chosen.items():
            self.rf[entry] = value
            self.written[entry] = value

    def _boundary(self, substep):
        if self.fresh_run:
            self.fresh_run = False
            return None
        finished = (substep - 1) & 0xFFFF
        for slot in (0, 1):
            if self.probe_enable[slot]:
                value = self.written[self.probe_entry[slot]] & STATE_MASK
                self.probes.append((self.number << 60) | (slot << 59) | (finished << 28) | value)
        current = self.written[self.detector_current]
        voltage = self.written[self.detector_voltage]
        last_current, last_voltage = self.history
        self.history = (current, voltage)
        if not self.detector_enable:
            return None
        mode = self.mode
        if mode == POSITIVE and current <= 0 or mode == NEGATIVE and current >= 0:
            numerator = abs(last_current)
            return BLOCKING, divide_fraction(numerator, numerator + abs(current))
        if mode == BLOCKING and voltage != 0:
            numerator = abs(last_voltage)
            fraction = divide_fraction(numerator, numerator + abs(voltage))
            return (POSITIVE if voltage > 0 else NEGATIVE), fraction
        return None

    def _apply_event(self, word):
        leg = (word >> 27) & 1
        level = (word >> 26) & 1
        time = (word >> 20) & 63
        if level != self.level[leg]:
            if level:
                self.high[leg] += EDGE_STEPS - time
            else:
                self.high[leg] -= EDGE_STEPS - time
            self.level[leg] = level
            self.coverage["edge"] += 1

    def _drop(self, reason):
        self.drops += 1
        self.coverage["drop " + reason] += 1

    def tick(self, word=None, host=False, step=False, run=False, substep=0, event=None):
        cycle = self.cycle

        # W boundary takes the values of the sub-step just finished
        decision = None
        if cycle in self.boundaries:
            decision = self._boundary(self.boundaries.pop(cycle))

        self._write(cycle)

        # R stage
        captured = None
        step_in_r = None
        if self.r_stage is not None:
            ops, r_host, r_step, r_substep = self.r_stage
            captured = [(lane, op, self.rf[op.a], self.rf[op.b]) for lane, op in enumerate(ops)]
            if r_step:
                step_in_r = r_substep
            if r_host:
                for entry, value in self.host_writes.pop(r_substep, []):
                    self.writes.setdefault(cycle + 5, []).append((0, entry, value))
                    self.host_steps.append(r_substep)
                if self.host_read is not None:
                    self.readback.append(self.rf[self.host_read])
                    self.host_steps.append(r_substep)
                    self.host_read = None

        # P stage samples v, z and m
        if self.p_stage is not None:
            for lane, op, a, b in self.p_stage:
                result = self._execute(lane, op, a, b)
                self.acc[lane] = result
                if op.we:
                    self.writes.setdefault(cycle + 4, []).append((lane, op.d, result))

        # event judge and buffer head
        enqueue = None
        if self.event_pin is not None:
            word_in = self.event_pin
            if not self.run:
                self._apply_event(word_in)
            else:
                tag = (word_in >> 18) & 3
                if tag not in (self.window & 3, (self.window + 1) & 3):
                    self._drop("window")
                elif len(self.buffer) >= BUFFER_DEPTH:
                    self._drop("full")
                else:
                    enqueue = word_in
        if self.buffer:
            head = self.buffer[0]
            tag = (head >> 18) & 3
            if tag == self.window & 3:
                self._apply_event(head)
                self.buffer.pop(0)
            elif tag != (self.window + 1) & 3:
                self._drop("stale")
                self.buffer.pop(0)
        if enqueue is not None:
            self.buffer.append(enqueue)

        # end of cycle
        if step_in_r is not None:
            if self.first_step:
                self.first_step = False
                self.voltage = 0
            else:
                self.voltage = (self.high[0] - self.high[1]) << 16
            self.window = step_in_r
            self.high = [EDGE_STEPS * level for level in self.level]
            self.boundaries[cycle + 5] = step_in_r
        if decision is not None:
            self.transitions.append((self.mode, decision[0]))
            self.mode, fraction = decision
            self.fraction_updates[cycle + 6] = fraction
        if cycle in self.fraction_updates:
            self.fraction = self.fraction_updates.pop(cycle)

        self.p_stage = captured
        if word is not None:
            self.r_stage = (decode_word(word, self.lanes), host, step, substep)
        else:
            self.r_stage = None
        if run and not self.run:
            self.fresh_run = True
            self.first_step = True
        self.run = run
        if not run:
            self.buffer = []
        self.event_pin = event
        self.cycle += 1
