# ----------------------------------------------------------------------------
# cm_timeline.py : run builder, pin timing and expected results
# ----------------------------------------------------------------------------

import bisect

import cm_model as m

# ----------------------------------------------------------------------------
# Pin timing (ps), shared with the testbench
# ----------------------------------------------------------------------------

HALF = 3119                    # clk_core half period for +period_ns=6.2375
TC = 2 * HALF                  # core cycle
TB = 4 * HALF                  # bus and clk_out cycle
XP = 8 * HALF                  # crossing
DRIVE = 1000                   # bus data change after the capturing edge
EXTRA_AT = 5 * TB // 8         # extra bus edge inside one cycle
EXTRA_WIDTH = TB // 8
SPI_PERIOD = 100000
SPI_FIRST = 50000
SPI_FIRST_FAST = 10000
SPI_GAP = 250000
RESET_END = 32 * TC + 3 * TB   # write effect plus reset release
EFFECT_MAX = 16 * TC           # write effect after the 32nd SCLK edge, at most
COUNT_MAX = 8 * XP             # L1A counted against the waiting events, at most

# L1A taken by the readout and crossing written to the latency buffer, after
# the later of the two beat-0 capture edges, at READ_DELAY 0 and above
TAKE_MIN = 20 * TC
TAKE_MAX = 22 * TC
TAKE_MAX_DELAYED = 24 * TC

# bus perturbations
SKIP = 1
EXTRA = 2
DROP = 3
REPHASE = 4

# bus modes
ZERO = 0
HITS = 1
TRAIN = 2

# sequencer operations
OP_END = 1
OP_RSTN = 2
OP_SPI = 3
OP_SCAN = 4

# candidate receiver regions
C_OFF = 0
C_IDLE = 1
C_ANCHOR = 2
C_RESUME = 3
C_TRAIN = 4
C_TRAIN_OR_IDLE = 5
C_FLAG_LIMIT = 1               # latency limit of 20 applies
C_FLAG_PHASE = 2               # beat 0 must match the training phase
C_FLAG_TRAIN_REF = 4           # training phase becomes the reference
NONE_LABEL = 0xFFFFFF

# ro_busy regions
B_OFF = 0
B_ONE = 1
B_READY = 2

# readout regions
R_LIVE = 0
R_CUT = 1
R_ZERO = 2

# seu_flag regions
S_OFF = 0
S_LOW = 1
S_HIGH = 2

# event classes
EV_FULL = 0
EV_EMPTY = 1
EV_EITHER = 2
EV_TOL_L1ID = 1
EV_MUST_SEND = 2
EV_DROP_CLEARED = 4
EV_MAYBE_COUNTED = 8


