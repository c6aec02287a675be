# ----------------------------------------------------------------------------
# cm_model.py : reference model of the chip function
# ----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Bus constants
# ----------------------------------------------------------------------------

P0 = 0x5AF0C3
P1 = 0xA50F3C
PM = 0x3CA50F

CHIP_ID = 0xCB20
CAND_NONE = 0xF0
CAND_TRAIN = (0xA5, 0x5A)

D_LAYERS = 4
D_CHANNELS = 12
T_LAYERS = 3
T_CHANNELS = 16

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_CHIP_ID = 0x00
REG_CONTROL = 0x01
REG_LATENCY = 0x02
REG_STATUS = 0x03
REG_ERRORS = 0x04
REG_DERAND_WORDS = 0x05
REG_MASK_D0 = 0x08
REG_MASK_D1 = 0x09
REG_MASK_D2 = 0x0A
REG_MASK_D3 = 0x0B
REG_MASK_T0 = 0x0C
REG_MASK_T1 = 0x0D
REG_MASK_T2 = 0x0E
REG_ALIGN = 0x0F
REG_DECLUSTER = 0x10
REG_ORMASK_D0 = 0x11
REG_ORMASK_D1 = 0x12
REG_ORMASK_D2 = 0x13
REG_ORMASK_D3 = 0x14
REG_ORMASK_T0 = 0x15
REG_ORMASK_T1 = 0x16
REG_ORMASK_T2 = 0x17
REG_CENTER_A = 0x18
REG_CENTER_B = 0x19
REG_CENTER_C = 0x1A
REG_BUSY_THRESHOLD = 0x1B
REG_READ_DELAY = 0x1C
INJECT = 0x40

# address: (name, kind, reset, writable bits)
REGISTERS = {
    0x00: ("CHIP_ID", "RO", CHIP_ID, 0x0000),
    0x01: ("CONTROL", "TMR", 0x0000, 0x001F),
    0x02: ("LATENCY", "TMR", 0x0064, 0x03FF),
    0x03: ("STATUS", "RO", None, 0x0000),
    0x04: ("ERRORS", "W1C", 0x0000, 0x003F),
    0x05: ("DERAND_WORDS", "RO", 0x0000, 0x0000),
    0x08: ("MASK_D0", "CFG", 0x0000, 0x0FFF),
    0x09: ("MASK_D1", "CFG", 0x0000, 0x0FFF),
    0x0A: ("MASK_D2", "CFG", 0x0000, 0x0FFF),
    0x0B: ("MASK_D3", "CFG", 0x0000, 0x0FFF),
    0x0C: ("MASK_T0", "CFG", 0x0000, 0xFFFF),
    0x0D: ("MASK_T1", "CFG", 0x0000, 0xFFFF),
    0x0E: ("MASK_T2", "CFG", 0x0000, 0xFFFF),
    0x0F: ("ALIGN", "CFG", 0x0000, 0x3FFF),
    0x10: ("DECLUSTER", "CFG", 0x0003, 0x0007),
    0x11: ("ORMASK_D0", "CFG", 0x0000, 0x07FF),
    0x12: ("ORMASK_D1", "CFG", 0x0000, 0x07FF),
    0x13: ("ORMASK_D2", "CFG", 0x0000, 0x07FF),
    0x14: ("ORMASK_D3", "CFG", 0x0000, 0x07FF),
    0x15: ("ORMASK_T0", "CFG", 0x0000, 0x7FFF),
    0x16: ("ORMASK_T1", "CFG", 0x0000, 0x7FFF),
    0x17: ("ORMASK_T2", "CFG", 0x0000, 0x7FFF),
    0x18: ("CENTER_A", "CFG", 0x5432, 0xFFFF),
    0x19: ("CENTER_B", "CFG", 0x9876, 0xFFFF),
    0x1A: ("CENTER_C", "CFG", 0xDCBA, 0xFFFF),
    0x1B: ("BUSY_THRESHOLD", "CFG", 0x0090, 0x03FF),
    0x1C: ("READ_DELAY", "CFG", 0x0000, 0x0003),
}

CONTROL_DCAP = 0x01
CONTROL_TCAP = 0x02
CONTROL_TRIG = 0x04
CONTROL_RO = 0x08
CONTROL_CAND_TRAIN = 0x10

STATUS_DLOCK = 0x1
STATUS_TLOCK = 0x2
STATUS_PAIRED = 0x4
STATUS_BUSY = 0x8

ERR_PARITY = 0x01
ERR_TMR = 0x02
ERR_DFRAME = 0x04
ERR_DSLIP = 0x08
ERR_TSLIP = 0x10
ERR_OVERFLOW = 0x20

FLAG_EMPTY = 0x01
FLAG_PARITY = 0x02
FLAG_L1ID_INVALID = 0x04
FLAG_OVERFLOW = 0x08
FLAG_BUSY_SEEN = 0x10

