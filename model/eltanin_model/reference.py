"""Reference run: scenario in, SDRAM words and host-visible state out."""

import hashlib
from collections import Counter

from .capture import SDRAM_RESET_QUIET_CYCLES, CaptureBuffer, TriggerFilter
from .generator import Generator
from .merge import BOUNDS, NOMINAL, Merge
from .parser import StreamParser
from .record import (CAUSE_CLOCK_LOSS, CAUSE_FRAME_LOSS, KIND_ADDRESS, KIND_TIMEBASE, TIME_MASK,
                     TRIGGER_ERROR_LINE, TRIGGER_HOST, TRIGGER_WATCHDOG_LINE, Record)
from .scenario import LINE_SOURCES, TICK_NS, ScenarioError, normalise, tick_to_cycle

# a line pulse of 3 decode cycles is always accepted, one shorter than a
# decode cycle never
DECODE_PERIOD_NS = 40 / 3
LINE_ACCEPTED_NS = 40


class Trace:
    """Port frames and control events of a scenario, collected once from the generator."""

    def __init__(self, scenario, line_sink=None, log_records=False):
        generator = Generator(scenario, log_records)
        self.generator = generator
        self.frames = []
        self.bad_frames = 0
        self.first_frame_tick = None
        for item in generator.items():
            if line_sink is not None:
                line_sink(item)
            if item[0] == "frame":
                self.frames.append((item[1], item[2], item[3]))
                if self.first_frame_tick is None:
                    self.first_frame_tick = item[1]
            elif item[0] == "bad":
                self.bad_frames += 1
        self.stats = generator.stats()


def _clock_loss_cycle(trace, stop, timing):
    """Cycle of the clock-loss close, which is ordered behind every frame received before the stop."""
    cycle = tick_to_cycle(stop["tick"]) + timing.clock_loss_latency
    before = [tick for tick, _, _ in trace.frames if tick < stop["tick"]]
    if before:
        cycle = max(cycle, tick_to_cycle(max(before) + 4) + timing.frame_latency + 1)
    return cycle


def _trace_reset_lost(generator, tick, timing):
    """A frame on the port while the trace domain is reset, or before frame alignment is found again."""
    return any(reset["tick"] <= tick < reset["end"] + timing.align_ticks
               for reset in generator.resets["trace_reset"])


def _trace_reset_cycle(trace, reset, timing):
    """Cycle of the FRAME_LOSS close, after every frame written before the reset has been parsed.

    The port is idle for the quiet time before the reset, so every frame
    before it has left the frame FIFO by then.
    """
    cycle = tick_to_cycle(reset["tick"]) + timing.event_latency
    before = [tick for tick, _, _ in trace.frames if tick < reset["tick"]]
    if before:
        cycle = max(cycle, tick_to_cycle(max(before) + 4) + timing.frame_latency + 1)
    return cycle


def _decode_reset(generator):
    """The scenario's decode reset, or None. It is modelled alone, once per scenario."""
    resets = generator.resets["decode_reset"]
    if not resets:
        return None
    if len(resets) > 1:
        raise ScenarioError("the model takes one decode reset per scenario")
    if generator.stops or generator.resets["trace_reset"] or generator.resets["sdram_reset"]:
        raise ScenarioError("a decode reset is modelled without clock stops and other domain resets")
    return resets[0]


def _parse(trace, timing, enabled, first_tick=None, last_tick=None, lost_range=False):
    """Run the eight parsers in arrival order. Returns the merge inputs and parser counters.

    Only frames from first_tick up to last_tick are parsed. With lost_range
    every enabled stream starts with a gap open and no range start, as after a
    decode reset in a running capture.
    """
    generator = trace.generator
    inputs = []
    order = 0
    lost = 0
    for tick, core, payload in trace.frames:
        if (first_tick is not None and tick < first_tick) or (last_tick is not None and tick >= last_tick):
            continue
        if _trace_reset_lost(generator, tick, timing):
            lost += 1
            continue
        inputs.append((tick_to_cycle(tick + 4) + timing.frame_latency, 0, order, "frame", core, payload))
        order += 1
    for reset in generator.resets["trace_reset"]:
        inputs.append((_trace_reset_cycle(trace, reset, timing), 1, order, "close", None, CAUSE_FRAME_LOSS))
        order += 1
    for stop in generator.stops:
        cycle = _clock_loss_cycle(trace, stop, timing)
        inputs.append((cycle, 1, order, "close", None, CAUSE_CLOCK_LOSS))
        order += 1
    inputs.sort()

    parsers = [StreamParser(core) for core in range(8)]
    if lost_range:
        for parser in parsers:
            if enabled[parser.core]:
                parser.lose_range()
    per_core = [[] for _ in range(8)]
    dropped_frames = [0] * 8
    for cycle, _, _, action, core, argument in inputs:
        if action == "frame":
            if not enabled[core]:
                dropped_frames[core] += 1
                continue
            records = parsers[core].feed(argument)
            per_core[core].append((cycle, records, parsers[core].watermark))
        else:
            for parser in parsers:
                if enabled[parser.core]:
                    records = parser.close(argument)
                    per_core[parser.core].append((cycle + timing.close_latency, records, None))
    return per_core, parsers, dropped_frames, lost


