#!/usr/bin/python3
# Shared parser window rate model
#
# One core at the full port in 2-byte packets, beats of 8 and 7 bytes offered
# every cycle, up to 3 packets walked a cycle. The walk sees the window as it
# is (tables prepared in the same cycle) or as it was one or more cycles
# earlier (jump tables registered that many stages ahead). A beat is written
# when it fits, counting the bytes walked in the same cycle as free (credit)
# or not.
import sys

CYCLES = 4000
SETTLE = 400
PACKET = 2


def bytes_per_cycle(window, credit, behind):
    start = write = beats = walked = 0
    history = [0] * behind
    for cycle in range(CYCLES):
        seen = history[0] if behind else write
        packets = min(3, (seen - start) // PACKET)
        after = start + packets * PACKET
        count = 8 if beats % 2 == 0 else 7
        used = write - (after if credit else start)
        if behind:
            history = history[1:] + [write]
        if window - used >= count:
            write += count
            beats += 1
        start = after
        if cycle >= SETTLE:
            walked += packets * PACKET
    return walked / (CYCLES - SETTLE)


def main():
    windows = [int(word) for word in sys.argv[1:]] or [16, 20, 24, 32, 40]
    if any(size < 8 for size in windows):
        sys.exit("window_model: a window must hold at least one beat of 8 bytes")
    print("| window (bytes) | refill | tables behind (cycles) | bytes per cycle |")
    print("| --- | --- | --- | --- |")
    for size in windows:
        for credit in (True, False):
            for behind in range(4):
                rate = bytes_per_cycle(size, credit, behind)
                print(f"| {size} | {'walk counted' if credit else 'walk not counted'} | {behind} | {rate:.2f} |")
    print("window_model: done")


if __name__ == "__main__":
    main()
