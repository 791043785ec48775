#!/usr/bin/env python3
"""Input stage unit test: stimulus from model/catnip/stimulus.py, expected slots,
acknowledges, parameters and region geometry from the stream model."""

import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from catnip import pixel, stream  # noqa: E402
from catnip.stimulus import Stimulus  # noqa: E402

BUILD = os.path.join(os.environ.get("UNIT_BUILD", os.path.join(ROOT, "build", "rtl-top")), "unit_input_stage")
SLOT_LATENCY = 5
ACK_LEAD = 2
FRAME_START_DELAY = 34
SOURCES = [
    "rtl/catnip_tables_pkg.sv",
    "rtl/catnip_delay.sv",
    "rtl/catnip_clock_gate.sv",
    "rtl/catnip_reset_sync.sv",
    "rtl/catnip_sequential_divider.sv",
    "rtl/catnip_frame_timing.sv",
    "rtl/catnip_packet_parser.sv",
    "rtl/catnip_ack_queue.sv",
    "rtl/catnip_parameters.sv",
    "rtl/catnip_region_geometry.sv",
    "rtl/catnip_linearize.sv",
    "rtl/catnip_input_stage.sv",
    "sim/models/ICGx1_ASAP7_75t_L.sv",
    "tests/unit/input_stage/input_stage_tb.sv",
]


def random_frame(rng, height, width):
    luma = rng.integers(0, 1024, size=(height, width))
    chroma = rng.integers(0, 1024, size=(height, width))
    return pixel_words(luma, chroma)


def pixel_words(luma, chroma):
    return (np.asarray(chroma) & 1023) << 10 | (np.asarray(luma) & 1023)


