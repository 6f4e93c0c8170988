# ============================================================================
# brx_model.py
# Bit-exact reference model of Glaze-BRX
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

DEFAULT_TAPS = 16
ID_MAGIC = 0x4252
ID_VERSION = 0x03

ADDR_ID = 0x00
ADDR_STATUS = 0x01
ADDR_SCRATCH = 0x02
ADDR_PROFILE = 0x30
ADDR_COEF = (0x40, 0x60)

CTRL_RESET = 0x0003_4482
GUARD_RESET = 0x0004_0004
THRESH_RESET = 0x0000_3040
AVGINIT_RESET = 0x0400_0100
PROFILE_RESET = 0xFF00

CTRL_MASK = 0x0003_FFF7
GUARD_MASK = 0x00FF_00FF
THRESH_MASK = 0x0000_FFFF
PROFILE_MASK = 0x0000_FF07

GUARD_MAX = 200
THRESH_MIN = 17
MOD_MAX = 4
CWLEN_MIN = 16
AVG_FLOOR = 16

ONE = 16384

# bits on the I and Q axes by modulation
AXIS_BITS = {0: (1, 1), 1: (2, 1), 2: (2, 2), 3: (3, 2), 4: (3, 3)}


def channel_base(channel):
    return 0x10 + 0x10 * channel


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_shift(value, shift):
    return -((-value) >> shift)


def gray(value):
    return value ^ (value >> 1)


# ----------------------------------------------------------------------------
# Burst configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class BurstConfig:
    main_tap: int
    step: int
    shift_p: int
    shift_v: int
    enable_p: bool
    enable_v: bool
    lead: int
    trail: int
    thr_p: int
    thr_v: int
    avg_p: int
    avg_v: int
    modulation: int
    cw_length: int

    @property
    def bits_per_symbol(self):
        return sum(AXIS_BITS[self.modulation])


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------

class RegisterFile:

    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.status = 0
        self.scratch = 0
        self.ctrl = [CTRL_RESET, CTRL_RESET]
        self.guard = [GUARD_RESET, GUARD_RESET]
        self.thresh = [THRESH_RESET, THRESH_RESET]
        self.avginit = [AVGINIT_RESET, AVGINIT_RESET]
        self.profile = [PROFILE_RESET] * 16
        self.coef = [reset_coefficients(self.taps), reset_coefficients(self.taps)]

    def copy(self):
        other = RegisterFile.__new__(RegisterFile)
        other.taps = self.taps
        other.status = self.status
        other.scratch = self.scratch
        other.ctrl = list(self.ctrl)
        other.guard = list(self.guard)
        other.thresh = list(self.thresh)
        other.avginit = list(self.avginit)
        other.profile = list(self.profile)
        other.coef = [list(self.coef[0]), list(self.coef[1])]
        return other

    def decode(self, addr):
        """Returns (kind, channel, index) or None for an unmapped address."""
        if addr == ADDR_ID:
            return ("id", 0, 0)
        if addr == ADDR_STATUS:
            return ("status", 0, 0)
        if addr == ADDR_SCRATCH:
            return ("scratch", 0, 0)
        for channel in (0, 1):
            offset = addr - channel_base(channel)
            if 0 <= offset < 4:
                return (("ctrl", "guard", "thresh", "avginit")[offset], channel, 0)
        if ADDR_PROFILE <= addr < ADDR_PROFILE + 16:
            return ("profile", 0, addr - ADDR_PROFILE)
        for channel in (0, 1):
            offset = addr - ADDR_COEF[channel]
            if 0 <= offset < 32:
                return ("coef", channel, offset)
        return None

    def read(self, addr):
        """Returns (error, data)."""
        target = self.decode(addr)
        if target is None:
            return (1, 0)
        kind, channel, index = target
        if kind == "id":
            return (0, (ID_MAGIC << 16) | (ID_VERSION << 8) | self.taps)
        if kind == "status":
            return (0, self.status)
        if kind == "scratch":
            return (0, self.scratch)
        if kind == "profile":
            return (0, self.profile[index])
        if kind == "coef":
            if index >= self.taps:
                return (1, 0)
            return (0, pack_coefficient(*self.coef[channel][index]))
        return (0, getattr(self, kind)[channel])

    def write(self, addr, data):
        """Returns the error bit."""
        data &= 0xFFFF_FFFF
        target = self.decode(addr)
        if target is None:
            return 1
        kind, channel, index = target
        if kind in ("id", "coef"):
            return 1
        if kind == "status":
            self.status &= ~data & 0x3
        elif kind == "scratch":
            self.scratch = data
        elif kind == "ctrl":
            self.ctrl[channel] = data & CTRL_MASK
        elif kind == "guard":
            lead = min(data & 0xFF, GUARD_MAX)
            trail = min((data >> 16) & 0xFF, GUARD_MAX)
            self.guard[channel] = (trail << 16) | lead
        elif kind == "thresh":
            thr_p = max(data & 0xFF, THRESH_MIN)
            thr_v = max((data >> 8) & 0xFF, THRESH_MIN)
            self.thresh[channel] = (thr_v << 8) | thr_p
        elif kind == "avginit":
            self.avginit[channel] = data
        elif kind == "profile":
            modulation = min(data & 0x7, MOD_MAX)
            length = max((data >> 8) & 0xFF, CWLEN_MIN)
            self.profile[index] = (length << 8) | modulation
        return 0

    def snapshot(self, channel, profile):
        ctrl = self.ctrl[channel]
        guard = self.guard[channel]
        thresh = self.thresh[channel]
        avginit = self.avginit[channel]
        entry = self.profile[profile]
        return BurstConfig(
            main_tap=ctrl & 0x7,
            step=(ctrl >> 4) & 0xF,
            shift_p=(ctrl >> 8) & 0xF,
            shift_v=(ctrl >> 12) & 0xF,
            enable_p=bool((ctrl >> 16) & 1),
            enable_v=bool((ctrl >> 17) & 1),
            lead=guard & 0xFF,
            trail=(guard >> 16) & 0xFF,
            thr_p=thresh & 0xFF,
            thr_v=(thresh >> 8) & 0xFF,
            avg_p=max(AVG_FLOOR, avginit & 0xFFFF),
            avg_v=max(AVG_FLOOR, (avginit >> 16) & 0xFFFF),
            modulation=entry & 0x7,
            cw_length=(entry >> 8) & 0xFF,
        )


