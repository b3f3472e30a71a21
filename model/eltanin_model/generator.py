"""Trace generator: eight cores' packet streams on the trace port."""

import random
from collections import deque

from . import packets
from .scenario import (DOMAIN_RESETS, FRAME_PAYLOAD, IDLE_FRAME, LINE_SOURCES, TICKS_PER_FRAME,
                       TRAINING_FRAMES, ScenarioError, normalise)

TRAINING_TICKS = TRAINING_FRAMES * TICKS_PER_FRAME
RECOVERY_ROOM = 64
BAD_SOURCE = 0x5A
MIN_TAIL_MARGIN = 300


def _round_up(value, step):
    return -(-value // step) * step


class _Packet:
    __slots__ = ("eligible", "data", "sent", "is_sync")

    def __init__(self, eligible, data, is_sync=False):
        self.eligible = eligible
        self.data = data
        self.sent = 0
        self.is_sync = is_sync


class _Core:
    def __init__(self, index, config, seed):
        self.index = index
        self.config = config
        self.log = None
        self.log_ticks = None
        self.rng = random.Random(seed * 1009 + index * 7919 + 17)
        self.fifo = deque()
        self.fifo_level = 0
        start = config["address_start"]
        self.address = (0x80000000 | (index << 24) | self.rng.randrange(1 << 20)) if start is None else start
        self.sent_address = 0
        self.sent_timestamp = 0
        self.synced = False
        self.next_sync = 0
        self.last_time_tick = 0
        self.resume_tick = 0
        self.lost = False
        self.drop_count = 0
        self.split_index = 0
        self.segments = sorted(config["segments"], key=lambda segment: segment["at"])
        self.overflows = sorted(config["overflows"], key=lambda item: item["at"])
        self.overflow_index = 0
        self.stats = {"records": 0, "packets": 0, "bytes": 0, "dropped_packets": 0,
                      "overflow_markers": 0, "syncs": 0, "frames": 0, "split_syncs": 0,
                      "timestamp_packets": 0}

    def parameters(self, relative):
        parameters = {key: self.config[key]
                      for key in ("rate", "address_bytes", "fill_bytes", "shared_timestamps", "mean_bytes")}
        parameters["hang"] = False
        for segment in self.segments:
            if segment["at"] <= relative:
                parameters.update({key: value for key, value in segment.items() if key != "at"})
        return parameters

    def flush(self):
        self.fifo.clear()
        self.fifo_level = 0
        self.synced = False
        self.lost = False
        self.drop_count = 0

    def _push(self, tick, data, is_sync=False):
        if self.drop_count > 0:
            self.drop_count -= 1
            self.stats["dropped_packets"] += 1
            if self.drop_count == 0:
                self.lost = True
            return False
        if self.lost or self.fifo_level + len(data) > self.config["fifo_bytes"]:
            self.lost = True
            self.stats["dropped_packets"] += 1
            return False
        self.fifo.append(_Packet(tick + self.config["latency_ticks"], data, is_sync))
        self.fifo_level += len(data)
        self.stats["packets"] += 1
        self.stats["bytes"] += len(data)
        return True

    def _sync(self, tick, timestamp):
        if self._push(tick, packets.sync(self.address, timestamp), is_sync=True):
            self.sent_address = self.address
            self.sent_timestamp = timestamp
            self.last_time_tick = tick
            self.next_sync = tick + self.config["sync_interval_ticks"]
            self.stats["syncs"] += 1
            return True
        return False

    def _recover(self, tick, timestamp):
        # Spill ends: marker, then SYNC, once the FIFO has room again
        if self.fifo_level + RECOVERY_ROOM > self.config["fifo_bytes"]:
            return
        self.lost = False
        self._push(tick, packets.overflow())
        self.stats["overflow_markers"] += 1
        self._sync(tick, timestamp)

    def emit(self, tick, relative, timestamp, traffic_ticks):
        config = self.config
        if not config["enabled"] or tick < self.resume_tick or relative < config["start"]:
            return
        parameters = self.parameters(relative)
        if parameters["hang"]:
            return

        # Force a spill where the scenario asks for one
        while (self.overflow_index < len(self.overflows)
               and self.overflows[self.overflow_index]["at"] <= relative):
            lost = self.overflows[self.overflow_index]["lost"]
            self.overflow_index += 1
            if lost == 0:
                self.lost = True
            else:
                self.drop_count = lost

        if self.lost:
            self._recover(tick, timestamp)
            if self.lost:
                return
        if not self.synced or (tick >= self.next_sync and relative < traffic_ticks):
            if not self._sync(tick, timestamp):
                return
            self.synced = True

        # Draw this tick's records, or top the FIFO up to keep the port full.
        # A mean size gives every record a tick of its own, so that its
        # TIMESTAMP packet counts in the average.
        if parameters["fill_bytes"] and relative < traffic_ticks:
            target = parameters["fill_bytes"] + 4 * config["latency_ticks"]
            while self.fifo_level < target and not self.lost:
                self._record(tick, timestamp, parameters)
                if parameters["mean_bytes"]:
                    break
        else:
            rate = parameters["rate"] if relative < traffic_ticks else 0.0
            count = int(rate)
            if self.rng.random() < rate - count:
                count += 1
            for _ in range(count):
                self._record(tick, timestamp, parameters)

        # Keep the watermark moving on a quiet core
        if tick - self.last_time_tick >= config["keepalive_ticks"] and timestamp != self.sent_timestamp:
            if self._push(tick, packets.timestamp(self.sent_timestamp, timestamp)):
                self.sent_timestamp = timestamp
                self.last_time_tick = tick
                self.stats["timestamp_packets"] += 1

    def _size_for_mean(self, tick, timestamp, parameters):
        """Address bytes that bring the stream bytes per record closest to the mean."""
        due = not parameters["shared_timestamps"] or tick - self.last_time_tick >= self.config["keepalive_ticks"]
        stamp_bytes = len(packets.timestamp(self.sent_timestamp, timestamp)) \
            if timestamp != self.sent_timestamp and due else 0
        records = self.stats["records"] + self.stats["syncs"] + 1
        missing = parameters["mean_bytes"] * records - self.stats["bytes"] - stamp_bytes
        length = int(missing + self.rng.random())
        return min(max(length, 2), 5) - 1

    def _record(self, tick, timestamp, parameters):
        if parameters["mean_bytes"]:
            size = self._size_for_mean(tick, timestamp, parameters)
        else:
            size = self.rng.choices((1, 2, 3, 4), weights=parameters["address_bytes"])[0]
        shift = 8 * (size - 1)
        old_byte = (self.address >> shift) & 0xFF
        new_byte = self.rng.randrange(256)
        if size > 1 and new_byte == old_byte:
            new_byte ^= 1 + self.rng.randrange(255)
        low = (self.rng.randrange(1 << shift) if shift else 0) | (new_byte << shift)
        mask = (1 << (8 * size)) - 1
        self.address = (self.address & ~mask & 0xFFFFFFFF) | low

        # Shared timestamps send a TIMESTAMP only once the keepalive interval has passed
        due = not parameters["shared_timestamps"] or tick - self.last_time_tick >= self.config["keepalive_ticks"]
        if timestamp != self.sent_timestamp and due:
            if not self._push(tick, packets.timestamp(self.sent_timestamp, timestamp)):
                return
            self.sent_timestamp = timestamp
            self.last_time_tick = tick
            self.stats["timestamp_packets"] += 1
        if self._push(tick, packets.address(self.sent_address, self.address)):
            self.sent_address = self.address
            self.stats["records"] += 1
            if self.log is not None:
                self.log.append((self.sent_timestamp, self.address))
                self.log_ticks.append(tick)

    def ready(self, tick):
        return bool(self.fifo) and self.fifo[0].eligible <= tick

    def take(self, tick):
        payload = bytearray()
        head = self.fifo[0]
        splits = self.config["sync_split"]
        if splits and head.is_sync and head.sent == 0:
            # Start the SYNC late so that exactly `split` of its bytes fall into this frame
            split = splits[self.split_index % len(splits)]
            self.split_index += 1
            payload += bytes(FRAME_PAYLOAD - split)
        while len(payload) < FRAME_PAYLOAD and self.fifo and self.fifo[0].eligible <= tick:
            head = self.fifo[0]
            room = FRAME_PAYLOAD - len(payload)
            chunk = head.data[head.sent:head.sent + room]
            if head.is_sync and head.sent == 0 and len(chunk) < len(head.data):
                self.stats["split_syncs"] += 1
            payload += chunk
            head.sent += len(chunk)
            self.fifo_level -= len(chunk)
            if head.sent == len(head.data):
                self.fifo.popleft()
        payload += bytes(FRAME_PAYLOAD - len(payload))
        self.stats["frames"] += 1
        return bytes(payload)


# idle ticks before a trace-clock stop
STOP_QUIET_TICKS = 64


class Generator:
    """Port timeline of a scenario.

    Time is counted in ticks of 10 ns, one trace-clock cycle. Scenario ticks are
    relative to the end of the initial training (tick 8,192 of the timeline).
    items() yields, in timeline order:
      ("frame", tick, source, payload)   core frame, 15 payload bytes
      ("idle", tick)                      idle/training frame
      ("bad", tick, source, payload)      frame with an illegal source ID
      ("stop", tick, ticks)               trace clock stops for this many ticks
    A frame occupies ticks [tick, tick + 4). With log_records, cores[c].log
    lists core c's ADDRESS records as (timestamp, address) in emission order,
    and cores[c].log_ticks the tick at which each was emitted.
    """

    def __init__(self, raw_scenario, log_records=False):
        scenario = raw_scenario if isinstance(raw_scenario.get("cores"), list) else normalise(raw_scenario)
        self.scenario = scenario
        self.seed = scenario["seed"]
        self.start = TRAINING_TICKS
        self.traffic_ticks = scenario["traffic_ticks"]
        self.end_relative = _round_up(scenario["traffic_ticks"] + scenario["tail_ticks"], TICKS_PER_FRAME)
        self.end_tick = self.start + self.end_relative
        self.stops = []
        for stop in sorted(scenario["clock_stops"], key=lambda item: item["at"]):
            at = _round_up(stop["at"], TICKS_PER_FRAME)
            ticks = _round_up(stop["ticks"], TICKS_PER_FRAME)
            if self.stops and at < self.stops[-1]["resume"] - self.start:
                raise ScenarioError("clock stops overlap")
            self.stops.append({
                "tick": self.start + at,
                "ticks": ticks,
                "return": self.start + at + ticks,
                "resume": self.start + at + ticks + TRAINING_TICKS,
                "processor_reset": bool(stop.get("processor_reset", False)),
                "reset_timestamp": stop.get("reset_timestamp", 0),
            })
        slowest = max(core["latency_ticks"] + 2 * core["keepalive_ticks"]
                      for core in scenario["cores"] if core["enabled"])
        if scenario["tail_ticks"] < slowest + MIN_TAIL_MARGIN:
            raise ScenarioError(f"tail_ticks must be at least {slowest + MIN_TAIL_MARGIN} "
                                "(largest latency, two keepalive intervals and the release margin)")
        for stop in self.stops:
            if stop["resume"] >= self.end_tick:
                raise ScenarioError("trace must resume before the end of the scenario")
        self.capture_start_tick = self.start + scenario["capture_start"]
        self.resets = {name: [] for name in DOMAIN_RESETS}
        self.events = self._events()
        self._check_resets()
        self.skew_ps = self._skew()
        self.bad_frames = sorted(self.start + _round_up(tick, TICKS_PER_FRAME) for tick in scenario["bad_frames"])
        self.cores = [_Core(index, scenario["cores"][index], self.seed) for index in range(8)]
        if log_records:
            # Keep every ADDRESS record pushed into a trace FIFO as (timestamp, address)
            for core in self.cores:
                core.log = []
                core.log_ticks = []
        self.port_stats = {"core_frames": 0, "idle_frames": 0, "bad_frames": 0}

    def _events(self):
        events = [(self.capture_start_tick, "capture_start", 1)]
        active_low = self.scenario["trigger"]["active_low"]
        for event in self.scenario["events"]:
            tick = self.start + event["at"]
            name = event["event"]
            if name in DOMAIN_RESETS:
                # a reset starts at a frame boundary, and its value is its length in ticks
                tick = self.start + _round_up(event["at"], TICKS_PER_FRAME)
                ticks = _round_up(event["ticks"], TICKS_PER_FRAME)
                self.resets[name].append({"tick": tick, "ticks": ticks, "end": tick + ticks,
                                          "access": event.get("access")})
                events.append((tick, name, ticks))
                if event.get("access"):
                    events.append((tick, "decode_reset_access", 1))
            elif name in LINE_SOURCES:
                # the value is the pin level, inverted for an active-low line
                width = event.get("width_ticks", 100)
                low = LINE_SOURCES[name] in active_low
                events.append((tick, name, int(not low)))
                events.append((tick + width, name, int(low)))
            else:
                if tick < self.capture_start_tick and name in ("arm", "disarm"):
                    raise ScenarioError("an arm or disarm command before the capture start has no effect")
                events.append((tick, name, 1))
        events.append((self.end_tick, "end", 1))
        events.sort(key=lambda item: item[0])
        return events

    def _check_resets(self):
        for name, resets in self.resets.items():
            resets.sort(key=lambda item: item["tick"])
            for reset in resets:
                if reset["tick"] <= self.capture_start_tick or reset["end"] >= self.end_tick:
                    raise ScenarioError(f"a {name} must lie between the capture start and the end of the trace")
            for earlier, later in zip(resets, resets[1:]):
                if later["tick"] < earlier["end"] + STOP_QUIET_TICKS:
                    raise ScenarioError(f"{name} events overlap")
        for reset in self.resets["trace_reset"]:
            for stop in self.stops:
                if reset["tick"] < stop["resume"] and stop["tick"] < reset["end"] + STOP_QUIET_TICKS:
                    raise ScenarioError("a trace reset overlaps a clock stop")

    def _quiet(self, tick, stops):
        """The port stays idle just before a clock stop or a trace reset."""
        if stops and tick >= stops[0]["tick"] - STOP_QUIET_TICKS:
            return True
        return any(reset["tick"] - STOP_QUIET_TICKS <= tick < reset["tick"] for reset in self.resets["trace_reset"])

    def _skew(self):
        if self.scenario["skew_ps"] is not None:
            skew = list(self.scenario["skew_ps"])
            if len(skew) != 17:
                raise ScenarioError("skew_ps needs 17 entries (lanes 0..15, frame lane)")
            return skew
        rng = random.Random(self.seed * 31 + 5)
        return [rng.randrange(self.scenario["max_skew_ps"] + 1) for _ in range(17)]

    def timestamp_at(self, tick):
        base_tick, base_value = self.start, self.scenario["timestamp_start"]
        for stop in self.stops:
            if tick >= stop["return"] and stop["processor_reset"]:
                base_tick, base_value = stop["return"], stop["reset_timestamp"]
        return (base_value + tick - base_tick) & ((1 << 48) - 1)

    def items(self):
        tick = 0
        for _ in range(TRAINING_FRAMES):
            yield ("idle", tick)
            tick += TICKS_PER_FRAME
        self.port_stats["idle_frames"] += TRAINING_FRAMES
        stops = deque(self.stops)
        bad = deque(self.bad_frames)
        pointer = 0
        timestamp = self.timestamp_at(tick)
        while tick < self.end_tick:
            if stops and tick >= stops[0]["tick"]:
                stop = stops.popleft()
                for core in self.cores:
                    core.flush()
                    core.resume_tick = stop["resume"]
                yield ("stop", tick, stop["ticks"])
                tick += stop["ticks"]
                timestamp = self.timestamp_at(tick)
                continue

            # Run the cores over this frame's four ticks
            for offset in range(TICKS_PER_FRAME):
                now = tick + offset
                timestamp = self.timestamp_at(now)
                for core in self.cores:
                    core.emit(now, now - self.start, timestamp, self.traffic_ticks)

            if bad and tick >= bad[0]:
                bad.popleft()
                self.port_stats["bad_frames"] += 1
                yield ("bad", tick, BAD_SOURCE, bytes(range(1, 16)))
                tick += TICKS_PER_FRAME
                continue

            # Round-robin over the cores with eligible bytes. The port stays
            # idle just before a clock stop, because the probe cannot sample
            # bits that no later clock edge pushes through its input pipeline,
            # and just before a trace reset, whose frames in flight are lost.
            chosen = None
            quiet = self._quiet(tick, stops)
            for step in range(0 if quiet else 8):
                index = (pointer + step) % 8
                if self.cores[index].ready(tick):
                    chosen = index
                    break
            if chosen is None:
                self.port_stats["idle_frames"] += 1
                yield ("idle", tick)
            else:
                pointer = (chosen + 1) % 8
                self.port_stats["core_frames"] += 1
                yield ("frame", tick, chosen, self.cores[chosen].take(tick))
            tick += TICKS_PER_FRAME

    def stats(self):
        cores = [dict(core.stats) for core in self.cores]
        records = sum(core["records"] for core in cores)
        total_bytes = sum(core["bytes"] for core in cores)
        return {
            "port": dict(self.port_stats),
            "cores": cores,
            "average_bytes_per_record": round(total_bytes / records, 3) if records else None,
        }


def frame_bytes(item):
    """The 16 port bytes of a frame item."""
    if item[0] == "idle":
        return IDLE_FRAME
    return bytes((item[2],)) + item[3]


def lane_lines(frame):
    """Four lines (rising and falling 17-bit lane words) for one 16-byte frame."""
    lines = []
    for beat in range(4):
        control = 1 << 16 if beat == 0 else 0
        rising = frame[4 * beat] | (frame[4 * beat + 1] << 8) | control
        falling = frame[4 * beat + 2] | (frame[4 * beat + 3] << 8) | control
        lines.append(f"{rising:05x} {falling:05x}")
    return lines


IDLE_LINES = lane_lines(IDLE_FRAME)
