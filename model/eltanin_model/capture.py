"""Trigger, filter and the circular SDRAM capture buffer."""

from .record import (KIND_ADDRESS, KIND_SYNC, KIND_TIMEBASE, KIND_EPOCH, TIME_MASK, TRIGGER_ADDRESS_MATCH,
                     TRIGGER_ERROR_LINE, TRIGGER_HOST, TRIGGER_WATCHDOG_LINE, timebase, trigger)
from .scenario import BLOCK_WORDS, ScenarioError

MATCH_ENTRIES = 8
FILTER_RANGES = 4

# commands of one cycle are taken after the sources, as the unit's fire
# decision comes before the arm and disarm commands
COMMAND_RANK = {"arm": 10, "disarm": 11}

# decode cycles before an sdram reset in which no word may be forwarded, so
# that the capture's last word does not depend on the record path's latency
SDRAM_RESET_QUIET_CYCLES = 150


class CaptureBuffer:
    """Circular buffer of 64-bit records with a block TIMEBASE opening every 1,024-word block.

    The block TIMEBASE is written just before the first record of its block, so
    a held buffer always ends with a record.
    """

    def __init__(self, depth_words):
        self.depth = depth_words
        self.words = []
        self.pointer = 0
        self.wrapped = False
        self.total = 0
        self.block_timebases = 0
        self.upper = 0
        self.time = 0

    def write(self, record):
        if self.pointer % BLOCK_WORDS == 0:
            self.block_timebases += 1
            self._store(timebase(0, (self.upper << 24) | self.time, block=True).pack())
        self._store(record.pack())
        if record.kind == KIND_TIMEBASE:
            self.upper = record.payload & TIME_MASK
        elif record.kind == KIND_EPOCH:
            self.upper = 0
        self.time = record.time24

    def _store(self, value):
        if self.pointer < len(self.words):
            self.words[self.pointer] = value
        else:
            self.words.append(value)
        self.pointer += 1
        self.total += 1
        if self.pointer == self.depth:
            self.pointer = 0
            self.wrapped = True


class MatchEntry:
    """One address-match table entry: its bounds and its MATCH_CONTROL word."""

    def __init__(self, item):
        self.low = item["lo"]
        self.high = item["hi"]
        self.cores = set(item.get("cores", range(8)))
        self.kinds = set(item.get("kinds", (KIND_ADDRESS, KIND_SYNC)))
        self.fires = bool(item.get("fire", True))
        if not (0 <= self.low <= 0xFFFFFFFF and 0 <= self.high <= 0xFFFFFFFF):
            raise ScenarioError(f"match bounds out of range: {item!r}")
        if not self.cores <= set(range(8)) or not self.kinds <= {KIND_ADDRESS, KIND_SYNC}:
            raise ScenarioError(f"match cores or kinds out of range: {item!r}")

    def control(self):
        """MATCH_CONTROL: [7:0] core mask, [8] ADDRESS, [9] SYNC, [10] fires by itself."""
        value = sum(1 << core for core in self.cores)
        value |= (KIND_ADDRESS in self.kinds) << 8 | (KIND_SYNC in self.kinds) << 9 | self.fires << 10
        return value

    def hit(self, record):
        return (record.kind in self.kinds and record.core in self.cores
                and self.low <= record.payload <= self.high)


def match_table_words(entries):
    """The 16 data words of the match table: 2e holds MATCH_HIGH and MATCH_LOW, 2e+1 MATCH_CONTROL."""
    words = [0] * (2 * MATCH_ENTRIES)
    for index, item in enumerate(entries):
        entry = item if isinstance(item, MatchEntry) else MatchEntry(item)
        words[2 * index] = entry.high << 32 | entry.low
        words[2 * index + 1] = entry.control()
    return words