def reset_coefficients(taps, main_tap=2):
    coef = [(0, 0)] * taps
    coef[main_tap] = (ONE, 0)
    return coef


def pack_coefficient(c_i, c_q):
    return ((c_q & 0xFFFF) << 16) | (c_i & 0xFFFF)


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------

def slice_axis(y, n):
    """Returns (index, error) for one axis with n bits."""
    index = (y + 2048) >> (12 - n)
    level = ((y >> (12 - n)) << (12 - n)) + (1 << (11 - n))
    return index, y - level


def symbol_bits(modulation, index_i, index_q):
    n_i, n_q = AXIS_BITS[modulation]
    value = (gray(index_i) << n_q) | gray(index_q)
    width = n_i + n_q
    return [(value >> bit) & 1 for bit in range(width - 1, -1, -1)]


def level_of(modulation, index_i, index_q):
    """Ideal constellation point for indices, used by the stimulus generator."""
    n_i, n_q = AXIS_BITS[modulation]
    level_i = (index_i << (12 - n_i)) - 2048 + (1 << (11 - n_i))
    level_q = (index_q << (12 - n_q)) - 2048 + (1 << (11 - n_q))
    return level_i, level_q


# ----------------------------------------------------------------------------
# Burst processing
# ----------------------------------------------------------------------------

@dataclass
class Symbol:
    y_i: int
    y_q: int
    bits: list
    power: int
    envelope: int
    limit_p: int
    limit_v: int
    hit: bool
    erased: bool = False


@dataclass
class OutputByte:
    data: int
    erasure: int
    cw_start: int
    cw_end: int


@dataclass
class BurstResult:
    config: BurstConfig
    symbols: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    history: list = field(default_factory=list)
    out_bytes: list = field(default_factory=list)