def build_stimulus():
    rng = np.random.default_rng(7)
    stim = Stimulus(100000)
    window = stream.calculator_cycles(16)

    # parameters, then packets with each kind of fault
    stim.frame_size(10, 160, 128, 16)
    stim.parameter(20, 2, 100)
    stim.parameter(30, 3, 40)
    stim.parameter(40, 4, 9000)
    stim.parameter(50, 5, 5000)
    stim.packet(60, 7, [0, 1])
    stim.beat(70, (0xA << 20) | (2 << 16), last=1)
    stim.packet(80, 2, [0, 5, 6])
    stim.frame_size(90, 160, 127, 16)
    stim.parameter(100, 2, 0)
    stim.frame_size(110, 150, 128, 16)
    stim.frame_size(120, 160, 120, 16)
    stim.frame_size(130, 160, 128, 7)
    stim.frame_size(140, 160, 128, 16)

    # the last acknowledge leaves at 16284: a start of frame before 15502 breaks
    # the format-change minimum
    stim.beat(15000, 5, user=1)
    start = 15502
    end = stim.frame(start, random_frame(rng, 16, 128), 160)

    # blanking: a start of frame before ready, a packet, a one-beat header
    stim.beat(end + 100, 9, user=1)
    stim.parameter(end + 200, 3, 17)
    stim.beat(end + 300, (0xA << 20) | (9 << 16), last=1)

    # frame with cadence faults: missing beats, short and long lines, beats and
    # a packet between lines, tuser inside the frame
    start = start + (16 + 5) * 160 + window
    end = stim.frame(start, random_frame(rng, 16, 128), 160)
    stim.valid[start + 2 * 160 + 5] = 0
    stim.valid[start + 3 * 160 + 100:start + 3 * 160 + 128] = 0
    stim.last[start + 3 * 160 + 99] = 1
    stim.last[start + 3 * 160 + 127] = 0
    stim.beat(start + 4 * 160 + 128, 0x12345)
    stim.beat(start + 4 * 160 + 129, 0x12345)
    stim.packet(start + 5 * 160 + 130, 3, [0, 99])
    stim.packet(start + 6 * 160 + 130, 3, [0, 99, 1])
    stim.beat(start + 6 * 160 + 133, 0x777)
    stim.beat(start + 7 * 160 + 128, 0x777, user=1)
    stim.user[start + 7 * 160 + 50] = 1
    stim.beat(start + 8 * 160 + 128, 0x3FF)
    stim.beat(start + 8 * 160 + 129, 0x3FF)
    stim.last[start + 8 * 160 + 127] = 0
    stim.last[start + 9 * 160] = 1
    stim.parameter(end + 50, 4, 100)

    # seventeen and eighteen packets back to back: the last two are dropped
    cycle = end + 200
    for index in range(18):
        cycle = stim.parameter(cycle, 2, 200 + index)
    stim.parameter(end + 2000, 5, 4000)

    # a larger format
    stim.frame_size(end + 2100, 200, 160, 12)
    start = start + (16 + 5) * 160 + window
    end = stim.frame(start, random_frame(rng, 12, 160), 200)

    # back to the small format: too early for the format change, then in time
    ready = start + (12 + 5) * 200 + window
    header = ready + 20
    stim.frame_size(header, 160, 128, 16)
    stim.beat(header + 100, 1, user=1)
    start = header + 945 - 785 + 2
    end = stim.frame(start, random_frame(rng, 16, 128), 160)
    stim.beat(start + 2 * 160 + 130, (0xA << 20) | (3 << 16))
    stim.beat(start + 2 * 160 + 131, 0x55, user=1)

    # a packet cut by the start of frame
    ready = start + (16 + 5) * 160 + window
    stim.beat(ready + 10, (0xA << 20) | (4 << 16))
    stim.beat(ready + 11, 128)
    start = ready + 12
    end = stim.frame(start, random_frame(rng, 16, 128), 160)

    # a reset in the middle of the next frame, then packets and a frame
    ready = start + (16 + 5) * 160 + window
    start = ready + 50
    stim.frame(start, random_frame(rng, 16, 128), 160)
    stim.reset(start + 5 * 160 + 40)
    stim.beat(start + 5 * 160 + 44, (0xA << 20) | (3 << 16), last=1)
    stim.parameter(start + 5 * 160 + 45, 3, 77)
    stim.parameter(start + 5 * 160 + 60, 2, 3)
    stim.frame_size(start + 5 * 160 + 70, 180, 128, 8)
    start = start + 5 * 160 + 70 + 16146 - 863 + 2
    end = stim.frame(start, random_frame(rng, 8, 128), 180)
    length = end + 5 * 180 + 100
    return stim, length


def write_stimulus(stim, length, path):
    rst_n, valid, user, last, data = stim.arrays()
    with open(path, "w") as handle:
        for cycle in range(length):
            word = (int(rst_n[cycle]) << 27) | (int(valid[cycle]) << 26) \
                | (int(user[cycle]) << 25) | (int(last[cycle]) << 24) | (int(data[cycle]) & 0xFFFFFF)
            handle.write(f"{word:07x}\n")


def expected(stim, length):
    arrays = [array[:length] for array in stim.arrays()]
    beats, events = stream.run(*arrays, region_cols=16, trace=True)
    resets = [event.cycle for event in events if event.kind == "reset"]
    slots = {}
    frames = []
    for event in events:
        if event.kind != "start_accepted":
            continue
        record = event.info["record"]
        parameters = record.parameters
        stop = min([cycle for cycle in resets if cycle > record.start] + [length])
        stages = record.stages
        for row in range(parameters.height + 4):
            for column in range(parameters.width):
                cycle = record.start + row * parameters.period + column + SLOT_LATENCY
                if cycle >= stop or cycle >= length:
                    continue
                data = None
                if row < parameters.height:
                    data = (int(stages["chroma"][row, column]) << 14) | int(stages["I"][row, column])
                slots[cycle] = (row, column, int(column == 0), int(column == parameters.width - 1), data)
        frames.append((record, event.info["frame_count"], stop))
    departures = set()
    for event in events:
        if event.kind == "acknowledge":
            departures.update(event.info["departures"])
    acknowledges = [(cycle, last, data) for cycle, user, last, data in beats if cycle in departures]
    return slots, frames, acknowledges, events


