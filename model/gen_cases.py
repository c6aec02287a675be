#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : testbench stimulus and expected results
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cm_model as m
from cm_timeline import *

COMMAND = "python3 model/gen_cases.py"
WORD_BITS = 176
END_MARK = (1 << WORD_BITS) - 1


# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

def start(r, writes=(), bcr_gap=8, pair=True, traffic=None):
    """Chip reset from time 0, configuration, triplet training, pairing."""
    _, release, bound = r.rstn(1000, r.t(4) + 700)
    r.new_epoch(0, None, None, 0, cut=False)
    r.cand_region(20000, C_IDLE)
    r.ro_region(20000, R_ZERO)
    r.busy_region(20000, B_ONE)
    r.seu_region(20000, S_LOW)
    r.wait_time(release + SPI_GAP)
    for address, value in writes:
        r.write(address, value)
    r.ro_live(r.out_ref + TB, r.out_ref + TB)
    if not pair:
        r.train(0, 100000)
        return None
    b = max(r.now + 2, r.label_at(bound) + bcr_gap)
    if traffic:
        r.traffic(0, b - 1, *traffic)
    p = r.pair(b, train_from=0)
    after_pair(r, p)
    return p


def after_pair(r, p, flags=None, anchor_time=None, kind=C_ANCHOR, delay=0):
    cfg = r.config_at(p.start_max)
    if flags is None:
        flags = C_FLAG_LIMIT if (not any(cfg.align) and cfg.read_delay == 0) else 0
    time = anchor_time if anchor_time is not None else r.t(p.start_min)
    r.cand_region(time, kind, n1=("pair", p, p.start_max), until=("pair", p), flags=flags,
                  delay=delay)
    stream_ready(r, p)


def stream_ready(r, p):
    epoch = r.epochs[-1]
    stream_min = p.start_min
    stream_max = p.start_max
    if epoch.stream_max is not None:
        stream_min = max(stream_min, epoch.stream_min)
        stream_max = max(stream_max, epoch.stream_max)
    latency = r.config_at(stream_max).latency
    r.busy_region(r.t(stream_min + latency + 1), B_OFF)
    r.busy_region(r.t(stream_max + latency + 2) + 12 * XP, B_READY)


def lose(r, end_min, end_max, first=None, last=None):
    p = r.lose(end_min, end_max, first=first, last=last)
    r.busy_region(r.t(end_min) - 2 * XP, B_OFF)
    r.busy_region(r.t(end_max) + 10 * XP, B_ONE)
    r.cand_region(r.t(end_max) + 8 * XP, C_IDLE)
    return p


def write_loss(r, timing):
    start_time, edge32, effect, end = timing
    return lose(r, r.label_at(edge32 - 3 * XP), r.label_at(effect + 3 * XP),
                first=core_rise_after(edge32))


def chip_reset(r, time, width=100000, spi_after=True, command=True):
    """rst_n in the middle of a run. Returns the release bound."""
    if r.current_pairing():
        lose(r, r.label_at(time - 3 * XP), r.label_at(time) + 2, first=time)
    _, release, bound = r.rstn(time, width, command=command)
    r.new_epoch(0, None, None, time)

    # The readout leaves reset only after rst_n rises, so a loss of pairing
    # at rst_n must not mark the events that follow.
    r.epochs[-1].release = (release, bound)

    r.cand_region(time + TB, C_IDLE)
    r.ro_region(time + TB, R_ZERO)
    r.ro_live(r.out_ref + TB, r.out_ref + TB)
    r.busy_region(time - XP, B_OFF)
    r.busy_region(time + TB, B_ONE)
    r.seu_region(time - XP, S_OFF)
    r.seu_region(time + 2 * TB, S_LOW)
    if spi_after:
        r.wait_time(release + SPI_GAP)
    return release, bound


def readout_hold(r):
    """Readout reset set by a write of its own."""
    control = r.regs[m.REG_CONTROL]
    start_time, edge32, effect, end = r.write(m.REG_CONTROL, control | m.CONTROL_RO)
    r.busy_region(edge32 - XP, B_OFF)
    r.busy_region(effect + 2 * TB, B_ONE)
    r.ro_region(effect + 2 * TB, R_ZERO)
    r.new_epoch(None, None, None, edge32)


def readout_release(r, timing):
    """End of a readout reset by the write of timing, with no pairing to restart."""
    start_time, edge32, effect, end = timing
    bound = edge32 + RESET_END
    epoch = r.epochs[-1]
    epoch.release = (edge32, bound)
    epoch.release_write = edge32
    epoch.live_from = r.label_at(bound)
    r.ro_live(*r.readout_end(edge32))
    return bound


def ro_reset(r, writes=()):
    """Readout reset with optional writes inside it. Returns the first live crossing."""
    control = r.regs[m.REG_CONTROL]
    readout_hold(r)
    for address, value in writes:
        level = r.seu_level()
        timing = r.write(address, value)
        if r.seu_level() != level:
            seu_change(r, timing, S_HIGH if r.seu_level() else S_LOW)
    start2, edge2, effect2, end2 = r.write(m.REG_CONTROL, control)
    bound = edge2 + RESET_END
    first = r.label_at(bound)
    epoch = r.epochs[-1]
    epoch.live_from = first
    epoch.stream_min = r.label_at(edge2) - 10
    epoch.stream_max = first + 1
    r.ro_live(*r.readout_end(edge2))
    p = r.current_pairing()
    if p:
        stream_ready(r, p)
    return first


def orbit_bcrs(r, period):
    """BCR once per orbit inside every pairing."""
    last = max(r.traffic_map) if r.traffic_map else 0
    for p in r.pairings:
        stop = p.end_min - 10 if p.end_min is not None else last
        label = p.start_max + period
        while label < stop:
            r.add_bcr(label)
            label += period


def seu_change(r, timing, level):
    start_time, edge32, effect, end = timing
    r.seu_region(edge32 - TB, S_OFF)
    r.seu_region(effect + 6 * TB, level)


def random_l1as(r, rng, first, last, spacing, minimum=3):
    label = first
    while True:
        label += max(minimum, int(rng.expovariate(1.0 / spacing)))
        if label > last:
            break
        r.add_l1a(label)


def doublet_rows(rows, layers=(0, 1, 2, 3)):
    value = 0
    for layer in layers:
        for row in rows:
            value |= 1 << (12 * layer + row)
    return value


def triplet_channels(channels, layers=(0, 1)):
    value = 0
    for layer in layers:
        for channel in channels:
            value |= 1 << (16 * layer + channel)
    return value


def layer_pattern(bits, width, layers):
    value = 0
    for layer in layers:
        value |= (bits & ((1 << width) - 1)) << (width * layer)
    return value


def end_traffic(r, margin=40):
    """Drop the traffic past the last crossing that the run still checks."""
    last = r.now + margin
    for label in list(r.traffic_map):
        if label > last:
            del r.traffic_map[label]


def cluster_sweep(salt):
    """One crossing per layer, cluster width 1 to 8 and start channel.

    The layer under test holds one cluster. Witness hits at its centre and at
    one other channel, in just enough other layers to make a majority there,
    put the declustered layer on the pivot rows or the triplet majority, and
    single matrix hits make those rows fire with distinct offsets.
    """
    doublet_tests = []
    for layer in range(4):
        others = [k for k in range(4) if k != layer]
        for width in range(1, 9):
            for first in range(12 - width + 1):
                h = m.hash32(salt, 64 * layer + 8 * first + width - 1, 1)
                centre = first + (width - 1) // 2
                choices = [x for x in range(12) if 2 <= abs(x - centre) <= 7]
                other = choices[h % len(choices)]
                witnesses = [others[(h >> 8) % 3], others[((h >> 8) + 1) % 3]]
                doublet = (((1 << width) - 1) << first) << (12 * layer)
                doublet |= doublet_rows([centre, other], witnesses)
                skip = (h >> 12) % 3
                triplet = triplet_channels([centre + 2], [k for k in range(3) if k != skip])
                doublet_tests.append((doublet, triplet))

    triplet_tests = []
    for layer in range(3):
        others = [k for k in range(3) if k != layer]
        for width in range(1, 9):
            for first in range(16 - width + 1):
                h = m.hash32(salt, 256 + 64 * layer + 8 * first + width - 1, 2)
                centre = first + (width - 1) // 2
                row = min(max(centre - 2, 0), 11)
                choices = [x for x in range(16)
                           if 2 <= abs(x - centre) <= 9 and abs(min(max(x - 2, 0), 11) - row) >= 2]
                other = choices[h % len(choices)]
                triplet = (((1 << width) - 1) << first) << (16 * layer)
                triplet |= triplet_channels([centre, other], [others[(h >> 8) % 2]])
                skip = (h >> 12) % 4
                rows = [row, min(max(other - 2, 0), 11)]
                doublet = doublet_rows(rows, [k for k in range(4) if k != skip])
                triplet_tests.append((doublet, triplet))

    patterns = []
    for index in range(max(len(doublet_tests), len(triplet_tests))):
        if index < len(doublet_tests):
            patterns.append(doublet_tests[index])
        if index < len(triplet_tests):
            patterns.append(triplet_tests[index])
    return patterns


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    r = Run("workload")
    r.workload = True
    rng = random.Random(11)
    p = start(r)
    b = p.start_max
    last = b + 6000
    r.traffic(b + 1, last, 0x1234ABCD, 0x0148, 0x1800)
    random_l1as(r, rng, b + 110, last - 110, 150)
    for label in (b + 2000, b + 3500):
        r.add_l1a(label)
        r.add_l1a(label + 1)
    r.wait_to(last + 20)
    r.orbit = 512
    return r


