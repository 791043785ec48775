#!/usr/bin/env python3
"""Generates tests/cases/: the stimulus and expected output of every testbench run.

    python3 tests/gen_cases.py              every run
    python3 tests/gen_cases.py cadence dr4  some runs

For each run NAME it writes tests/cases/NAME/in.hex (one line per cycle: {rst_n, tvalid,
tuser, tlast, tdata[23:0]}, 7 hex digits), out.hex (one line per output beat: the cycle in
8 hex digits, then {tuser, tlast, tdata[23:0]}) and info.txt (the frames, acknowledges and
resets that the testbench checks by itself). Line t of in.hex is sampled at rising edge t.

Expected output comes from the reference model (model/catnip/stream.py). The frames and
acknowledges in info.txt come from read_protocol() below, which applies the rules of the
interface document to the input stream on its own, without the model. Both must agree on
every beat position, status and frame count, or generation stops.

info.txt holds one record a line, a keyword and six decimal fields (unused ones 0):
"cycles N", "frame t0 W H P last_output_cycle", "ack header_cycle beats type status
frame_count P", "reset first_low_edge edge_0" and "pixels N" (input pixels of the frames
whose output leaves whole within the run). The cases region_cols_12, region_cols_20 and
fourstate serve tests/region_cols and tests/fourstate, not the testbench's runs.
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

CASES = os.path.join(ROOT, "tests", "cases")
DEPTH = 112
REGION_ROWS = 8
HEADER = 0xA
DEFAULTS = {"W": 3840, "H": 2160, "P": 4000, "epsilon": 64, "detail_gain": 24,
            "threshold": 12288, "peak_level": 4096}

ACCEPTED = 1 << 0
OUT_OF_RANGE = 1 << 1
UNKNOWN_TYPE = 1 << 2
MALFORMED = 1 << 3
DROPPED = 1 << 4
START_IGNORED = 1 << 5
CADENCE = 1 << 6
IN_FRAME = 1 << 7


def latency(period):
    return 4 * period + DEPTH


def calculator_cycles(region_cols):
    return 48 * REGION_ROWS * region_cols + 64


class Stream:
    """Input stream of one run, built cycle by cycle."""

    def __init__(self, region_cols=16):
        self.region_cols = region_cols
        self.rst_n = []
        self.valid = []
        self.user = []
        self.last = []
        self.data = []

    @property
    def now(self):
        return len(self.rst_n)

    def beat(self, data, user=0, last=0, valid=1, rst_n=1):
        self.rst_n.append(rst_n)
        self.valid.append(valid)
        self.user.append(user)
        self.last.append(last)
        self.data.append(data & 0xFFFFFF)

    def idle(self, cycles):
        for _ in range(cycles):
            self.beat(0, valid=0)

    def until(self, cycle):
        assert cycle >= self.now, (cycle, self.now)
        self.idle(cycle - self.now)

    def reset(self, low=4):
        # rst_n low for `low` cycles; returns edge 0, the first edge sampled high
        for _ in range(low):
            self.beat(0, valid=0, rst_n=0)
        return self.now

    def packet(self, kind, fields=(), head=0, length=None, last=True, gaps=()):
        """Header with field F0 = head, then one payload beat per field. Returns the header cycle."""
        beats = [(HEADER << 20) | ((kind & 15) << 16) | (head & 0xFFFF)]
        for value in fields:
            beats.append((((value >> 16) & 15) << 16) | (value & 0xFFFF))
        if length is not None:
            beats = (beats + [0] * length)[:length]
        header_cycle = self.now
        for index, word in enumerate(beats):
            # an index given n times in gaps puts n idle cycles before that beat
            for _ in range(list(gaps).count(index)):
                self.beat(0x5A5A5A, valid=0)
            self.beat(word, last=int(last and index == len(beats) - 1))
        return header_cycle

    def frame_size(self, width, height, period, gap=0):
        return self.packet(1, (width, height), head=period, gaps=(2,) * gap)

    def frame(self, picture, period, pixel_edits=None, between=None):
        """Pixel beats of one frame from an H x W array of TDATA words; returns t0.

        pixel_edits maps (row, column) to beat fields that replace the normal ones;
        between maps a row to a list of (offset after column W-1, beat fields) in its
        horizontal blanking. The picture may hold fewer rows than the frame size.
        """
        height, width = picture.shape
        pixel_edits = pixel_edits or {}
        between = between or {}
        start = self.now
        for row in range(height):
            for column in range(width):
                fields = {"data": int(picture[row, column]), "user": int(row == 0 and column == 0),
                          "last": int(column == width - 1), "valid": 1}
                fields.update(pixel_edits.get((row, column), {}))
                self.beat(**fields)
            if row == height - 1:
                break
            blank = [None] * (period - width)
            for offset, fields in between.get(row, []):
                blank[offset] = fields
            for fields in blank:
                if fields is None:
                    self.beat(0, valid=0)
                else:
                    self.beat(**{"valid": 1, "user": 0, "last": 0, "data": 0, **fields})
        return start

    def truncate(self, cycle):
        for values in (self.rst_n, self.valid, self.user, self.last, self.data):
            del values[cycle:]

    def arrays(self):
        return [np.array(values, dtype=np.int64)
                for values in (self.rst_n, self.valid, self.user, self.last, self.data)]

    def earliest_start(self, after=None):
        """First cycle from `after` (default now) at which a start of frame would be accepted."""
        reader = read_protocol(*self.arrays(), region_cols=self.region_cols, finish=False)
        cycle = self.now if after is None else after
        period = reader["pending"]["P"]
        for ack in reader["queue"]:
            cycle = max(cycle, ack["last_leave"] - latency(period) + 1)
        return max(cycle, reader["ready"])


def read_protocol(rst_n, valid, user, last, data, region_cols=16, finish=True):
    """Frames, acknowledges and resets of an input stream, by the rules of the interface."""
    state = {}
    frames = []
    acks = []
    resets = []
    calculation = calculator_cycles(region_cols)

    def clear():
        state.update(active=dict(DEFAULTS), pending=dict(DEFAULTS), count=0, open=None,
                     ready=None, packet=None, queue=[], sticky=0, ignoring=False)

    def waiting(cycle):
        return [ack for ack in state["queue"] if ack["created"] < cycle <= ack["last_leave"]]

    def finish_packet(cycle, cut):
        packet = state["packet"]
        state["packet"] = None
        if packet["dropped"]:
            return
        words = packet["words"]
        kind = (words[0] >> 16) & 15
        fields = [words[0] & 0xFFFF] + [word & 0xFFFFF for word in words[1:]]
        expected = 3 if kind == 1 else 2
        if kind == 0 or kind >= 6:
            status = UNKNOWN_TYPE
        elif cut or len(words) != expected:
            status = MALFORMED
        else:
            status = ACCEPTED
            update = {}
            if kind == 1:
                period, width, height = fields[0] & 0xFFF, fields[1] & 0xFFF, fields[2] & 0xFFF
                if (width % 2 == 0 and 8 * region_cols <= width <= 4094 and 8 <= height
                        and width + 32 <= period):
                    update = {"W": width, "H": height, "P": period}
                else:
                    status = OUT_OF_RANGE
            elif kind == 2:
                if fields[1] & 0xFFFF:
                    update = {"epsilon": fields[1] & 0xFFFF}
                else:
                    status = OUT_OF_RANGE
            elif kind == 3:
                update = {"detail_gain": fields[1] & 0xFF}
            elif kind == 4:
                update = {"threshold": fields[1] & 0x3FFF}
            else:
                update = {"peak_level": fields[1] & 0xFFFF}
            state["pending"].update(update)
        status |= state["sticky"]
        state["sticky"] = 0
        beats = min(2, len(words))
        delay = latency(state["active"]["P"])
        header = packet["header"]
        # a packet that lasts longer than 4P is not acknowledged, its flags go with it
        if cycle - header > 4 * state["active"]["P"]:
            return
        ack = {"header": header, "beats": beats, "kind": kind, "status": status,
               "count": state["count"], "period": state["active"]["P"], "created": cycle,
               "leave": [header + k + delay for k in range(beats)],
               "last_leave": header + beats - 1 + delay}
        state["queue"].append(ack)
        acks.append(ack)

    def start_of_frame(cycle):
        # the acknowledge of a packet that this TUSER beat ends counts as waiting
        delay = latency(state["pending"]["P"])
        blocked = [ack for ack in state["queue"] if ack["last_leave"] >= cycle + delay]
        if state["ready"] is None or cycle < state["ready"] or blocked:
            state["sticky"] |= START_IGNORED
            return False
        state["active"] = dict(state["pending"])
        state["count"] = (state["count"] + 1) % 65536
        width, height, period = (state["active"][key] for key in "WHP")
        frame = {"t0": cycle, "W": width, "H": height, "P": period,
                 "end": cycle + (height - 1) * period + width - 1,
                 "last_out": cycle + latency(period) + (height - 1) * period + width - 1}
        frames.append(frame)
        state["open"] = frame
        state["ready"] = cycle + (height + 5) * period + calculation
        return True

    def pixel_slot(cycle, frame):
        offset = cycle - frame["t0"]
        row, column = divmod(offset, frame["P"])
        if column < frame["W"]:
            return row, column
        return None

    clear()
    in_reset = True
    for cycle in range(len(rst_n)):
        if cycle < 2 or rst_n[cycle - 2] == 0:
            if not in_reset:
                resets.append({"effect": cycle, "low": cycle - 2})
                # the beat sampled at the clearing edge still leaves, later ones are lost
                for frame in frames:
                    frame["last_out"] = min(frame["last_out"], cycle)
                for ack in state["queue"]:
                    lost = [leave > cycle for leave in ack["leave"]]
                    assert all(lost) or not any(lost), "a reset splits the acknowledge of %d" % ack["header"]
                    if all(lost):
                        acks.remove(ack)
            clear()
            in_reset = True
            continue
        if in_reset:
            in_reset = False
            state["ready"] = cycle
            if resets:
                resets[-1]["release"] = cycle - 2
        state["queue"] = [ack for ack in state["queue"] if ack["last_leave"] >= cycle]
        beat = bool(valid[cycle])
        word = int(data[cycle])
        header = (word >> 20) == HEADER
        frame = state["open"]

        if frame is not None and cycle <= frame["end"]:
            slot = pixel_slot(cycle, frame)
            if slot is not None:
                state["ignoring"] = False
                if not beat:
                    state["sticky"] |= CADENCE
                elif bool(last[cycle]) != (slot[1] == frame["W"] - 1) or (user[cycle] and slot != (0, 0)):
                    state["sticky"] |= CADENCE
            elif beat:
                if state["ignoring"]:
                    state["ignoring"] = not (last[cycle] or user[cycle])
                elif header:
                    state["sticky"] |= IN_FRAME
                    state["ignoring"] = not last[cycle]
                else:
                    state["sticky"] |= CADENCE
            if cycle == frame["end"]:
                state["open"] = None
            continue

        state["open"] = None
        if not beat:
            continue
        if user[cycle]:
            if state["packet"] is not None:
                finish_packet(cycle, cut=True)
            if start_of_frame(cycle):
                frame = state["open"]
                if last[cycle] != (frame["W"] == 1):
                    state["sticky"] |= CADENCE
            continue
        if state["packet"] is not None:
            state["packet"]["words"].append(word)
            if last[cycle]:
                finish_packet(cycle, cut=False)
        elif header:
            dropped = len(waiting(cycle)) >= 16
            if dropped:
                state["sticky"] |= DROPPED
            state["packet"] = {"header": cycle, "words": [word], "dropped": dropped}
            if last[cycle]:
                finish_packet(cycle, cut=False)

    result = {"frames": frames, "acks": acks, "resets": resets, "cycles": len(rst_n),
              "pending": state["pending"], "queue": state["queue"],
              "ready": state["ready"] if state["ready"] is not None else len(rst_n)}
    if finish:
        result["beats"] = expected_beats(result)
    return result


def expected_beats(protocol):
    """Output beat positions by the protocol alone: cycle -> (tuser, tlast, tdata or None)."""
    beats = {}
    cycles = protocol["cycles"]
    for frame in protocol["frames"]:
        delay = latency(frame["P"])
        for row in range(frame["H"]):
            for column in range(frame["W"]):
                cycle = frame["t0"] + row * frame["P"] + column + delay
                if cycle > frame["last_out"] or cycle >= cycles:
                    continue
                assert cycle not in beats, "two beats at %d" % cycle
                beats[cycle] = (int(row == 0 and column == 0), int(column == frame["W"] - 1), None)
    for ack in protocol["acks"]:
        words = [(HEADER << 20) | (ack["kind"] << 16) | ack["status"], ack["count"]]
        for k, cycle in enumerate(ack["leave"]):
            assert cycle < cycles, "acknowledge of %d leaves after the run" % ack["header"]
            assert cycle not in beats, "acknowledge beat meets another beat at %d" % cycle
            beats[cycle] = (0, int(k == ack["beats"] - 1), words[k])
    return beats


def compare(protocol, model_beats):
    """Differences between the protocol's beat positions and the model's output."""
    problems = []
    expected = protocol["beats"]
    seen = set()
    for cycle, tuser, tlast, tdata in model_beats:
        seen.add(cycle)
        if cycle not in expected:
            problems.append("model beat at %d not expected (tuser %d tlast %d tdata %06x)"
                            % (cycle, tuser, tlast, tdata))
            continue
        user, last, word = expected[cycle]
        if (tuser, tlast) != (user, last) or (word is not None and word != tdata):
            problems.append("at %d model gives tuser %d tlast %d tdata %06x, protocol %d %d %s"
                            % (cycle, tuser, tlast, tdata, user, last,
                               "-" if word is None else "%06x" % word))
    for cycle in sorted(set(expected) - seen):
        problems.append("no model beat at %d" % cycle)
    return problems


# pictures

def pack(luma, chroma):
    return (np.asarray(chroma, dtype=np.int64) << 10) | np.asarray(luma, dtype=np.int64)


def chroma_plane(width, height, seed, swing=220):
    # Cb on even columns, Cr on odd columns
    random = np.random.RandomState(seed + 1000)
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    cb = 512 + swing * np.sin(2 * np.pi * (x / 97.0 + y / 11.0))
    cr = 512 - swing * np.cos(2 * np.pi * (x / 61.0 - y / 7.0))
    plane = np.where(x % 2 == 0, cb, cr) + random.randint(-12, 13, size=(height, width))
    return np.clip(np.rint(plane), 0, 1023).astype(np.int64)


def textured(width, height, seed, highlights=True, low=120, high=760):
    """Gradient, ripple, bars and noise, with bright blobs when highlights is set."""
    random = np.random.RandomState(seed)
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    luma = low + (high - low) * (x / max(width - 1, 1)) * (0.6 + 0.4 * y / max(height - 1, 1))
    luma = luma + 60 * np.sin(2 * np.pi * (x / 23.0 + y / 5.0))
    luma = luma + np.where((x // 9) % 4 == 0, 90, 0)
    luma = luma + random.randint(-25, 26, size=(height, width))
    if highlights:
        for _ in range(max(2, width * height // 900)):
            cx = random.randint(0, width)
            cy = random.randint(0, height)
            radius = random.randint(3, 12)
            level = random.randint(860, 1024)
            blob = (x - cx) ** 2 + ((y - cy) * 3) ** 2 <= radius * radius
            luma = np.where(blob, level, luma)
    luma = np.clip(np.rint(luma), 0, 1023).astype(np.int64)
    return pack(luma, chroma_plane(width, height, seed))


def uniform(width, height, luma, cb=512, cr=512):
    x = np.arange(width)[None, :]
    chroma = np.where(x % 2 == 0, cb, cr) * np.ones((height, 1), dtype=np.int64)
    return pack(np.full((height, width), luma), chroma)


def letterboxed(width, height, seed, bar_rows):
    picture = textured(width, height, seed)
    picture[:bar_rows, :] = pack(64, 512)
    picture[height - bar_rows:, :] = pack(64, 512)
    return picture


def dark_gradient(width, height, low=64, high=112, vertical=False):
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    if vertical:
        luma = low + (high - low) * y / (height - 1) + 0 * x
    else:
        luma = low + (high - low) * x / (width - 1) + 0 * y
    return pack(np.rint(luma).astype(np.int64), chroma_plane(width, height, 7, swing=30))


# runs

SMALL = (128, 8, 160)
WORKLOAD = (3840, 8, 4000)


def start(stream, size=SMALL, packets=(), low=4):
    """Reset, then a frame-size packet and more packets from edge 2; returns the first start."""
    release = stream.reset(low)
    stream.until(release + 2)
    stream.frame_size(*size)
    for kind, value in packets:
        stream.packet(kind, (value,))
    return stream.earliest_start()


def next_frame(stream, picture, period, after=None, **options):
    stream.until(stream.earliest_start(after))
    return stream.frame(picture, period, **options)


def finish(stream, margin=8):
    """Idles until every frame and acknowledge has left."""
    protocol = read_protocol(*stream.arrays(), region_cols=stream.region_cols, finish=False)
    end = stream.now
    for frame in protocol["frames"]:
        end = max(end, frame["last_out"])
    for ack in protocol["acks"]:
        end = max(end, ack["last_leave"])
    stream.until(end + margin)
    return stream


def settings(stream, packets, spacing=0):
    for kind, value in packets:
        if kind == 1:
            stream.frame_size(*value)
        else:
            stream.packet(kind, (value,))
        stream.idle(spacing)


def run_workload():
    """Product line timing with H = 8, three frames, packets in every vertical blanking."""
    stream = Stream()
    first = start(stream, WORKLOAD, [(2, 40), (3, 32), (4, 9000), (5, 5000)])
    next_frame(stream, textured(3840, 8, 11), 4000, after=first)

    # packets early in one blanking and late in the next leave more than 2^16 cycles without one
    stream.idle(20)
    settings(stream, [(2, 200), (3, 20), (4, 10000), (5, 6000)], spacing=5)
    next_frame(stream, textured(3840, 8, 12), 4000)
    stream.until(stream.earliest_start() - 100)
    settings(stream, [(2, 16), (3, 40), (4, 8000), (5, 4500)], spacing=5)
    next_frame(stream, textured(3840, 8, 13), 4000)
    stream.idle(20)
    settings(stream, [(1, WORKLOAD), (3, 28)], spacing=5)
    return finish(stream)


def run_formats():
    """Every packet type changes between frames, P up and down, several packets a blanking."""
    stream = Stream()
    first = start(stream, SMALL, [(2, 32), (3, 32)])
    next_frame(stream, textured(128, 8, 21), 160, after=first)

    # P up, two detail gains in one blanking (the later wins)
    stream.idle(100)
    settings(stream, [(1, (160, 10, 200)), (4, 6000), (5, 7000), (3, 20)])
    stream.idle(3)
    settings(stream, [(3, 40), (2, 900)])
    t0 = next_frame(stream, textured(160, 10, 22), 200)

    # P down
    stream.idle(300)
    settings(stream, [(1, SMALL), (2, 500), (3, 8), (4, 11000), (5, 3000)], spacing=2)
    t0 = next_frame(stream, textured(128, 8, 23), 160)

    # P up by 10, sent just before ready: no wait, since L grows
    ready = t0 + 13 * 160 + calculator_cycles(16)
    stream.until(ready - 40)
    settings(stream, [(1, (136, 8, 170)), (2, 4000)])
    t0 = next_frame(stream, textured(136, 8, 24), 170)

    # P down sent late, so the format-change minimum sets the start
    ready = t0 + 13 * 170 + calculator_cycles(16)
    stream.until(ready - 10)
    settings(stream, [(1, SMALL), (4, 12288), (5, 4096), (3, 24)])
    t0 = next_frame(stream, textured(128, 8, 25), 160)
    stream.idle(100)
    settings(stream, [(2, 64)])

    # format-change guard with the start of frame on the beat after a frame-size packet whose
    # last beat comes late, so that the guard steps down in the cycle before the new size
    # applies: P up, where the start is accepted at once
    ready = t0 + 13 * 160 + calculator_cycles(16)
    stream.until(max(stream.now, ready))
    stream.frame_size(136, 8, 170, gap=2)
    t0 = stream.frame(textured(136, 8, 26), 170)

    # P down by one, L by 4: the start that follows a packet with 2 idle cycles before its
    # last beat comes one cycle before the minimum and is ignored, the one that follows a
    # packet with 3 comes exactly at the minimum and is accepted
    ready = t0 + 13 * 170 + calculator_cycles(16)
    stream.until(ready + 10)
    stream.frame_size(136, 8, 169, gap=2)
    stream.beat(0x0400, user=1)
    stream.idle(40)
    stream.frame_size(136, 8, 169, gap=3)
    stream.frame(textured(136, 8, 27), 169)
    stream.idle(20)
    settings(stream, [(3, 24)])
    return finish(stream)


def junk_beats(stream, count):
    # beats that edges 0 and 1 after a reset must ignore: a start of frame and a one-beat packet
    words = [(1, 0, 0x0123), (0, 1, (HEADER << 20) | (3 << 16))]
    for user, last, word in words[:count]:
        stream.beat(word, user=user, last=last)


def run_reset_frame():
    """Reset in mid-frame and mid-line, each followed by a start of frame at edge 2."""
    stream = Stream()
    first = start(stream, SMALL, [(2, 30), (3, 40), (4, 7000), (5, 6000)])
    next_frame(stream, textured(128, 8, 31), 160, after=first)
    t0 = next_frame(stream, textured(128, 8, 32), 160)

    # reset at row 6, column 60 of a small frame, output row 1 leaving
    stream.truncate(t0 + 6 * 160 + 60)
    stream.reset(3)
    junk_beats(stream, 2)
    t0 = stream.frame(textured(3840, 6, 33), 4000)

    # reset at row 5, column 1900 of a product frame, output row 1 leaving
    stream.truncate(t0 + 5 * 4000 + 1900)
    stream.reset(3)
    junk_beats(stream, 2)
    t0 = stream.frame(textured(3840, 6, 34), 4000)

    # reset at row 2, column 3000; the rest of the old frame keeps arriving, and its line
    # ends and first pixels read as packets (regularization 1, detail gain 255) if the
    # header code were not checked: no acknowledge, and the next frame keeps the defaults
    stream.truncate(t0 + 2 * 4000 + 3000)
    release = stream.reset(3)
    stream.until(release + 2)
    stream.beat(2 << 16)
    stream.beat(1, last=1)
    stream.until(t0 + 3 * 4000)
    line = textured(3840, 1, 35)[0]
    for column in range(3840):
        word = int(line[column])
        if column == 0:
            word = 3 << 16
        if column == 1:
            word = 255
        stream.beat(word, last=int(column == 3839))
    stream.idle(160)
    t0 = stream.frame(textured(3840, 6, 36), 4000)
    stream.until(t0 + latency(4000) + 4000 + 3840 + 8)
    return stream


def run_reset_packet():
    """Reset in the calculator window and in mid-packet, each followed by a packet at edge 2."""
    stream = Stream()
    first = start(stream, SMALL, [(2, 100), (3, 36), (4, 6000), (5, 5000)])
    t0 = next_frame(stream, textured(128, 8, 41), 160, after=first)

    # reset in the calculator window
    stream.until(t0 + 13 * 160 + 2500)
    stream.reset(3)
    junk_beats(stream, 2)
    settings(stream, [(1, SMALL), (2, 100), (3, 36)])
    next_frame(stream, textured(128, 8, 42), 160)
    next_frame(stream, textured(128, 8, 43), 160)

    # an accepted packet whose acknowledge the reset removes, then a packet cut by the reset
    stream.idle(200)
    settings(stream, [(5, 9000)])
    stream.idle(10)
    stream.beat((HEADER << 20) | (1 << 16) | 160)
    stream.beat(128)
    stream.idle(2)
    stream.reset(3)
    stream.beat(8, last=1)
    stream.idle(1)
    settings(stream, [(1, SMALL), (4, 9000)])
    next_frame(stream, textured(128, 8, 44), 160)
    return finish(stream)


def run_cadence():
    """Short and long lines, TVALID gaps, stray TUSER and TLAST, beats and a packet between lines.

    The third frame's start-of-frame beat carries TLAST, which is accepted and flagged."""
    stream = Stream()
    first = start(stream, SMALL, [(4, 8000)])
    picture = textured(128, 8, 51)
    junk = {"valid": 0, "data": 0x0ABCDE, "user": 1, "last": 1}
    edits = {(1, 0): junk, (1, 10): junk, (1, 11): junk, (1, 12): junk,
             (2, 100): {"last": 1},
             (3, 127): {"last": 0},
             (4, 50): {"user": 1},
             (4, 60): {"last": 1},
             (5, 127): {"last": 0}}
    for column in range(101, 128):
        edits[(2, column)] = {"valid": 0, "data": 0}
    between = {3: [(offset, {"data": 0x01234 + offset, "last": int(offset == 4)}) for offset in range(5)],
               5: [(10, {"data": 0x012345}), (11, {"data": 0x0FEDCB, "last": 1, "user": 1})],
               4: [(3, {"data": (HEADER << 20) | (3 << 16)}), (4, {"data": 9, "user": 1})],
               6: [(5, {"data": (HEADER << 20) | (2 << 16)}), (6, {"data": 7, "last": 1})]}
    next_frame(stream, picture, 160, after=first, pixel_edits=edits, between=between)

    stream.idle(50)
    stream.beat(0x03F0F0)
    stream.idle(5)
    settings(stream, [(3, 24)])
    edits = {(0, 5): {"valid": 0, "data": 0x0FFFFF}, (3, 64): {"last": 1},
             (7, 0): {"valid": 0, "data": 0}}
    for column in range(65, 128):
        edits[(3, column)] = {"valid": 0}
    next_frame(stream, textured(128, 8, 52), 160, pixel_edits=edits)
    stream.idle(50)
    settings(stream, [(3, 30)])
    next_frame(stream, textured(128, 8, 53), 160, pixel_edits={(0, 0): {"last": 1}})
    stream.idle(50)
    settings(stream, [(3, 24)])
    return finish(stream)