MATRIX_WINDOW = 7


def reset_registers():
    return {a: r[2] for a, r in REGISTERS.items() if r[2] is not None}


def parity16(value):
    return bin(value & 0xFFFF).count("1") & 1


# ----------------------------------------------------------------------------
# Stimulus hash, shared with the testbench
# ----------------------------------------------------------------------------

def hash32(a, b, c):
    x = (a ^ ((b * 0x9E3779B1) & MASK32) ^ ((c * 0x85EBCA77) & MASK32)) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def random_hits(seed, noise, muon, crossing):
    """Hits of one crossing: channel noise and up to two tracks.

    Returns (doublet 48 bits, triplet 48 bits). The testbench computes the
    same function, so every operation stays within 32-bit integers.
    """
    doublet = 0
    triplet = 0

    # channel noise
    if noise:
        for channel in range(96):
            if (hash32(seed, crossing, channel) & 0xFFFF) < noise:
                if channel < 48:
                    doublet |= 1 << channel
                else:
                    triplet |= 1 << (channel - 48)

    # tracks
    for track in range(2):
        h = hash32(seed, crossing, 100 + track)
        if (h & 0xFFFF) >= muon:
            continue
        row = (h >> 16) % 12
        offset = ((h >> 20) % 17) - 8
        wide = (h >> 25) & 1
        d_miss = (h >> 26) & 7
        t_miss = (h >> 29) & 3
        for layer in range(D_LAYERS):
            if layer == d_miss:
                continue
            doublet |= 1 << (12 * layer + row)
            if wide and row < 11:
                doublet |= 1 << (12 * layer + row + 1)
        channel = row + 2 + offset
        if 0 <= channel <= 15:
            for layer in range(T_LAYERS):
                if layer == t_miss:
                    continue
                triplet |= 1 << (16 * layer + channel)
    return doublet, triplet


def doublet_beats(doublet):
    return doublet & 0xFFFFFF, (doublet >> 24) & 0xFFFFFF


def triplet_beats(triplet):
    return triplet & 0xFFFFFF, (triplet >> 24) & 0xFFFFFF


def is_training(beat0, beat1):
    return beat0 == P0 and beat1 in (P1, PM)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, regs):
        self.mask_d = 0
        self.mask_t = 0
        self.ormask_d = 0
        self.ormask_t = 0
        for k in range(D_LAYERS):
            self.mask_d |= (regs[REG_MASK_D0 + k] & 0xFFF) << (12 * k)
            self.ormask_d |= (regs[REG_ORMASK_D0 + k] & 0x7FF) << (12 * k)
        for k in range(T_LAYERS):
            self.mask_t |= (regs[REG_MASK_T0 + k] & 0xFFFF) << (16 * k)
            self.ormask_t |= (regs[REG_ORMASK_T0 + k] & 0x7FFF) << (16 * k)
        align = regs[REG_ALIGN]
        self.align = [(align >> (2 * k)) & 3 for k in range(7)]
        self.max_cluster = regs[REG_DECLUSTER] & 7
        self.center = []
        for reg in (REG_CENTER_A, REG_CENTER_B, REG_CENTER_C):
            for k in range(4):
                self.center.append((regs[reg] >> (4 * k)) & 0xF)
        self.latency = regs[REG_LATENCY] & 0x3FF
        self.busy_threshold = regs[REG_BUSY_THRESHOLD] & 0x3FF
        self.read_delay = regs[REG_READ_DELAY] & 3


# ----------------------------------------------------------------------------
# Trigger steps
# ----------------------------------------------------------------------------

def get_layer(hits, layer, width):
    return (hits >> (width * layer)) & ((1 << width) - 1)