def run_regs():
    r = Run("regs")
    start(r, pair=False)
    r.status["tlock"] = 1

    # identity and status
    r.spi(m.REG_CHIP_ID)
    r.spi(m.REG_STATUS)

    # every writable register: all ones, then a pattern
    writable = [a for a, reg in sorted(m.REGISTERS.items()) if reg[1] in ("CFG",) or a == m.REG_LATENCY]
    for address in writable:
        r.write(address, 0xFFFF)
    for address in writable:
        r.write(address, 0x5A5A ^ address)
    r.spi(m.REG_LATENCY)

    # control: every domain in reset, served frames meanwhile
    timing = r.write(m.REG_CONTROL, 0xFFFF)
    r.cand_region(timing[1] - XP, C_TRAIN_OR_IDLE)
    r.status["tlock"] = 0
    r.status["dlock"] = 0
    r.spi(m.REG_STATUS)
    r.write(m.REG_MASK_T2, 0x3333)
    r.spi(m.REG_MASK_T2)
    timing = r.write(m.REG_CONTROL, 0x0000)
    r.cand_region(timing[2] + 8 * XP, C_IDLE)
    r.uncertain_bits(m.REG_STATUS, m.STATUS_TLOCK, 0, 1 << 60)
    r.spi(m.REG_CONTROL)

    # W1C and read-only registers
    r.write(m.REG_ERRORS, 0xFFFF)
    r.spi(m.REG_ERRORS)
    r.write(m.REG_CHIP_ID, 0x1234)
    r.spi(m.REG_CHIP_ID)
    r.write(m.REG_STATUS, 0xFFFF)
    r.spi(m.REG_STATUS)
    r.write(m.REG_DERAND_WORDS, 0xFFFF)
    r.spi(m.REG_DERAND_WORDS)

    # unused addresses and aliases
    for address in (0x06, 0x1D, 0x7F):
        r.write(address, 0xFFFF)
    for address in (0x06, 0x07, 0x1D, 0x20, 0x3F, 0x7F, 0x5D, 0x40, 0x48, 0x58, 0x42, 0x43, 0x44):
        r.spi(address)

    # frames cut short and too long
    r.write(m.REG_MASK_D1, 0x0ABC, edges=31)
    r.spi(m.REG_MASK_D1)
    r.write(m.REG_MASK_D1, 0x0ABC, edges=1)
    r.spi(m.REG_MASK_D1)
    r.write(m.REG_MASK_D2, 0x0123, edges=40, tail=0xFF000000)
    r.spi(m.REG_MASK_D2)

    # frame that overlaps rst_n: nothing is written
    r.spi(m.REG_MASK_D3, 0x0456, edges=32, rst_edge=12, rst_width=10, expect=0, mask=0)
    timing = r.commands[-1]
    time = timing[0] + SPI_FIRST + 11 * SPI_PERIOD + 20000
    chip_reset(r, time, 100000, spi_after=False, command=False)
    r.train(0, 100000)
    r.status["tlock"] = 1
    r.uncertain_bits(m.REG_STATUS, m.STATUS_TLOCK, time, time + 4000000)
    r.spi(m.REG_MASK_D3)

    # long frame over rst_n whose tail would form a write
    tail_write = (1 << 31) | (m.REG_MASK_T0 << 24) | 0x1111
    stream = tail_write << 27
    r.spi(m.REG_CHIP_ID, edges=64, rst_edge=4, rst_width=10, expect=0, mask=0,
          mosi=(stream >> 32) & 0xFFFFFFFF, tail=stream & 0xFFFFFFFF)
    timing = r.commands[-1]
    time = timing[0] + SPI_FIRST + 3 * SPI_PERIOD + 20000
    chip_reset(r, time, 100000, spi_after=False, command=False)
    r.uncertain_bits(m.REG_STATUS, m.STATUS_TLOCK, time, time + 4000000)
    r.spi(m.REG_MASK_T0)

    # write at the first SCLK edge after rst_n
    time = r.spi_free + 100000
    release, bound = chip_reset(r, time, 100000, spi_after=False)
    r.uncertain_bits(m.REG_STATUS, m.STATUS_TLOCK, time, time + 4000000)
    r.write(m.REG_MASK_T1, 0x2222, time=release + 1000, fast=True)
    r.spi(m.REG_MASK_T1)
    r.spi(m.REG_STATUS)

    # parity injection into every CFG register, seen and cleared one by one
    for address in sorted(a for a, reg in m.REGISTERS.items() if reg[1] == "CFG"):
        value = r.regs[address]
        timing = r.write(m.INJECT | address, value ^ 0x0001)
        seu_change(r, timing, S_HIGH)
        r.write(address, value)
        timing = r.write(m.REG_ERRORS, m.ERR_PARITY)
        seu_change(r, timing, S_LOW)
    r.spi(m.REG_ERRORS)

    # test mode: the bus capture and SPI slave clocked by clk_core
    time = r.spi_free + 100000
    r.seu_region(time - TB, S_OFF)
    r.command(OP_SCAN, time, b=m.STATUS_BUSY,
              c=m.STATUS_DLOCK | m.STATUS_TLOCK | m.STATUS_BUSY, d=0x000F)
    r.wait_time(time + 4000000)
    r.orbit = 256
    return r


def run_trigger():
    r = Run("trigger")
    rng = random.Random(23)
    latency = 4
    p = start(r, writes=[(m.REG_LATENCY, latency)])
    b = p.start_max
    seed = 0x7E1C0001
    label = b + 1

    def segment(length, noise, muon, l1a_spacing=250):
        nonlocal label, seed
        seed += 1
        r.traffic(label, label + length - 1, seed, noise, muon)
        random_l1as(r, rng, label + latency + 4, label + length - 4, l1a_spacing, minimum=20)
        label += length

    def configure(writes, gap=20):
        nonlocal label, seed
        r.wait_to(label)
        first = label
        for address, value in writes:
            timing = r.write(address, value)
            r.cfg_quiet(timing)
        seed += 1
        r.traffic(first, r.now + gap - 1, seed, 0x0300, 0x3000)
        random_l1as(r, rng, first + 8, r.now - 8, 300, minimum=40)
        label = r.now + gap

    def directed(patterns, spacing=6, l1a=True):
        nonlocal label
        for doublet, triplet in patterns:
            r.override(label, doublet, triplet)
            if l1a:
                r.add_l1a(label + latency)
            label += spacing
        label += 4

    segment(260, 0x0400, 0x4000)

    # masks
    configure([(m.REG_MASK_D0, 0x0F0), (m.REG_MASK_D1, 0x00F), (m.REG_MASK_D2, 0xF00),
               (m.REG_MASK_D3, 0x0A5), (m.REG_MASK_T0, 0xF00F), (m.REG_MASK_T1, 0x0FF0),
               (m.REG_MASK_T2, 0x3C3C)])
    segment(260, 0x0800, 0x6000)
    configure([(address, 0) for address in range(m.REG_MASK_D0, m.REG_MASK_T2 + 1)])

    # alignment 0 to 3 on every layer
    for shift in range(4):
        align = 0
        for layer in range(7):
            align |= ((layer + shift) % 4) << (2 * layer)
        configure([(m.REG_ALIGN, align)])
        delays = [((layer + shift) % 4) for layer in range(7)]
        tracks = []
        for k in range(4):
            row = (3 * k + shift) % 12
            channel = row + 2 + (k - 2)
            tracks.append((row, channel))
        base = label + 4
        for index, (row, channel) in enumerate(tracks):
            target = base + 6 * index
            for layer in range(4):
                source = target - delays[layer]
                doublet, triplet = r.overrides.get(source, (0, 0))
                r.override(source, doublet | (1 << (12 * layer + row)), triplet)
            for layer in range(3):
                source = target - delays[4 + layer]
                doublet, triplet = r.overrides.get(source, (0, 0))
                r.override(source, doublet, triplet | (1 << (16 * layer + channel)))
            if index % 2 == 0:
                r.add_l1a(target + latency)
        label = base + 6 * len(tracks) + 6
        segment(150, 0x0300, 0x5000)
    configure([(m.REG_ALIGN, 0)])

    # declustering limits
    d_pattern = 0b101110110001
    t_pattern = 0b1101111011101101
    wide_d = 0b000011111111
    wide_t = 0b1011111011111111
    for limit in (0, 1, 2, 7, 3):
        configure([(m.REG_DECLUSTER, limit)])
        patterns = []
        for bits_d, bits_t in ((d_pattern, t_pattern), (wide_d, wide_t),
                               (0b111111111111, 0xFFFF), (0b100000000001, 0x8001)):
            patterns.append((layer_pattern(bits_d, 12, (0, 1, 2, 3)),
                             layer_pattern(bits_t, 16, (0, 1))))
        patterns.append((layer_pattern(0b000001110000, 12, (0, 1, 2)),
                         layer_pattern(0b0000011100000000, 16, (1, 2))))
        directed(patterns)
        segment(100, 0x1800, 0x3000, l1a_spacing=400)

    # every cluster width at every start channel, on consecutive crossings
    for limit in (7, 1, 5, 2, 3):
        configure([(m.REG_DECLUSTER, limit)])
        first = label
        directed(cluster_sweep(0x5EED0000 + limit), spacing=1, l1a=False)
        for target in range(first + 8, label - 8, 190):
            r.add_l1a(target + latency + 1)

    # OR masks
    configure([(m.REG_ORMASK_D0, 0x7FF), (m.REG_ORMASK_D1, 0x555), (m.REG_ORMASK_D2, 0x2AA),
               (m.REG_ORMASK_T0, 0x7FFF), (m.REG_ORMASK_T1, 0x5555)])
    patterns = []
    for row in (0, 4, 10):
        doublet = (1 << (row + 1)) | (1 << (12 + row)) | (1 << (24 + row))
        triplet = (1 << (2 * row + 1)) | (1 << (16 + 2 * row))
        patterns.append((doublet, triplet))
    patterns.append((doublet_rows([11], (0, 1)) | (1 << (24 + 10)), triplet_channels([15], (0,)) | (1 << (16 + 14))))
    patterns.append((layer_pattern(0xFFF, 12, (0,)) | doublet_rows([5], (1, 2)), triplet_channels([7, 8], (0, 1))))
    directed(patterns)
    segment(200, 0x0800, 0x5000)
    configure([(address, 0) for address in range(m.REG_ORMASK_D0, m.REG_ORMASK_T2 + 1)])

    # matrix centres at channels 0 and 15, window edges, selection ties
    configure([(m.REG_CENTER_A, 0x5430), (m.REG_CENTER_C, 0xFCBA)])
    centres = m.Config(r.regs).center
    patterns = [
        (doublet_rows([0]), triplet_channels([7])),
        (doublet_rows([0]), triplet_channels([8])),
        (doublet_rows([11]), triplet_channels([8])),
        (doublet_rows([11]), triplet_channels([7])),
        (doublet_rows([0, 11]), triplet_channels([0, 15])),
        (doublet_rows([5]), triplet_channels([centres[5] - 2, centres[5] + 2])),
        (doublet_rows([3, 5]), triplet_channels([7])),
        (doublet_rows([3, 4, 5]), triplet_channels([6])),
        (doublet_rows([1, 2, 3]), triplet_channels([4])),
        (doublet_rows(range(12)), triplet_channels(range(16))),
        (doublet_rows([6]), 0),
        (0, triplet_channels([8])),
        (doublet_rows(range(12)), triplet_channels([15])),
        (doublet_rows([5]), triplet_channels([centres[5] + 7])),
        (doublet_rows([6]), triplet_channels([centres[6] - 7])),
        (doublet_rows([5]), triplet_channels([centres[5] + 8])),
        (doublet_rows([6]), triplet_channels([centres[6] - 8])),
        (doublet_rows([2, 9]), triplet_channels([centres[2] + 7, centres[9] - 7])),
        (doublet_rows([7, 8, 10]), triplet_channels([centres[7] + 3, centres[8] - 3, centres[10] + 3])),
    ]
    directed(patterns, l1a=False)
    segment(300, 0x0600, 0x7000)
    configure([(m.REG_CENTER_A, 0x5432), (m.REG_CENTER_C, 0xDCBA)])
    segment(100, 0x0300, 0x3000)
    r.wait_to(label + 10)
    r.orbit = 384
    return r


