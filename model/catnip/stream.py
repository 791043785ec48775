"""Cycle-exact model of the Catnip-ITM ports (doc/interface.rst).

Cycle t of every input array is the value sampled at rising edge t of vclk. run() returns
the output beats as (cycle, tuser, tlast, tdata), cycle being the edge at which the output
is sampled. Only beats that leave before the end of the input arrays are listed.
"""

from dataclasses import dataclass, field, replace

import numpy as np

from . import pixel

DEPTH = 112
QUEUE_ENTRIES = 16
HEADER_CODE = 0xA
PACKET_BEATS = {1: 3, 2: 2, 3: 2, 4: 2, 5: 2}
REGION_ROWS = pixel.REGION_ROWS

FLAG_DROPPED = 1 << 4
FLAG_START_IGNORED = 1 << 5
FLAG_CADENCE = 1 << 6
FLAG_PACKET_IN_FRAME = 1 << 7

STATUS_ACCEPTED = 1 << 0
STATUS_RANGE = 1 << 1
STATUS_UNKNOWN_TYPE = 1 << 2
STATUS_MALFORMED = 1 << 3


@dataclass
class Event:
    cycle: int
    kind: str
    info: dict = field(default_factory=dict)


@dataclass
class Packet:
    header_cycle: int
    packet_type: int
    fields: list
    latency: int
    line_period: int
    beats: int = 1
    dropped: bool = False


@dataclass
class Acknowledge:
    created: int
    last_departure: int


@dataclass
class Frame:
    start: int
    number: int
    parameters: pixel.Parameters
    tables: pixel.Tables
    latency: int
    open_end: int
    ready: int
    data: np.ndarray
    statistics_set: int = 0
    stages: dict = None


def calculator_cycles(region_cols):
    return 48 * REGION_ROWS * region_cols + 64


def latency(line_period, depth):
    return 4 * line_period + depth


