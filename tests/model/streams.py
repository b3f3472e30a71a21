"""Hand-built bank inputs for the merge"""

from eltanin_model import merge
from eltanin_model.record import Record

from specification import ADDRESS, GAP, OPEN_GAP, SYNC, pack, timebase_word


class Bank:
    """One core's bank writes as its parser would make them, with arrival cycles.

    Every non-TIMEBASE record is also kept in `written` as (timestamp, packed).
    """

    def __init__(self, core):
        self.core = core
        self.items = []
        self.written = []
        self.upper = None
        self.timestamp = None

    def _add(self, cycle, words, watermark):
        if self.items and cycle < self.items[-1][0]:
            raise ValueError("arrivals must be in cycle order")
        self.items.append((cycle, words, watermark))

    def sync(self, cycle, timestamp, address=0, gap_start=None, watermark=None):
        words = [timebase_word(self.core, timestamp)]
        if gap_start is not None:
            words.append(pack(GAP, self.core, timestamp, gap_start))
        words.append(pack(SYNC, self.core, timestamp, address))
        self.written += [(timestamp, word) for word in words[1:]]
        self.upper = timestamp >> 24
        self.timestamp = timestamp
        self._add(cycle, words, max(timestamp, watermark or 0))

    def address(self, cycle, timestamp, address=0, watermark=None):
        words = []
        if timestamp >> 24 != self.upper:
            words.append(timebase_word(self.core, timestamp))
            self.upper = timestamp >> 24
        words.append(pack(ADDRESS, self.core, timestamp, address))
        self.written.append((timestamp, words[-1]))
        self.timestamp = max(timestamp, watermark or 0)
        self._add(cycle, words, self.timestamp)

    def watermark(self, cycle, value):
        self.timestamp = value
        self._add(cycle, [], value)

    def close(self, cycle, cause):
        word = pack(OPEN_GAP, self.core, self.timestamp, cause << 28)
        self.written.append((self.timestamp, word))
        self._add(cycle, [word], None)

    def inputs(self):
        return [(cycle, [Record.unpack(word) for word in words], watermark)
                for cycle, words, watermark in self.items]


class Released:
    """Merge sink that keeps (cycle, packed word, timestamp48) of every released word."""

    def __init__(self):
        self.words = []

    def put(self, cycle, record, timestamp):
        self.words.append((cycle, record.pack(), timestamp))

    def cycle(self, merge_unit, cycle):
        pass

    def values(self):
        return [word for _, word, _ in self.words]


def run_merge(banks, cycles, sink=None, join_timeout=1500, stall_limit=600, clock_loss=None, start=0):
    """Run the merge over hand-built banks; cores without a bank are disabled."""
    sink = sink or Released()
    inputs = [banks[core].inputs() if core in banks else [] for core in range(8)]
    enabled = [core in banks for core in range(8)]
    unit = merge.Merge(inputs, enabled, sink, merge.NOMINAL, join_timeout, stall_limit)
    for cycle in range(cycles):
        if cycle == start:
            unit.capture_start(cycle)
        if cycle == clock_loss:
            unit.clock_loss(cycle)
        unit.step(cycle)
    return sink
