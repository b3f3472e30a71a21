"""Formats from the specification"""

# Record kinds, gap causes and trigger sources
ADDRESS, SYNC, TIMEBASE, GAP, OPEN_GAP, TRIGGER, EPOCH = range(7)
OVERFLOW_CAUSE, BANK_FULL, STALL, CLOCK_LOSS, DECODE_RESET, DECODE_ERROR, FRAME_LOSS, BANK_UNCORRECTABLE = range(1, 9)
ERROR_LINE, WATCHDOG_LINE, ADDRESS_MATCH, ORDERED_PAIR, HOST_COMMAND = range(1, 6)

BLOCK_WORDS = 1024
BLOCK_FLAG = 1 << 31
LOW24 = (1 << 24) - 1

SYNC_PATTERN = bytes.fromhex("3AC55CA3")
IDLE_PATTERN = (1, 1, 0, 1, 0, 0, 0, 1)
FRAME_PATTERN = (1, 1, 0, 0, 0, 0, 0, 0)


# SECDED(72,64) column table and check bits

def weight(value):
    return bin(value).count("1")


COLUMNS = [v for v in range(256) if weight(v) == 3] + [v for v in range(256) if weight(v) == 5][:8]


def check_bits(data):
    check = 0
    for bit in range(64):
        if data >> bit & 1:
            check ^= COLUMNS[bit]
    return check


# Record fields

def pack(kind, core, time24, payload, mark=0):
    return (kind << 60) | (core << 57) | (mark << 56) | ((time24 & LOW24) << 32) | (payload & 0xFFFFFFFF)


def fields(value):
    return {"kind": value >> 60, "core": value >> 57 & 7, "mark": value >> 56 & 1,
            "time": value >> 32 & LOW24, "payload": value & 0xFFFFFFFF}


def timebase_word(core, timestamp, block=False):
    return pack(TIMEBASE, core, timestamp, (timestamp >> 24) & LOW24 | (BLOCK_FLAG if block else 0))


def cause_word(kind, core, timestamp, code):
    return pack(kind, core, timestamp, code << 28)


# Packets

def address_packet(low_bytes, value):
    return bytes((0x10 + low_bytes,)) + value.to_bytes(4, "little")[:low_bytes]


def timestamp_packet(low_bytes, value):
    return bytes((0x20 + low_bytes,)) + value.to_bytes(6, "little")[:low_bytes]


def sync_packets(address, timestamp):
    return SYNC_PATTERN + address.to_bytes(4, "little") + bytes((0x26,)) + timestamp.to_bytes(6, "little")


# Trace port lanes

def frame_edges(frame):
    """Eight 17-bit lane words of one 16-byte frame, edge 0 first."""
    edges = []
    for beat in range(4):
        control = (1 << 16) if beat == 0 else 0
        edges.append(frame[4 * beat] | frame[4 * beat + 1] << 8 | control)
        edges.append(frame[4 * beat + 2] | frame[4 * beat + 3] << 8 | control)
    return edges


def edges_to_frame(edges):
    """Bytes of one frame from its eight lane words, read lane by lane."""
    frame = bytearray(16)
    for lane in range(16):
        for edge, value in enumerate(edges):
            if value >> lane & 1:
                if lane < 8:
                    frame[2 * edge] |= 1 << lane
                else:
                    frame[2 * edge + 1] |= 1 << (lane - 8)
    return bytes(frame)


def idle_frame():
    """Idle frame bytes built from the lane pattern s."""
    return edges_to_frame([0xFFFF if bit else 0 for bit in IDLE_PATTERN])


def read_lanes(path):
    """Items of lanes.hex: ("cycle", rising, falling) or ("stop", ticks)."""
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "@stop" and len(tokens) == 2:
                items.append(("stop", int(tokens[1])))
            elif len(tokens) == 2:
                rising, falling = int(tokens[0], 16), int(tokens[1], 16)
                if rising >> 17 or falling >> 17:
                    raise ValueError(f"line {number}: value wider than 17 bits")
                items.append(("cycle", rising, falling))
            else:
                raise ValueError(f"line {number}: cannot parse {line!r}")
    return items


def lane_frames(items):
    """Frames in lanes.hex order, with a ("stop", ticks) entry at each stop.

    Every frame must be four cycles with the frame lane 1,1,0,0,0,0,0,0.
    """
    out = []
    edges = []
    for item in items:
        if item[0] == "stop":
            if edges:
                raise ValueError("clock stops inside a frame")
            out.append(item)
            continue
        edges += [item[1], item[2]]
        if len(edges) == 8:
            control = tuple(value >> 16 for value in edges)
            if control != FRAME_PATTERN:
                raise ValueError(f"frame lane pattern {control} at frame {len(out)}")
            out.append(("frame", edges_to_frame(edges)))
            edges = []
    if edges:
        raise ValueError("lanes end inside a frame")
    return out