def _check_decode_reset(merge, trigger_unit, cycle):
    """Refuse a decode reset whose outcome would depend on the record path's latency.

    Every record before the reset must have left the merge and the record
    FIFO, so that the buffer holds exactly the records released before it.
    """
    if trigger_unit.held or trigger_unit.stopped:
        raise ScenarioError("the model takes a decode reset only in a running capture")
    if trigger_unit.fired:
        raise ScenarioError("a decode reset after the trigger is not modelled")
    for stream in merge.streams:
        waiting = [entry.record for entry in stream.bank]
        waiting += [record for _, records, _ in stream.pending for record in records]
        if any(record.kind != KIND_TIMEBASE for record in waiting):
            raise ScenarioError(f"core {stream.core} has records in its bank or parser at the decode reset "
                                f"(cycle {cycle})")
    if (trigger_unit.last_forward_cycle is not None
            and trigger_unit.last_forward_cycle >= cycle - SDRAM_RESET_QUIET_CYCLES):
        raise ScenarioError(f"a word is forwarded at cycle {trigger_unit.last_forward_cycle}, within "
                            f"{SDRAM_RESET_QUIET_CYCLES} cycles before the decode reset at cycle {cycle}")


def run(scenario, timing=NOMINAL, trace=None):
    """Run the model once under one latency assumption.

    Returns a dict with "words" (64-bit records in SDRAM address order,
    offsets 0 up to the last written word) and "state" (host-visible values).
    """
    scenario = scenario if isinstance(scenario.get("cores"), list) else normalise(scenario)
    trace = trace or Trace(scenario)
    generator = trace.generator
    enabled = [core["enabled"] for core in scenario["cores"]]
    if trace.first_frame_tick is not None and trace.first_frame_tick < generator.capture_start_tick:
        raise ScenarioError("capture must start before the first core frame")

    decode_reset = _decode_reset(generator)
    per_core, parsers, dropped_frames, lost_frames = _parse(trace, timing, enabled,
                                                            last_tick=decode_reset["tick"] if decode_reset else None)
    buffer = CaptureBuffer(scenario["capture"]["depth_words"])
    trigger_unit = TriggerFilter(scenario["trigger"], scenario["filter"], buffer)
    merge = Merge(per_core, enabled, trigger_unit, timing,
                  scenario["merge"]["join_timeout_cycles"], scenario["merge"]["stall_limit_cycles"])

    # The decode reset clears the parsers, banks, merge and trigger unit, and
    # the capture goes on. Its end starts them again as a capture start does.
    # Every enabled stream then opens with a GAP at its first SYNC.
    if decode_reset:
        reset_cycle = tick_to_cycle(decode_reset["tick"]) + timing.event_latency
        resume_cycle = tick_to_cycle(decode_reset["end"]) + timing.event_latency
        later_core, later_parsers, dropped_frames, _ = _parse(
            trace, timing, enabled, first_tick=decode_reset["end"] + timing.resume_ticks, lost_range=True)
        later_trigger = TriggerFilter(scenario["trigger"], scenario["filter"], buffer)
        later_merge = Merge(later_core, enabled, later_trigger, timing,
                            scenario["merge"]["join_timeout_cycles"], scenario["merge"]["stall_limit_cycles"])
        if decode_reset["access"] == "host_trigger":
            later_trigger.schedule(resume_cycle, TRIGGER_HOST)

    # Control events in decode cycles
    controls = {}
    controls.setdefault(tick_to_cycle(generator.capture_start_tick), []).append(("capture_start", None))
    for stop in generator.stops:
        controls.setdefault(_clock_loss_cycle(trace, stop, timing), []).append(("clock_loss", None))
    # An sdram reset ends the capture at once, and the merge waits until the
    # record FIFO accepts again.
    for reset in generator.resets["sdram_reset"]:
        controls.setdefault(tick_to_cycle(reset["tick"]), []).append(("capture_end", None))
        controls.setdefault(tick_to_cycle(reset["end"]) + timing.event_latency, []).append(("merge_resume", None))
    active_low = scenario["trigger"]["active_low"]
    asserted = {}
    for tick, name, value in generator.events:
        cycle = tick_to_cycle(tick) + timing.event_latency
        unit = trigger_unit
        if decode_reset and name in ("host_trigger", "arm", "disarm") + tuple(LINE_SOURCES):
            if reset_cycle - SDRAM_RESET_QUIET_CYCLES <= cycle < resume_cycle + SDRAM_RESET_QUIET_CYCLES:
                raise ScenarioError(f"{name} at tick {tick} is too close to the decode reset")
            if cycle >= resume_cycle:
                unit = later_trigger
        if name == "host_trigger":
            unit.schedule(cycle, TRIGGER_HOST)
        elif name in ("arm", "disarm"):
            unit.schedule(cycle, name)
        elif name in LINE_SOURCES:
            # a line pulse is accepted from its start if it is long enough
            # for two decode samples, and never if it fits between two edges
            source = LINE_SOURCES[name]
            if value == (0 if source in active_low else 1):
                asserted[name] = tick
            elif name in asserted:
                start = asserted.pop(name)
                width_ns = (tick - start) * TICK_NS
                if width_ns >= LINE_ACCEPTED_NS:
                    unit.schedule(tick_to_cycle(start) + timing.event_latency, source)
                elif width_ns >= DECODE_PERIOD_NS:
                    raise ScenarioError(f"a {name} pulse of {width_ns} ns may or may not be accepted")

    compare_tick = generator.end_tick + scenario["compare_after_ns"] // TICK_NS
    end_cycle = tick_to_cycle(compare_tick) - timing.end_margin
    for cycle in range(end_cycle + 1):
        if decode_reset and cycle == reset_cycle:
            _check_decode_reset(merge, trigger_unit, cycle)
        if decode_reset and reset_cycle <= cycle < resume_cycle:
            continue
        if decode_reset and cycle == resume_cycle:
            # the trigger unit keeps the key of the last released record
            later_trigger.last_key = trigger_unit.last_key
            merge, trigger_unit, parsers = later_merge, later_trigger, later_parsers
            merge.capture_start(cycle)
        for action, _ in controls.get(cycle, ()):
            if action == "capture_start":
                merge.capture_start(cycle)
            elif action == "clock_loss":
                merge.clock_loss(cycle)
            elif action == "capture_end":
                trigger_unit.capture_end(cycle)
                merge.hold(True)
            else:
                merge.hold(False)
        merge.step(cycle)

    release_key = list(merge.release_key) if merge.release_key is not None else None
    state = {
        "WRITE_POINTER": buffer.pointer,
        "WRITTEN_COUNT": buffer.total,
        "WRAPPED": buffer.wrapped,
        "HELD": trigger_unit.held,
        "TRIGGER_SOURCE": trigger_unit.source,
        "TRIGGER_POSITION": trigger_unit.trigger_address,
        "TRIGGER_KEY": list(trigger_unit.trigger_key) if trigger_unit.trigger_key else None,
        "POST_REMAINING": trigger_unit.remaining,
        "NOT_FORWARDED_COUNT": trigger_unit.after_hold,
        "IGNORED_TRIGGER_COUNT": trigger_unit.ignored,
        "TRIGGER_STATE": trigger_unit.state,
        "FILTER_DROP_COUNT": list(trigger_unit.dropped),
        "FILTER_RANGE_DROP_COUNT": list(trigger_unit.range_dropped),
        "MATCH_HIT_COUNT": list(trigger_unit.hits),
        "ERROR_LINE_COUNT": trigger_unit.line_counts[TRIGGER_ERROR_LINE],
        "WATCHDOG_LINE_COUNT": trigger_unit.line_counts[TRIGGER_WATCHDOG_LINE],
        "RELEASED_COUNT": merge.released,
        "RELEASE_KEY": release_key,
        "EPOCH_COUNT": merge.epochs,
        "JOIN_TIMEOUT_COUNT": merge.join_timeouts,
        "DISCARD_COUNT": [stream.discards for stream in merge.streams],
        "STALL_COUNT": [stream.stall_closes for stream in merge.streams],
        "STREAM_STATE": [stream.state for stream in merge.streams],
        "DECODE_ERROR_COUNT": [parser.decode_errors for parser in parsers],
        "OVERFLOW_MARKER_COUNT": [parser.overflows for parser in parsers],
        "SYNC_COUNT": [parser.syncs for parser in parsers],
        "FRAME_ERROR_COUNT": trace.bad_frames,
        "DISABLED_CORE_FRAMES": dropped_frames,
        "BLOCK_TIMEBASES": buffer.block_timebases,
        "MERGE_TIMEBASES": merge.timebases,
    }
    # A requested sdram reset suspends a running capture, and the start-up
    # sequence restores it as HELD with its pointer, so the state stands.
    unreleased = sum(len(stream.bank) + sum(len(item[1]) for item in stream.pending)
                     for stream in merge.streams)
    timing_state = {"WAIT_KEY": trigger_unit.bound,
                    "bank_peak": [stream.peak_level for stream in merge.streams],
                    "trace_reset_lost_frames": lost_frames,
                    "unreleased_at_end": unreleased}
    return {"words": list(buffer.words), "state": state, "timing": timing_state}


