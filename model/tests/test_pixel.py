import numpy as np
import pytest

import reference
from catnip import pixel, stimulus, tables


def random_frame(height, width, seed):
    rng = np.random.default_rng(seed)
    luma = rng.integers(0, 1024, (height, width))
    chroma = rng.integers(0, 1024, (height, width))
    return stimulus.pixel_words(luma, chroma)


def smooth_frame(height, width, seed):
    # gradients, an edge and a little noise, so that a, b and every bin get used
    rng = np.random.default_rng(seed)
    rows, columns = np.indices((height, width))
    luma = 64 + (columns * 876) // (width - 1)
    luma = np.where(rows >= height // 2, 940 - (luma - 64) // 3, luma)
    luma = np.clip(luma + rng.integers(-6, 7, (height, width)), 0, 1023)
    chroma = 512 + ((rows * 37 + columns * 11) % 200) - 100
    return stimulus.pixel_words(luma, chroma)


@pytest.mark.parametrize("region_cols, width, height, seed, make", [
    (12, 100, 9, 1, random_frame),
    (12, 102, 16, 2, smooth_frame),
    (20, 170, 12, 3, smooth_frame),
])
def test_model_matches_transcription(region_cols, width, height, seed, make):
    data = make(height, width, seed)
    rng = np.random.default_rng(seed)
    gains = rng.integers(0, 1024, (8, region_cols))
    knots = sorted(rng.integers(0, 16385, 9).tolist())
    parameters = pixel.Parameters(width, height, width + 32, epsilon=int(rng.integers(1, 400)),
                                  detail_gain=int(rng.integers(0, 256)), threshold=6000,
                                  peak_level=int(rng.integers(1000, 30000)))
    stages = pixel.process_frame(data, parameters, pixel.Tables(knots, gains, region_cols))
    expected = reference.frame(data.tolist(), parameters.epsilon, parameters.detail_gain,
                               parameters.threshold, parameters.peak_level, knots,
                               gains.tolist(), region_cols)
    assert stages["base"].tolist() == expected["base"]
    assert stages["tdata"].tolist() == expected["tdata"]
    assert stages["calculator"]["histogram"].tolist() == expected["histogram"]
    assert stages["next_tables"].knots == expected["knots"]
    assert stages["next_tables"].gains.tolist() == expected["gains"]


def test_linearization_end_points():
    codes = np.arange(1024)
    luma = pixel.linearize(codes)
    # code 940 falls between knots 58 and 59 (code 944, clamped to white)
    assert luma[64] == 0 and luma[940] == 16271 and luma[944] == 16383 and luma[1023] == 16383
    assert np.all(np.diff(luma) >= 0)


def test_flat_frame_has_no_detail_below_256():
    for code in (64, 70, 80, 100):
        data = np.full((8, 96), code)
        stages = pixel.process_frame(data, pixel.Parameters(96, 8, 128), pixel.Tables.identity(12))
        luma = int(stages["I"][0, 0])
        assert luma < 256
        assert np.all(stages["a"] == 0)
        assert np.all(stages["base"] == luma)
        assert np.all(stages["detail"] == 0)


def test_flat_frame_base_is_the_coded_mean():
    for code in range(64, 1024, 7):
        data = np.full((8, 96), code)
        stages = pixel.process_frame(data, pixel.Parameters(96, 8, 128), pixel.Tables.identity(12))
        luma = int(stages["I"][0, 0])
        assert np.all(stages["a"] == 0)
        assert np.all(stages["base"] == min(int(pixel.decode_b(pixel.code_b(luma))), 16383))
        assert np.all(np.abs(stages["detail"]) * 512 <= luma)


def test_b_coding_exact_below_256_and_within_1_in_512():
    b = np.arange(16384)
    code = pixel.code_b(b)
    decoded = pixel.decode_b(code)
    assert np.all(code < 2048)
    assert np.array_equal(decoded[:256], b[:256])
    assert np.all(np.abs(decoded - b)[256:] * 512 <= b[256:])
    assert code[16383] == 7 << 8 and decoded[16383] == 16384
    for value in (0, 255, 256, 511, 512, 1000, 1001, 8191, 8192, 16383):
        assert int(code[value]) == (lambda e, u: (e << 8) | u)(*reference.code_b(value))


def test_a_never_reaches_256():
    # largest variance: a checkerboard of black and white at the smallest epsilon
    rows, columns = np.indices((12, 100))
    data = np.where((rows + columns) % 2, 1023, 0)
    stages = pixel.process_frame(data, pixel.Parameters(100, 12, 132, epsilon=1),
                                 pixel.Tables.identity(12))
    assert stages["a"].max() == 255
    assert stages["V"].max() < 2 ** 28 and stages["S_qq"].max() < 2 ** 23
    assert stages["S_I"].max() < 2 ** 19 and stages["S_q"].max() < 2 ** 14


@pytest.mark.parametrize("region_cols, width", [(12, 250), (14, 118), (16, 1000), (20, 166),
                                                (16, 128), (20, 4094)])
def test_region_boundaries(region_cols, width):
    height = 21
    geometry = pixel.region_geometry(width, height, region_cols)
    region_width = (width * -(-65536 // region_cols)) >> 16
    assert geometry["RW"] == region_width and geometry["RH"] == 2
    for column in range(width):
        expected = min(column // region_width, region_cols - 1)
        assert geometry["column_region"][column] == expected
    last = width - (region_cols - 1) * region_width
    assert last >= region_width
    pixels = pixel.region_pixels(width, height, region_cols)
    assert pixels.sum() == width * height
    assert pixels[0, -1] == last * 2 and pixels[-1, -1] == last * (height - 14)


@pytest.mark.parametrize("region_cols, width", [(12, 98), (14, 118), (16, 130), (20, 166)])
def test_bin7_never_negative(region_cols, width):
    for seed, make in ((4, random_frame), (5, smooth_frame)):
        data = make(19, width, seed)
        stages = pixel.process_frame(data, pixel.Parameters(width, 19, width + 32),
                                     pixel.Tables.identity(region_cols))
        bins = stages["calculator"]["bins"]
        assert np.all(bins >= 0)
        assert bins.sum() == width * 19
        direct = np.bincount((stages["base"] >> 11).ravel(), minlength=8)
        assert np.array_equal(stages["calculator"]["histogram"], direct)


def test_statistics_words_layout():
    data = smooth_frame(16, 96, 6)
    stages = pixel.process_frame(data, pixel.Parameters(96, 16, 128, threshold=2000),
                                 pixel.Tables.identity(12))
    statistics = stages["statistics"]
    for region, (word0, word1, word2) in enumerate(statistics.words):
        row, column = divmod(region, 12)
        bins = statistics.bins[row, column]
        total = int(statistics.total[row, column])
        assert all(word < 2 ** 64 for word in (word0, word1, word2))
        assert [(word0 >> shift) & 0x3FFFF for shift in (0, 18, 36)] == bins[:3].tolist()
        assert [(word1 >> shift) & 0x3FFFF for shift in (0, 18, 36)] == bins[3:6].tolist()
        assert word2 & 0x3FFFF == bins[6]
        assert (word2 >> 18) & 0x3FFFF == statistics.count[row, column]
        assert (word2 >> 36) & 0x3FFF == statistics.peak[row, column]
        assert (word2 >> 62) == 0
        sum_fields = (word0 >> 54) | ((word1 >> 54) << 10) | (((word2 >> 50) & 0xFFF) << 20)
        assert sum_fields == total


def test_largest_region_fits_its_fields():
    # 4094 x 4095 at 12 region columns: the largest region of any accepted frame size
    geometry = pixel.region_geometry(4094, 4095, 12)
    pixels = pixel.region_pixels(4094, 4095, 12)
    assert pixels.max() <= 352 * 518 < 2 ** 18
    assert pixels.max() * 16383 < 2 ** 32
    assert geometry["RRH"] < 2 ** 17


def test_uniform_gains_give_that_gain_everywhere():
    for value in (0, 256, 700, 1023):
        gains = np.full((8, 16), value)
        gain, _ = pixel.local_gain(200, 40, gains, 16)
        assert np.all(gain == value)


def test_local_gain_at_region_centres():
    rng = np.random.default_rng(7)
    gains = rng.integers(0, 1024, (8, 14))
    width, height = 150, 43
    gain, debug = pixel.local_gain(width, height, gains, 14)
    region_width, region_height = debug["RW"], debug["RH"]
    for i in range(8):
        for j in range(14):
            assert gain[i * region_height + region_height // 2,
                        j * region_width + region_width // 2] == gains[i, j]
    assert np.all(gain[:, -1] == gain[:, (13 * region_width) + region_width // 2][:, None].ravel())


def test_log_segment_tables_hit_their_knots():
    positions = tables.log_segment_positions(16)[:-1]
    assert pixel.hlg(np.array(positions)).tolist() == tables.HLG[:-1]
    assert pixel.hlg(np.array([65535]))[0] <= 3504
    positions = tables.log_segment_positions(14)[:-1]
    assert pixel.inv709(np.array(positions)).tolist() == tables.INV709[:-1]
    assert np.all(np.diff(pixel.hlg(np.arange(65536))) >= 0)
    assert np.all(np.diff(pixel.inv709(np.arange(16384))) >= 0)


def test_identity_tables_and_unity_gain_keep_sdr_white_at_reference():
    data = np.full((8, 96), 940 | (512 << 10))
    stages = pixel.process_frame(data, pixel.Parameters(96, 8, 128), pixel.Tables.identity(12))
    assert np.all(stages["C_out"] == 2048)
    assert np.all(stages["R"] <= 4095)
