#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readout_queue.py : readout time and BUSY probability by L1A rate
# ----------------------------------------------------------------------------

import argparse
import decimal
import sys

CLOCK_RD = 80.16e6
QUEUE_EVENTS = 64
BUSY_EVENTS = 56
BUSY_THRESHOLD = 144
WORDS_PER_EVENT = 3

# Frame of the interface: start bit, four header bytes, three blocks of a
# two-byte mask, the non-zero data bytes and two candidate beats, CRC byte
HEADER_BYTES = 4
BLOCKS = 3
BLOCK_FIXED_BYTES = 4
CRC_BYTES = 1

# Formatter cycles between frames: two idle bits, and six cycles that read
# the three words for the parity check, which an EMPTY event skips
GAP_CYCLES = 8
EMPTY_GAP_CYCLES = 2

EVENTS = (
    ("full", 48),
    ("typical", 9),
    ("no hit", 0),
    ("EMPTY", None),
)


def frame_cycles(data_bytes):
    if data_bytes is None:
        frame_bytes = HEADER_BYTES + CRC_BYTES
        return 1 + 8 * frame_bytes, EMPTY_GAP_CYCLES
    frame_bytes = HEADER_BYTES + BLOCKS * BLOCK_FIXED_BYTES + data_bytes + CRC_BYTES
    return 1 + 8 * frame_bytes, GAP_CYCLES


# Probability that n or more events wait, for Poisson L1As and equal events
# (M/D/1). The departure recursion loses digits as n grows, so it runs in
# decimal arithmetic, and at two precisions that must agree.
def waiting_tail(load, largest, digits):
    decimal.getcontext().prec = digits
    load = decimal.Decimal(load)
    arrivals = []
    term = (-load).exp()
    for k in range(largest + 2):
        arrivals.append(term)
        term = term * load / (k + 1)
    states = [1 - load]
    for n in range(largest):
        rest = states[n] - states[0] * arrivals[n]
        rest -= sum(states[k] * arrivals[n - k + 1] for k in range(1, n + 1))
        states.append(rest / arrivals[0])
    tail = []
    remaining = decimal.Decimal(1)
    for n in range(largest + 1):
        tail.append(remaining)
        remaining -= states[n]
    return tail


def main():
    parser = argparse.ArgumentParser(description="Readout time and BUSY probability by L1A rate.")
    parser.add_argument("--rate", type=float, action="append",
                        help="mean L1A rate in kHz, repeated for more rates (default 100)")
    parser.add_argument("--typical", type=int, default=9,
                        help="non-zero data bytes of a typical event (default 9)")
    args = parser.parse_args()
    rates = args.rate or [100.0]
    events = [(name, args.typical if name == "typical" else size) for name, size in EVENTS]
    busy_events = min(BUSY_EVENTS, BUSY_THRESHOLD // WORDS_PER_EVENT)

    # Readout time
    print("Event     Data bytes  Frame bits  Cycles  Time (us)  Largest rate (kHz)")
    for name, size in events:
        bits, gap = frame_cycles(size)
        cycles = bits + gap
        time = cycles / CLOCK_RD
        shown = "-" if size is None else str(size)
        print(f"{name:<8}  {shown:>10}  {bits:>10}  {cycles:>6}  {time * 1e6:>9.2f}  {1e-3 / time:>18.1f}")
    print()

    # BUSY by rate
    print(f"BUSY from {busy_events} events of {WORDS_PER_EVENT} words, queue of {QUEUE_EVENTS} events,"
          " Poisson L1As (estimate)")
    print("Event     Rate (kHz)  Load   Mean waiting  P(BUSY)")
    for rate in rates:
        for name, size in events[:2]:
            bits, gap = frame_cycles(size)
            load = rate * 1e3 * (bits + gap) / CLOCK_RD
            if load >= 1:
                print(f"{name:<8}  {rate:>10.1f}  {load:.3f}  the line cannot keep up")
                continue
            tail = waiting_tail(load, busy_events, 100)
            check = waiting_tail(load, busy_events, 130)
            mean = load + load * load / (2 * (1 - load))
            if abs(tail[busy_events] - check[busy_events]) > check[busy_events] / 1000:
                sys.exit("readout_queue: the recursion lost its precision")
            print(f"{name:<8}  {rate:>10.1f}  {load:.3f}  {mean:>12.2f}  {float(tail[busy_events]):.1e}")


if __name__ == "__main__":
    main()
