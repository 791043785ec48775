"""Pixel-by-pixel transcription of the plan's formulas, to check the vectorized model."""

from catnip import tables


def clamp(x, low, high):
    return max(low, min(high, x))


def linearize(y):
    k = y >> 4
    f = y & 15
    return tables.LIN[k] + (((tables.LIN[k + 1] - tables.LIN[k]) * f + 8) >> 4)


def window(image, row, column):
    height = len(image)
    width = len(image[0])
    return [image[clamp(row + i, 0, height - 1)][clamp(column + j, 0, width - 1)]
            for i in range(-2, 3) for j in range(-2, 3)]


def code_b(b):
    if b < 256:
        return 0, b
    exponent = b.bit_length() - 1 - 7
    if exponent == 1:
        mantissa = b - 256
    else:
        mantissa = ((b + 2 ** (exponent - 2)) >> (exponent - 1)) - 256
    if mantissa == 256:
        mantissa = 0
        exponent += 1
    return exponent, mantissa


def decode_b(exponent, mantissa):
    if exponent == 0:
        return mantissa
    return (256 + mantissa) << (exponent - 1)


def log_segment(x, knots):
    if x < 8:
        return knots[x]
    position = x.bit_length() - 1
    fraction_bits = position - 3
    index = 8 + 8 * (position - 3) + ((x >> fraction_bits) & 7)
    fraction = x & (2 ** fraction_bits - 1)
    if fraction_bits == 0:
        return knots[index]
    return knots[index] + (((knots[index + 1] - knots[index]) * fraction
                            + 2 ** (fraction_bits - 1)) >> fraction_bits)


def base_layer(luma, epsilon):
    height = len(luma)
    width = len(luma[0])
    a_image = [[0] * width for _ in range(height)]
    b_image = [[0] * width for _ in range(height)]
    for r in range(height):
        for c in range(width):
            samples = window(luma, r, c)
            q = [min((value + 16) >> 5, 511) for value in samples]
            sum_luma = sum(samples)
            sum_q = sum(q)
            sum_qq = sum(value * value for value in q)
            variance = 25 * sum_qq - sum_q * sum_q
            a = (256 * variance) // (variance + 625 * epsilon)
            mean = (sum_luma * 5243 + 65536) >> 17
            b = mean - ((a * mean + 128) >> 8)
            a_image[r][c] = a
            b_image[r][c] = decode_b(*code_b(b))
    base = [[0] * width for _ in range(height)]
    for r in range(height):
        for c in range(width):
            sum_a = sum(window(a_image, r, c))
            sum_b = sum(window(b_image, r, c))
            base[r][c] = clamp(((sum_a * luma[r][c] + 256 * sum_b) * 5243 + 2 ** 24) >> 25,
                               0, 16383)
    return base


def region_bounds(size, region_size, regions):
    starts = [index * region_size for index in range(regions)]
    ends = [start + region_size - 1 for start in starts]
    ends[-1] = size - 1
    return list(zip(starts, ends))


def axis(position, region_size, regions):
    recip = 65536 // region_size
    u = position - (region_size >> 1)
    if u < 0:
        index, fraction = 0, 0
    else:
        index, fraction = u // region_size, ((u % region_size) * recip) >> 8
    if index >= regions - 1:
        index, fraction = regions - 1, 0
    return index, fraction


def frame(data, epsilon, detail_gain, threshold, peak_level, knots, gains, region_cols):
    """Output TDATA words, statistics and next tables of one frame."""
    height = len(data)
    width = len(data[0])
    luma = [[linearize(word & 1023) for word in row] for row in data]
    chroma = [[(word >> 10) & 1023 for word in row] for row in data]
    base = base_layer(luma, epsilon)
    region_width = (width * -(-65536 // region_cols)) >> 16
    region_height = height >> 3
    columns = region_bounds(width, region_width, region_cols)
    rows = region_bounds(height, region_height, 8)

    # statistics and calculator
    histogram = [0] * 8
    global_peak = 0
    next_gains = [[0] * region_cols for _ in range(8)]
    for i, (top, bottom) in enumerate(rows):
        for j, (left, right) in enumerate(columns):
            values = [base[r][c] for r in range(top, bottom + 1) for c in range(left, right + 1)]
            pixels = len(values)
            bins = [sum(1 for value in values if value >> 11 == k) for k in range(7)]
            bin7 = pixels - sum(bins)
            for k, value in enumerate(bins + [bin7]):
                histogram[k] += value
            highlights = [value for value in values if value >= threshold]
            global_peak = max(global_peak, max(values))
            if not highlights:
                next_gains[i][j] = 256
            else:
                mean = sum(highlights) // len(highlights)
                share = len(highlights) * 256 // pixels
                next_gains[i][j] = min(1023, 256 + (((mean - threshold) * share) >> 12))
    occupied = [int(value > (width * height) >> 6) for value in histogram]
    cumulative = [0]
    for value in occupied:
        cumulative.append(cumulative[-1] + value)
    count = cumulative[8]
    if count == 0:
        projection = [2048 * k for k in range(9)]
    else:
        recip = tables.round_half_up(2 ** 18 / count)
        projection = [(cumulative[k] * recip) >> 4 for k in range(9)]
    scale = min(16383, (16383 << 12) // max(global_peak, 4096))
    next_knots = [min(16384, (value * scale + 2048) >> 12) for value in projection]

    # expander
    out = [[0] * width for _ in range(height)]
    ratios = [[0] * width for _ in range(height)]
    for r in range(height):
        i, fy = axis(r, region_height, 8)
        for c in range(width):
            j, fx = axis(c, region_width, region_cols)
            gv = []
            for column in (j, min(j + 1, region_cols - 1)):
                value = gains[i][column]
                if fy:
                    value += ((gains[i + 1][column] - gains[i][column]) * fy + 128) >> 8
                gv.append(value)
            gain = gv[0]
            if fx:
                gain += ((gv[1] - gv[0]) * fx + 128) >> 8
            value = base[r][c]
            k = value >> 11
            f = value & 2047
            curve = knots[k] + (((knots[k + 1] - knots[k]) * f + 1024) >> 11)
            expanded = (curve * gain + 128) >> 8
            boost = ((luma[r][c] - value) * detail_gain) >> 4
            hdr = min(65535, (max(expanded + boost, 0) * peak_level + 2048) >> 12)
            hlg_code = log_segment(hdr, tables.HLG)
            sdr_code = log_segment(luma[r][c], tables.INV709)
            ratios[r][c] = 256 if sdr_code < 80 else min(4095, (hlg_code << 6) // (sdr_code - 64))
            out[r][c] = 256 + hlg_code
    for r in range(height):
        for c in range(width):
            ratio = ratios[r][c & ~1]
            chroma_out = clamp(2048 + (((chroma[r][c] - 512) * ratio + 32) >> 6), 16, 4079)
            out[r][c] |= chroma_out << 12
    return {"base": base, "tdata": out, "knots": next_knots, "gains": next_gains,
            "histogram": histogram}