def simulate(stim, length):
    os.makedirs(BUILD, exist_ok=True)
    stimulus_path = os.path.join(BUILD, "stimulus.hex")
    write_stimulus(stim, length, stimulus_path)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "input_stage_tb", "-Mdir", os.path.join(BUILD, "obj")]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=BUILD, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(BUILD, "obj", "Vinput_stage_tb"),
                             f"+stimulus={stimulus_path}", f"+cycles={length}"],
                            check=True, cwd=BUILD, capture_output=True, text=True)
    return result.stdout.splitlines()


def compare(lines, slots, frames, acknowledges, resets):
    errors = []
    seen_slots = {}
    seen_acks = []
    frame_lines = []
    calc_lines = []
    geometry_lines = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("S", "A", "F", "C", "G"):
            continue
        values = [int(value) for value in fields[1:]]
        if fields[0] == "S":
            seen_slots[values[0]] = tuple(values[1:])
        elif fields[0] == "A":
            seen_acks.append((values[0] + ACK_LEAD, values[1], values[2]))
        elif fields[0] == "F":
            frame_lines.append(values)
        elif fields[0] == "C":
            calc_lines.append(values[0])
        elif fields[0] == "G":
            geometry_lines.append(values)
    if "DONE" not in lines:
        errors.append("simulation did not finish")

    for cycle in sorted(set(slots) | set(seen_slots)):
        want = slots.get(cycle)
        got = seen_slots.get(cycle)
        if want is None or got is None or want[:4] != got[:4] or (want[4] is not None and want[4] != got[4]):
            errors.append(f"slot at {cycle}: expected {want}, got {got}")

    if seen_acks != acknowledges:
        extra = sorted(set(seen_acks) - set(acknowledges))[:5]
        missing = sorted(set(acknowledges) - set(seen_acks))[:5]
        errors.append(f"acknowledges differ: unexpected {extra}, missing {missing}")

    want_frames = []
    want_calc = []
    for record, frame_count, stop in frames:
        parameters = record.parameters
        want_frames.append([record.start + FRAME_START_DELAY, parameters.width, parameters.height, parameters.epsilon,
                            parameters.detail_gain, parameters.threshold, parameters.peak_level,
                            (frame_count - 1) % 2])
        calc = record.start + (parameters.height + 5) * parameters.period
        if calc < stop:
            want_calc.append(calc)
        geometry = pixel.region_geometry(parameters.width, parameters.height, 16)
        check = record.start + FRAME_START_DELAY
        current = [line for line in geometry_lines if line[0] <= check][-1][1:]
        if current != [geometry["RW"], geometry["RH"], geometry["RRW"], geometry["RRH"]]:
            errors.append(f"geometry of frame at {record.start}: {current}")
    starts = {line[0] for line in frame_lines} | set(resets)
    moved = [line for line in geometry_lines[1:] if line[0] not in starts]
    if moved:
        errors.append(f"geometry changed outside a frame start: {moved}")
    if frame_lines != want_frames:
        errors.append(f"frame starts differ: expected {want_frames}, got {frame_lines}")
    if calc_lines != want_calc:
        errors.append(f"calculator starts differ: expected {want_calc}, got {calc_lines}")
    return errors, len(seen_slots), len(seen_acks), len(frame_lines)


def main():
    stim, length = build_stimulus()
    slots, frames, acknowledges, events = expected(stim, length)
    lines = simulate(stim, length)
    resets = [event.cycle for event in events if event.kind == "reset"]
    errors, slot_count, ack_count, frame_count = compare(lines, slots, frames, acknowledges, resets)
    for error in errors[:20]:
        print(error)
    flags = sorted({event.info.get("reason") for event in events if event.kind == "flag"})
    print(f"{slot_count} slots, {ack_count} acknowledge beats, {frame_count} frames; flags seen: {flags}")
    if errors:
        print("INPUT STAGE FAIL")
        return 1
    print("INPUT STAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