def check_emitted_before_line(trace, result):
    """Every ADDRESS record emitted before the first error or watchdog line must be in the buffer.

    The trace must have been collected with log_records. Returns the number of
    records checked and raises ScenarioError for a missing one.
    """
    generator = trace.generator
    active_low = generator.scenario["trigger"]["active_low"]
    lines = [tick for tick, name, value in generator.events
             if name in LINE_SOURCES and value == (0 if LINE_SOURCES[name] in active_low else 1)]
    if not lines:
        raise ScenarioError("no error or watchdog line to check the records against")
    if result["state"]["WRAPPED"]:
        raise ScenarioError("the buffer wrapped, so records before the line may be overwritten")
    if generator.cores[0].log is None:
        raise ScenarioError("the trace was collected without its record log")
    stored = Counter()
    for value in result["words"]:
        record = Record.unpack(value)
        if record.kind == KIND_ADDRESS:
            stored[(record.core, record.time24, record.payload)] += 1
    checked = 0
    for core in generator.cores:
        for (timestamp, address), tick in zip(core.log, core.log_ticks):
            if tick >= lines[0]:
                continue
            item = (core.index, timestamp & TIME_MASK, address)
            if stored[item] == 0:
                raise ScenarioError(f"core {core.index}: ADDRESS {address:08x} at timestamp {timestamp:#x}, "
                                    f"emitted at tick {tick} before the line at tick {lines[0]}, "
                                    "is not in the buffer")
            stored[item] -= 1
            checked += 1
    return checked