# Packet stream decoder of one core

class StreamDecoder:
    """Decodes one core's stream bytes by the packet table, keeping what the probe must see."""

    def __init__(self):
        self.data = bytearray()
        self.offset = 0
        self.frame_ends = []
        self.in_sync = False
        self.address = 0
        self.timestamp = 0
        self.addresses = []
        self.syncs = []
        self.sync_starts = []
        self.overflows = 0
        self.errors = 0
        self.longest_packet = 0

    def feed_frame(self, payload):
        self.data += payload
        self.frame_ends.append(self.offset + len(self.data))
        while self._step():
            pass

    def restart(self):
        """Clock stop: partial packets are lost and the stream hunts again."""
        self.offset += len(self.data)
        self.data.clear()
        self.in_sync = False

    def _take(self, count):
        packet = bytes(self.data[:count])
        del self.data[:count]
        self.offset += count
        return packet

    def _accept_sync(self, packet):
        self.sync_starts.append(self.offset - 15)
        self.address = int.from_bytes(packet[4:8], "little")
        self.timestamp = int.from_bytes(packet[9:15], "little")
        self.syncs.append((self.timestamp, self.address))
        self.in_sync = True
        self.longest_packet = max(self.longest_packet, 8)

    def _step(self):
        data = self.data
        if not self.in_sync:
            for start in range(len(data) - 14):
                if data[start:start + 4] == SYNC_PATTERN and data[start + 8] == 0x26:
                    self._take(start)
                    self._accept_sync(self._take(15))
                    return True
            if len(data) > 14:
                self._take(len(data) - 14)
            return False
        if not data:
            return False
        header = data[0]
        if header == 0x00:
            self._take(1)
        elif header == 0x40:
            self._take(1)
            self.overflows += 1
            self.in_sync = False
        elif 0x11 <= header <= 0x14 or 0x21 <= header <= 0x26:
            count = header & 7
            if len(data) < 1 + count:
                return False
            packet = self._take(1 + count)
            self.longest_packet = max(self.longest_packet, len(packet))
            low = int.from_bytes(packet[1:], "little")
            mask = (1 << 8 * count) - 1
            if header < 0x20:
                self.address = self.address & ~mask & 0xFFFFFFFF | low
                self.addresses.append((self.timestamp, self.address))
            else:
                value = self.timestamp & ~mask & ((1 << 48) - 1) | low
                if value < self.timestamp:
                    self.errors += 1
                    self.in_sync = False
                else:
                    self.timestamp = value
        elif header == 0x3A:
            if len(data) < 15:
                return False
            if data[:4] != SYNC_PATTERN or data[8] != 0x26:
                self._take(1)
                self.errors += 1
                self.in_sync = False
            else:
                self._accept_sync(self._take(15))
        else:
            self._take(1)
            self.errors += 1
            self.in_sync = False
        return True

    def split_points(self):
        """Bytes of each SYNC (with its TIMESTAMP) that fall into the frame where it starts."""
        points = []
        ends = iter(self.frame_ends)
        end = next(ends, None)
        for start in self.sync_starts:
            while end is not None and end <= start:
                end = next(ends, None)
            if end is not None and end - start < 15:
                points.append(end - start)
        return points


def decode_port(frames, enabled=range(8)):
    """Per-core decoders of the frames in lanes.hex order, and the counts of idle and bad frames."""
    decoders = {core: StreamDecoder() for core in range(8)}
    counts = {"idle": 0, "bad": 0, "core": 0}
    idle = idle_frame()
    for item in frames:
        if item[0] == "stop":
            for decoder in decoders.values():
                decoder.restart()
            continue
        frame = item[1]
        if frame[0] == 0xFF:
            if frame != idle:
                raise ValueError("frame with source 0xFF is not the idle frame")
            counts["idle"] += 1
        elif frame[0] < 8:
            counts["core"] += 1
            decoders[frame[0]].feed_frame(frame[1:])
        else:
            counts["bad"] += 1
    return decoders, counts


# SDRAM buffer reader

def read_buffer(words):
    """Yield (index, fields, timestamp48, epoch) of every word of an unwrapped buffer."""
    upper = 0
    epoch = 0
    for index, value in enumerate(words):
        record = fields(value)
        if record["kind"] == TIMEBASE:
            upper = record["payload"] & LOW24
        elif record["kind"] == EPOCH:
            epoch += 1
            upper = 0
        yield index, record, upper << 24 | record["time"], epoch


def is_subsequence(short, long):
    iterator = iter(long)
    return all(item in iterator for item in short)