class StreamModel:
    def __init__(self, region_cols=16, depth=DEPTH):
        self.region_cols = region_cols
        self.depth = depth
        self.events = []
        self.frames = []
        self.chunks = []
        self.clear()

    def clear(self):
        self.pending = pixel.Parameters()
        self.active = pixel.Parameters()
        self.tables = pixel.Tables.identity(self.region_cols)
        self.frame_count = 0
        self.flags = 0
        self.open_frame = None
        self.finished_frame = None
        self.ready = -1
        self.packet = None
        self.ignoring_packet = False
        self.acknowledges = []
        self.held_data = 0

    def event(self, cycle, kind, **info):
        self.events.append(Event(cycle, kind, info))

    def set_flag(self, cycle, flag, reason):
        self.flags |= flag
        self.event(cycle, "flag", bit=flag.bit_length() - 1, reason=reason)

    def schedule(self, cycles, tuser, tlast, tdata):
        self.chunks.append((np.asarray(cycles, dtype=np.int64), np.asarray(tuser, dtype=np.int64),
                            np.asarray(tlast, dtype=np.int64), np.asarray(tdata, dtype=np.int64)))

    # reset

    def reset(self, cycle):
        # the output register clears at this edge: the beat sampled here still leaves,
        # every later beat in flight is lost
        if self.open_frame is not None:
            self.finish_frame(cycle, self.open_frame, complete=False)
        self.chunks = [tuple(array[chunk[0] <= cycle] for array in chunk) for chunk in self.chunks]
        self.clear()
        self.event(cycle, "reset")

    # frames

    def start_frame(self, cycle, data, last):
        if self.packet is not None:
            self.finish_packet(cycle, cut=True)
        new_latency = latency(self.pending.period, self.depth)
        late = [ack.last_departure for ack in self.acknowledges
                if ack.last_departure >= cycle + new_latency]
        if cycle < self.ready or late:
            reason = "not ready" if cycle < self.ready else "format change"
            self.set_flag(cycle, FLAG_START_IGNORED, reason)
            self.event(cycle, "start_ignored", reason=reason, ready=self.ready,
                       latency=new_latency, acknowledge_departures=late)
            return
        self.active = replace(self.pending)
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        if self.finished_frame is not None:
            self.tables = self.finished_frame.stages["next_tables"]
            self.finished_frame = None
            self.event(cycle, "tables_applied", knots=list(self.tables.knots))
        parameters = self.active
        frame_latency = latency(parameters.period, self.depth)
        frame = Frame(cycle, len(self.frames), parameters, self.tables, frame_latency,
                      cycle + (parameters.height - 1) * parameters.period + parameters.width - 1,
                      cycle + (parameters.height + 5) * parameters.period
                      + calculator_cycles(self.region_cols),
                      np.zeros((parameters.height, parameters.width), dtype=np.int64),
                      (self.frame_count - 1) % 2)
        self.frames.append(frame)
        self.open_frame = frame
        self.ready = frame.ready
        self.event(cycle, "start_accepted", frame=frame.number, frame_count=self.frame_count,
                   parameters=parameters, latency=frame_latency,
                   statistics_set=frame.statistics_set, record=frame)
        self.pixel_cycle(cycle, frame, 0, 0, True, True, last, data)

    def pixel_cycle(self, cycle, frame, row, column, valid, user, last, data):
        width = frame.parameters.width
        self.ignoring_packet = False
        if valid:
            self.held_data = data
            if last != (column == width - 1):
                self.set_flag(cycle, FLAG_CADENCE, "tlast")
            if user and (row or column):
                self.set_flag(cycle, FLAG_CADENCE, "tuser")
        else:
            self.set_flag(cycle, FLAG_CADENCE, "tvalid")
        frame.data[row, column] = self.held_data
        if cycle == frame.open_end:
            self.open_frame = None
            self.finish_frame(cycle, frame, complete=True)

    def blanking_beat(self, cycle, user, last, data):
        if (data >> 20) & 15 == HEADER_CODE:
            self.set_flag(cycle, FLAG_PACKET_IN_FRAME, "header between lines")
            self.ignoring_packet = not last
        elif self.ignoring_packet and not user:
            self.ignoring_packet = not last
        else:
            self.ignoring_packet = False
            self.set_flag(cycle, FLAG_CADENCE, "beat between lines")

    def finish_frame(self, cycle, frame, complete):
        parameters = frame.parameters
        stages = pixel.process_frame(frame.data, parameters, frame.tables)
        frame.stages = stages
        rows, columns = np.indices((parameters.height, parameters.width))
        cycles = frame.start + rows * parameters.period + columns + frame.latency
        self.schedule(cycles.ravel(), ((rows == 0) & (columns == 0)).ravel(),
                      (columns == parameters.width - 1).ravel(), stages["tdata"].ravel())
        if complete:
            self.finished_frame = frame
        self.event(cycle, "frame_closed", frame=frame.number, complete=complete)

    # packets

    def header_beat(self, cycle, last, data):
        packet = Packet(cycle, (data >> 16) & 15, [data & 0xFFFF],
                        latency(self.active.period, self.depth), self.active.period)
        waiting = sum(1 for ack in self.acknowledges
                      if ack.created < cycle and ack.last_departure >= cycle)
        if waiting >= QUEUE_ENTRIES:
            packet.dropped = True
            self.set_flag(cycle, FLAG_DROPPED, "queue full")
        self.packet = packet
        if last:
            self.finish_packet(cycle, cut=False)

    def payload_beat(self, cycle, last, data):
        packet = self.packet
        packet.beats += 1
        if packet.beats <= 3:
            packet.fields.append(data & 0xFFFFF)
        if last:
            self.finish_packet(cycle, cut=False)

    def check_fields(self, packet):
        """Return the status bit and the updated pending parameters."""
        fields = packet.fields
        pending = self.pending
        if packet.packet_type == 1:
            period = fields[0] & 0xFFF
            width = fields[1] & 0xFFF
            height = fields[2] & 0xFFF
            if (width % 2 == 0 and 8 * self.region_cols <= width <= 4094
                    and 8 <= height <= 4095 and width + 32 <= period <= 4095):
                return STATUS_ACCEPTED, replace(pending, width=width, height=height,
                                                period=period)
            return STATUS_RANGE, pending
        if packet.packet_type == 2:
            epsilon = fields[1] & 0xFFFF
            if epsilon >= 1:
                return STATUS_ACCEPTED, replace(pending, epsilon=epsilon)
            return STATUS_RANGE, pending
        if packet.packet_type == 3:
            return STATUS_ACCEPTED, replace(pending, detail_gain=fields[1] & 0xFF)
        if packet.packet_type == 4:
            return STATUS_ACCEPTED, replace(pending, threshold=fields[1] & 0x3FFF)
        return STATUS_ACCEPTED, replace(pending, peak_level=fields[1] & 0xFFFF)

    def finish_packet(self, cycle, cut):
        packet = self.packet
        self.packet = None
        header = packet.header_cycle
        if packet.dropped:
            self.event(cycle, "packet_dropped", header=header, packet_type=packet.packet_type)
            return
        if packet.packet_type not in PACKET_BEATS:
            status = STATUS_UNKNOWN_TYPE
        elif cut or packet.beats != PACKET_BEATS[packet.packet_type]:
            status = STATUS_MALFORMED
        else:
            status, self.pending = self.check_fields(packet)
        status |= self.flags
        self.flags = 0
        length = min(2, packet.beats)
        departures = [header + k + packet.latency for k in range(length)]
        info = dict(header=header, packet_type=packet.packet_type, beats=packet.beats,
                    status=status, frame_count=self.frame_count, departures=departures)
        # the acknowledge must be made before it is due to leave
        if cycle - header > 4 * packet.line_period:
            self.event(cycle, "acknowledge_lost", **info)
            return
        self.acknowledges = [ack for ack in self.acknowledges if ack.last_departure >= cycle]
        self.acknowledges.append(Acknowledge(cycle, departures[-1]))
        header_data = (HEADER_CODE << 20) | (packet.packet_type << 16) | status
        payload_data = self.frame_count
        self.schedule(departures, [0] * length, [k == length - 1 for k in range(length)],
                      [header_data, payload_data][:length])
        self.event(cycle, "acknowledge", **info)

    def outside_beat(self, cycle, user, last, data):
        if user:
            self.start_frame(cycle, data, last)
        elif self.packet is not None:
            self.payload_beat(cycle, last, data)
        elif (data >> 20) & 15 == HEADER_CODE:
            self.header_beat(cycle, last, data)

    # main loop

    def run(self, rst_n, valid, user, last, data):
        length = len(rst_n)
        rst_n = [int(value) for value in rst_n]
        valid = [bool(value) for value in valid]
        user = [bool(value) for value in user]
        last = [bool(value) for value in last]
        data = [int(value) & 0xFFFFFF for value in data]
        # rst_n is taken as low before cycle 0, so edges 0 and 1 are in reset
        delayed = [0, 0] + rst_n[:-2] if length >= 2 else [0] * length
        in_reset = False
        for cycle in range(length):
            if not delayed[cycle]:
                if not in_reset:
                    self.reset(cycle)
                in_reset = True
                continue
            in_reset = False
            frame = self.open_frame
            if frame is None:
                if valid[cycle]:
                    self.held_data = data[cycle]
                    self.outside_beat(cycle, user[cycle], last[cycle], data[cycle])
                continue
            row, column = divmod(cycle - frame.start, frame.parameters.period)
            if column < frame.parameters.width:
                self.pixel_cycle(cycle, frame, row, column, valid[cycle], user[cycle],
                                 last[cycle], data[cycle])
            elif valid[cycle]:
                self.held_data = data[cycle]
                self.blanking_beat(cycle, user[cycle], last[cycle], data[cycle])
        if self.open_frame is not None:
            self.finish_frame(length, self.open_frame, complete=False)
            self.open_frame = None
        return self.beats(length)

    def beats(self, length):
        if not self.chunks:
            return []
        cycles, tuser, tlast, tdata = (np.concatenate(arrays) for arrays in zip(*self.chunks))
        keep = cycles < length
        cycles, tuser, tlast, tdata = cycles[keep], tuser[keep], tlast[keep], tdata[keep]
        order = np.argsort(cycles, kind="stable")
        cycles, tuser, tlast, tdata = cycles[order], tuser[order], tlast[order], tdata[order]
        for cycle in np.unique(cycles[1:][cycles[1:] == cycles[:-1]]):
            self.event(int(cycle), "collision")
        return list(zip(cycles.tolist(), tuser.tolist(), tlast.tolist(), tdata.tolist()))


def run(rst_n, valid, user, last, data, region_cols=16, depth=DEPTH, trace=False):
    """Output beats for the given input cycles; with trace, also the model's events.

    Events carry the cycle and a kind: reset, start_accepted, start_ignored, tables_applied,
    acknowledge, acknowledge_lost, packet_dropped, flag, frame_closed, collision. The event
    of an accepted start of frame holds the frame record (info["record"]), whose stages
    dict has every intermediate array of pixel.process_frame once the frame has closed.
    """
    model = StreamModel(region_cols, depth)
    beats = model.run(rst_n, valid, user, last, data)
    if trace:
        return beats, model.events
    return beats