def decluster_layer(bits, width, max_cluster):
    if max_cluster == 0:
        return bits
    out = 0
    channel = 0
    while channel < width:
        if not (bits >> channel) & 1:
            channel += 1
            continue
        start = channel
        while channel < width and (bits >> channel) & 1:
            channel += 1
        size = channel - start
        if size <= max_cluster:
            out |= 1 << (start + (size - 1) // 2)
    return out


def ormask_layer(bits, width, ormask):
    out = bits
    for channel in range(width - 1):
        if (ormask >> channel) & 1 and (bits >> (channel + 1)) & 1:
            out |= 1 << channel
    return out


def majorities(doublet_layers, triplet_layers):
    pivot = 0
    for row in range(D_CHANNELS):
        count = sum((layer >> row) & 1 for layer in doublet_layers)
        if count >= 3:
            pivot |= 1 << row
    tmaj = 0
    for channel in range(T_CHANNELS):
        count = sum((layer >> channel) & 1 for layer in triplet_layers)
        if count >= 2:
            tmaj |= 1 << channel
    return pivot, tmaj


def matrix(pivot, tmaj, center, window=MATRIX_WINDOW):
    """Returns a list of (row, offset) for every row that fires."""
    fired = []
    for row in range(12):
        if not (pivot >> row) & 1:
            continue
        found = None
        for distance in range(window + 1):
            for offset in ((-distance, distance) if distance else (0,)):
                channel = center[row] + offset
                if 0 <= channel <= 15 and (tmaj >> channel) & 1:
                    found = offset
                    break
            if found is not None:
                break
        if found is not None:
            fired.append((row, found))
    return fired


def select(fired):
    ranked = sorted(fired, key=lambda item: (abs(item[1]), item[0]))
    beats = []
    for k in range(2):
        if k < len(ranked):
            row, offset = ranked[k]
            beats.append((row << 4) | (offset & 0xF))
        else:
            beats.append(CAND_NONE)
    return beats[0] | (beats[1] << 8)


def trigger(doublet, triplet, cfg):
    """Trigger steps after masks and alignment. Returns pivot, tmaj, cand16."""
    d_layers = []
    for k in range(D_LAYERS):
        bits = decluster_layer(get_layer(doublet, k, 12), 12, cfg.max_cluster)
        d_layers.append(ormask_layer(bits, 12, get_layer(cfg.ormask_d, k, 12)))
    t_layers = []
    for k in range(T_LAYERS):
        bits = decluster_layer(get_layer(triplet, k, 16), 16, cfg.max_cluster)
        t_layers.append(ormask_layer(bits, 16, get_layer(cfg.ormask_t, k, 16)))
    pivot, tmaj = majorities(d_layers, t_layers)
    cand = select(matrix(pivot, tmaj, cfg.center))
    return pivot, tmaj, cand


def align_hits(history, crossing, cfg, first):
    """Aligned hits of a crossing.

    history(n) gives the masked (doublet, triplet) hits of crossing n;
    crossings before `first` (the pairing crossing) count as empty.
    """
    doublet = 0
    triplet = 0
    for k in range(D_LAYERS):
        source = crossing - cfg.align[k]
        if source >= first:
            doublet |= get_layer(history(source)[0], k, 12) << (12 * k)
    for k in range(T_LAYERS):
        source = crossing - cfg.align[4 + k]
        if source >= first:
            triplet |= get_layer(history(source)[1], k, 16) << (16 * k)
    return doublet, triplet


# ----------------------------------------------------------------------------
# Latency buffer word
# ----------------------------------------------------------------------------

class Word:
    def __init__(self, doublet, triplet, pivot, tmaj, cand, bcid):
        self.doublet = doublet
        self.triplet = triplet
        self.pivot = pivot
        self.tmaj = tmaj
        self.cand = cand
        self.bcid = bcid

    def data_bits(self):
        return (self.doublet
                | (self.triplet << 48)
                | (self.pivot << 96)
                | (self.tmaj << 108)
                | (self.cand << 124)
                | (self.bcid << 140))

    def parity(self):
        bits = self.data_bits()
        parity = 0
        for p in range(8):
            value = 0
            for index in range(p, 152, 8):
                value ^= (bits >> index) & 1
            parity |= value << p
        return parity

    def data_bytes(self):
        out = []
        for k in range(6):
            out.append((self.doublet >> (8 * k)) & 0xFF)
        for k in range(6):
            out.append((self.triplet >> (8 * k)) & 0xFF)
        out.append(self.pivot & 0xFF)
        out.append((self.pivot >> 8) & 0x0F)
        out.append(self.tmaj & 0xFF)
        out.append((self.tmaj >> 8) & 0xFF)
        return out

    def block(self):
        data = self.data_bytes()
        mask = 0
        for index, value in enumerate(data):
            if value:
                mask |= 1 << index
        out = [(mask >> 8) & 0xFF, mask & 0xFF]
        out += [value for value in data if value]
        out += [self.cand & 0xFF, (self.cand >> 8) & 0xFF]
        return out


# ----------------------------------------------------------------------------
# Event frame
# ----------------------------------------------------------------------------

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def event_bytes(flags, l1id, bcid, words):
    """Frame bytes after the start bit. words is None for an EMPTY event."""
    if words is None:
        flags |= FLAG_EMPTY
        bcid = 0
    out = [flags & 0xFF,
           (((l1id >> 8) & 0xF) << 4) | ((bcid >> 8) & 0xF),
           l1id & 0xFF,
           bcid & 0xFF]
    if words is not None:
        for word in words:
            out += word.block()
    out.append(crc8(out))
    return out


def frame_bits(data):
    """Start bit and bytes, MSB first, as seen on ro_d."""
    bits = [1]
    for byte in data:
        bits += [(byte >> (7 - k)) & 1 for k in range(8)]
    return bits