class TriggerFilter:
    """Trigger sources, arming, post-trigger count and record filter on the merged stream.

    The unit starts DISARMED or ARMED as ARM_MODE and PRETRIGGER_COUNT say.
    With the automatic arm and a pretrigger count it arms once it has written
    that many words (its own TIMEBASE included), and a record decides its
    match before it is counted, so the word that completes the count cannot
    fire. The arm command arms a DISARMED unit and cancels a pending
    automatic arm, and the disarm command disarms an ARMED unit or cancels the
    pending automatic arm.

    The trigger fires once per capture. For the error line, the watchdog line
    and the host command, the TRIGGER record takes the key of the last released
    record. For the two lines the post-trigger count starts at the first
    released word whose timestamp is above the largest watermark seen at
    assertion, or as soon as every enabled stream is closed with an empty bank.
    For a host command it starts at once. For an address match the TRIGGER
    follows the matching record and the count starts at once. Counted words are
    the records written after the count starts (block TIMEBASEs excluded). A
    count of None leaves the capture running. Firings while the unit is not
    ARMED, after the trigger included, are counted as ignored.
    """

    def __init__(self, trigger_config, filter_config, buffer):
        self.buffer = buffer
        self.post_count = trigger_config["post_count"]
        self.pretrigger_count = trigger_config.get("pretrigger_count", 0)
        self.arm_mode = trigger_config.get("arm_mode", "auto")
        if self.arm_mode not in ("auto", "manual"):
            raise ScenarioError(f"arm_mode must be auto or manual, not {self.arm_mode!r}")
        self.enable = set(trigger_config["enable"])
        self.match = [MatchEntry(item) for item in trigger_config["match"]]
        if len(self.match) > MATCH_ENTRIES:
            raise ScenarioError(f"the match table has {MATCH_ENTRIES} entries")
        self.drop_kinds = set(filter_config["drop_kinds"])
        self.drop_cores = set(filter_config["drop_cores"])
        self.drop_ranges = [tuple(item) for item in filter_config["drop_ranges"]]
        if len(self.drop_ranges) > FILTER_RANGES:
            raise ScenarioError(f"the filter has {FILTER_RANGES} ranges")
        self.events = []
        self.armed = self.arm_mode == "auto" and self.pretrigger_count == 0
        self.self_arm = self.arm_mode == "auto" and self.pretrigger_count > 0
        self.fired = False
        self.source = None
        self.trigger_key = None
        self.trigger_address = None
        self.waiting = False
        self.bound = None
        self.counting = False
        self.remaining = None
        self.held = False
        self.last_key = None
        self.last_watermarks = {}
        self.dropped = [0] * 8
        self.range_dropped = [0] * FILTER_RANGES
        self.hits = [0] * MATCH_ENTRIES
        self.line_counts = {TRIGGER_ERROR_LINE: 0, TRIGGER_WATCHDOG_LINE: 0}
        self.pretrigger_written = 0
        self.after_hold = 0
        self.ignored = 0
        self.forwarded_any = False
        self.stopped = False
        self.last_forward_cycle = None

    def schedule(self, cycle, action):
        """Queue a source number (1, 2 or 5) or the command "arm" or "disarm" for a decode cycle."""
        rank = action if isinstance(action, int) else COMMAND_RANK[action]
        self.events.append((cycle, rank, action))
        self.events.sort()

    @property
    def state(self):
        if self.stopped:
            return "IDLE"
        if self.held:
            return "DONE"
        if self.fired:
            return "COUNTING" if self.counting or self.post_count is None else "WAITING"
        return "ARMED" if self.armed else "DISARMED"

    # Merge hooks

    def cycle(self, merge, cycle):
        for stream in merge.streams:
            if stream.watermark is not None:
                self.last_watermarks[stream.core] = stream.watermark
        # Sources meeting in one cycle give one TRIGGER with the lowest source number
        while self.events and self.events[0][0] <= cycle:
            _, _, action = self.events.pop(0)
            if action == "arm":
                self._arm_command()
            elif action == "disarm":
                self._disarm_command()
            else:
                self._external(action, merge)
        if self.waiting and merge.all_closed_empty():
            self._start_counting()

    def reset_watermarks(self):
        self.last_watermarks.clear()

    def capture_end(self, cycle):
        """The capture unit stops running (sdram-domain reset): nothing is forwarded from now on.

        The unit shows IDLE until the next capture start, which the model does
        not take after a reset.
        """
        if self.held:
            raise ScenarioError("an sdram reset of a held capture is not modelled")
        if self.last_forward_cycle is not None and self.last_forward_cycle >= cycle - SDRAM_RESET_QUIET_CYCLES:
            raise ScenarioError(f"a word is forwarded at cycle {self.last_forward_cycle}, within "
                                f"{SDRAM_RESET_QUIET_CYCLES} cycles before the sdram reset at cycle {cycle}, "
                                "so the capture's last word would depend on the record path's latency")
        self.stopped = True
        self.armed = False
        self.self_arm = False
        self.waiting = False
        self.counting = False

    def put(self, cycle, record, timestamp):
        if record.kind == KIND_EPOCH:
            self.reset_watermarks()
        for index, entry in enumerate(self.match):
            if entry.hit(record):
                self.hits[index] += 1
        fires = TRIGGER_ADDRESS_MATCH in self.enable and self._fires(record)
        if self.held or self.stopped:
            self.after_hold += 1
            self.ignored += fires
            return
        if self.waiting and timestamp > self.bound:
            self._start_counting()
            if self.held:
                self.after_hold += 1
                self.ignored += fires
                return
        armed = False
        if self._dropped(record):
            self.dropped[record.core] += 1
            for index, (low, high) in enumerate(self.drop_ranges):
                if low <= record.payload <= high:
                    self.range_dropped[index] += 1
            armed = self._armed()
        else:
            if not self.forwarded_any and record.kind != KIND_TIMEBASE:
                self._write(timebase(record.core, timestamp))
            armed = self._armed()
            self._write(record)
            self.last_forward_cycle = cycle
        if record.kind == KIND_EPOCH:
            self.last_key = None
        elif record.kind != KIND_TIMEBASE:
            self.last_key = (timestamp, record.core)
        if fires:
            if armed:
                self._fire(trigger(record.core, timestamp, TRIGGER_ADDRESS_MATCH), TRIGGER_ADDRESS_MATCH,
                           timestamp)
                self._start_counting()
            else:
                self.ignored += 1

    # Internal steps

    def _armed(self):
        return self.armed and not self.fired and not self.stopped

    def _arm_command(self):
        if not self.fired and not self.armed and not self.stopped:
            self.armed = True
            self.self_arm = False

    def _disarm_command(self):
        if self.fired:
            return
        if self.armed:
            self.armed = False
        else:
            self.self_arm = False

    def _write(self, record):
        self.buffer.write(record)
        self.forwarded_any = True
        if self.self_arm and not self.armed:
            self.pretrigger_written += 1
            if self.pretrigger_written >= self.pretrigger_count:
                self.armed = True
                self.self_arm = False
        if self.counting:
            self.remaining -= 1
            if self.remaining == 0:
                self.held = True

    def _fire(self, record, source, timestamp):
        self.fired = True
        self.source = source
        self.trigger_key = (timestamp, record.core)
        self.trigger_address = self.buffer.pointer + (1 if self.buffer.pointer % BLOCK_WORDS == 0 else 0)
        self.trigger_address %= self.buffer.depth
        self.buffer.write(record)

    def _external(self, source, merge):
        if source in self.line_counts:
            self.line_counts[source] += 1
        if source not in self.enable:
            return
        if not self._armed():
            self.ignored += 1
            return
        timestamp, core = self.last_key if self.last_key is not None else (0, 0)
        self._fire(trigger(core, timestamp, source), source, timestamp)
        if source == TRIGGER_HOST:
            self._start_counting()
            return
        values = list(self.last_watermarks.values())
        self.bound = max(values) if values else -1
        self.waiting = True
        if merge.all_closed_empty():
            self._start_counting()

    def _start_counting(self):
        self.waiting = False
        if self.post_count is None:
            return
        self.counting = True
        self.remaining = self.post_count
        if self.remaining == 0:
            self.held = True

    def _dropped(self, record):
        if record.kind not in (KIND_ADDRESS, KIND_SYNC):
            return False
        if record.kind in self.drop_kinds or record.core in self.drop_cores:
            return True
        return any(low <= record.payload <= high for low, high in self.drop_ranges)

    def _fires(self, record):
        return any(entry.fires and entry.hit(record) for entry in self.match)