def core_rise_after(time):
    """First rising clk_core edge after time."""
    return HALF + ((time - HALF) // TC + 1) * TC


def core_rise_before(time):
    """Last rising clk_core edge at or before time."""
    return HALF + ((time - HALF) // TC) * TC


def step(label, beat):
    return (label, 1) if beat == 0 else (label + 1, 0)


class BusTiming:
    """Edges of one bus as the testbench makes them."""

    def __init__(self, phase):
        self.events = {}
        self.beat0 = {}
        self.beat1 = {}
        self.label = 0
        self.beat = 0
        self.edge = phase
        self.done = []
        self.order = []

    def add(self, label, beat, kind, time=0, new_label=0):
        assert (label, beat) >= (self.label, self.beat), "perturbation in the past"
        self.events[(label, beat)] = (kind, time, new_label)
        self.done.append((label, beat, kind, time, new_label))

    def capture(self, label, beat, time):
        if beat == 0:
            self.beat0[label] = time
            self.order.append((time, label))
        else:
            self.beat1[label] = time

    def advance(self):
        """Capture one beat, as the testbench does at one clock edge."""
        key = (self.label, self.beat)
        event = self.events.get(key)
        if event and event[0] == SKIP:
            self.edge += TB
        self.capture(self.label, self.beat, self.edge)
        nxt = step(self.label, self.beat)
        if event and event[0] == DROP:
            nxt = step(*nxt)
        if event and event[0] == EXTRA:
            self.capture(nxt[0], nxt[1], self.edge + EXTRA_AT)
            nxt = step(*nxt)
        if event and event[0] == REPHASE:
            assert self.beat == 1
            self.edge = event[1]
            nxt = (event[2], 0)
        else:
            self.edge += TB
        self.label, self.beat = nxt

    def time0(self, label):
        while self.label <= label and label not in self.beat0:
            self.advance()
        return self.beat0.get(label)

    def first_after(self, time, start=0):
        while not self.order or self.order[-1][0] < time:
            self.advance()
        index = bisect.bisect_left(self.order, (time, -1))
        return self.order[index][1]


# ----------------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------------

class Pairing:
    def __init__(self, start_min, start_max):
        self.start_min = start_min
        self.start_max = start_max
        self.end_min = None
        self.end_max = None
        self.train_ref = False
        self.phase_check = False
        self.loss_write = None
        self.loss_bits = 0
        self.loss_first = None
        self.loss_last = None


class Epoch:
    def __init__(self, live_from, stream_min, stream_max, time):
        self.live_from = live_from
        self.stream_min = stream_min
        self.stream_max = stream_max
        self.end = None
        self.time = time
        self.release = (time, time)
        self.release_write = None
        self.live_window = (time, time)
        self.drop_cleared = False


class Run:
    def __init__(self, name, dphase=HALF + 1500, tphase=HALF + 1500 + TC // 2):
        self.name = name
        self.dbus_phase = dphase
        self.tbus_phase = tphase
        self.dbus = BusTiming(dphase)
        self.tbus = BusTiming(tphase)
        self.commands = []
        self.spi_free = 0
        self.now = 0
        self.traffic_map = {}
        self.quiet_set = set()
        self.train_set = set()
        self.overrides = {}
        self.bcr = set()
        self.l1a = set()
        self.regs = m.reset_registers()
        self.parity = {a: m.parity16(v) for a, v in self.regs.items()}
        self.mismatch = set()
        self.config_log = [(0, dict(self.regs))]
        self.latency_log = [(0, 0, self.regs[m.REG_LATENCY])]
        self.pairings = []
        self.epochs = []
        self.cand_regions = []
        self.busy_regions = []
        self.ro_regions = []
        self.seu_regions = []
        self.seu_changes = []
        self.uncertain = []
        self.status = {"dlock": 0, "tlock": 0, "paired": 0}
        self.errors = 0
        self.errors_unknown = 0
        self.derand_known_zero_after = None
        self.out_ref = None
        self.workload = False
        self.end_time = None
        self.notes = []

    # ------------------------------------------------------------------
    # Time and labels
    # ------------------------------------------------------------------

    def t(self, label):
        """Beat-0 time of a doublet crossing, or of the next one sent."""
        value = self.dbus.time0(label)
        while value is None:
            label += 1
            value = self.dbus.time0(label)
        return value

    def tt(self, label):
        return self.tbus.time0(label)

    def label_at(self, time):
        return self.dbus.first_after(time)

    def later_beat0(self, label):
        return max(self.t(label), self.tt(label))

    def out_rise(self, time, strict=False):
        """First rising clk_out edge at or after time (after it when strict)."""
        if strict:
            time += 1
        steps = -((self.out_ref - time) // TB)
        return self.out_ref + max(steps, 0) * TB

    def readout_end(self, edge32):
        """Earliest and latest end of a readout reset cleared by the write of edge32.

        The write takes effect at a clk_core edge from the first one after its
        32nd SCLK edge to 16 core cycles later, and the readout leaves reset at
        the second rising clk_out edge after the next clk_core edge.
        """
        request_min = core_rise_after(edge32) + TC
        request_max = core_rise_before(edge32 + EFFECT_MAX) + TC
        return self.out_rise(request_min) + TB, self.out_rise(request_max, strict=True) + TB

    # ------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------

    def traffic(self, first, last, seed, noise, muon):
        for label in range(first, last + 1):
            self.traffic_map[label] = (seed, noise, muon)

    def quiet(self, first, last):
        for label in range(first, last + 1):
            self.quiet_set.add(label)

    def train(self, first, last):
        for label in range(first, last + 1):
            self.train_set.add(label)

    def override(self, label, doublet, triplet):
        self.overrides[label] = (doublet, triplet)
        if label not in self.traffic_map:
            self.traffic_map[label] = (0, 0, 0)

    def add_bcr(self, label):
        self.bcr.add(label)

    def add_l1a(self, label):
        self.l1a.add(label)

    def modes(self, label):
        if label in self.traffic_map and label not in self.quiet_set:
            dmode = HITS
            tmode = HITS
        else:
            dmode = ZERO
            tmode = ZERO
        if label in self.train_set:
            tmode = TRAIN
        return dmode, tmode

    def raw(self, label):
        """Hits seen by the chip for a crossing (triplet training reads empty)."""
        dmode, tmode = self.modes(label)
        seed, noise, muon = self.traffic_map.get(label, (0, 0, 0))
        if label in self.overrides:
            doublet, triplet = self.overrides[label]
        elif dmode == HITS or tmode == HITS:
            doublet, triplet = m.random_hits(seed, noise, muon, label)
        else:
            doublet, triplet = 0, 0
        if dmode != HITS:
            doublet = 0
        if label in self.bcr or tmode == TRAIN:
            triplet = 0
        elif tmode != HITS:
            triplet = 0
        else:
            beats = m.triplet_beats(triplet)
            if m.is_training(*beats):
                triplet = 0
        return doublet, triplet

    # ------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------

    def command(self, op, time, a=0, b=0, c=0, d=0, e=0):
        self.commands.append((time, op, a, b, c, d, e))

    def rstn(self, time, width=100000, command=True):
        """Chip reset. Returns the release bound."""
        if command:
            self.command(OP_RSTN, time, b=width)
        release = time + width
        self.out_ref = core_rise_after(release) + 2 * TC
        self.regs = m.reset_registers()
        self.parity = {a: m.parity16(v) for a, v in self.regs.items()}
        self.mismatch = set()
        self.errors = 0
        self.errors_unknown = 0
        self.seu_change(time, time)
        self.status = {"dlock": 0, "tlock": 0, "paired": 0}
        self.config_log.append((self.label_at(time), dict(self.regs)))
        self.latency_log.append((time, release, self.regs[m.REG_LATENCY]))
        return time, release, release + 16 * TC + 3 * TB

    def spi(self, address, data=None, time=None, expect=None, mask=None,
            edges=32, fast=False, rst_edge=0, rst_width=10, tail=0,
            mosi=None, after=0):
        """One SPI frame. Returns (start, edge32, effect_max, end)."""
        if time is None:
            label = self.label_at(max(self.t(self.now), self.spi_free - DRIVE))
            time = self.t(label) + DRIVE + after
        assert time >= self.spi_free, "SPI frames overlap"
        write = data is not None
        if mosi is None:
            mosi = ((1 if write else 0) << 31) | ((address & 0x7F) << 24) | ((data or 0) & 0xFFFF)
        first = SPI_FIRST_FAST if fast else SPI_FIRST
        last_edge = time + first + (edges - 1) * SPI_PERIOD
        end = last_edge + SPI_PERIOD
        edge32 = time + first + 31 * SPI_PERIOD
        if expect is None:
            expect, mask = self.expect_read(address, time, time + first + 16 * SPI_PERIOD)
        flags = 1 if fast else 0
        self.command(OP_SPI, time,
                     a=(edges << 8) | flags,
                     b=mosi,
                     c=tail,
                     d=((expect & 0xFFFF) << 16) | (mask & 0xFFFF),
                     e=(rst_edge << 8) | rst_width)
        self.spi_free = end + SPI_GAP
        self.now = max(self.now, self.label_at(self.spi_free))
        return time, edge32, edge32 + 16 * TC, end

    def wait_to(self, label):
        self.now = max(self.now, label)

    def wait_time(self, time):
        self.now = max(self.now, self.label_at(time))
        self.spi_free = max(self.spi_free, time)

    # ------------------------------------------------------------------
    # Register file model
    # ------------------------------------------------------------------

    def uncertain_bits(self, address, mask, first, last):
        self.uncertain.append((address, mask, first, last))

    def expect_read(self, address, first, last):
        base = address & 0x3F if address & 0x40 else address
        if address >= 0x40 and base not in m.REGISTERS:
            return 0, 0xFFFF
        if base not in m.REGISTERS:
            return 0, 0xFFFF
        mask = 0xFFFF
        if base == m.REG_STATUS:
            value = (self.status["dlock"] * m.STATUS_DLOCK
                     | self.status["tlock"] * m.STATUS_TLOCK
                     | self.status["paired"] * m.STATUS_PAIRED)
            mask = 0xFFF7
            busy = self.busy_known(first, last)
            if busy is not None:
                value |= busy * m.STATUS_BUSY
                mask |= m.STATUS_BUSY
        elif base == m.REG_ERRORS:
            value = self.errors
            mask &= ~self.errors_unknown
        elif base == m.REG_DERAND_WORDS:
            value = 0
            if not (self.derand_known_zero_after is not None and first >= self.derand_known_zero_after):
                mask = 0xFC00
        else:
            value = self.regs[base]
        for reg, bits, start, stop in self.uncertain:
            if reg == base and start <= last and stop >= first:
                mask &= ~bits
        return value & 0xFFFF, mask & 0xFFFF

    def busy_known(self, first, last):
        state = None
        for time, kind, _ in self.busy_regions:
            if time <= first:
                state = kind
            elif time <= last:
                state = None
        return 1 if state == B_ONE else None

    def write(self, address, data, **kwargs):
        """Register write with its effect on the model. Returns spi() timing."""
        timing = self.spi(address, data, **kwargs)
        start, edge32, effect, end = timing
        base = address & 0x3F
        inject = address & 0x40
        if kwargs.get("edges", 32) < 32 or kwargs.get("rst_edge", 0):
            return timing
        if base in m.REGISTERS:
            name, kind, reset, bits = m.REGISTERS[base]
            if kind == "CFG":
                self.regs[base] = data & bits
                if inject:
                    if m.parity16(data & bits) != self.parity[base]:
                        self.mismatch.add(base)
                    else:
                        self.mismatch.discard(base)
                else:
                    self.parity[base] = m.parity16(data & bits)
                    self.mismatch.discard(base)
                if self.mismatch:
                    self.errors |= m.ERR_PARITY
                self.config_log.append((self.label_at(effect) + 1, dict(self.regs)))
            elif kind == "TMR" and not inject:
                self.regs[base] = data & bits
                self.config_log.append((self.label_at(effect) + 1, dict(self.regs)))
                if base == m.REG_LATENCY:
                    self.latency_log.append((core_rise_after(edge32), effect, data & bits))
            elif kind == "TMR" and inject:
                if data & bits != self.regs[base]:
                    self.errors |= m.ERR_TMR
            elif kind == "W1C" and not inject:
                self.errors &= ~(data & bits)
                if self.mismatch:
                    self.errors |= m.ERR_PARITY
        self.seu_change(edge32, effect + 2 * TB)
        return timing

    def seu_level(self):
        return 1 if self.errors & (m.ERR_PARITY | m.ERR_TMR) else 0

    def seu_change(self, first, last):
        """Note a change of seu_flag at the pin, somewhere from first to last."""
        level = self.seu_level()
        previous = self.seu_changes[-1][2] if self.seu_changes else 0
        if level != previous:
            self.seu_changes.append((first, last, level))

    def cfg_quiet(self, timing, margin=6):
        start, edge32, effect, end = timing
        self.quiet(self.label_at(edge32) - margin, self.label_at(effect) + margin)

    def set_errors(self, bits, known=True):
        if known:
            self.errors |= bits
            self.errors_unknown &= ~bits
        else:
            self.errors_unknown |= bits

    # ------------------------------------------------------------------
    # Regions
    # ------------------------------------------------------------------

    def cand_region(self, time, kind, n1=NONE_LABEL, until=NONE_LABEL, flags=0, delay=0):
        self.cand_regions.append((time, kind, flags, n1, until, delay))

    def busy_region(self, time, kind, threshold=None):
        if threshold is None:
            threshold = self.regs[m.REG_BUSY_THRESHOLD]
        self.busy_regions.append((time, kind, threshold))

    def ro_region(self, time, kind):
        self.ro_regions.append((time, kind, 0))

    def ro_live(self, earliest, latest):
        """Readout live from a reset that ends from earliest to latest."""
        self.ro_regions.append((earliest, R_LIVE, latest))
        self.epochs[-1].live_window = (earliest, latest)

    def seu_region(self, time, kind):
        self.seu_regions.append((time, kind))

    # ------------------------------------------------------------------
    # Pairing
    # ------------------------------------------------------------------

    def pair(self, bcr_label, start_max=None, train_from=None):
        """Pairing at a BCR crossing (the spec's first BCR after both locks)."""
        self.add_bcr(bcr_label)
        if start_max is not None:
            self.add_bcr(start_max)
        pairing = Pairing(bcr_label, start_max if start_max is not None else bcr_label)
        self.pairings.append(pairing)
        if train_from is not None:
            self.train(train_from, pairing.start_max - 1)
        self.status["paired"] = 1
        self.status["dlock"] = 1
        self.status["tlock"] = 1
        return pairing

    def lose(self, end_min, end_max, train=True, first=None, last=None):
        """Loss of pairing from crossing end_min to end_max.

        first and last bound the loss in time. By default the chip is taken
        as paired up to beat 0 of end_min and unpaired from beat 0 of end_max.
        """
        pairing = self.pairings[-1]
        assert pairing.end_min is None
        pairing.end_min = end_min
        pairing.end_max = end_max
        pairing.loss_first = first if first is not None else self.t(end_min)
        pairing.loss_last = last if last is not None else self.t(end_max)
        assert pairing.loss_first <= pairing.loss_last
        self.quiet(end_min - 6, end_max + 6)
        self.status["paired"] = 0
        return pairing

    def current_pairing(self):
        if self.pairings and self.pairings[-1].end_min is None:
            return self.pairings[-1]
        return None

    def new_epoch(self, live_from, stream_min, stream_max, time, cut=True):
        if self.epochs:
            self.epochs[-1].end = time
        self.epochs.append(Epoch(live_from, stream_min, stream_max, time))
        if cut:
            self.ro_region(time, R_CUT)

    # ------------------------------------------------------------------
    # Config per crossing
    # ------------------------------------------------------------------

    def config_at(self, label):
        keys = [entry[0] for entry in self.config_log]
        index = bisect.bisect_right(keys, label) - 1
        return m.Config(self.config_log[index][1])

    def take_window(self, label):
        """Earliest and latest time at which the readout takes the crossing."""
        later = self.later_beat0(label)
        delayed = self.config_at(label).read_delay != 0
        return later + TAKE_MIN, later + (TAKE_MAX_DELAYED if delayed else TAKE_MAX)

    def latency_written(self, label):
        """LATENCY in force when the crossing is written, or None if a write may meet it.

        The crossing is written within its take window. A crossing of margin
        on each side keeps the outcome independent of the register's own path
        into the readout.
        """
        first, last = self.take_window(label)
        first -= XP
        last += XP
        value = None
        for effect_first, effect_last, latency in self.latency_log:
            if effect_last < first:
                value = latency
            elif effect_first <= last:
                return None
        return value

    def regs_at(self, label):
        keys = [entry[0] for entry in self.config_log]
        index = bisect.bisect_right(keys, label) - 1
        return self.config_log[index][1]


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

class Expected:
    def __init__(self, run):
        self.run = run
        self.words = {}
        self.cands = {}
        self.events = []
        self.last_label = max([label for label in run.traffic_map] + [0]) + 64
        self.evaluate()

    def last_bcr(self, label):
        best = None
        for bcr in self.bcr_sorted:
            if bcr <= label:
                best = bcr
            else:
                break
        return best

    def evaluate(self):
        run = self.run
        self.bcr_sorted = sorted(run.bcr)
        masked_cache = {}

        def masked(label):
            if label not in masked_cache:
                cfg = run.config_at(label)
                doublet, triplet = run.raw(label)
                masked_cache[label] = (doublet & ~cfg.mask_d & ((1 << 48) - 1),
                                       triplet & ~cfg.mask_t & ((1 << 48) - 1))
            return masked_cache[label]

        for pairing in run.pairings:
            first = pairing.start_min
            # Crossings up to end_max may still be written before the loss,
            # and the windows of the last L1As taken may hold them.
            last = (pairing.end_max + 1) if pairing.end_min is not None else self.last_label
            for label in range(first, last + 1):
                if first <= label < pairing.start_max:
                    doublet, triplet = run.raw(label)
                    assert doublet == 0 and triplet == 0, \
                        "%s: hits at %d before an uncertain pairing" % (run.name, label)
                cfg = run.config_at(label)
                doublet, triplet = m.align_hits(masked, label, cfg, first)
                pivot, tmaj, cand = m.trigger(doublet, triplet, cfg)
                bcr = self.last_bcr(label)
                bcid = (label - bcr) % 4096
                word = m.Word(doublet, triplet, pivot, tmaj, cand, bcid)
                self.words[label] = word
                if cand != 0xF0F0 and (pairing.end_min is None or label < pairing.end_min):
                    self.cands[label] = cand

        self.build_events()
        self.refine()

    def l1a_fate(self, label):
        """Pairing of an L1A and whether the chip counts it.

        The readout takes an L1A within the take window of its crossing, and
        ignores it once pairing has been lost.
        Returns (pairing, fate) with fate EV_FULL for counted, EV_EITHER for
        counted or ignored, and None for ignored.
        """
        run = self.run
        taken_first, taken_last = run.take_window(label)
        for pairing in run.pairings:
            if label < pairing.start_min:
                return None, None
            assert label >= pairing.start_max, \
                "%s: L1A at %d inside an uncertain pairing" % (run.name, label)
            if pairing.end_min is None or taken_last < pairing.loss_first:
                return pairing, EV_FULL
            if taken_first <= pairing.loss_last:
                return pairing, EV_EITHER
        return None, None

    def window_latency(self, label, pairing, epoch_index, counted):
        """LATENCY of an L1A's window.

        An L1A within two crossings after another L1A of the same stream
        takes the value of that one, otherwise the value in force when its
        crossing is written.
        """
        for previous in (label - 1, label - 2):
            if previous in counted:
                other = counted[previous]
                if other["pairing"] is pairing and other["epoch"] == epoch_index:
                    if other["maybe"]:
                        own = self.run.latency_written(label)
                        assert own == other["latency"], \
                            "%s: LATENCY of the L1A at %d rests on an L1A that may be ignored" % (
                                self.run.name, label)
                    return other["latency"]
        latency = self.run.latency_written(label)
        assert latency is not None, \
            "%s: L1A at %d meets a LATENCY write" % (self.run.name, label)
        return latency

    def build_events(self):
        run = self.run
        counts = {}
        counted = {}
        maybe_epochs = set()
        self.ignored = set()
        for label in sorted(run.l1a):
            pairing, fate = self.l1a_fate(label)
            if fate is None:
                self.ignored.add(label)
                continue
            epoch_index = None
            for index, epoch in enumerate(run.epochs):
                end = epoch.end if epoch.end is not None else 1 << 60
                if run.t(label) >= epoch.time and run.t(label) < end:
                    epoch_index = index
            assert epoch_index is not None
            epoch = run.epochs[epoch_index]
            assert label >= epoch.live_from, "%s: L1A at %d while the readout is not live" % (run.name, label)
            if epoch.end is not None:
                assert run.t(label) < epoch.end - 8 * XP

            # An L1A that may be ignored leaves the L1 IDs after it open, so
            # it must be among the last of its readout epoch.
            maybe = fate == EV_EITHER
            assert maybe or epoch_index not in maybe_epochs, \
                "%s: L1A at %d follows an L1A that may be ignored" % (run.name, label)
            if maybe:
                maybe_epochs.add(epoch_index)
            l1id = counts.get(epoch_index, 0)
            counts[epoch_index] = l1id + 1

            # ro_busy stays asserted for L + 2 crossings after the readout
            # leaves reset, so only the first event of an epoch has a known
            # BUSY_SEEN. The testbench follows ro_busy for the others.
            busy_seen = l1id == 0
            latency = self.window_latency(label, pairing, epoch_index, counted)
            counted[label] = {"pairing": pairing, "epoch": epoch_index, "latency": latency,
                              "maybe": maybe}
            oldest = label - latency - 1
            newest = label - latency + 1
            if epoch.stream_min is None:
                stream_min = pairing.start_min
                stream_max = pairing.start_max
            else:
                stream_min = max(pairing.start_min, epoch.stream_min)
                stream_max = max(pairing.start_max, epoch.stream_max)
            if oldest >= stream_max:
                kind = EV_FULL
            elif oldest < stream_min:
                kind = EV_EMPTY
            else:
                kind = EV_EITHER

            # A counted L1A came with its own crossing, so the words up to it
            # were written before the loss. At LATENCY 0 the newest word is
            # the next crossing, written only if the loss comes after it.
            if newest > label and pairing.end_min is not None and kind != EV_EMPTY:
                written_first, written_last = run.take_window(newest)
                if written_first > pairing.loss_last:
                    kind = EV_EMPTY
                elif written_last >= pairing.loss_first:
                    kind = EV_EITHER

            # L1ID_INVALID is taken with the L1A: set when pairing was lost
            # after the readout reset ended and before the L1A, whatever
            # happens while the event waits. Where the write that ends the
            # readout reset also resets a capture, the order of the two is
            # free, and so is the flag until a later loss sets it.
            flags = m.FLAG_BUSY_SEEN if busy_seen else 0
            tolerance = 0
            release_free = False
            for other in run.pairings:
                if other.end_min is None or other is pairing:
                    continue
                # The trigger path's reset, set by the write that ends the
                # readout reset, drops pairing before the readout leaves it.
                if (other.loss_write is not None and other.loss_write == epoch.release_write
                        and other.loss_bits & m.CONTROL_TRIG):
                    continue
                loss_first = run.t(other.end_min)
                loss_last = run.t(other.end_max)
                # a loss while the readout is still in reset does not count
                release_min, release_max = epoch.release
                if loss_last < run.t(label) and loss_first > release_max:
                    flags |= m.FLAG_L1ID_INVALID
                elif loss_first <= release_max and loss_last >= release_min:
                    assert other.loss_write == epoch.release_write, \
                        "%s: loss at %d meets the end of a readout reset" % (run.name, other.end_min)
                    release_free = True
            if release_free and not flags & m.FLAG_L1ID_INVALID:
                tolerance |= EV_TOL_L1ID

            # a drop that the readout reset cleared before any event reported it
            if l1id == 0 and epoch.drop_cleared:
                tolerance |= EV_DROP_CLEARED
            if maybe:
                tolerance |= EV_MAYBE_COUNTED

            if kind == EV_EMPTY:
                data = m.event_bytes(flags, l1id, 0, None)
            else:
                words = [self.words[n] for n in (oldest, label - latency, newest)]
                data = m.event_bytes(flags, l1id, words[1].bcid, words)
            self.events.append({
                "label": label, "epoch": epoch_index, "l1id": l1id, "kind": kind,
                "tolerance": tolerance, "release_free": release_free,
                "busy_seen": busy_seen, "bytes": data, "latency": latency,
                "window": (oldest, newest), "valid_window": kind != EV_EMPTY,
            })

    def refine(self):
        """Use the drain bound: events surely out before a readout reset."""
        ends = self.send_ends()
        for event, end in zip(self.events, ends):
            epoch = self.run.epochs[event["epoch"]]
            if epoch.end is not None and end + 20 * XP < epoch.end:
                event["tolerance"] |= EV_MUST_SEND

            # an event that is not sent must have been ignored, not cleared
            if event["tolerance"] & EV_MAYBE_COUNTED and epoch.end is not None:
                assert event["tolerance"] & EV_MUST_SEND, \
                    "%s: L1A at %d may be ignored or cleared" % (self.run.name, event["label"])
        self.seu_marks(ends)

    def seu_marks(self, ends):
        """SEU_SEEN where seu_flag gives it whatever the exact header load cycles.

        The window of an event runs from the previous header load, or the end
        of the readout reset, to the cycle before its own load. Its start lies
        between the previous L1A and the previous event's latest end, and its
        end between its own L1A and its latest end. With L1As that may be
        dropped, only the first event after a reset is marked.
        """
        run = self.run
        sure = []
        maybe = []
        rise = None
        for first, last, level in run.seu_changes:
            if level:
                rise = (first, last)
            else:
                sure.append((rise[1], first))
                maybe.append((rise[0], last))
                rise = None
        if rise:
            sure.append((rise[1], 1 << 60))
            maybe.append((rise[0], 1 << 60))

        previous = None
        for index, event in enumerate(self.events):
            event["seu_seen"] = None
            if previous is not None and self.events[previous]["epoch"] != event["epoch"]:
                previous = None
            if previous is None:
                earliest, latest = run.epochs[event["epoch"]].live_window
                latest += TB
            elif getattr(run, "seu_marks_all", True):
                earliest = run.t(self.events[previous]["label"])
                latest = ends[previous] + 20 * XP
            else:
                previous = index
                continue
            previous = index
            close_min = run.t(event["label"])
            close_max = ends[index] + 20 * XP
            if latest + TB <= close_min:
                high = any(max(h0, latest) + TB <= min(h1, close_min) for h0, h1 in sure)
            else:
                high = any(h0 + TB <= close_min and h1 >= latest + TB for h0, h1 in sure)
            low = not any(m0 <= close_max and m1 + TB >= earliest for m0, m1 in maybe)
            if high:
                event["seu_seen"] = True
            elif low:
                event["seu_seen"] = False

    def send_ends(self):
        """Latest end of each event on ro_d, with every event sent in turn."""
        ends = []
        end = 0
        for event in self.events:
            if ends and event["epoch"] != self.events[len(ends) - 1]["epoch"]:
                end = 0
            start = max(end, self.run.t(event["label"]) + 4 * XP)
            bits = 1 + 8 * len(event["bytes"]) + 2
            end = start + bits * TB * 3 // 2 + 4 * XP
            ends.append(end)
        return ends

    def first_cand(self, first, last):
        for label in sorted(self.cands):
            if first <= label <= last:
                return label
        return None

    def drain_estimate(self, time_from=0):
        """Rough end of the readout after every event, in ps."""
        end = time_from
        for event in self.events:
            start = max(end, self.run.t(event["label"]) + (2 + max(0, 1 - event["latency"])) * XP)
            bits = 1 + 8 * len(event["bytes"]) + 2
            end = start + bits * TB * 3 // 2 + 4 * XP
        return end