def run_l1a_busy():
    r = Run("l1a_busy")
    latency = 8
    p = start(r, writes=[(m.REG_LATENCY, latency)])
    b = p.start_max
    seed = 0x0B05E001
    r.traffic(b + 1, b + 9500, seed, 0x0080, 0x0600)
    label = b + latency + 40

    def burst(labels):
        for value in labels:
            r.add_l1a(value)

    burst([label, label + 1])
    label += 120
    burst([label, label + 1, label + 2])
    label += 140
    burst([label + 2 * k for k in range(4)])
    label += 160
    burst([label + k for k in range(5)])
    label += 330

    # BUSY from the word threshold
    r.wait_to(label)
    timing = r.write(m.REG_BUSY_THRESHOLD, 12)
    r.busy_region(timing[1] - XP, B_OFF)
    r.busy_region(timing[2] + 4 * TB, B_READY)
    label = r.now + 10
    burst([label + 3 * k for k in range(8)])
    label += 24 + 520
    r.wait_to(label)
    timing = r.write(m.REG_BUSY_THRESHOLD, 0x180)
    r.busy_region(timing[1] - XP, B_OFF)
    r.busy_region(timing[2] + 4 * TB, B_READY)
    label = r.now + 10

    # past BUSY: 70 consecutive L1As, then every other crossing
    burst([label + k for k in range(70)])
    burst([label + 70 + 2 * k for k in range(20)])
    drops_from = r.t(label + 66)
    label += 110
    r.wait_to(label + 40)
    r.set_errors(m.ERR_OVERFLOW)
    r.spi(m.REG_ERRORS)
    r.write(m.REG_ERRORS, m.ERR_OVERFLOW)
    r.spi(m.REG_DERAND_WORDS)

    # after the drain
    label = b + 8600
    burst([label, label + 150, label + 151, label + 400])
    r.wait_to(label + 700)
    r.spi(m.REG_ERRORS)
    r.derand_known_zero_after = r.t(r.now)
    r.spi(m.REG_DERAND_WORDS)

    # BUSY_SEEN: ro_busy rising in, before and after the header load cycle
    r.traffic(b + 9501, b + 13500, seed + 1, 0x0080, 0x0600)
    busy_load_sweep(r, 7)
    busy_load_sweep(r, 7, fall=True)

    # queue full against the frames, then a readout reset with a drop pending
    r.traffic(b + 13501, b + 40000, seed + 2, 0x0080, 0x0600)
    r.wait_to(r.now + 300)
    queue_full(r, latency)
    queue_full(r, latency, reset=True)
    r.drop_needs = (3, 2, 1)
    r.busy_seen_needs = (1, 1, 1, 1)
    r.seu_marks_all = False
    r.orbit = 512
    r.notes.append("drops from %d" % drops_from)
    return r


# With LATENCY 8 and the readout idle, the 32nd SCLK edge of a BUSY_THRESHOLD
# write 19 clk_out cycles after an L1A's beat 0 changes ro_busy in the header
# load cycle of that L1A's event. This was read off the pins and only centres
# the sweeps below. The testbench fails the run if no point meets the cycle.
BUSY_EDGE_TO_LOAD = 19 * TB


