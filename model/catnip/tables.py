"""Constant tables of the Catnip-ITM function, from the formulas of the plan."""

import math


def round_half_up(x):
    return math.floor(x + 0.5)


def bt709_inverse(e):
    if e < 0.081:
        return e / 4.5
    return ((e + 0.099) / 1.099) ** (1 / 0.45)


def bt709_oetf(light):
    if light < 0.018:
        return 4.5 * light
    return 1.099 * light ** 0.45 - 0.099


def hlg_oetf(light):
    a = 0.17883277
    b = 0.28466892
    c = 0.55991073
    if light <= 1 / 12:
        return math.sqrt(3 * light)
    return a * math.log(12 * light - b) + c


def clamp(x, low, high):
    return max(low, min(high, x))


def lin_knots():
    return [round_half_up(16383 * bt709_inverse(clamp((16 * k - 64) / 876, 0.0, 1.0)))
            for k in range(65)]


def log_segment_positions(bits):
    # knots at 0..7, then 8 knots per octave up to 2^bits
    positions = list(range(8))
    for octave in range(bits - 3):
        for step in range(8):
            positions.append((8 + step) << octave)
    positions.append(1 << bits)
    return positions


def hlg_knots():
    return [round_half_up(3504 * hlg_oetf(min(x / 65535, 1.0)))
            for x in log_segment_positions(16)]


def inv709_knots():
    return [round_half_up(64 + 876 * bt709_oetf(min(x / 16383, 1.0)))
            for x in log_segment_positions(14)]


def projection_recip():
    # entry 0 is unused: n = 0 takes the identity curve
    return [0] + [round_half_up(2 ** 18 / n) for n in range(1, 9)]


def region_scale(region_cols):
    return -(-65536 // region_cols)


LIN = lin_knots()
HLG = hlg_knots()
INV709 = inv709_knots()
PROJECTION_RECIP = projection_recip()
REGION_COLS_RANGE = range(12, 21)
REGION_SCALE = {cols: region_scale(cols) for cols in REGION_COLS_RANGE}
