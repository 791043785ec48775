"""Bit-exact per-frame function of Catnip-ITM (plan, section "Function")."""

from dataclasses import dataclass, field

import numpy as np

from . import tables

REGION_ROWS = 8
LUMA_MAX = 16383


@dataclass
class Parameters:
    width: int = 3840
    height: int = 2160
    period: int = 4000
    epsilon: int = 64
    detail_gain: int = 24
    threshold: int = 12288
    peak_level: int = 4096


@dataclass
class Tables:
    """Expansion curve knots and region gains (REGION_ROWS x region_cols)."""
    knots: list
    gains: np.ndarray
    region_cols: int = 16

    @classmethod
    def identity(cls, region_cols=16):
        return cls([2048 * k for k in range(9)],
                   np.full((REGION_ROWS, region_cols), 256, dtype=np.int64), region_cols)


@dataclass
class Statistics:
    """Per-region record of one frame, arrays of shape (REGION_ROWS, region_cols)."""
    bins: np.ndarray
    count: np.ndarray
    total: np.ndarray
    peak: np.ndarray
    pixels: np.ndarray
    region_cols: int
    width: int
    height: int
    threshold: int
    words: list = field(default_factory=list)


def as_int(array):
    return np.asarray(array, dtype=np.int64)


def bit_floor_log2(x):
    # floor(log2(x)) for 1 <= x < 2^53, where frexp is exact
    _, exponent = np.frexp(as_int(x).astype(np.float64))
    return exponent.astype(np.int64) - 1


def linearize(luma_code):
    lin = as_int(tables.LIN)
    y = as_int(luma_code) & 1023
    k = y >> 4
    f = y & 15
    return lin[k] + (((lin[k + 1] - lin[k]) * f + 8) >> 4)


def box5(x):
    # 5x5 sum with the row and column indices clamped to the frame
    padded = np.pad(as_int(x), 2, mode="edge")
    height, width = x.shape
    rows = sum(padded[i:i + height, :] for i in range(5))
    return sum(rows[:, j:j + width] for j in range(5))


def code_b(b):
    b = as_int(b)
    exponent = np.where(b < 256, 0, bit_floor_log2(np.maximum(b, 1)) - 7)
    shift = np.maximum(exponent - 1, 0)
    half = np.where(exponent >= 2, 1 << np.maximum(exponent - 2, 0), 0)
    mantissa = np.where(exponent == 0, b, ((b + half) >> shift) - 256)
    carry = mantissa == 256
    mantissa = np.where(carry, 0, mantissa)
    exponent = np.where(carry, exponent + 1, exponent)
    return (exponent << 8) | mantissa


def decode_b(code):
    code = as_int(code)
    exponent = code >> 8
    mantissa = code & 255
    return np.where(exponent == 0, mantissa, (256 + mantissa) << np.maximum(exponent - 1, 0))


def guided_filter(luma, epsilon):
    stages = {}
    q = np.minimum((luma + 16) >> 5, 511)
    sum_luma = box5(luma)
    sum_q = box5(q)
    sum_qq = box5(q * q)
    variance = 25 * sum_qq - sum_q * sum_q
    regularization = 625 * epsilon
    a = (256 * variance) // (variance + regularization)
    mean = (sum_luma * 5243 + 65536) >> 17
    b = mean - ((a * mean + 128) >> 8)
    b_code = code_b(b)
    b_decoded = decode_b(b_code)
    sum_a = box5(a)
    sum_b = box5(b_decoded)
    base = np.clip(((sum_a * luma + 256 * sum_b) * 5243 + (1 << 24)) >> 25, 0, LUMA_MAX)
    stages.update(q=q, S_I=sum_luma, S_q=sum_q, S_qq=sum_qq, V=variance,
                  E=np.full_like(luma, regularization), a=a, m=mean, b=b, B=b_code,
                  b_decoded=b_decoded, coefficient_code=(a << 11) | b_code,
                  S_a=sum_a, S_b=sum_b, base=base, detail=luma - base)
    return stages


