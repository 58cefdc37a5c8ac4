"""Microword encoder and hazard checker."""

LANES = 3
LANE_BITS = 20
HOST_BIT = 60
ROUND_TRIP = 5

OPCODES = {
    "HOLD": 0, "MUL": 1, "MAC": 2, "ADD": 3, "SUB": 4, "MOV": 5, "PWLM": 6, "PWLI": 7,
    "MULV": 8, "MACV": 9, "MULS": 10, "MACS": 11, "MOVZ": 12, "DZON": 13, "MACB": 14,
    "HOLD15": 15,
}
NAMES = {code: name for name, code in OPCODES.items()}

USES_A = {"MUL", "MAC", "ADD", "SUB", "MOV", "PWLM", "PWLI", "MULS", "MACS", "DZON", "MACB"}
USES_B = {"MUL", "MAC", "ADD", "SUB", "MULV", "MACV", "DZON", "MACB"}
MODE_OPS = {"MULS", "MACS", "MACB"}
MODE_FIRST_ROW = 5
FRACTION_FIRST_ROW = 11


class AssemblyError(Exception):
    pass


class Op:
    __slots__ = ("name", "a", "b", "d", "we")

    def __init__(self, name, a=0, b=0, d=None):
        if name not in OPCODES:
            raise AssemblyError(f"unknown opcode {name}")
        self.name = name
        self.a = a
        self.b = b
        self.d = 0 if d is None else d
        self.we = d is not None

    def encode(self):
        return (OPCODES[self.name] | (self.a << 4) | (self.b << 9) | (self.d << 14)
                | (int(self.we) << 19))

    def reads(self):
        entries = []
        if self.name in USES_A:
            entries.append(self.a)
        if self.name in USES_B:
            entries.append(self.b)
        return entries


def decode_lane(field):
    name = NAMES[field & 0xF]
    op = Op(name, (field >> 4) & 31, (field >> 9) & 31)
    op.d = (field >> 14) & 31
    op.we = bool((field >> 19) & 1)
    return op


def decode(word, lanes=LANES):
    return [decode_lane(word >> (LANE_BITS * lane)) for lane in range(lanes)]


class Program:
    def __init__(self, length, lanes=LANES):
        self.length = length
        self.lanes = lanes
        self.rows = [[Op("HOLD") for _ in range(lanes)] for _ in range(length)]
        self.host_rows = set()
        self.allowed = set()

    def put(self, row, lane, name, a=0, b=0, d=None):
        if self.rows[row][lane].name != "HOLD" or self.rows[row][lane].we:
            raise AssemblyError(f"row {row} lane {lane} is taken")
        self.rows[row][lane] = Op(name, a, b, d)

    def allow(self, row, lane, kind="read"):
        self.allowed.add((row, lane, kind))

    def hazards(self):
        found = []
        length = self.length
        for row in range(length):
            for lane in range(self.lanes):
                op = self.rows[row][lane]
                for entry in op.reads():
                    for distance in range(1, ROUND_TRIP):
                        producer_row = (row - distance) % length
                        for producer in self.rows[producer_row]:
                            if producer.we and producer.d == entry:
                                if (row, lane, "read") not in self.allowed:
                                    found.append(
                                        f"row {row} lane {lane} reads {entry} "
                                        f"{distance} after row {producer_row}")
                if op.name in MODE_OPS and row < MODE_FIRST_ROW:
                    if (row, lane, "mode") not in self.allowed:
                        found.append(f"row {row} lane {lane} {op.name} sees the old mode")
                if op.name == "MOVZ" and row < FRACTION_FIRST_ROW:
                    if (row, lane, "mode") not in self.allowed:
                        found.append(f"row {row} lane {lane} MOVZ sees the old fraction")
        for row in self.host_rows:
            op = self.rows[row][0]
            if op.we or op.name in USES_B:
                found.append(f"host row {row} uses lane 0 b or we")
        return found

    def assemble(self):
        problems = self.hazards()
        if problems:
            raise AssemblyError("; ".join(problems))
        words = []
        for row in range(self.length):
            word = 0
            for lane, op in enumerate(self.rows[row]):
                word |= op.encode() << (LANE_BITS * lane)
            if row in self.host_rows:
                word |= 1 << HOST_BIT
            words.append(word)
        return words