def run_packets():
    """Every packet outcome, the queue limit, early starts and the format-change minimum."""
    stream = Stream()
    first = start(stream, SMALL, [(2, 64)])
    t0 = next_frame(stream, textured(128, 8, 61), 160, after=first)

    # unknown types, wrong lengths, one-beat packets
    stream.idle(20)
    stream.packet(0, (5,))
    stream.packet(7, (5,))
    stream.packet(15, length=1)
    stream.packet(2, (5, 6))
    stream.packet(1, (128,), head=160)
    stream.packet(3, length=1)
    stream.packet(4, (9000,), gaps=(1,))
    stream.packet(1, (128, 8, 0, 0, 0), head=160)
    # fields out of range, and the boundaries that pass; the queue holds 16, so two batches,
    # the second ending in packets of wrong length whose values must not be taken
    stream.idle(latency(160))
    settings(stream, [(2, 0), (1, (129, 8, 160)), (1, (126, 8, 160)), (1, (128, 7, 160)),
                      (1, (128, 8, 159)), (1, (4094, 8, 4095)), (1, (4062, 4095, 4095)),
                      (1, (128, 8, 160))])
    stream.idle(latency(160))
    settings(stream, [(2, 65535), (2, 1), (3, 255), (4, 16383), (5, 65535), (3, 0)])
    stream.packet(2, (0x32345,))
    stream.packet(2, (5, 6))
    stream.packet(1, (136, 8, 0), head=170)

    # beats with codes next to the header code are not packets
    for code in (0xB, 0xE, 0x8, 0x2):
        stream.beat((code << 20) | (2 << 16) | 9, last=1)

    # packets of two beats and of one cut by early starts of frame, then an early frame that is ignored
    stream.until(t0 + 3000)
    stream.beat((HEADER << 20) | (1 << 16) | 160)
    stream.beat(128)
    stream.beat(0x0100, user=1)
    stream.idle(20)
    stream.beat((HEADER << 20) | (2 << 16))
    stream.beat(0x0100, user=1)
    stream.idle(20)
    stream.frame(textured(128, 2, 62), 160)
    stream.idle(20)
    settings(stream, [(4, 7000), (5, 8000), (3, 32)])

    # starts of frame one cycle before ready (ignored) and at ready
    ready = stream.earliest_start()
    stream.until(ready - 1)
    stream.beat(0x0200, user=1)
    t0 = stream.frame(textured(128, 8, 63), 160)

    # 17 packets in flight: the 17th is dropped
    stream.idle(30)
    for index in range(17):
        stream.packet(5, (4096 + 256 * index,))
    stream.until(t0 + 7 * 160 + 128 + 30 + latency(160) + 40)
    settings(stream, [(1, (128, 8, 200)), (2, 48)])
    t0 = next_frame(stream, textured(128, 8, 64), 200)

    # P down sent late: a start one cycle too soon is ignored, the next is accepted
    ready = t0 + 13 * 200 + calculator_cycles(16)
    stream.until(ready - 100)
    header = stream.frame_size(*SMALL)
    soonest = header + 2 + latency(200) - latency(160)
    stream.until(soonest - 1)
    stream.beat(0x0300, user=1)
    stream.frame(textured(128, 8, 65), 160)
    stream.idle(20)
    settings(stream, [(3, 24)])
    return finish(stream)


