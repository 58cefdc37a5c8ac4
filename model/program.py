"""Resonant converter microcode, its register map, coefficients and curve library."""

import math

from model.assembler import Program
from model.numbers import OFFSET_SHIFT, pack_row, to_coef, to_state

# register map
K_VIN = 0
K_N = 1
K_DIV = 2
K_DTL = 3
K_RL = 4
K_DTC = 5
K_DTM = 6
K_DTO = 7
K_NGL = 8
LL = 9
VC = 10
LM = 11
VO = 12
VAB = 13
IL = 14
IM = 15
ID = 16
VR = 17
VLC = 18
VP = 19
VL = 20
IR = 21
IO = 22
UD = 23
U = 24
ZF = 25

NAMES = {
    K_VIN: "K_VIN", K_N: "K_N", K_DIV: "K_DIV", K_DTL: "K_DTL", K_RL: "K_RL", K_DTC: "K_DTC",
    K_DTM: "K_DTM", K_DTO: "K_DTO", K_NGL: "K_NGL", LL: "LL", VC: "VC", LM: "LM", VO: "VO",
    VAB: "VAB", IL: "IL", IM: "IM", ID: "ID", VR: "VR", VLC: "VLC", VP: "VP", VL: "VL", IR: "IR",
    IO: "IO", UD: "UD", U: "U", ZF: "ZF",
}

HOST_ROW = 19
PROGRAM_LENGTH = 32


def converter_program(length=PROGRAM_LENGTH):
    program = Program(length)
    put = program.put

    # bridge, curves and reflected output
    put(0, 0, "MULV", b=K_VIN, d=VAB)
    put(0, 1, "PWLI", a=LL, d=IL)
    put(0, 2, "PWLM", a=LM, d=IM)
    put(1, 0, "MUL", a=VO, b=K_N, d=VR)

    # tank voltage, rectifier current, series capacitor
    put(5, 0, "SUB", a=VAB, b=VC, d=VLC)
    put(5, 1, "SUB", a=IL, b=IM, d=ID)
    put(5, 2, "MOV", a=VC)
    put(6, 2, "MAC", a=IL, b=K_DTC, d=VC)

    # primary voltage by conduction mode
    put(9, 0, "MULS", a=VR)
    put(10, 0, "MACB", a=VLC, b=K_DIV, d=VP)
    put(10, 1, "MULS", a=ID, d=IR)
    put(11, 1, "MUL", a=VLC, b=K_DIV, d=UD)
    put(12, 2, "MOVZ", d=ZF)

    # inductor voltage, output current, magnetizing flux
    put(15, 0, "SUB", a=VLC, b=VP, d=VL)
    put(15, 1, "MUL", a=IR, b=K_N, d=IO)
    put(15, 2, "MOV", a=LM)
    put(16, 1, "DZON", a=UD, b=VR, d=U)
    put(16, 2, "MAC", a=VP, b=K_DTM, d=LM)

    # series inductor flux; row 19 leaves lane 0's b and we to the host
    put(HOST_ROW, 0, "MOV", a=LL)
    put(20, 0, "MAC", a=VL, b=K_DTL)
    put(21, 0, "MAC", a=IL, b=K_RL, d=LL)

    # output capacitor with load
    put(20, 1, "MOV", a=VO)
    put(21, 1, "MAC", a=IO, b=K_DTO)
    put(22, 1, "MAC", a=VO, b=K_NGL, d=VO)

    program.host_rows.add(HOST_ROW)
    return program


class Converter:
    """Per-unit converter parameters of one tile."""

    def __init__(self, vin, turns, inductance, capacitance, magnetizing, resistance,
                 output_capacitance, load, resonance):
        self.vin = vin
        self.turns = turns
        self.inductance = inductance
        self.capacitance = capacitance
        self.magnetizing = magnetizing
        self.resistance = resistance
        self.output_capacitance = output_capacitance
        self.load = load
        self.resonance = resonance

    # one sub-step of per-unit time; resonant period in sub-steps
    def step_time(self):
        omega = 1.0 / math.sqrt(self.inductance * self.capacitance)
        return 2.0 * math.pi / (omega * self.resonance)

    def coefficients(self):
        step = self.step_time()
        return {
            K_VIN: to_coef(self.vin),
            K_N: to_coef(self.turns),
            K_DIV: to_coef(self.magnetizing / (self.inductance + self.magnetizing)),
            K_DTL: to_coef(step),
            K_RL: to_coef(-self.resistance * step),
            K_DTC: to_coef(step / self.capacitance),
            K_DTM: to_coef(step),
            K_DTO: to_coef(step / self.output_capacitance),
            K_NGL: to_coef(-step / (self.load * self.output_capacitance)),
        }

    def registers(self, initial=None):
        entries = [0] * 32
        for entry, value in self.coefficients().items():
            entries[entry] = value
        for entry, value in (initial or {}).items():
            entries[entry] = to_state(value)
        return entries


def curve_rows(breakpoints, slopes):
    """Eight PWL rows through zero at the breakpoint that is closest to it."""
    origin = min(range(len(breakpoints)), key=lambda index: abs(breakpoints[index]))
    values = [0.0] * len(breakpoints)
    for index in range(origin + 1, len(breakpoints)):
        width = breakpoints[index] - breakpoints[index - 1]
        values[index] = values[index - 1] + slopes[index - 1] * width
    for index in range(origin - 1, -1, -1):
        width = breakpoints[index + 1] - breakpoints[index]
        values[index] = values[index + 1] - slopes[index] * width
    rows = []
    for breakpoint, slope, value in zip(breakpoints, slopes, values):
        offset = round(value * (1 << (22 - OFFSET_SHIFT)))
        rows.append(pack_row(to_state(breakpoint), to_coef(slope), offset))
    return rows


def saturation_curve(knee, linear, saturated):
    """Odd curve, linear up to the knee and rising to the saturated slope beyond it."""
    breakpoints = [-2.0 * knee, -1.4 * knee, -knee, -0.5 * knee, 0.0, 0.5 * knee, knee, 1.4 * knee]
    middle = 0.5 * (linear + saturated)
    slopes = [saturated, middle, 1.1 * linear, linear, linear, 1.1 * linear, middle, saturated]
    return curve_rows(breakpoints, slopes)


def curve_library():
    """32 inductor and 32 magnetizing models."""
    inductor = []
    magnetizing = []
    for model in range(32):
        inductor += saturation_curve(1.6 + 0.05 * model, 0.5, 1.2 + 0.015 * model)
        magnetizing += saturation_curve(1.2 + 0.04 * model, 0.125, 0.6 + 0.03 * model)
    return magnetizing, inductor


def bridge_edges(period, phase, first, windows):
    """Gate edges of a phase-shifted full bridge as (time in 1/64 sub-step, leg, level)."""
    edges = []
    half = period // 2
    start = first
    while start < windows * 64:
        for leg, shift in ((0, 0), (1, half + phase)):
            edges.append((start + shift, leg, 1))
            edges.append((start + shift + half, leg, 0))
        start += period
    return sorted(edge for edge in edges if edge[0] < windows * 64)
