"""Directed model tests for the second review's chroma cases (SR-2, SR-3)."""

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