def run_packet_cut():
    """Packets cut by accepted starts of frame, and one whose acknowledge blocks the start."""
    stream = Stream()
    first = start(stream, SMALL, [(3, 40)])
    next_frame(stream, textured(128, 8, 121), 160, after=first)

    # an ignored early start sets bit 5, which the acknowledge of the cut header carries;
    # the one-beat frame-size header cut at ready leaves P at 160
    ready = stream.earliest_start()
    stream.idle(20)
    stream.beat(0x0100, user=1)
    stream.until(ready - 1)
    stream.packet(1, head=200, last=False)
    next_frame(stream, textured(128, 8, 122), 160)

    # a whole frame-size packet without TLAST, with a gap before its last field, cut by the
    # start one idle cycle later: malformed, and the size stays 128 x 8
    ready = stream.earliest_start()
    stream.until(ready - 5)
    stream.packet(1, (160, 8), head=200, last=False, gaps=(2,))
    stream.idle(1)
    next_frame(stream, textured(128, 8, 123), 160)

    # P up, then a whole detail-gain packet without TLAST cut by the start: the start is
    # accepted at the new size, and the gain stays 40
    stream.idle(20)
    settings(stream, [(1, (136, 8, 170))])
    ready = stream.earliest_start()
    stream.until(ready - 2)
    stream.packet(3, (255,), last=False)
    next_frame(stream, textured(136, 8, 124), 170)

    # P down by 10, so L by 40: a header 3 cycles before ready would leave its acknowledge
    # 37 cycles into the new frame's output, so the start that cuts it is ignored; the next
    # start that the rules allow is accepted
    stream.idle(20)
    settings(stream, [(1, SMALL)])
    ready = stream.earliest_start()
    stream.until(ready - 3)
    stream.packet(5, head=0x1234, last=False)
    stream.idle(2)
    stream.beat(0x0200, user=1)
    stream.idle(10)
    next_frame(stream, textured(128, 8, 125), 160)
    stream.idle(20)
    settings(stream, [(3, 24)])
    return finish(stream)