def busy_load_sweep(r, points, fall=False):
    """ro_busy raised by BUSY_THRESHOLD 0 at the header load cycle of an event, or dropped after it.

    Each point moves the write one clk_out cycle later against its event. A
    second event follows each point. After a rise it takes the BUSY pulse
    into its flag, so that the next point starts from a clear window. After
    a fall its flag rests on the load cycle alone.
    """
    threshold = r.regs[m.REG_BUSY_THRESHOLD]
    frame = SPI_FIRST + 31 * SPI_PERIOD
    for k in range(points):
        if fall:
            timing = r.write(m.REG_BUSY_THRESHOLD, 0)
            r.busy_region(timing[1] - XP, B_OFF)
            r.busy_region(timing[2] + 4 * TB, B_ONE)

        # ro_busy changes one cycle later for a fall, so that its last high cycle is the load cycle
        lead = BUSY_EDGE_TO_LOAD + (k - points // 2 + (1 if fall else 0)) * TB
        label = r.label_at(r.spi_free + frame - lead)
        r.add_l1a(label)
        timing = r.write(m.REG_BUSY_THRESHOLD, threshold if fall else 0, time=r.t(label) + lead - frame)
        r.busy_region(timing[1] - XP, B_OFF)
        if not fall:
            r.busy_region(timing[2] + 4 * TB, B_ONE)
            timing = r.write(m.REG_BUSY_THRESHOLD, threshold)
            r.busy_region(timing[1] - XP, B_OFF)
        r.busy_region(timing[2] + 4 * TB, B_READY)
        r.add_l1a(r.label_at(timing[2]) + 2)
    r.wait_to(r.label_at(r.spi_free) + 40)


def reset_domain(r, bit, shift=0, bcr_inside=True, read_status=True, clear=0, lead=0):
    """Domain reset in mid-traffic and release; re-pairs where pairing was lost.

    The write that starts the reset also clears the CONTROL bits in clear,
    and comes lead ps after its usual time.
    """
    control = r.regs[m.REG_CONTROL] & ~clear
    timing = r.write(m.REG_CONTROL, control | bit, after=lead)
    loses = bit & (m.CONTROL_DCAP | m.CONTROL_TCAP | m.CONTROL_TRIG)
    if loses:
        p = write_loss(r, timing)
        p.loss_write = timing[1]
        p.loss_bits = bit
        r.train(p.end_min, p.end_max + 4000)
    if clear & m.CONTROL_RO:
        readout_release(r, timing)
    if bit & m.CONTROL_DCAP:
        r.status["dlock"] = 0
    if bit & m.CONTROL_TCAP:
        r.status["tlock"] = 0
    if bcr_inside:
        r.add_bcr(r.now + 4)
        r.wait_to(r.now + 8)
    if read_status:
        r.spi(m.REG_STATUS)
    start2, edge2, effect2, end2 = r.write(m.REG_CONTROL, control, after=shift)
    bound = edge2 + RESET_END
    if bit & m.CONTROL_TCAP:
        first = r.tbus.first_after(bound)
        r.train_set -= set(range(r.label_at(edge2 - 2 * XP), first))
        r.quiet(r.label_at(edge2 - 2 * XP), first)
        r.train(first, first)
        b = first + 1
        while r.t(b) < bound:
            b += 1
    else:
        b = r.label_at(bound)
    if loses:
        for label in range(b, b + 4000):
            r.train_set.discard(label)
        r.status["dlock"] = 1
        r.status["tlock"] = 1
        p = r.pair(b)
        after_pair(r, p)
        r.wait_to(b + 2)
        return b
    return None


def run_resets():
    r = Run("resets")
    rng = random.Random(37)
    latency = 24
    p = start(r, writes=[(m.REG_LATENCY, latency)])
    b = p.start_max
    r.traffic(b + 1, b + 20000, 0x5E5E0001, 0x0148, 0x1800)

    def l1as(count=3):
        first = r.now + latency + 6
        for k in range(count):
            r.add_l1a(first + 40 * k)
        r.wait_to(first + 40 * count + 10)

    r.wait_to(b + latency + 4)
    l1as()
    for bit in (m.CONTROL_DCAP, m.CONTROL_TCAP):
        for shift in (0, TB):
            paired_at = reset_domain(r, bit, shift=shift)
            r.wait_to(paired_at + latency + 4)
            l1as()

    paired_at = reset_domain(r, m.CONTROL_TRIG)
    r.wait_to(paired_at + latency + 4)
    l1as()

    # rst_n while paired, with both bus clocks running and seu_flag standing,
    # and an L1A in the pairing crossing
    timing = r.write(m.INJECT | m.REG_LATENCY, 0x0155)
    seu_change(r, timing, S_HIGH)
    r.add_l1a(r.now + 6)
    r.wait_to(r.now + 300)
    l1as(2)
    time = r.t(r.now) + 2000
    release, bound = chip_reset(r, time)
    r.write(m.REG_LATENCY, latency)
    b = max(r.now + 2, r.label_at(bound) + 8)
    p = r.pair(b, train_from=r.label_at(time) + 3)
    after_pair(r, p)
    r.add_l1a(b)
    r.wait_to(b + latency + 4)
    l1as()

    # readout reset while a frame is on the line, with seu_flag standing
    timing = r.write(m.INJECT | m.REG_CONTROL, 0x0010)
    seu_change(r, timing, S_HIGH)
    r.add_l1a(r.now + 20)
    r.add_l1a(r.now + 21)
    r.wait_to(r.now + 22)
    first = ro_reset(r)
    r.add_l1a(first)
    r.add_l1a(first + 1)
    r.wait_to(first + latency + 4)
    l1as()
    timing = r.write(m.REG_ERRORS, m.ERR_TMR)
    seu_change(r, timing, S_LOW)
    l1as(2)

    # one write ends the readout reset and starts a trigger-path reset, at
    # both clk_out phases, and the later events keep L1ID_INVALID clear;
    # after a capture reset in that write the flag is free
    for bit in (m.CONTROL_TRIG, m.CONTROL_DCAP):
        for lead in (0, TC):
            r.wait_to(r.now + 300)
            readout_hold(r)
            paired_at = reset_domain(r, bit, clear=m.CONTROL_RO, lead=lead)
            r.wait_to(paired_at + latency + 4)
            l1as()

    # pairing lost and the readout released while unpaired: L1ID_INVALID stays 0
    r.wait_to(r.now + 300)
    control = r.regs[m.REG_CONTROL]
    readout_hold(r)
    timing = r.write(m.REG_CONTROL, control | m.CONTROL_RO | m.CONTROL_TRIG)
    loss = write_loss(r, timing)
    r.train(loss.end_min, loss.end_max + 4000)
    r.write(m.REG_CONTROL, control | m.CONTROL_RO)
    bound = readout_release(r, r.write(m.REG_CONTROL, control))
    b = r.label_at(bound) + 6
    r.train_set -= set(range(b, b + 4000))
    paired = r.pair(b)
    after_pair(r, paired)
    r.wait_to(b + latency + 4)
    l1as()
    r.wait_to(r.now + 300)

    # pairing lost again marks the later events
    paired_at = reset_domain(r, m.CONTROL_DCAP, bcr_inside=False, read_status=False)
    r.wait_to(paired_at + latency + 4)
    l1as(2)
    r.busy_seen_needs = (1, 1, 0, 0)
    r.seu_seen_needs = (4, 1, 0, 0, 0, 0)
    r.orbit = 256
    end_traffic(r)
    return r


def run_ro_latency():
    r = Run("ro_latency")
    p = start(r, writes=[(m.REG_LATENCY, 0), (m.REG_ALIGN, 0x0FFE)],
              traffic=(0x70A70001, 0x0800, 0x3000))
    b = p.start_max
    r.traffic(b, b + 12000, 0x70A70002, 0x0200, 0x2000)

    # stream start at pairing
    for label in (b, b + 1, b + 2, b + 3):
        r.add_l1a(label)
    r.wait_to(b + 30)
    timing = r.write(m.REG_ALIGN, 0)
    r.cfg_quiet(timing)
    r.wait_to(r.now + 20)

    def window_tests(latency, offsets, later):
        first = ro_reset(r, writes=[(m.REG_LATENCY, latency)] if latency is not None else ())
        for offset in offsets:
            r.add_l1a(first + offset)
        current = r.config_at(first).latency
        ready = r.epochs[-1].stream_max + current + 2
        for offset in later:
            r.add_l1a(ready + offset)
        r.wait_to(ready + max(later) + 130 * (len(offsets) + len(later)))

    window_tests(None, (0, 1, 2, 5, 12), (1, 3, 40))
    window_tests(1, (0, 1, 2, 3, 12), (1, 2, 60))
    window_tests(1023, (0, 300), (2, 3, 40, 41, 42))

    r.traffic(b + 12001, b + 20000, 0x70A70003, 0x0200, 0x2000)
    latency_write(r)
    r.orbit = 512
    end_traffic(r)
    return r


def latency_write(r):
    """LATENCY written while the windows of close L1As are read."""
    first = ro_reset(r, writes=[(m.REG_LATENCY, 15), (m.REG_BUSY_THRESHOLD, 0x3FF)])
    r.wait_to(first + 15 + 20)
    frame = SPI_FIRST + 31 * SPI_PERIOD

    # L1As, and a LATENCY write with its 32nd SCLK edge at the later beat 0
    # of crossing edge_label
    def burst(labels, value, edge_label):
        edge32 = r.later_beat0(edge_label)
        r.write(m.REG_LATENCY, value, time=edge32 - frame)
        for label in labels:
            r.add_l1a(label)
        r.wait_to(max(labels) + 150 * len(labels))

    def next_label(lead):
        return max(r.now + 4, r.label_at(r.spi_free + frame) - lead + 2)

    # ten consecutive L1As: the write takes effect inside the burst, and
    # every window keeps the LATENCY of the first
    start = next_label(8)
    burst(range(start, start + 10), 19, start + 8)

    # a later L1A alone takes the new value
    r.add_l1a(r.now)
    r.wait_to(r.now + 150)

    # every other crossing, so each L1A is within two of the one before
    start = next_label(8)
    burst(range(start, start + 12, 2), 15, start + 8)
    r.add_l1a(r.now)
    r.wait_to(r.now + 150)

    # eight crossings apart the second L1A takes the new value
    start = next_label(7)
    burst((start, start + 8), 19, start + 7)


def run_seu():
    r = Run("seu")
    latency = 16
    p = start(r, writes=[(m.REG_LATENCY, latency)])
    b = p.start_max
    r.traffic(b + 1, b + 30000, 0x5E000001, 0x0148, 0x1800)
    r.wait_to(b + latency + 4)

    def l1as():
        first = r.now + 10
        r.add_l1a(first)
        r.add_l1a(first + 60)

    r.spi(m.REG_ERRORS)
    l1as()

    # parity error on a CFG register, sticky while the mismatch stays
    timing = r.write(m.INJECT | m.REG_MASK_D0, 0x0001)
    r.cfg_quiet(timing)
    seu_change(r, timing, S_HIGH)
    r.spi(m.REG_MASK_D0)
    r.spi(m.INJECT | m.REG_MASK_D0)
    r.write(m.REG_ERRORS, m.ERR_PARITY)
    r.spi(m.REG_ERRORS)
    l1as()
    timing = r.write(m.REG_MASK_D0, 0x0000)
    r.cfg_quiet(timing)
    timing = r.write(m.REG_ERRORS, m.ERR_PARITY)
    seu_change(r, timing, S_LOW)
    r.spi(m.REG_ERRORS)

    # injection that keeps the parity
    timing = r.write(m.INJECT | m.REG_MASK_D0, 0x0003)
    r.cfg_quiet(timing)
    r.spi(m.REG_ERRORS)
    l1as()
    timing = r.write(m.REG_MASK_D0, 0x0000)
    r.cfg_quiet(timing)

    # TMR copy upset on LATENCY: voted value and events unchanged
    timing = r.write(m.INJECT | m.REG_LATENCY, 0x0200)
    seu_change(r, timing, S_HIGH)
    r.spi(m.REG_LATENCY)
    r.spi(m.INJECT | m.REG_LATENCY)
    r.spi(m.REG_ERRORS)
    l1as()
    timing = r.write(m.REG_ERRORS, m.ERR_TMR)
    seu_change(r, timing, S_LOW)
    r.spi(m.REG_ERRORS)

    # TMR copy upset on CONTROL: no domain is reset
    timing = r.write(m.INJECT | m.REG_CONTROL, 0x001F)
    seu_change(r, timing, S_HIGH)
    r.spi(m.REG_CONTROL)
    r.spi(m.REG_STATUS)
    l1as()

    # writes to other aliases do nothing
    r.write(m.INJECT | m.REG_ERRORS, 0x003F)
    r.spi(m.REG_ERRORS)
    r.write(m.INJECT | m.REG_CHIP_ID, 0x0000)
    r.spi(m.REG_CHIP_ID)
    timing = r.write(m.REG_ERRORS, 0x003F)
    seu_change(r, timing, S_LOW)
    r.spi(m.REG_ERRORS)
    r.spi(m.INJECT | m.REG_CENTER_B)
    l1as()

    # injections that leave the register as it was
    r.wait_to(r.now + 120)
    unchanged = [(m.REG_CONTROL, r.regs[m.REG_CONTROL]),
                 (m.REG_LATENCY, latency),
                 (m.REG_LATENCY, 0xFC00 | latency),
                 (m.REG_MASK_D0, 0x1000),
                 (m.REG_MASK_T1, 0x8001)]
    for address, value in unchanged:
        timing = r.write(m.INJECT | address, value)
        if address >= m.REG_MASK_D0:
            r.cfg_quiet(timing)
        r.spi(m.REG_ERRORS)
        r.add_l1a(r.now + 10)
    timing = r.write(m.REG_MASK_T1, 0x0000)
    r.cfg_quiet(timing)

    # readout reset with seu_flag standing, then with ERRORS cleared inside it
    r.wait_to(r.now + 120)
    timing = r.write(m.INJECT | m.REG_CONTROL, 0x0008)
    seu_change(r, timing, S_HIGH)
    r.add_l1a(r.now + 4)
    r.wait_to(r.now + 30)
    first = ro_reset(r)
    r.add_l1a(first)
    r.add_l1a(first + 1)
    r.wait_to(first + latency + 4)
    l1as()
    r.wait_to(r.now + 120)
    first = ro_reset(r, writes=[(m.REG_ERRORS, m.ERR_TMR)])
    r.add_l1a(first)
    r.wait_to(first + latency + 4)
    l1as()

    # upset raised after the end of a readout reset, before the first event
    r.wait_to(r.now + 120)
    ro_reset(r)
    timing = r.write(m.INJECT | m.REG_LATENCY, 0x0200)
    seu_change(r, timing, S_HIGH)
    r.add_l1a(r.label_at(timing[2]) + 20)
    r.wait_to(r.label_at(timing[2]) + 80)
    timing = r.write(m.REG_ERRORS, m.ERR_TMR)
    seu_change(r, timing, S_LOW)
    l1as()

    # upsets raised and cleared between two events
    for inject in (m.REG_LATENCY, m.REG_MASK_D1):
        r.add_l1a(r.now + 4)
        r.wait_to(r.now + 420)
        timing = r.write(m.INJECT | inject, 0x0200)
        seu_change(r, timing, S_HIGH)
        if inject == m.REG_MASK_D1:
            r.cfg_quiet(timing)
            timing = r.write(inject, 0x0000)
            r.cfg_quiet(timing)
        timing = r.write(m.REG_ERRORS, m.ERR_PARITY | m.ERR_TMR)
        seu_change(r, timing, S_LOW)
        r.add_l1a(r.label_at(timing[2]) + 20)
        r.add_l1a(r.label_at(timing[2]) + 80)
        r.wait_to(r.label_at(timing[2]) + 120)

    seu_load_sweep(r, 9)
    seu_load_sweep(r, 9, rise=True, shift=-4)
    seu_load_sweep(r, 9, rise=True, shift=-4, parity=True)
    r.wait_to(r.now + 120)
    r.seu_seen_needs = (8, 2, 2, 2, 2, 4)
    r.orbit = 256
    end_traffic(r)
    return r


# With LATENCY 16 and the readout idle, an ERRORS write whose 32nd SCLK edge
# comes SEU_EDGE_TO_LOAD after an L1A's beat 0 clears the error bits at the
# first core edge of the header load cycle of that L1A's event. An injection
# must come four core cycles earlier for seu_flag to rise in that cycle. Both
# were read off the pins and only centre the sweeps below. The testbench fails
# the run if no point meets the cycle.
SEU_EDGE_TO_LOAD = 20 * TB


def seu_load_sweep(r, points, rise=False, shift=0, parity=False):
    """seu_flag falling after, or rising in, the header load cycle of an event.

    Each point moves an ERRORS clear, or a TMR injection, one core cycle later
    against an L1A. A second event follows each point and sees seu_flag in the
    load cycle of the first. After a rise, a third event takes the rest of the
    upset, so that the next point starts from a clear window. With parity,
    the injection is a parity error in MASK_T2, whose mask bit 15 the traffic
    around it never hits, and the register is written again before the clear.
    """
    frame = SPI_FIRST + 31 * SPI_PERIOD
    for k in range(points):
        if not rise:
            timing = r.write(m.INJECT | m.REG_LATENCY, 0x0200)
            seu_change(r, timing, S_HIGH)
        lead = SEU_EDGE_TO_LOAD + (k - points // 2 + shift) * TC
        label = r.label_at(r.spi_free + frame - lead)
        r.add_l1a(label)
        time = r.t(label) + lead - frame
        if rise and parity:
            timing = r.write(m.INJECT | m.REG_MASK_T2, 0x8000, time=time)
            r.cfg_quiet(timing)
            seu_change(r, timing, S_HIGH)
        elif rise:
            timing = r.write(m.INJECT | m.REG_LATENCY, 0x0200, time=time)
            seu_change(r, timing, S_HIGH)
        else:
            timing = r.write(m.REG_ERRORS, m.ERR_TMR, time=time)
            seu_change(r, timing, S_LOW)
        r.add_l1a(r.label_at(timing[2]) + 2)
        if rise:
            r.wait_to(r.label_at(timing[2]) + 60)
            if parity:
                timing = r.write(m.REG_MASK_T2, 0x0000)
                r.cfg_quiet(timing)
            timing = r.write(m.REG_ERRORS, m.ERR_PARITY | m.ERR_TMR)
            seu_change(r, timing, S_LOW)
            r.add_l1a(r.label_at(timing[2]) + 2)
        r.wait_to(r.label_at(timing[2]) + 300)


def rephase_reset(r, dphase, tphase, offset_cycles, bcr_mod=None, traffic=150, seed=1,
                  l1a=False):
    """rst_n, both bus clocks restarted at new phases, pairing and traffic."""
    time = r.t(r.now) + 2000
    stop = r.label_at(time) + 1
    base = (r.t(stop) // XP + 10) * XP
    new = stop + 16
    r.dbus.add(stop, 1, REPHASE, base + dphase, new)
    r.tbus.add(stop, 1, REPHASE, base + tphase, new)
    release_time = base + 2 * XP + offset_cycles * TC + HALF // 2
    release, bound = chip_reset(r, time, release_time - time, spi_after=False)
    r.spi_free = max(r.spi_free, release + SPI_GAP)
    r.train(new, new + 400)
    b = r.label_at(bound) + 6
    if bcr_mod is not None:
        while b % 4 != bcr_mod:
            b += 1
    r.train_set -= set(range(b, b + 400))
    p = r.pair(b)
    after_pair(r, p)
    r.traffic(b + 1, b + traffic, 0x9A5E0000 + seed, 0x0200, 0x5000)
    if l1a:
        latency = r.config_at(b).latency
        r.add_l1a(b + latency + 5)
        r.add_l1a(b + latency + 30)
    r.wait_to(b + traffic + 4)
    return p


def run_phases():
    r = Run("phases", dphase=HALF + 700, tphase=HALF + 700)
    p = start(r)
    b = p.start_max
    r.traffic(b + 1, b + 150, 0x9A5E1000, 0x0200, 0x5000)
    r.wait_to(b + 154)
    settings = [
        (HALF, HALF, 0), (HALF, HALF, 1), (HALF, HALF, 2), (HALF, HALF, 3),
        (HALF + 1, HALF + 1, 0), (HALF - 1, HALF - 1, 1),
        (HALF + TC - 1, HALF + TC - 1, 0), (HALF + TC, HALF + TC, 1),
        (HALF + TC // 2, HALF + TC // 2, 0), (HALF + 3 * TC // 2, HALF + TC // 4, 1),
        (2500, 9000, 0), (11000, 4000, 1),
    ]
    for index, (dphase, tphase, offset) in enumerate(settings):
        rephase_reset(r, dphase, tphase, offset, seed=index)

    # later reads of one crossing phase
    timing = r.write(m.REG_CONTROL, m.CONTROL_TRIG)
    write_loss(r, timing)
    for delay in (1, 2, 3):
        r.write(m.REG_READ_DELAY, delay)
        start2, edge2, effect2, end2 = r.write(m.REG_CONTROL, 0)
        bound = edge2 + RESET_END
        b = r.label_at(bound) + 2
        pairing = r.pair(b, train_from=r.pairings[-1].end_min)
        after_pair(r, pairing, flags=0, delay=delay)
        r.traffic(b + 1, b + 120, 0x9A5E2000 + delay, 0x0200, 0x5000)
        r.wait_to(b + 124)
        timing = r.write(m.REG_CONTROL, m.CONTROL_TRIG)
        write_loss(r, timing)
    r.write(m.REG_READ_DELAY, 0)
    r.write(m.REG_CONTROL, 0)
    r.orbit = 256
    return r


def run_pairing():
    r = Run("pairing")
    p = start(r)
    b = p.start_max
    r.traffic(b + 1, b + 100, 0xA1B20000, 0x0200, 0x5000)
    r.wait_to(b + 104)
    lags = [TC // 2, TC, 3 * TC // 2, TB, TB - 1, -TC, -TB, 0]
    for index, lag in enumerate(lags):
        r.wait_to(r.now + 450)
        dphase = 3000 + 700 * index
        tphase = dphase + lag
        if tphase < 0:
            tphase += XP
            dphase += XP
        rephase_reset(r, dphase, tphase, index % 4, bcr_mod=index % 4, traffic=140,
                      seed=16 * index, l1a=True)
        for k in (1, 2):
            timing = r.write(m.REG_CONTROL, m.CONTROL_TRIG)
            loss = write_loss(r, timing)
            start2, edge2, effect2, end2 = r.write(m.REG_CONTROL, 0)
            bound = edge2 + RESET_END
            b = r.label_at(bound) + 1
            while b % 4 != (index + k) % 4:
                b += 1
            pairing = r.pair(b, train_from=loss.end_min)
            after_pair(r, pairing)
            r.traffic(b + 1, b + 140, 0xA1B20000 + 16 * index + k, 0x0200, 0x5000)
            r.add_l1a(b + 105)
            r.add_l1a(b + 130)
            r.wait_to(b + 144)
    r.orbit = 256
    return r


# ----------------------------------------------------------------------------
# Windows at a loss of pairing
# ----------------------------------------------------------------------------

def fresh_stream(r, latency):
    """Readout reset with a new LATENCY, pairing again if it was lost.

    Returns the first crossing whose L1A has a full window. Each case near a
    loss starts its own epoch, since an L1A that may be ignored leaves the
    later L1 IDs open.
    """
    first = ro_reset(r, writes=[(m.REG_LATENCY, latency)])
    if r.current_pairing() is None:
        b = r.now + 4
        r.train_set -= set(range(b, b + 4000))
        p = r.pair(b)
        after_pair(r, p, anchor_time=r.t(b))
        first = b
    # past the start of the ro_busy check, which a loss would otherwise meet
    ready = first + latency + 20
    r.wait_to(ready)
    return ready


def slip_loss(r, bus, kind, label):
    """One bus a beat late (SKIP) or early (EXTRA) from crossing label.

    The chip cannot see the slip before the first bus edge that differs,
    which bounds the loss from below. From above it is bounded by beat 0 of
    the sixth crossing after the slip, three crossings beyond the bound that
    the other checks use. Both buses stay quiet around it, and the triplet
    sender trains only once pairing is surely lost, so that a crossing read
    across the slip holds no hits.
    """
    if kind == SKIP:
        first = bus.time0(label - 1) + XP
        bus.add(label, 0, kind)
    else:
        bus.add(label, 0, kind)
        first = bus.time0(label) + EXTRA_AT
    p = lose(r, label - 3, label + 3, first=first, last=r.t(label + 6))
    r.train(label + 7, label + 4000)
    if bus is r.dbus:
        r.set_errors(m.ERR_DSLIP)
        r.status["dlock"] = 0
    else:
        r.set_errors(m.ERR_TSLIP)
        r.status["tlock"] = 0
    return p


def trig_loss(r, edge32):
    """Trigger-path reset by a CONTROL write whose 32nd SCLK edge is at edge32."""
    control = r.regs[m.REG_CONTROL]
    time = edge32 - SPI_FIRST - 31 * SPI_PERIOD
    timing = r.write(m.REG_CONTROL, control | m.CONTROL_TRIG, time=time)
    p = write_loss(r, timing)
    r.train(p.end_max + 1, p.end_max + 4000)
    r.write(m.REG_CONTROL, control)
    return p


def loss_case(r, latency, cause, bus, distance, l1as):
    """L1As at the given offsets from crossing n, then a loss distance crossings after n.

    cause is SKIP or EXTRA on bus, or CONTROL_TRIG, whose write has its 32nd
    SCLK edge distance crossings after the L1A's beat 0. The readout drains
    before the next case resets it.
    """
    ready = fresh_stream(r, latency)
    if cause == m.CONTROL_TRIG:
        n = r.label_at(r.spi_free + SPI_FIRST + 31 * SPI_PERIOD) + 2
        n = max(n, ready - min(l1as))
        p = trig_loss(r, r.t(n) + distance * XP)
    else:
        n = max(r.now + 12, ready - min(l1as))
        p = slip_loss(r, bus, cause, n + distance)
    for offset in l1as:
        r.add_l1a(n + offset)
    r.wait_to(p.end_max + 60 + 200 * len(l1as))
    return n


def full_queue_loss(r, offset, distance):
    """64 events behind a long frame, one L1A offset crossings after the
    first pop, and a trigger-path reset distance crossings after it."""
    ready = fresh_stream(r, 0)
    head = ready + 4
    for label in range(head - 1, head + 2):
        r.override(label, FULL_DOUBLET, FULL_TRIPLET)
    r.quiet(head - 6, head - 2)
    r.quiet(head + 2, head + 600)
    fill = [head] + list(range(head + 3, head + 66))
    frames = readout_schedule(r, fill, 0)
    last = r.label_at(frames[0][2]) + offset
    p = trig_loss(r, r.t(last) + distance * XP)
    for label in fill + [last]:
        r.add_l1a(label)
    # the drain bound of the frames, which the events must meet before the
    # next readout reset
    drained = r.label_at(frames[-1][3])
    r.wait_to(drained + (drained - head) // 2 + 4 * len(fill) + 200)


def loss_windows(r):
    """Windows of the L1As taken in the last crossings before a loss of pairing."""
    timing = r.write(m.REG_BUSY_THRESHOLD, 0x3FF)
    r.busy_region(timing[1] - XP, B_OFF)
    r.busy_region(timing[2] + 4 * TB, B_READY)

    # dbus_l1a high from crossing n on, the triplet bus a beat early at n + 7
    loss_case(r, 5, EXTRA, r.tbus, 7, range(0, 11))

    # The same with either bus early or late, LATENCY 0 to 20. Every slip
    # moves one bus by a beat, so the order keeps the two buses within a
    # beat of their first alignment.
    bursts = [
        (0, EXTRA, r.dbus), (1, SKIP, r.tbus), (2, SKIP, r.dbus), (20, SKIP, r.tbus),
        (12, EXTRA, r.tbus), (0, SKIP, r.dbus), (16, EXTRA, r.dbus),
    ]
    for latency, kind, bus in bursts:
        loss_case(r, latency, kind, bus, 8, range(0, 12))

    # one L1A, and one well before it, lost 1 to 5 crossings later
    index = 0
    for distance in range(1, 6):
        for cause, bus in ((SKIP, r.dbus), (SKIP, r.tbus), (m.CONTROL_TRIG, None)):
            latency = 10 + (7 * index) % 20
            loss_case(r, latency, cause, bus, distance, (-8, 0))
            index += 1

    # LATENCY 0: the crossing after the L1A may come after the loss
    slips = [(EXTRA, r.tbus), (SKIP, r.tbus), (SKIP, r.dbus), (EXTRA, r.dbus)]
    for distance in (1, 2, 3, 4):
        kind, bus = slips[distance - 1]
        loss_case(r, 0, kind, bus, distance, (-8, 0))
        loss_case(r, 0, m.CONTROL_TRIG, None, distance, (-8, 0))

    # Derandomizer full at LATENCY 0: after the first event leaves the
    # queue, one L1A fills it again and pairing is lost right after, so the
    # next crossing of its window never comes while the next event waits
    # for its header.
    for offset in (1, 4, 7):
        for distance in (4, 5):
            full_queue_loss(r, offset, distance)

    # slip errors seen, then cleared
    fresh_stream(r, 16)
    r.spi(m.REG_ERRORS)
    r.write(m.REG_ERRORS, 0x3F)
    r.spi(m.REG_ERRORS)
    r.add_l1a(r.now + 4)
    r.wait_to(r.now + 120)


def run_slip():
    r = Run("slip", dphase=HALF + 2000 + TC, tphase=HALF + 2000)
    latency = 16
    p = start(r, writes=[(m.REG_LATENCY, latency)])
    b = p.start_max
    r.traffic(b + 1, b + 20000, 0x511B0001, 0x0148, 0x2000)
    r.wait_to(b + latency + 10)
    r.add_l1a(r.now)

    def slip(bus, kind, error, status, status_mask=0, stop=0):
        label = r.now + 30
        if kind == DROP:
            bus.add(label - 1, 0, DROP)
            r.add_bcr(label)
        elif kind == REPHASE:
            # the bus clock stands still for some crossings and comes back on its old phase
            resume = bus.time0(label) + (stop + 1) * XP
            bus.add(label, 1, REPHASE, resume, label + 1 + stop)
        else:
            bus.add(label, 0, kind)
        p = lose(r, label - 3, label + 3)
        r.train(label - 3, label + 4000)
        r.set_errors(error)
        r.wait_to(label + stop + 12)
        if kind == DROP:
            r.set_errors(m.ERR_DSLIP, known=False)
            r.status.update(status)
            r.uncertain_bits(m.REG_STATUS, status_mask, r.t(label - 4), r.t(label + 400))
        else:
            r.status.update(status)
        r.spi(m.REG_ERRORS)
        r.spi(m.REG_STATUS)
        r.write(m.REG_ERRORS, 0x3F)
        r.errors_unknown = 0
        b = r.now + 4
        r.train_set -= set(range(b, b + 4000))
        if kind == DROP:
            r.quiet(label, b)
            pairing = r.pair(label, start_max=b)
        else:
            pairing = r.pair(b)
        after_pair(r, pairing, anchor_time=r.t(b))
        r.wait_to(b + latency + 8)
        r.add_l1a(r.now)
        r.add_l1a(r.now + 30)
        r.wait_to(r.now + 60)
        r.spi(m.REG_ERRORS)

    slip(r.tbus, SKIP, m.ERR_TSLIP, {"paired": 0, "dlock": 1})
    r.uncertain_bits(m.REG_STATUS, m.STATUS_TLOCK, 0, 1 << 60)
    slip(r.tbus, EXTRA, m.ERR_TSLIP, {"paired": 0, "dlock": 1})
    slip(r.dbus, EXTRA, m.ERR_DSLIP, {"paired": 0, "dlock": 0, "tlock": 1})
    slip(r.dbus, SKIP, m.ERR_DSLIP, {"paired": 0, "dlock": 0, "tlock": 1})
    slip(r.dbus, DROP, m.ERR_DFRAME, {"paired": 0, "dlock": 1, "tlock": 1},
         m.STATUS_PAIRED | m.STATUS_BUSY)
    slip(r.tbus, REPHASE, m.ERR_TSLIP, {"paired": 0, "dlock": 1}, stop=3)
    slip(r.dbus, REPHASE, m.ERR_DSLIP, {"paired": 0, "dlock": 0, "tlock": 1}, stop=3)

    # doublet capture reset after an odd number of frame errors: no error
    # bit may follow, and the first crossings after pairing again are exact
    b = reset_domain(r, m.CONTROL_DCAP)
    r.add_l1a(b + latency + 1)
    r.add_l1a(b + latency + 3)
    r.wait_to(b + latency + 40)
    r.spi(m.REG_ERRORS)

    r.traffic(r.now, r.now + 200000, 0x511B0002, 0x0148, 0x2000)
    loss_windows(r)
    r.orbit = 256
    end_traffic(r)
    return r


def run_cand_train():
    r = Run("cand_train", dphase=HALF + 4000, tphase=HALF + 5000)
    latency = 8
    p = start(r, writes=[(m.REG_LATENCY, latency)])
    b = p.start_max
    r.traffic(b + 1, b + 20000, 0xCA0D0001, 0x0148, 0x3000)
    r.wait_to(b + 40)

    def switch(value, region, flags=0, loses=False):
        timing = r.write(m.REG_CONTROL, value)
        start_time, edge32, effect, end = timing
        r.cand_region(edge32 - XP, C_OFF)
        first = r.label_at(effect) + 12
        r.quiet(r.label_at(edge32) - 6, first)
        if region is not None:
            if region == C_ANCHOR:
                pairing = r.current_pairing()
                r.cand_region(r.t(first - 6), C_ANCHOR, n1=("pair", pairing, first),
                              until=("pair", pairing), flags=flags)
            elif region == C_RESUME:
                r.cand_region(r.t(first - 6), C_RESUME, until=("pair", r.current_pairing()))
            else:
                r.cand_region(r.t(first - 6), region, flags=flags)
        return timing

    # training while paired, on the beat 0 of the data
    switch(m.CONTROL_CAND_TRAIN, C_TRAIN)
    r.wait_to(r.now + 30)
    switch(0, C_RESUME)
    r.wait_to(r.now + 30)

    # training with the trigger path in reset, then unpaired
    timing = r.write(m.REG_CONTROL, m.CONTROL_CAND_TRAIN | m.CONTROL_TRIG)
    r.cand_region(timing[1] - XP, C_OFF)
    loss = write_loss(r, timing)
    r.cand_regions.pop()
    r.cand_region(r.t(loss.end_max) + 8 * XP, C_TRAIN_OR_IDLE)
    r.train(loss.end_min, loss.end_min + 4000)
    timing = r.write(m.REG_CONTROL, m.CONTROL_CAND_TRAIN)
    bound = timing[1] + RESET_END
    r.cand_region(timing[1] - XP, C_OFF)
    r.cand_region(bound + 4 * XP, C_TRAIN)
    r.spi(m.REG_STATUS)
    b = r.now + 4
    r.train_set -= set(range(b, b + 4000))
    r.cand_region(r.t(b) - 2 * XP, C_OFF)
    pairing = r.pair(b)
    stream_ready(r, pairing)
    r.cand_region(r.t(b) + 8 * XP, C_TRAIN, flags=C_FLAG_TRAIN_REF)
    r.quiet(b, b + 3)
    r.wait_to(b + 30)
    switch(0, C_ANCHOR, flags=C_FLAG_PHASE)
    r.wait_to(r.now + 40)

    # training on a free phase while the doublet capture is in reset
    timing = r.write(m.REG_CONTROL, m.CONTROL_CAND_TRAIN | m.CONTROL_DCAP)
    loss = write_loss(r, timing)
    r.cand_regions.pop()
    r.cand_region(timing[1] - XP, C_OFF)
    r.cand_region(r.t(loss.end_max) + 8 * XP, C_TRAIN)
    r.train(loss.end_min, loss.end_min + 4000)
    r.status["dlock"] = 0
    r.spi(m.REG_STATUS)
    timing = r.write(m.REG_CONTROL, m.CONTROL_CAND_TRAIN)
    b = r.label_at(timing[1] + RESET_END) + 2
    r.train_set -= set(range(b, b + 4000))
    r.cand_region(r.t(b) - 2 * XP, C_OFF)
    r.status["dlock"] = 1
    pairing = r.pair(b)
    stream_ready(r, pairing)
    r.cand_region(r.t(b) + 8 * XP, C_TRAIN, flags=C_FLAG_TRAIN_REF)
    r.quiet(b, b + 3)
    r.wait_to(b + 30)
    switch(0, C_ANCHOR, flags=C_FLAG_PHASE)
    r.add_l1a(r.now + 10)
    r.wait_to(r.now + 60)
    r.orbit = 256
    end_traffic(r)
    return r


# ----------------------------------------------------------------------------
# Derandomizer full at a loss of pairing
# ----------------------------------------------------------------------------

# Frame timing as measured on the RTL. It only places the losses against the
# frames, and nothing is checked with it. The first frame starts READY_DELAY
# after its L1A's beat 0 and every frame is followed by FRAME_GAP cycles. An
# event leaves the queue one byte before the mask of its third block.
READY_DELAY = 25 * TB
FRAME_GAP = 8


def block_length(r, label):
    cfg = r.config_at(label)
    assert not any(cfg.align)
    doublet, triplet = r.raw(label)
    doublet &= ~cfg.mask_d & ((1 << 48) - 1)
    triplet &= ~cfg.mask_t & ((1 << 48) - 1)
    pivot, tmaj, cand = m.trigger(doublet, triplet, cfg)
    return len(m.Word(doublet, triplet, pivot, tmaj, cand, 0).block())


def readout_schedule(r, labels, latency):
    """Frames of L1As sent to an empty derandomizer, with drops at 64 events.

    Returns one (label, start, pop, end) per accepted L1A, in ps.
    """
    frames = []
    for label in sorted(labels):
        time = r.t(label)
        waiting = sum(1 for frame in frames if frame[2] > time)
        if waiting >= 64:
            continue
        blocks = [block_length(r, n) for n in range(label - latency - 1, label - latency + 2)]
        start = time + READY_DELAY
        if frames:
            start = max(start, frames[-1][3])
        pop = start + (8 * (4 + blocks[0] + blocks[1]) - 7) * TB
        end = start + (1 + 8 * (5 + sum(blocks)) + FRAME_GAP) * TB
        frames.append((label, start, pop, end))
    return frames


# A block whose 16 data bytes are all non-zero: hits on every other channel,
# which the declustering keeps, so that the pivot rows and the triplet
# majority are non-zero too.
FULL_DOUBLET = layer_pattern(0x555, 12, (0, 1, 2, 3))
FULL_TRIPLET = layer_pattern(0x5555, 16, (0, 1, 2))


def certain(r, frames, label, accept):
    """Check that the bench can tell the fate of an L1A from the pins.

    The bench takes the L1A as counted from its beat 0 to COUNT_MAX later and
    an event as gone from its pop edge to one cycle later. The schedule's
    frames are measured ones, so a margin of four crossings is kept.
    """
    first = r.t(label) - 4 * XP
    last = r.t(label) + COUNT_MAX + 4 * XP
    earlier = [frame for frame in frames if frame[0] < label]
    waiting_max = sum(1 for frame in earlier if frame[2] + TB >= first)
    waiting_min = sum(1 for frame in earlier if frame[2] >= last)
    if accept:
        assert waiting_max < 64, "%s: L1A at %d may be dropped" % (r.name, label)
    else:
        assert waiting_min >= 64, "%s: L1A at %d may be accepted" % (r.name, label)


def queue_full(r, latency, reset=False):
    """64 events behind one long frame, then L1As whose fate the frames fix.

    The first event's window is full of hits, so its frame holds the others
    back. An L1A right after the 64th is dropped, one after the first event's
    pop is accepted, and one right after that is dropped again, and so on
    once more. With reset, the readout is reset after the first drop, while
    the queue is full, and an L1A follows the reset.
    """
    head = r.now + latency + 4
    for label in range(head - latency - 1, head - latency + 2):
        r.override(label, FULL_DOUBLET, FULL_TRIPLET)
    r.quiet(head - latency + 2, head + 400)
    r.quiet(head - latency - 6, head - latency - 2)
    fill = [head] + list(range(head + 3, head + 66))
    drop = head + 70
    labels = fill + [drop]
    frames = readout_schedule(r, labels, latency)
    for label in fill:
        certain(r, frames, label, True)
    certain(r, frames, drop, False)
    if reset:
        for label in labels:
            r.add_l1a(label)
        cut = r.t(drop) + 10 * XP
        r.wait_to(r.label_at(cut - DRIVE - SPI_FIRST - 31 * SPI_PERIOD) - 1)
        first = ro_reset(r)
        r.epochs[-1].drop_cleared = True
        r.add_l1a(first + latency + 4)
        r.add_l1a(first + latency + 40)
        r.wait_to(first + latency + 200)
        return

    # accepted after each of the next two pops, dropped right after
    for k in range(2):
        pop = r.label_at(frames[k][2] + TB) + 6
        labels += [pop, pop + 10]
        frames = readout_schedule(r, labels, latency)
        certain(r, frames, pop, True)
        certain(r, frames, pop + 10, False)
    for label in labels:
        r.add_l1a(label)
    frames = readout_schedule(r, labels, latency)
    r.wait_to(r.label_at(frames[-1][3]) + 40)
    r.derand_known_zero_after = frames[-1][3] + 10 * XP


def run_queue_loss():
    r = Run("queue_loss")
    r.seu_marks_all = False
    rng = random.Random(53)

    # registers away from their reset values
    latency = 200
    settings = [
        (m.REG_LATENCY, latency),
        (m.REG_MASK_D1, 0x801),
        (m.REG_MASK_T2, 0x4002),
        (m.REG_ORMASK_D2, 0x2AA),
        (m.REG_ORMASK_T1, 0x5555),
        (m.REG_CENTER_B, 0x8765),
        (m.REG_BUSY_THRESHOLD, 0x060),
        (m.REG_READ_DELAY, 2),
    ]
    p = start(r, writes=settings)
    b = p.start_max
    r.traffic(b + 1, b + 3000, 0x0E0E0001, 0x0300, 0x3000)
    ready = b + latency + 8
    r.wait_to(ready)

    # TMR upset, seen in ERRORS and seu_flag until rst_n
    timing = r.write(m.INJECT | m.REG_LATENCY, 0x0155)
    seu_change(r, timing, S_HIGH)
    r.spi(m.REG_ERRORS)

    # candidate training on, off and on again
    training = []

    def switch(value):
        timing = r.write(m.REG_CONTROL, value)
        start_time, edge32, effect, end = timing
        r.cand_region(edge32 - XP, C_OFF)
        first = r.label_at(effect) + 12
        r.quiet(r.label_at(edge32) - 6, first)
        if value & m.CONTROL_CAND_TRAIN:
            r.cand_region(r.t(first - 6), C_TRAIN)
            training.append([r.label_at(edge32) - 6, None])
        else:
            r.cand_region(r.t(first - 6), C_RESUME, until=("pair", r.current_pairing()))
            training[-1][1] = first
        return first

    switch(m.CONTROL_CAND_TRAIN)
    r.wait_to(r.now + 30)
    switch(0)
    r.wait_to(r.now + 120)
    first = switch(m.CONTROL_CAND_TRAIN)

    # rst_n while events wait, released between two rising clk_core edges
    reset_label = first + 40
    time = r.t(reset_label) + 2000
    release = time + 100000
    release += (HALF + TC // 4 - release) % TC
    assert (release - HALF) % TC != 0
    training[-1][1] = reset_label

    # L1As up to the reset, with no window inside a training period
    labels = set()
    label = ready
    while label < reset_label - 60:
        label += max(20, int(rng.expovariate(1.0 / 90)))
        labels.add(label)
    labels.update(range(reset_label - 60, reset_label - 9, 4))
    for label in sorted(labels):
        if label > reset_label - 9:
            continue
        oldest = label - latency - 1
        if any(first_label - 1 <= label - latency + 1 and oldest <= last_label + 1
               for first_label, last_label in training):
            continue
        r.add_l1a(label)
    release, bound = chip_reset(r, time, release - time)

    # every register at its reset value
    for address in (m.REG_CONTROL, m.REG_LATENCY, m.REG_ERRORS) + tuple(a for a, _ in settings[1:]):
        r.spi(address)

    # configured again and paired
    latency = 12
    r.write(m.REG_LATENCY, latency)
    r.write(m.REG_CENTER_B, 0x8765)
    b = max(r.now + 2, r.label_at(bound) + 8)
    p = r.pair(b, train_from=r.label_at(time) + 3)
    after_pair(r, p)
    r.add_l1a(b)
    light = (0x0E0E1001, 0x0000, 0x1800)
    r.traffic(b + 1, b + 60000, *light)
    r.wait_to(b + latency + 20)
    r.add_l1a(r.now)
    r.add_l1a(r.now + 40)
    r.wait_to(r.now + 200)

    # Derandomizer full, then pairing lost at three points of a frame. The
    # first loss falls after the first event has left the queue and before
    # the header of the next, with the refilling L1A already taken.
    drained = None
    for index in range(3):
        if drained is not None:
            r.wait_to(r.label_at(drained) + 4)
            r.derand_known_zero_after = drained
            r.spi(m.REG_DERAND_WORDS)
        fill = r.label_at(max(r.t(r.now), r.spi_free) + SPI_FIRST + 31 * SPI_PERIOD) + 4
        r.traffic(fill - latency - 2, fill + 400, 0x0E0E1002 + index, 0x0500, 0x1800)
        frames = readout_schedule(r, range(fill, fill + 400), latency)
        # The L1As stop about 12 cycles before the loss, and the head's L1 ID
        # is loaded by cycle 17 of its frame. Pairing drops about two
        # crossings after the 32nd SCLK edge.
        frame = frames[1][1] - frames[0][1]
        target = (frames[0][2] + 14 * TB + frames[1][1] + 17 * TB) // 2 + index * frame // 3
        write_time = target - 2 * XP - (SPI_FIRST + 31 * SPI_PERIOD)
        r.wait_to(r.label_at(write_time - DRIVE) - 1)
        lead = write_time - DRIVE - r.t(r.now)
        assert 0 <= lead <= XP and r.spi_free <= write_time
        last = r.label_at(write_time + SPI_FIRST + 31 * SPI_PERIOD - 3 * XP) - 1
        r.traffic(last + 1, fill + 400, *light)

        # 64 events and two drops, then a refill after every pop
        labels = set(range(fill, fill + 66))
        for frame_item in frames:
            if frame_item[2] < target:
                pop = r.label_at(frame_item[2])
                labels.update(range(pop - 3, min(pop + 4, last + 1)))
        frames = readout_schedule(r, labels, latency)
        assert sum(1 for frame_item in frames if frame_item[2] > target) == 64
        for label in labels:
            r.add_l1a(label)
        reset_domain(r, m.CONTROL_TRIG, bcr_inside=False, read_status=False, lead=lead)
        drained = frames[-1][3] + (frames[-1][3] - frames[0][1]) // 50 + 10 * XP

    # last events, the first with OVERFLOW
    r.wait_to(r.label_at(drained) + 4)
    r.derand_known_zero_after = drained
    r.spi(m.REG_DERAND_WORDS)
    labels = [r.now + 4, r.now + 40, r.now + 41]
    for label in labels:
        r.add_l1a(label)
    frames = readout_schedule(r, labels, latency)
    r.drained = frames[-1][3] + 10 * XP
    r.seu_seen_needs = (1, 0, 0, 0, 0, 0)
    r.orbit = 512
    end_traffic(r)
    return r


RUNS = [
    ("workload", run_workload),
    ("regs", run_regs),
    ("trigger", run_trigger),
    ("l1a_busy", run_l1a_busy),
    ("resets", run_resets),
    ("ro_latency", run_ro_latency),
    ("seu", run_seu),
    ("phases", run_phases),
    ("pairing", run_pairing),
    ("slip", run_slip),
    ("cand_train", run_cand_train),
    ("queue_loss", run_queue_loss),
]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def finish(r):
    orbit_bcrs(r, getattr(r, "orbit", 256))
    expected = Expected(r)

    # candidate regions
    regions = []
    for time, kind, flags, n1, until, delay in r.cand_regions:
        if isinstance(until, tuple):
            pairing = until[1]
            until = pairing.end_min - 1 if pairing.end_min is not None else NONE_LABEL
        if isinstance(n1, tuple):
            pairing = n1[1]
            last = until if until != NONE_LABEL else 1 << 30
            found = expected.first_cand(n1[2], last)
            n1 = found if found is not None else NONE_LABEL
        regions.append((time, kind, flags, n1, until, delay))
    regions.sort(key=lambda item: item[0])

    # end of the run after the readout has drained
    last_time = max([r.t(r.now)] + [c[0] for c in r.commands] + [r.spi_free])
    drain = getattr(r, "drained", None) or expected.drain_estimate()
    end_time = max(last_time, drain) + 40 * XP
    r.command(OP_END, end_time)
    return expected, regions, end_time


def segments(r, last):
    out = []
    previous = None
    for label in range(0, last + 1):
        dmode, tmode = r.modes(label)
        seed, noise, muon = r.traffic_map.get(label, (0, 0, 0))
        if dmode == ZERO and tmode != HITS:
            seed, noise, muon = 0, 0, 0
        item = (seed, noise, muon, dmode, tmode)
        if item != previous:
            out.append((label,) + item)
            previous = item
    return out


def write_case(r, folder):
    expected, cand_regions, end_time = finish(r)
    last_label = r.label_at(end_time) + 4
    sections = []

    sections.append([(op << 168) | (time << 128) | (a << 112) | (b << 80) | (c << 48) | (d << 16) | e
                     for time, op, a, b, c, d, e in sorted(r.commands, key=lambda x: x[0])])
    sections.append([label | (seed << 24) | (noise << 56) | (muon << 72) | (dmode << 88) | (tmode << 92)
                     for label, seed, noise, muon, dmode, tmode in segments(r, last_label)])
    sections.append([label | (d << 24) | (t << 72) for label, (d, t) in sorted(r.overrides.items())])
    marks = {}
    for label in r.bcr:
        marks[label] = marks.get(label, 0) | 1
    for label in r.l1a:
        marks[label] = marks.get(label, 0) | 2

    # an L1A that the chip ignores, since pairing is lost, has no event
    for label in expected.ignored:
        marks[label] |= 4
    sections.append([label | (flags << 24) for label, flags in sorted(marks.items())])
    for bus in (r.dbus, r.tbus):
        sections.append([label | (beat << 24) | (kind << 28) | (new << 32) | (time << 56)
                         for label, beat, kind, time, new in sorted(bus.done)])
    sections.append([label | (cand << 24) for label, cand in sorted(expected.cands.items())])
    sections.append([time | (kind << 40) | (flags << 44) | (n1 << 48) | (until << 72) | (delay << 96)
                     for time, kind, flags, n1, until, delay in cand_regions])
    sections.append([time | (kind << 40) | (threshold << 44)
                     for time, kind, threshold in sorted(r.busy_regions, key=lambda x: x[0])])
    sections.append([time | (kind << 40) | (earliest << 44)
                     for time, kind, earliest in sorted(r.ro_regions, key=lambda x: x[0])])
    sections.append([time | (kind << 40) for time, kind in sorted(r.seu_regions, key=lambda x: x[0])])
    index = []
    data = []
    for event in expected.events:
        offset = len(data)
        data += event["bytes"]
        index.append(event["label"] | (event["epoch"] << 24) | (event["l1id"] << 32)
                     | (event["kind"] << 44) | (event["tolerance"] << 48)
                     | (len(event["bytes"]) << 52) | (offset << 60) | (event["latency"] << 80)
                     | ((1 if event["busy_seen"] else 0) << 90)
                     | ((1 if event["seu_seen"] is True else 0) << 91)
                     | ((1 if event["seu_seen"] is False else 0) << 92))
    sections.append(index)
    packed = []
    for k in range(0, len(data), 16):
        value = 0
        for j, byte in enumerate(data[k:k + 16]):
            value |= byte << (8 * j)
        packed.append(value)
    sections.append(packed)

    words = [0, 0, 0]
    offsets = []
    for section in sections:
        offsets.append(len(words))
        words += section
        words.append(END_MARK)
    header0 = 0
    for k in range(11):
        header0 |= offsets[k] << (16 * k)
    header1 = offsets[11] | (offsets[12] << 16)
    dphase = r.dbus_phase
    tphase = r.tbus_phase
    header1 |= (dphase << 32) | (tphase << 72) | ((1 if r.workload else 0) << 112) | (HALF << 136)
    seen_set, seen_clear, load_rises, load_only = getattr(r, "busy_seen_needs", (0, 0, 0, 0))
    header1 |= (seen_set << 152) | (seen_clear << 160) | (load_rises << 168) | (load_only << 172)
    needs = getattr(r, "seu_seen_needs", (0, 0, 0, 0, 0, 0))
    seu_set, clear_after, pulses, load_falls, seu_load_only, load_rises = needs
    header1 |= ((seu_set << 113) | (clear_after << 117) | (pulses << 121) | (load_falls << 125)
                | (seu_load_only << 129) | (load_rises << 133))
    drops, drop_accepts, drop_clears = getattr(r, "drop_needs", (0, 0, 0))
    words[0] = header0
    words[1] = header1
    words[2] = drops | (drop_accepts << 8) | (drop_clears << 16)

    path = os.path.join(folder, r.name + ".hex")
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py (%s), do not edit\n" % COMMAND)
        for word in words:
            handle.write("%x\n" % word)
    return path, expected


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, builder in RUNS:
        if args.runs and name not in args.runs:
            continue
        r = builder()
        path, expected = write_case(r, args.out)
        size = os.path.getsize(path)
        print("%-11s %6d crossings %5d with candidates %4d events %7d bytes" % (
            name, r.label_at(r.commands[-1][0]), len(expected.cands), len(expected.events), size))


if __name__ == "__main__":
    main()
