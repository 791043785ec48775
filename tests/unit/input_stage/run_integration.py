#!/usr/bin/env python3
"""Whole-block run of catnip_itm against the stream model: every output beat, its
cycle, TUSER, TLAST and TDATA, for a few small frames."""

import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(__file__))

from catnip import stream  # noqa: E402
from catnip.stimulus import Stimulus  # noqa: E402
import run_input_stage  # noqa: E402
from run_input_stage import pixel_words, write_stimulus  # noqa: E402

BUILD = os.path.join(os.environ.get("UNIT_BUILD", os.path.join(ROOT, "build", "rtl-top")), "integration")


def design_files():
    # SOURCE_ROOT points at another checkout of rtl/ and sim/, for example a snapshot of a commit
    source = os.path.abspath(os.environ.get("SOURCE_ROOT", ROOT))
    rtl = sorted(os.path.join(source, "rtl", name) for name in os.listdir(os.path.join(source, "rtl"))
                 if name.endswith(".sv") and name != "catnip_tables_pkg.sv")
    models = sorted(os.path.join(source, "sim", "models", name)
                    for name in os.listdir(os.path.join(source, "sim", "models")))
    return [os.path.join(source, "rtl", "catnip_tables_pkg.sv")] + rtl + models


def frame_content(rng, kind, height, width):
    rows, columns = np.indices((height, width))
    if kind == "random":
        luma = rng.integers(0, 1024, size=(height, width))
    elif kind == "gradient":
        luma = 64 + (columns * 876) // (width - 1)
    else:
        luma = np.where((rows // 4 + columns // 16) % 2 == 0, 900, 120) + rng.integers(0, 40, size=(height, width))
    chroma = rng.integers(0, 1024, size=(height, width))
    return pixel_words(luma, chroma)


def build_stimulus(region_cols):
    rng = np.random.default_rng(11)
    window = stream.calculator_cycles(region_cols)
    width = 8 * region_cols
    period = width + 32
    height = 16
    stim = Stimulus(200000)
    stim.frame_size(10, period, width, height)
    stim.parameter(20, 2, 30)
    stim.parameter(30, 3, 32)
    stim.parameter(40, 4, 8000)
    stim.parameter(50, 5, 6000)
    start = 51 + 16112 - (4 * period + 112) + 2
    kinds = ["random", "gradient", "blocks", "random"]
    for index, kind in enumerate(kinds):
        stim.frame(start, frame_content(rng, kind, height, width), period)
        ready = start + (height + 5) * period + window
        if index == 1:
            stim.parameter(ready - 400, 3, 8)
            stim.parameter(ready - 300, 2, 2000)
        start = ready + 7
    return stim, start


def simulate(stim, length, region_cols, name):
    build = os.path.join(BUILD, f"columns_{region_cols}")
    os.makedirs(build, exist_ok=True)
    stimulus_path = os.path.join(build, f"{name}.hex")
    write_stimulus(stim, length, stimulus_path)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--threads", "2", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "itm_tb", f"-GREGION_COLS={region_cols}",
               "-Mdir", os.path.join(build, "obj")]
    command += design_files() + [os.path.join(os.path.dirname(__file__), "itm_tb.sv")]
    subprocess.run(command, check=True, cwd=build, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(build, "obj", "Vitm_tb"), f"+stimulus={stimulus_path}",
                             f"+cycles={length}"], cwd=build, capture_output=True, text=True)
    if result.returncode != 0:
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if not line.startswith(("O ", "B "))]
        raise RuntimeError("simulation failed: " + " | ".join(messages[-3:]))
    beats = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "O":
            beats.append(tuple(int(value) for value in fields[1:]))
    if "DONE" not in result.stdout:
        raise RuntimeError("simulation did not finish")
    return beats


def frame_windows(events):
    """First and last output cycle of each accepted frame's pixels."""
    windows = []
    for event in events:
        if event.kind != "start_accepted":
            continue
        record = event.info["record"]
        parameters = record.parameters
        first = record.start + record.latency
        last = first + (parameters.height - 1) * parameters.period + parameters.width - 1
        windows.append((record, first, last))
    return windows


SCENARIOS = {
    "frames_16": (16, lambda: build_stimulus(16)),
    "frames_12": (12, lambda: build_stimulus(12)),
    "frames_20": (20, lambda: build_stimulus(20)),
    "faults_16": (16, run_input_stage.build_stimulus),
}


def run_scenario(name):
    region_cols, builder = SCENARIOS[name]
    stim, length = builder()
    arrays = [array[:length] for array in stim.arrays()]
    expected, events = stream.run(*arrays, region_cols=region_cols, trace=True)
    got = simulate(stim, length, region_cols, name)
    failures = 0
    pixel_cycles = set()
    for record, first, last in frame_windows(events):
        cycles = record_cycles(record)
        want = [beat for beat in expected if first <= beat[0] <= last and beat[0] in cycles]
        seen = [beat for beat in got if first <= beat[0] <= last and beat[0] in cycles]
        pixel_cycles |= cycles
        matched = want == seen
        failures += not matched
        print(f"{name}: frame {record.number} at {record.start} "
              f"({record.parameters.width}x{record.parameters.height}, P {record.parameters.period}): "
              f"{len(seen)} of {len(want)} beats, {'match' if matched else 'MISMATCH'}")
        if not matched:
            report_mismatch(record, want, seen)
    want = [beat for beat in expected if beat[0] not in pixel_cycles]
    seen = [beat for beat in got if beat[0] not in pixel_cycles]
    matched = want == seen
    failures += not matched
    print(f"{name}: acknowledges and other beats: {len(seen)} of {len(want)}, "
          f"{'match' if matched else 'MISMATCH'}")
    if not matched:
        print(f"  unexpected {sorted(set(seen) - set(want))[:4]}, missing {sorted(set(want) - set(seen))[:4]}")
    return failures


def report_mismatch(record, want, seen):
    """Name the first differing pixel and the model's intermediate values there."""
    parameters = record.parameters
    seen_by_cycle = {beat[0]: beat for beat in seen}
    for beat in want:
        other = seen_by_cycle.get(beat[0])
        if other != beat:
            row, column = divmod(beat[0] - record.start - record.latency, parameters.period)
            stages = record.stages
            names = ["I", "base", "detail", "v_c", "gain", "e", "Y", "Yh", "v", "R", "C_out"]
            values = {key: int(stages[key][row, column]) for key in names}
            print(f"  first difference at pixel ({row}, {column}): model {beat}, rtl {other}")
            print(f"  model stages there: {values}")
            return


def main():
    names = sys.argv[1:] or list(SCENARIOS)
    failures = 0
    for name in names:
        try:
            failures += run_scenario(name)
        except RuntimeError as error:
            print(f"{name}: {error}")
            failures += 1
    if failures:
        print("INTEGRATION FAIL")
        return 1
    print("INTEGRATION PASS")
    return 0


def record_cycles(record):
    parameters = record.parameters
    rows, columns = np.indices((parameters.height, parameters.width))
    cycles = record.start + rows * parameters.period + columns + record.latency
    return set(cycles.ravel().tolist())


if __name__ == "__main__":
    sys.exit(main())