def equalize(samples, config, taps):
    """Runs the equalizer, slicer and detector over one burst.

    samples is a list of (i, q) pairs as 12-bit signed values. Returns the
    decided symbols and, for every issue, the coefficients after that
    slot's update."""
    count = len(samples)
    main = config.main_tap
    n_i, n_q = AXIS_BITS[config.modulation]

    coef_i = [0] * taps
    coef_q = [0] * taps
    coef_i[main] = ONE
    line = [(0, 0)] * (taps + 1)

    avg_p = config.avg_p
    avg_v = config.avg_v
    last_hit = None
    frozen = []
    symbols = []
    history = []
    last_sign = (1, 1)

    for issue in range(count + main):
        sample = samples[issue] if issue < count else (0, 0)
        line = [sample] + line[:taps]

        # LMS update from the previous output
        previous = issue - 1
        if previous >= main and previous < count and not frozen[previous - main]:
            sign_i, sign_q = last_sign
            for k in range(taps):
                x_i, x_q = line[k + 1]
                grad_i = sign_i * x_i + sign_q * x_q
                grad_q = sign_q * x_i - sign_i * x_q
                coef_i[k] = sat(coef_i[k] - (grad_i >> config.step), 16)
                coef_q[k] = sat(coef_q[k] - (grad_q >> config.step), 16)
        history.append((tuple(coef_i), tuple(coef_q)))

        # filter, round half-up, saturate
        acc_i = 0
        acc_q = 0
        for k in range(taps):
            x_i, x_q = line[k]
            acc_i += coef_i[k] * x_i - coef_q[k] * x_q
            acc_q += coef_i[k] * x_q + coef_q[k] * x_i
        y_i = sat((acc_i + 8192) >> 14, 12)
        y_q = sat((acc_q + 8192) >> 14, 12)

        if issue < main:
            continue

        # slicer
        index_i, err_i = slice_axis(y_i, n_i)
        index_q, err_q = slice_axis(y_q, n_q)
        last_sign = (-1 if err_i < 0 else 1, -1 if err_q < 0 else 1)

        # detector
        power = err_i * err_i + err_q * err_q
        envelope = abs(y_i) + abs(y_q)
        limit_p = (avg_p * config.thr_p) >> 4
        limit_v = (avg_v * config.thr_v) >> 4
        hit = (config.enable_p and power > limit_p) or (config.enable_v and envelope > limit_v)
        avg_p = max(AVG_FLOOR, avg_p + ceil_shift(min(power, limit_p) - avg_p, config.shift_p))
        avg_v = max(AVG_FLOOR, avg_v + ceil_shift(min(envelope, limit_v) - avg_v, config.shift_v))

        index = issue - main
        if hit:
            last_hit = index
        frozen.append(last_hit is not None and index - last_hit <= config.trail)
        symbols.append(Symbol(y_i, y_q, symbol_bits(config.modulation, index_i, index_q),
                              power, envelope, limit_p, limit_v, bool(hit)))

    return symbols, history


def mark_erasures(symbols, config):
    hits = [index for index, symbol in enumerate(symbols) if symbol.hit]
    for h in hits:
        low = max(0, h - config.lead)
        high = min(len(symbols) - 1, h + config.trail)
        for index in range(low, high + 1):
            symbols[index].erased = True
    return hits


def pack(symbols, config):
    bits = []
    owners = []
    for index, symbol in enumerate(symbols):
        bits.extend(symbol.bits)
        owners.extend([index] * len(symbol.bits))
    while len(bits) % 8:
        bits.append(0)
        owners.append(None)

    out = []
    total = len(bits) // 8
    for position in range(total):
        chunk = bits[8 * position:8 * position + 8]
        data = 0
        for bit in chunk:
            data = (data << 1) | bit
        erased = any(owner is not None and symbols[owner].erased
                     for owner in owners[8 * position:8 * position + 8])
        offset = position % config.cw_length
        cw_start = int(offset == 0)
        cw_end = int(offset == config.cw_length - 1 or position == total - 1)
        out.append(OutputByte(data, int(erased), cw_start, cw_end))
    return out


def process_burst(samples, config, taps=DEFAULT_TAPS):
    symbols, history = equalize(samples, config, taps)
    hits = mark_erasures(symbols, config)
    result = BurstResult(config=config, symbols=symbols, hits=hits, history=history)
    result.out_bytes = pack(symbols, config)
    return result


def byte_count(symbol_count, modulation):
    return (symbol_count * sum(AXIS_BITS[modulation]) + 7) // 8
