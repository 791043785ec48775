"""Input cycle arrays for the stream model, built beat by beat."""

import numpy as np

from .stream import HEADER_CODE


def packet_words(packet_type, fields):
    """TDATA of a packet's beats: header with F0, then one payload beat per further field."""
    words = [(HEADER_CODE << 20) | ((packet_type & 15) << 16) | (fields[0] & 0xFFFF)]
    words += [field & 0xFFFFF for field in fields[1:]]
    return words


def pixel_words(luma, chroma):
    return (np.asarray(chroma, dtype=np.int64) & 1023) << 10 | (np.asarray(luma, dtype=np.int64) & 1023)


class Stimulus:
    def __init__(self, length):
        self.rst_n = np.ones(length, dtype=np.int64)
        self.valid = np.zeros(length, dtype=np.int64)
        self.user = np.zeros(length, dtype=np.int64)
        self.last = np.zeros(length, dtype=np.int64)
        self.data = np.zeros(length, dtype=np.int64)

    def reset(self, start, cycles=3):
        self.rst_n[start:start + cycles] = 0

    def beat(self, cycle, data, user=0, last=0):
        self.valid[cycle] = 1
        self.user[cycle] = user
        self.last[cycle] = last
        self.data[cycle] = data

    def packet(self, cycle, packet_type, fields):
        """Send a packet back to back; return the cycle after its last beat."""
        words = packet_words(packet_type, fields)
        for index, word in enumerate(words):
            self.beat(cycle + index, word, last=index == len(words) - 1)
        return cycle + len(words)

    def frame_size(self, cycle, period, width, height):
        return self.packet(cycle, 1, [period, width, height])

    def parameter(self, cycle, packet_type, value):
        return self.packet(cycle, packet_type, [0, value])

    def frame(self, start, words, period):
        """Send a frame of TDATA words (H x W) with its start at cycle start."""
        words = np.asarray(words, dtype=np.int64)
        height, width = words.shape
        for row in range(height):
            first = start + row * period
            self.valid[first:first + width] = 1
            self.user[first:first + width] = 0
            self.last[first:first + width] = 0
            self.last[first + width - 1] = 1
            self.data[first:first + width] = words[row]
        self.user[start] = 1
        return start + (height - 1) * period + width

    def arrays(self):
        return self.rst_n, self.valid, self.user, self.last, self.data
