"""Stream parser of one core."""

from . import packets
from .record import (Record, KIND_ADDRESS, KIND_OPEN_GAP, CAUSE_DECODE_ERROR,
                     CAUSE_OVERFLOW, TIME_MASK, timebase, gap, sync)

_PATTERN = packets.SYNC_PATTERN


class StreamParser:
    """Turns one core's stream bytes into the records it writes into its bank.

    feed() takes any slice of the stream (frame payloads in order) and returns
    every record that became complete, TIMEBASE, GAP and OPEN_GAP included.
    """

    def __init__(self, core):
        self.core = core
        self.in_sync = False
        self.address = 0
        self.timestamp = 0
        self.gap_start = None
        self.last_upper = None
        self.pending = bytearray()
        self.decode_errors = 0
        self.overflows = 0
        self.syncs = 0
        self.hunted_bytes = 0

    @property
    def watermark(self):
        """Largest timestamp seen, or None while the stream is closed."""
        return self.timestamp if self.in_sync else None

    def feed(self, data):
        self.pending += data
        buffer = self.pending
        size = len(buffer)
        out = []
        position = 0
        while position < size:
            if not self.in_sync:
                # Hunt for the pattern with its full TIMESTAMP header 8 bytes on
                start = position
                found = False
                while position + packets.SYNC_WITH_TIMESTAMP <= size:
                    if (buffer[position] == 0x3A and buffer[position + 1:position + 4] == _PATTERN[1:]
                            and buffer[position + 8] == packets.FULL_TIMESTAMP_HEADER):
                        found = True
                        break
                    position += 1
                self.hunted_bytes += position - start
                if not found:
                    break
                self._accept_sync(buffer, position, out, resume=True)
                position += packets.SYNC_WITH_TIMESTAMP
                continue

            header = buffer[position]
            if header == packets.PAD:
                position += 1
                continue
            length = packets.length(header)
            if length is None:
                self._error(out)
                position += 1
                continue
            if header == 0x3A:
                length = packets.SYNC_WITH_TIMESTAMP
            if position + length > size:
                break

            if header == packets.OVERFLOW:
                self.overflows += 1
                self._close(out, CAUSE_OVERFLOW)
                position += 1
            elif header < 0x20:
                count = header & 7
                low = int.from_bytes(buffer[position + 1:position + 1 + count], "little")
                mask = (1 << (8 * count)) - 1
                self.address = (self.address & ~mask & 0xFFFFFFFF) | low
                self._write(out, KIND_ADDRESS, self.address)
                position += length
            elif header < 0x30:
                count = header & 7
                low = int.from_bytes(buffer[position + 1:position + 1 + count], "little")
                mask = (1 << (8 * count)) - 1
                value = (self.timestamp & ~mask & ((1 << 48) - 1)) | low
                if value < self.timestamp:
                    self._error(out)
                    position += 1
                    continue
                self.timestamp = value
                position += length
            else:
                # SYNC inside a live stream must match fully and never go back in time
                if (buffer[position + 1:position + 4] != _PATTERN[1:]
                        or buffer[position + 8] != packets.FULL_TIMESTAMP_HEADER
                        or self._sync_timestamp(buffer, position) < self.timestamp):
                    self._error(out)
                    position += 1
                    continue
                self._accept_sync(buffer, position, out, resume=False)
                position += length
        del buffer[:position]
        return out

    def lose_range(self):
        """Open a gap without a range start, as a decode reset in a running capture leaves it.

        The stream resumes at its first SYNC with a TIMEBASE, a GAP whose
        range start is 0 and the SYNC.
        """
        if not self.in_sync:
            self.gap_start = 0

    def close(self, cause):
        """Close the stream now (frame loss, clock loss, decode reset)."""
        out = []
        self.pending.clear()
        if self.in_sync:
            self._close(out, cause)
        return out

    # Internal steps

    @staticmethod
    def _sync_timestamp(buffer, position):
        return int.from_bytes(buffer[position + 9:position + 15], "little")

    def _accept_sync(self, buffer, position, out, resume):
        self.address = int.from_bytes(buffer[position + 4:position + 8], "little")
        self.timestamp = self._sync_timestamp(buffer, position)
        self.syncs += 1
        out.append(timebase(self.core, self.timestamp))
        self.last_upper = self.timestamp >> 24
        if resume and self.gap_start is not None:
            out.append(gap(self.core, self.timestamp, self.gap_start))
        self.gap_start = None
        self.in_sync = True
        out.append(sync(self.core, self.timestamp, self.address))

    def _write(self, out, kind, payload):
        upper = self.timestamp >> 24
        if upper != self.last_upper:
            out.append(timebase(self.core, self.timestamp))
            self.last_upper = upper
        out.append(Record(kind, self.core, 0, self.timestamp & TIME_MASK, payload))

    def _close(self, out, cause):
        self._write(out, KIND_OPEN_GAP, (cause & 0xF) << 28)
        self.gap_start = self.timestamp
        self.in_sync = False

    def _error(self, out):
        self.decode_errors += 1
        self._close(out, CAUSE_DECODE_ERROR)