def run_long_packet():
    """Packets that last 4P and longer: acknowledged up to 4P, values taken, flags lost."""
    stream = Stream()
    first = start(stream, SMALL, [(3, 40)])
    t0 = next_frame(stream, textured(128, 8, 131), 160, after=first)
    span = 4 * 160

    # threshold whose last beat comes 4P after its header: acknowledged
    stream.until(t0 + 8 * 160)
    stream.packet(4, (6000,), gaps=(1,) * (span - 1))
    # detail gain 4P + 1: no acknowledge, but the gain of 255 applies to the next frame
    stream.idle(10)
    stream.packet(3, (255,), gaps=(1,) * span)
    # an ignored start sets bit 5, then a malformed packet of 4P + 2 beats back to back
    # clears it without an acknowledge, so the regularization packet after it shows none
    stream.idle(10)
    stream.beat(0x0100, user=1)
    stream.idle(10)
    stream.packet(5, [0x1000 + k for k in range(span + 1)])
    stream.idle(10)
    settings(stream, [(2, 100)])

    # a packet cut by the accepted start exactly 4P after its header: acknowledged
    ready = stream.earliest_start()
    stream.until(ready - span)
    stream.packet(2, (7,), last=False)
    stream.until(ready - span + 300)
    stream.beat(0x0400)
    stream.until(ready)
    t0 = stream.frame(textured(128, 8, 132), 160)

    # one cut 4P + 1 after its header: no acknowledge, and the bit 5 set before it is lost
    stream.until(t0 + 8 * 160)
    stream.beat(0x0100, user=1)
    ready = stream.earliest_start()
    stream.until(ready - span - 1)
    stream.packet(3, (16,), last=False)
    stream.until(ready)
    stream.frame(textured(128, 8, 133), 160)
    stream.idle(20)
    settings(stream, [(3, 24)])
    return finish(stream)