def region_geometry(width, height, region_cols):
    region_width = (width * tables.region_scale(region_cols)) >> 16
    region_height = height >> 3
    return {
        "RW": region_width,
        "RH": region_height,
        "RRW": 65536 // region_width,
        "RRH": 65536 // region_height,
        "column_region": np.minimum(np.arange(width) // region_width, region_cols - 1),
        "row_region": np.minimum(np.arange(height) // region_height, REGION_ROWS - 1),
    }


def region_pixels(width, height, region_cols):
    geometry = region_geometry(width, height, region_cols)
    columns = np.bincount(geometry["column_region"], minlength=region_cols)
    rows = np.bincount(geometry["row_region"], minlength=REGION_ROWS)
    return as_int(np.outer(rows, columns))


def segment(base, threshold, region_cols):
    height, width = base.shape
    geometry = region_geometry(width, height, region_cols)
    index = (geometry["row_region"][:, None] * region_cols
             + geometry["column_region"][None, :]).ravel()
    flat = as_int(base).ravel()
    regions = REGION_ROWS * region_cols
    bins = np.bincount(index * 8 + (flat >> 11), minlength=regions * 8).reshape(regions, 8)
    highlight = flat >= threshold
    count = np.bincount(index, weights=highlight, minlength=regions).astype(np.int64)
    # float weights are exact here: a region's sum stays below 2^32
    total = np.bincount(index, weights=np.where(highlight, flat, 0),
                        minlength=regions).astype(np.int64)
    order = np.argsort(index, kind="stable")
    starts = np.searchsorted(index[order], np.arange(regions))
    peak = np.maximum.reduceat(flat[order], starts).astype(np.int64)
    shape = (REGION_ROWS, region_cols)
    statistics = Statistics(bins.reshape(shape + (8,)), count.reshape(shape),
                            total.reshape(shape), peak.reshape(shape),
                            region_pixels(width, height, region_cols), region_cols,
                            width, height, threshold)
    statistics.words = statistics_words(statistics)
    return statistics


def statistics_words(statistics):
    """Three 64-bit words per region in index order, as stored in the statistics set."""
    words = []
    bins = statistics.bins.reshape(-1, 8)
    for region, (bin_row, count, total, peak) in enumerate(zip(
            bins, statistics.count.ravel(), statistics.total.ravel(), statistics.peak.ravel())):
        bin_row = [int(value) for value in bin_row]
        total = int(total)
        word0 = ((total & 1023) << 54) | (bin_row[2] << 36) | (bin_row[1] << 18) | bin_row[0]
        word1 = (((total >> 10) & 1023) << 54) | (bin_row[5] << 36) | (bin_row[4] << 18) | bin_row[3]
        word2 = (((total >> 20) & 4095) << 50) | (int(peak) << 36) | (int(count) << 18) | bin_row[6]
        words.append((word0, word1, word2))
    return words


def calculate(statistics):
    """Region gains and curve knots from one frame's statistics."""
    bins = statistics.bins.copy()
    pixels = statistics.pixels
    # bin 7 is not stored: the region's pixel count less bins 0 to 6
    bins[..., 7] = pixels - bins[..., :7].sum(axis=-1)
    histogram = bins.reshape(-1, 8).sum(axis=0)
    peak = int(statistics.peak.max())
    count = statistics.count
    threshold = statistics.threshold
    safe_count = np.maximum(count, 1)
    mean = statistics.total // safe_count
    share = (count * 256) // pixels
    gains = np.where(count == 0, 256,
                     np.minimum(1023, 256 + (((mean - threshold) * share) >> 12)))
    occupied = [int(value > ((statistics.width * statistics.height) >> 6)) for value in histogram]
    cumulative = [0]
    for value in occupied:
        cumulative.append(cumulative[-1] + value)
    occupied_count = cumulative[8]
    if occupied_count == 0:
        projection = [2048 * k for k in range(9)]
    else:
        recip = tables.PROJECTION_RECIP[occupied_count]
        projection = [(cumulative[k] * recip) >> 4 for k in range(9)]
    scale = min(16383, (16383 << 12) // max(peak, 4096))
    knots = [min(16384, (value * scale + 2048) >> 12) for value in projection]
    result = Tables(knots, as_int(gains), statistics.region_cols)
    debug = {"bins": bins, "histogram": histogram, "global_peak": peak, "occupied": occupied,
             "cumulative": cumulative, "projection": projection, "scale": scale}
    return result, debug


def log_segment(x, values, bits):
    x = as_int(x)
    knots = as_int(values)
    small = x < 8
    position = bit_floor_log2(np.maximum(x, 8))
    fraction_bits = position - 3
    index = 8 + 8 * fraction_bits + ((x >> fraction_bits) & 7)
    fraction = x & ((1 << fraction_bits) - 1)
    index_next = np.minimum(index + 1, len(values) - 1)
    rounding = np.where(fraction_bits > 0, 1 << np.maximum(fraction_bits - 1, 0), 0)
    interpolated = knots[index] + (((knots[index_next] - knots[index]) * fraction + rounding)
                                   >> fraction_bits)
    interpolated = np.where(fraction_bits == 0, knots[index], interpolated)
    return np.where(small, knots[np.minimum(x, 7)], interpolated)


def hlg(x):
    return log_segment(x, tables.HLG, 16)


def inv709(x):
    return log_segment(x, tables.INV709, 14)


def axis_weights(position, region_size, recip, regions):
    u = position - (region_size >> 1)
    index = np.where(u < 0, 0, u // region_size)
    fraction = np.where(u < 0, 0, ((u % region_size) * recip) >> 8)
    last = index >= regions - 1
    return np.where(last, regions - 1, index), np.where(last, 0, fraction)


def local_gain(width, height, gains, region_cols):
    geometry = region_geometry(width, height, region_cols)
    gains = as_int(gains)
    row_index, row_fraction = axis_weights(np.arange(height), geometry["RH"], geometry["RRH"],
                                           REGION_ROWS)
    column_index, column_fraction = axis_weights(np.arange(width), geometry["RW"],
                                                 geometry["RRW"], region_cols)
    # gv per row over every region column; row i+1 only matters when fy > 0
    upper = gains[row_index, :]
    lower = gains[np.minimum(row_index + 1, REGION_ROWS - 1), :]
    fy = row_fraction[:, None]
    vertical = upper + np.where(fy > 0, ((lower - upper) * fy + 128) >> 8, 0)
    left = vertical[:, column_index]
    right = vertical[:, np.minimum(column_index + 1, region_cols - 1)]
    fx = column_fraction[None, :]
    gain = left + np.where(fx > 0, ((right - left) * fx + 128) >> 8, 0)
    return gain, {"i": row_index, "fy": row_fraction, "j": column_index, "fx": column_fraction,
                  "gv": vertical, **geometry}


def expand(luma, chroma, base, detail, parameters, active_tables):
    stages = {}
    height, width = luma.shape
    knots = as_int(active_tables.knots)
    k = base >> 11
    f = base & 2047
    curve = knots[k] + (((knots[k + 1] - knots[k]) * f + 1024) >> 11)
    gain, gain_debug = local_gain(width, height, active_tables.gains, active_tables.region_cols)
    expanded = (curve * gain + 128) >> 8
    boost = (detail * parameters.detail_gain) >> 4
    hdr = np.minimum(65535, (np.maximum(expanded + boost, 0) * parameters.peak_level + 2048) >> 12)
    hlg_code = hlg(hdr)
    sdr_code = inv709(luma)
    ratio = np.where(sdr_code < 80, 256,
                     np.minimum(4095, (hlg_code << 6) // np.maximum(sdr_code - 64, 1)))
    ratio_even = np.repeat(ratio[:, 0::2], 2, axis=1)[:, :width]
    chroma_out = np.clip(2048 + (((as_int(chroma) - 512) * ratio_even + 32) >> 6), 16, 4079)
    luma_out = 256 + hlg_code
    stages.update(v_c=curve, gain=gain, gain_geometry=gain_debug, e=expanded, d=boost,
                  Y=hdr, Yh=hlg_code, v=sdr_code, R=ratio, R_even=ratio_even,
                  C_out=chroma_out, luma_out=luma_out,
                  tdata=((chroma_out & 4095) << 12) | (luma_out & 4095))
    return stages


def process_frame(data, parameters, active_tables):
    """All stages of one frame from its input TDATA words (H x W)."""
    data = as_int(data)
    luma_code = data & 1023
    chroma = (data >> 10) & 1023
    luma = linearize(luma_code)
    stages = {"y": luma_code, "chroma": chroma, "I": luma}
    stages.update(guided_filter(luma, parameters.epsilon))
    stages.update(expand(luma, chroma, stages["base"], stages["detail"], parameters,
                         active_tables))
    statistics = segment(stages["base"], parameters.threshold, active_tables.region_cols)
    stages["statistics"] = statistics
    next_tables, calculator_debug = calculate(statistics)
    stages["next_tables"] = next_tables
    stages["calculator"] = calculator_debug
    return stages
