#!/usr/bin/env python3
"""Unit test of catnip_expander: bit-exact and cycle-exact against the expander stage of the model."""

import argparse
import pathlib
import shutil
import subprocess
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from catnip import pixel  # noqa: E402

BUILD = REPOSITORY / "build" / "rtl-exp"
TESTBENCH = pathlib.Path(__file__).resolve().parent / "expander_tb.sv"
MODELS = ["ICGx1_ASAP7_75t_L.sv", "fakeram_256x64.sv"]
RTL_FILES = [
    "catnip_tables_pkg.sv",
    "catnip_clock_gate.sv",
    "catnip_array_divider.sv",
    "catnip_delay.sv",
    "catnip_sram_256x64.sv",
    "catnip_log_table.sv",
    "catnip_curve.sv",
    "catnip_gain_interp.sv",
    "catnip_chroma_scale.sv",
    "catnip_output_formatter.sv",
    "catnip_expander.sv",
]

# base beat to m_axis, in cycles, without OUTPUT_DELAY
EXPANDER_LATENCY = 35

# cycles from frame_start to the first base pixel, and from the last base pixel to the next frame_start
FRAME_LEAD = 64
FRAME_GAP = 160

# each frame: width, height, line period, detail gain, peak level, knots, gains, pixel mix
CASES = {
    "columns12": {
        "region_cols": 12,
        "output_delay": 0,
        "frames": [
            dict(width=200, height=21, period=232, detail_gain=24, peak_level=4096,
                 knots="random", gains="random", pixels="mixed", seed=1),
            # minimum region width (RW = 8, RRW = 8192) and one-row regions (RH = 1, RRH = 65536)
            dict(width=96, height=8, period=128, detail_gain=255, peak_level=65535,
                 knots="random", gains="random", pixels="mixed", seed=2),
            dict(width=122, height=30, period=160, detail_gain=200, peak_level=20000,
                 knots="unordered", gains="random", pixels="extreme", seed=3),
        ],
    },
    "columns20": {
        "region_cols": 20,
        "output_delay": 3,
        "frames": [
            # RW = 8 with 10 columns of remainder, RH = 2
            dict(width=170, height=17, period=202, detail_gain=40, peak_level=9000,
                 knots="random", gains="random", pixels="mixed", seed=4),
            dict(width=254, height=27, period=300, detail_gain=0, peak_level=4096,
                 knots="identity", gains="random", pixels="mixed", seed=5),
            dict(width=160, height=9, period=192, detail_gain=255, peak_level=65535,
                 knots="random", gains="unity", pixels="extreme", seed=6),
        ],
    },
    # a reset in mid-row, and a start of frame in the first cycle after it
    "reset": {
        "region_cols": 16,
        "output_delay": 2,
        "frames": [
            dict(width=128, height=20, period=160, detail_gain=24, peak_level=4096,
                 knots="random", gains="random", pixels="mixed", seed=9, reset_at=(7, 50)),
            dict(width=140, height=24, period=172, detail_gain=60, peak_level=12000,
                 knots="random", gains="random", pixels="extreme", seed=10),
        ],
    },
    "columns16": {
        "region_cols": 16,
        "output_delay": 5,
        "frames": [
            dict(width=300, height=40, period=332, detail_gain=24, peak_level=4096,
                 knots="random", gains="random", pixels="mixed", seed=7),
            dict(width=128, height=16, period=160, detail_gain=120, peak_level=30000,
                 knots="unordered", gains="random", pixels="extreme", seed=8),
        ],
    },
}


def make_knots(kind, rng):
    if kind == "identity":
        return [2048 * k for k in range(9)]
    if kind == "unordered":
        # signed segment slopes
        return [int(value) for value in rng.integers(0, 16385, 9)]
    steps = rng.integers(0, 4096, 8)
    knots = [0]
    for step in steps:
        knots.append(min(16384, knots[-1] + int(step)))
    return knots