def region_picture(width, height, seed):
    # each region column at its own level, with a few highlights, so that gains differ
    picture = textured(width, height, seed)
    luma = picture & 1023
    x = np.arange(width)[None, :]
    level = 150 + 55 * ((x // 8) % 16)
    luma = np.clip((luma + level) // 2, 0, 1023)
    return pack(luma, picture >> 10)


def run_region_min():
    """Minimum region width (W = 8 x REGION_COLS) and frame sizes just below the minimums."""
    stream = Stream()
    size = (128, 16, 160)
    first = start(stream, size, [(4, 9000)])
    next_frame(stream, region_picture(128, 16, 71), 160, after=first)
    stream.idle(30)
    settings(stream, [(1, (126, 16, 160)), (1, (128, 16, 159)), (1, (128, 7, 160))])
    next_frame(stream, region_picture(128, 16, 72), 160)
    stream.idle(30)
    settings(stream, [(1, (120, 16, 160))])
    return finish(stream)


def saturated_chroma(stream):
    """After a reset, the first frame at peak level 65535 and detail gain 0: luma code 400
    and chroma 960 and 64 take the ratio 612, which moves chroma past 16 to 4079."""
    release = stream.reset()
    stream.until(release + 2)
    stream.frame_size(252, 10, 313)
    stream.packet(5, (65535,))
    stream.packet(3, (0,))
    return next_frame(stream, uniform(252, 10, 400, 960, 64), 313)


def three_bins_picture(width, height):
    """Luma in bins 0, 4 and 5 of the histogram, with a near-white peak in two columns."""
    column = np.arange(width)
    luma = np.where(column < 162, 64 + (column * 239 + 80) // 161,
                    np.where(column < 360, 700 + ((column - 162) * 99 + 98) // 197, 1023))
    chroma = np.where(column % 2 == 0, 515, 509)
    ones = np.ones((height, 1), dtype=np.int64)
    return pack(luma[None, :] * ones, chroma[None, :] * ones)


def three_bins(stream):
    """After a reset, a frame whose base occupies three histogram bins, then a frame that
    takes its curve: the knots are the thresholded histogram projection."""
    release = stream.reset()
    stream.until(release + 2)
    stream.frame_size(362, 17, 404)
    first = next_frame(stream, three_bins_picture(362, 17), 404)
    next_frame(stream, textured(362, 17, 84), 404)
    return first


def run_uniform():
    """Uniform and letterboxed frames; then, each after its own reset, saturated chroma under
    a large ratio and a frame of three occupied histogram bins."""
    stream = Stream()
    size = (128, 16, 160)
    first = start(stream, size, [(4, 10000)])
    next_frame(stream, uniform(128, 16, 500, 400, 600), 160, after=first)
    next_frame(stream, uniform(128, 16, 1000), 160)
    next_frame(stream, letterboxed(128, 16, 81, 3), 160)
    next_frame(stream, letterboxed(128, 16, 82, 3), 160)
    stream.idle(20)
    settings(stream, [(4, 12288)])
    finish(stream)
    saturated_chroma(stream)
    finish(stream)
    three_bins(stream)
    return finish(stream)


def run_dr4():
    """Black, peak white, dark gradients, epsilon 1 and 65535."""
    stream = Stream()
    first = start(stream, SMALL, [(2, 1)])
    next_frame(stream, uniform(128, 8, 64), 160, after=first)
    stream.idle(20)
    settings(stream, [(2, 65535)])
    white = uniform(128, 8, 940)
    white[:, 64:] = pack(1023, 512)
    next_frame(stream, white, 160)
    stream.idle(20)
    settings(stream, [(2, 1)])
    next_frame(stream, dark_gradient(128, 8), 160)
    stream.idle(20)
    settings(stream, [(2, 65535)])
    gradient = dark_gradient(128, 8, low=0, high=120, vertical=True)
    next_frame(stream, gradient, 160)
    stream.idle(20)
    settings(stream, [(2, 64)])
    return finish(stream)


def run_random():
    """Random textured frames with highlights."""
    stream = Stream()
    size = (192, 16, 224)
    first = start(stream, size, [(4, 6000), (5, 8192), (3, 48), (2, 24)])
    next_frame(stream, textured(192, 16, 91), 224, after=first)
    next_frame(stream, textured(192, 16, 92), 224)
    stream.idle(20)
    settings(stream, [(4, 5000), (5, 12000)])
    next_frame(stream, textured(192, 16, 93, low=40, high=900), 224)
    return finish(stream)


def run_region_cols(region_cols, width):
    """Uniform, letterboxed and textured frames at another region count, for tests/region_cols."""
    stream = Stream(region_cols)
    size = (width, 20, width + 40)
    period = size[2]
    first = start(stream, size, [(4, 9000)])
    next_frame(stream, uniform(width, 20, 700, 450, 580), period, after=first)
    next_frame(stream, letterboxed(width, 20, 101, 3), period)
    next_frame(stream, textured(width, 20, 102), period)
    next_frame(stream, region_picture(width, 20, 103), period)
    return finish(stream)


def run_fourstate():
    """A packet, a small frame and its acknowledges, for the four-state check of tests/fourstate."""
    stream = Stream()
    first = start(stream, SMALL, [(2, 32)])
    next_frame(stream, textured(128, 8, 111), 160, after=first)
    stream.idle(10)
    settings(stream, [(3, 20)])
    return finish(stream)


# sign-off runs of the testbench, then the cases of the project's other tests
RUNS = {
    "workload": run_workload,
    "formats": run_formats,
    "reset_frame": run_reset_frame,
    "reset_packet": run_reset_packet,
    "cadence": run_cadence,
    "packets": run_packets,
    "region_min": run_region_min,
    "uniform": run_uniform,
    "dr4": run_dr4,
    "random": run_random,
    "packet_cut": run_packet_cut,
    "long_packet": run_long_packet,
    "region_cols_12": lambda: run_region_cols(12, 100),
    "region_cols_20": lambda: run_region_cols(20, 170),
    "fourstate": run_fourstate,
}


def write_case(name, stream):
    from catnip import stream as model_stream

    region_cols = stream.region_cols
    arrays = stream.arrays()
    protocol = read_protocol(*arrays, region_cols=region_cols)
    model_beats = model_stream.run(*arrays, region_cols=region_cols, depth=DEPTH)
    model_beats = [tuple(int(value) for value in beat) for beat in model_beats]
    problems = compare(protocol, model_beats)
    if problems:
        for line in problems[:20]:
            print("%s: %s" % (name, line))
        raise SystemExit("%s: model and protocol disagree in %d beats" % (name, len(problems)))

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    command = "python3 tests/gen_cases.py %s" % name
    rst_n, valid, user, last, data = arrays
    words = (rst_n << 27) | (valid << 26) | (user << 25) | (last << 24) | data
    with open(os.path.join(folder, "in.hex"), "w") as handle:
        handle.write("// generated by %s\n" % command)
        handle.write("\n".join("%07x" % word for word in words) + "\n")
    with open(os.path.join(folder, "out.hex"), "w") as handle:
        handle.write("// generated by %s\n" % command)
        for cycle, tuser, tlast, tdata in model_beats:
            handle.write("%08x%07x\n" % (cycle, (tuser << 25) | (tlast << 24) | tdata))
    pixels = 0
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("generated by %s\n" % command)
        handle.write("cycles %d 0 0 0 0 0\n" % protocol["cycles"])
        for frame in protocol["frames"]:
            natural_end = frame["t0"] + latency(frame["P"]) + (frame["H"] - 1) * frame["P"] + frame["W"] - 1
            if frame["last_out"] == natural_end < protocol["cycles"]:
                pixels += frame["W"] * frame["H"]
            handle.write("frame %d %d %d %d %d 0\n" % (frame["t0"], frame["W"], frame["H"], frame["P"],
                                                       frame["last_out"]))
        for ack in protocol["acks"]:
            handle.write("ack %d %d %d %d %d %d\n" % (ack["header"], ack["beats"], ack["kind"],
                                                      ack["status"], ack["count"], ack["period"]))
        for reset in protocol["resets"]:
            handle.write("reset %d %d 0 0 0 0\n" % (reset["low"], reset["release"]))
        handle.write("pixels %d 0 0 0 0 0\n" % pixels)
    print("%s: %d cycles, %d frames, %d acknowledges, %d output beats"
          % (name, protocol["cycles"], len(protocol["frames"]), len(protocol["acks"]), len(model_beats)))


def main(names):
    for name in names or RUNS:
        write_case(name, RUNS[name]())


if __name__ == "__main__":
    main(sys.argv[1:])
