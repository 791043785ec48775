"""Directed model tests for the second review's chroma cases (SR-2, SR-3), the output chroma
range and the histogram projection."""

import numpy as np

from catnip import pixel


def frame(luma, chroma):
    return ((np.asarray(chroma, dtype=np.int64) & 1023) << 10) | (np.asarray(luma, dtype=np.int64) & 1023)


def test_chroma_follows_coded_luma():
    # a coloured patch: chroma must grow by the ratio of the coded luma values, not of
    # linear light, so that its saturation in the coded domain stays the same
    width, height = 32, 8
    luma = np.full((height, width), 300)
    chroma = np.where(np.arange(width) % 2 == 0, 600, 440) * np.ones((height, 1), dtype=np.int64)
    parameters = pixel.Parameters(width, height, width + 32, detail_gain=16, peak_level=8192)
    stages = pixel.process_frame(frame(luma, chroma), parameters, pixel.Tables.identity(12))
    sdr_coded = (stages["v"] - 64) / 876
    hdr_coded = stages["Yh"] / 3504
    coded_ratio = hdr_coded / sdr_coded
    chroma_ratio = (stages["C_out"] - 2048) / (4 * (chroma - 512))
    assert np.all(np.abs(chroma_ratio - coded_ratio) < 0.02)
    # and not by the ratio of linear light, which is twice the peak level's 1.0 here
    linear_ratio = stages["Y"] / np.maximum(stages["I"], 1)
    assert np.all(np.abs(chroma_ratio - linear_ratio) > 0.3)


def test_pair_scaled_by_even_ratio():
    # neighbouring columns with luma 1000-like and 3000-like linear values: Cb and Cr of
    # one 4:2:2 pair must take the same ratio, that of the even column
    width, height = 32, 8
    luma = np.where(np.arange(width) % 2 == 0, 500, 800) * np.ones((height, 1), dtype=np.int64)
    chroma = np.full((height, width), 612)
    parameters = pixel.Parameters(width, height, width + 32, detail_gain=24)
    stages = pixel.process_frame(frame(luma, chroma), parameters, pixel.Tables.identity(12))
    assert np.any(stages["R"][:, 0::2] != stages["R"][:, 1::2])
    assert np.array_equal(stages["C_out"][:, 0::2], stages["C_out"][:, 1::2])


def test_chroma_within_video_range():
    # first frame after reset (identity curve, unity gains), peak level 65535, detail gain 0:
    # luma code 400 gives Yh = 3217 and v = 400, so R = 612, and chroma 960 and 64 would
    # reach 6332 and -2236. Recommendation ITU-R BT.2100 keeps 12-bit video data within
    # 16 to 4079, so the output chroma stops there.
    width, height = 252, 10
    luma = np.full((height, width), 400)
    chroma = np.where(np.arange(width) % 2 == 0, 960, 64) * np.ones((height, 1), dtype=np.int64)
    parameters = pixel.Parameters(width, height, 313, detail_gain=0, peak_level=65535)
    stages = pixel.process_frame(frame(luma, chroma), parameters, pixel.Tables.identity(16))
    assert np.all(stages["R"] == 612)
    assert np.all(stages["luma_out"] == 256 + 3217)
    assert np.all(stages["tdata"][:, 0::2] == 0xFEFD91)
    assert np.all(stages["tdata"][:, 1::2] == 0x010D91)


def test_projection_of_three_bins():
    # base in bins 0, 4 and 5 (n = 3): the knots are the thresholded histogram projection
    # cum[k] * R[3] >> 4 scaled by s, with no identity term: equal steps of 16384 / 3 at
    # the occupied bins and flat elsewhere
    width, height = 362, 17
    column = np.arange(width)
    row_luma = np.where(column < 162, 64 + (column * 239 + 80) // 161,
                        np.where(column < 360, 700 + ((column - 162) * 99 + 98) // 197, 1023))
    luma = row_luma[None, :] * np.ones((height, 1), dtype=np.int64)
    chroma = np.where(column % 2 == 0, 515, 509)[None, :] * np.ones((height, 1), dtype=np.int64)
    parameters = pixel.Parameters(width, height, 404)
    stages = pixel.process_frame(frame(luma, chroma), parameters, pixel.Tables.identity(16))
    calculator = stages["calculator"]
    assert calculator["occupied"] == [1, 0, 0, 0, 1, 1, 0, 0]
    assert calculator["projection"] == [0, 5461, 5461, 5461, 5461, 10922, 16383, 16383, 16383]
    scale = calculator["scale"]
    assert 4096 <= scale <= 4102
    knots = list(stages["next_tables"].knots)
    assert knots == [min(16384, (value * scale + 2048) >> 12) for value in calculator["projection"]]
    assert knots[6:] == [16384, 16384, 16384]