def make_gains(kind, region_cols, rng):
    if kind == "unity":
        return np.full((pixel.REGION_ROWS, region_cols), 256, dtype=np.int64)
    return rng.integers(0, 1024, (pixel.REGION_ROWS, region_cols)).astype(np.int64)


def gain_words(kind, gains, region_cols, rng):
    """Valid flag and the 16 gain words of each memory: region row i in memory i mod 2, word w of
    the row at 4 * (i >> 1) + w, column 6w + l in bits 10l to 10l + 9; unused bits and words random.
    Unity gains come from the cleared valid flag, over random words."""
    words = [[(int(high) << 32) | int(low) for high, low in rng.integers(0, 2**32, (16, 2))]
             for _ in range(2)]
    if kind == "unity":
        return 0, words
    for memory in range(2):
        for address in range(16):
            row = 2 * (address >> 2) + memory
            word = address & 3
            for lane in range(6):
                column = 6 * word + lane
                if row < pixel.REGION_ROWS and column < region_cols:
                    mask = 0x3FF << (10 * lane)
                    value = int(gains[row, column]) << (10 * lane)
                    words[memory][address] = (words[memory][address] & ~mask) | value
    return 1, words


def make_pixels(kind, height, width, rng):
    shape = (height, width)
    base = rng.integers(0, 16384, shape)
    detail = rng.integers(-16383, 16384, shape)
    luma = rng.integers(0, 16384, shape)
    chroma = rng.integers(0, 1024, shape)
    # dark pixels (v < 80 below I = 66) and the ratio clamp just above them
    dark = rng.random(shape) < 0.2
    luma = np.where(dark, rng.integers(0, 120, shape), luma)
    if kind == "extreme":
        # bright base with strong detail of either sign, chroma at both ends of its range
        base = np.where(rng.random(shape) < 0.5, rng.integers(12000, 16384, shape), base)
        detail = np.where(rng.random(shape) < 0.3, rng.choice([-16383, 16383], shape), detail)
        chroma = np.where(rng.random(shape) < 0.5, rng.choice([0, 1, 1022, 1023], shape), chroma)
    return base, detail, luma, chroma


class Stimulus:
    def __init__(self):
        self.lines = []
        self.cycle = 0

    def cycle_line(self, control=0, row=0, col=0, value=0, detail=0, luma=0, chroma=0, ack=0):
        self.lines.append(f"c {control:02x} {row:03x} {col:03x} {value:04x} {detail & 0x7fff:04x} "
                          f"{luma:04x} {chroma:03x} {ack:06x}")
        self.cycle += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle_line()