def digest(result):
    hasher = hashlib.sha256()
    for value in result["words"]:
        hasher.update(value.to_bytes(8, "little"))
    hasher.update(repr(sorted(result["state"].items())).encode())
    return hasher.hexdigest()


def check(scenario, trace=None, nominal=None):
    """Rerun under the latency bounds and raise ScenarioError if any result differs."""
    scenario = scenario if isinstance(scenario.get("cores"), list) else normalise(scenario)
    trace = trace or Trace(scenario)
    nominal = nominal or run(scenario, NOMINAL, trace)
    reference = digest(nominal)
    for timing in BOUNDS:
        other = run(scenario, timing, trace)
        if digest(other) == reference:
            continue
        words, other_words = nominal["words"], other["words"]
        index = next((i for i, (a, b) in enumerate(zip(words, other_words)) if a != b),
                     min(len(words), len(other_words)))
        detail = f"first difference at word {index}"
        if index < min(len(words), len(other_words)):
            detail += f" ({words[index]:016x} vs {other_words[index]:016x})"
        elif len(words) != len(other_words):
            detail += f" (length {len(words)} vs {len(other_words)})"
        else:
            changed = [key for key in nominal["state"] if nominal["state"][key] != other["state"][key]]
            detail = f"state differs in {changed}"
        raise ScenarioError(f"result depends on latency ({timing.name}): {detail}")
    return nominal