def build_case(case, self_check):
    region_cols = case["region_cols"]
    latency = EXPANDER_LATENCY + case["output_delay"]
    stimulus = Stimulus()
    expected = {}
    frames = []
    stimulus.idle(8)

    for frame_index, frame in enumerate(case["frames"]):
        rng = np.random.default_rng(frame["seed"])
        width = frame["width"]
        height = frame["height"]
        period = frame["period"]
        knots = make_knots(frame["knots"], rng)
        gains = make_gains(frame["gains"], region_cols, rng)
        base, detail, luma, chroma = make_pixels(frame["pixels"], height, width, rng)
        parameters = pixel.Parameters(width=width, height=height, period=period,
                                      detail_gain=frame["detail_gain"],
                                      peak_level=frame["peak_level"])
        active = pixel.Tables(knots, gains, region_cols)
        stages = pixel.expand(luma, chroma, base, detail, parameters, active)
        geometry = stages["gain_geometry"]
        frames.append((frame, stages))

        # start of frame; the active parameters change two cycles later
        start = stimulus.cycle
        stimulus.cycle_line(control=0x08)
        stimulus.idle(1)
        stimulus.lines.append(f"p {height} {frame['detail_gain']} {frame['peak_level']} {geometry['RW']} "
                              f"{geometry['RH']} {geometry['RRW']} {geometry['RRH']}")
        stimulus.lines.append("k " + " ".join(str(value) for value in knots))
        valid, words = gain_words(frame["gains"], gains, region_cols, rng)
        stimulus.lines.append(f"g {valid} " + " ".join(f"{word:016x}" for word in words[0] + words[1]))
        stimulus.idle(start + FRAME_LEAD - stimulus.cycle)

        # rows at the line period, an acknowledge in the output blanking before every third row
        acks = {}
        reset_row, reset_col = frame.get("reset_at", (height, 0))
        for row in range(height):
            row_start = stimulus.cycle
            if row % 3 == 1:
                ack_cycle = row_start + latency - (period - width) // 2
                acks[ack_cycle] = (0xA00001 + (frame_index << 16) + row, False)
                acks[ack_cycle + 1] = (frame_index * 256 + row, True)
            for col in range(period):
                if (row, col) == (reset_row, reset_col):
                    break
                ack = acks.pop(stimulus.cycle, None)
                ack_control = 0
                ack_word = 0
                if ack is not None:
                    ack_word, ack_last = ack
                    ack_control = 0x10 | (0x20 if ack_last else 0)
                    expected[stimulus.cycle + 1] = (ack_word, 0, int(ack_last))
                if col < width:
                    control = 0x01 | (0x02 if col == 0 else 0) | (0x04 if col == width - 1 else 0)
                    expected[stimulus.cycle + latency] = (int(stages["tdata"][row, col]),
                                                          int(row == 0 and col == 0),
                                                          int(col == width - 1))
                    stimulus.cycle_line(control | ack_control, row, col, int(base[row, col]),
                                        int(detail[row, col]), int(luma[row, col]),
                                        int(chroma[row, col]), ack_word)
                else:
                    stimulus.cycle_line(ack_control, ack=ack_word)
            if row == reset_row:
                break
        if row == reset_row:
            # beats already at the output register still leave, later ones are lost
            cut = stimulus.cycle
            for cycle in [cycle for cycle in expected if cycle > cut]:
                del expected[cycle]
            stimulus.lines.append("r 1")
            stimulus.idle(3)
            stimulus.lines.append("r 0")
            continue
        assert not acks
        stimulus.idle(FRAME_GAP)

    if self_check:
        # the comparison must fail on one wrong pixel
        cycle = min(cycle for cycle, value in expected.items() if value[1] == 1)
        data, user, last = expected[cycle]
        expected[cycle] = (data ^ 1, user, last)
    return stimulus, expected, frames


def simulate(name, case, stimulus, simulator):
    work = BUILD / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    stimulus_path = work / "stimulus.txt"
    response_path = work / "response.txt"
    stimulus_path.write_text("\n".join(stimulus.lines) + "\n")
    sources = [str(REPOSITORY / "rtl" / file) for file in RTL_FILES]
    sources += [str(REPOSITORY / "sim" / "models" / file) for file in MODELS] + [str(TESTBENCH)]
    plusargs = [f"+stimulus={stimulus_path}", f"+response={response_path}"]
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-O1", "-Wno-fatal",
                 "--top-module", "expander_tb", "--Mdir", str(work / "obj"),
                 f"-GREGION_COLS={case['region_cols']}", f"-GOUTPUT_DELAY={case['output_delay']}",
                 *sources]
        run = [str(work / "obj" / "Vexpander_tb"), *plusargs]
    else:
        build = ["iverilog", "-g2012", "-o", str(work / "expander_tb.vvp"), "-s", "expander_tb",
                 f"-Pexpander_tb.REGION_COLS={case['region_cols']}",
                 f"-Pexpander_tb.OUTPUT_DELAY={case['output_delay']}", *sources]
        run = ["vvp", "-n", str(work / "expander_tb.vvp"), *plusargs]
    result = subprocess.run(build, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise RuntimeError(f"{name}: build failed")
    result = subprocess.run(run, capture_output=True, text=True, timeout=300, cwd=work)
    # icarus reports a failed assertion and runs on
    failed_assertion = "ERROR:" in result.stdout or "%Error" in result.stdout
    if result.returncode != 0 or failed_assertion or not response_path.exists():
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise RuntimeError(f"{name}: simulation failed")
    return response_path.read_text().splitlines()


def compare(name, case, response, expected):
    latency = None
    idle_errors = None
    ended = False
    beats = {}
    for line in response:
        fields = line.split()
        if fields[0] == "latency":
            latency = int(fields[1])
        elif fields[0] == "beat":
            beats[int(fields[1])] = (int(fields[2], 16), int(fields[3]), int(fields[4]))
        elif fields[0] == "idle_errors":
            idle_errors = int(fields[1])
        elif fields[0] == "end":
            ended = True
    errors = []
    if not ended:
        errors.append("response incomplete")
    if latency != EXPANDER_LATENCY:
        errors.append(f"LATENCY is {latency}, the test expects {EXPANDER_LATENCY}")
    if idle_errors != 0:
        errors.append(f"{idle_errors} idle cycles with nonzero TDATA, TUSER or TLAST")
    for cycle in sorted(set(expected) | set(beats)):
        want = expected.get(cycle)
        got = beats.get(cycle)
        if want != got:
            errors.append(f"cycle {cycle}: expected {format_beat(want)}, got {format_beat(got)}")
    return errors


def format_beat(beat):
    if beat is None:
        return "no beat"
    data, user, last = beat
    return f"{data:06x} user {user} last {last}"


def coverage(case, frames):
    # counts of the cases that the unit test must exercise, from the model's stages
    counts = dict(fx_fy_varying=0, negative_sum=0, luma_saturated=0, dark=0, ratio_clamped=0,
                  chroma_low=0, chroma_high=0, pair_ratio_differs=0)
    for frame, stages in frames:
        geometry = stages["gain_geometry"]
        fy = np.asarray(geometry["fy"])[:, None]
        fx = np.asarray(geometry["fx"])[None, :]
        counts["fx_fy_varying"] += int(np.sum((fy > 0) & (fx > 0)))
        counts["negative_sum"] += int(np.sum(stages["e"] + stages["d"] < 0))
        counts["luma_saturated"] += int(np.sum(stages["Y"] == 65535))
        counts["dark"] += int(np.sum(stages["v"] < 80))
        counts["ratio_clamped"] += int(np.sum((stages["v"] >= 80) & (stages["R"] == 4095)))
        counts["chroma_low"] += int(np.sum(stages["C_out"] == 16))
        counts["chroma_high"] += int(np.sum(stages["C_out"] == 4079))
        ratio = stages["R"]
        counts["pair_ratio_differs"] += int(np.sum(ratio[:, 0::2] != ratio[:, 1::2]))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to run")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="icarus")
    parser.add_argument("--self-check", action="store_true",
                        help="corrupt one expected pixel and require the comparison to fail")
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.cases:
        case = CASES[name]
        stimulus, expected, frames = build_case(case, arguments.self_check)
        counts = coverage(case, frames)
        missing = [key for key, count in counts.items() if count == 0]
        response = simulate(name, case, stimulus, arguments.simulator)
        errors = compare(name, case, response, expected)
        if missing:
            errors.append("cases not exercised: " + ", ".join(missing))
        pixels = sum(frame["width"] * frame["height"] for frame, _ in frames)
        summary = " ".join(f"{key}={count}" for key, count in counts.items())
        if arguments.self_check:
            if errors:
                print(f"PASS {name}: the corrupted pixel was detected ({errors[0]})")
            else:
                print(f"FAIL {name}: the corrupted pixel was not detected")
                failed += 1
            continue
        if errors:
            failed += 1
            print(f"FAIL {name}: {len(errors)} errors")
            for error in errors[:20]:
                print("  " + error)
        else:
            print(f"PASS {name}: {pixels} pixels in its frames, {len(expected)} beats, {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
