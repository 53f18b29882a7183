# ============================================================================
# aosta_model.py    Bit-exact reference model of Aosta-TLE
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ELEMENTS = 8
ANGLES = 64
BUFFER_HALF_SYMBOLS = 256
STORED_BITS = 128
RECORDS = 256

ID_VALUE = 0x41544C45

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_INTAKE = 0x0002
ADDR_TIMEOUT = 0x0003
ADDR_TRACKER = 0x0004
ADDR_STATUS = 0x0008
ADDR_COUNT_OVERFLOW = 0x0009
ADDR_COUNT_DISCARDED = 0x000A
ADDR_COUNT_ERROR = 0x000B
ADDR_COUNT_DROPPED = 0x000C
ADDR_COUNT_REPORTS = 0x000D
ADDR_COUNT_TIMEOUT = 0x000E
ADDR_CALIBRATION = 0x1000
ADDR_STEERING = 0x2000

COUNTERS = {
    ADDR_COUNT_OVERFLOW: "overflow",
    ADDR_COUNT_DISCARDED: "discarded",
    ADDR_COUNT_ERROR: "error",
    ADDR_COUNT_DROPPED: "dropped",
    ADDR_COUNT_REPORTS: "reports",
    ADDR_COUNT_TIMEOUT: "timeout",
}

DEFAULTS = {
    ADDR_CONTROL: 0x0,
    ADDR_INTAKE: 0x4,
    ADDR_TIMEOUT: 0x10000,
    ADDR_TRACKER: 0x2080,
}

SETTING_MASKS = {
    ADDR_CONTROL: 0x1F,
    ADDR_INTAKE: 0x3FFF,
    ADDR_TIMEOUT: 0xFFFFFF,
    ADDR_TRACKER: 0xFFFF,
}

CONTROL_ENABLE = 0x01
PLANT_BUFFER = 0x02
PLANT_CALIBRATION = 0x04
PLANT_STEERING = 0x08
PLANT_TRACK = 0x10

STATUS_IDLE = 0x01
STATUS_BUFFER_PARITY = 0x02
STATUS_CAL_PARITY = 0x04
STATUS_STEER_PARITY = 0x08
STATUS_TRACK_PARITY = 0x10
STATUS_OVERRUN = 0x20
STATUS_REFUSED = 0x40
STATUS_READY = 0x80
STATUS_STICKY = 0x7E

CLK_SMP_NS = 1e3 / 81.92

# Reply timing is not modelled; outcomes are accepted only when they hold with
# this many cycles to spare on either side.
TIMING_MARGIN = 300

# Report bound after t0 by MAC lane count. Cases are timed against the longer
# bound, so that the same cases serve both builds.
REPORT_BOUNDS = {1: 1500, 2: 1200}
REPORT_BOUND = max(REPORT_BOUNDS.values())

# Reports that a held port takes before the engine waits: four FIFO pairs and
# the clk_host output stage
REPORT_SLOTS = 5

OVERRUN_SINCE_LAST = 1 << 32
LOST_SINCE_LAST = 1 << 33


class ModelError(Exception):
    pass


def report_bound(lanes):
    if lanes not in REPORT_BOUNDS:
        raise ModelError("LANES must be 1 or 2, not %s" % lanes)
    return REPORT_BOUNDS[lanes]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def clamp(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def parity(value):
    return bin(value).count("1") & 1


def store_word(data, invert=False):
    data &= 0x7FFFFFFF
    return data | ((parity(data) ^ int(invert)) << 31)


def parity_error(word):
    return parity(word) == 1


def complex_word(i, q):
    return (unsigned(i, 15) << 15) | unsigned(q, 15)


def word_complex(word):
    return signed(word >> 15, 15), signed(word, 15)


# ----------------------------------------------------------------------------
# Stimulus generator
# ----------------------------------------------------------------------------

def xorshift(s):
    s ^= (s << 13) & 0xFFFFFFFF
    s ^= s >> 17
    s ^= (s << 5) & 0xFFFFFFFF
    return s


def noise_value(s, k):
    if k == 0:
        return 0
    return ((s >> 16) % (1 << k)) - (1 << (k - 1))


def subcarrier_sign(n, period):
    if period == 0 or (n // period) % 2 == 0:
        return 1
    return -1


@dataclass
class Reply:
    tag: int
    dtag: int
    channel: int
    code: int
    period: int
    rounds: int
    window: int
    bits: list
    delay: int
    error: int
    gap: int
    force: int
    noise: int
    seed: int
    amplitudes: list
    # Buffer at a forced window, not a T field: "busy", or "either" way
    forced: str = ""

    @property
    def nbits(self):
        return len(self.bits)

    @property
    def air_length(self):
        return air_length(self.code, self.nbits)

    @property
    def reference_length(self):
        return reference_length(self.code, self.nbits)

    @property
    def window_cycles(self):
        return self.window * self.rounds * ELEMENTS

    # The time-out releases the buffer TIMEOUT + 14 cycles after the
    # window's last sample
    def release_cycle(self, timeout):
        return self.window_cycles - 1 + timeout + 14

    # Cycles from the window's opening to the end of the dummy bit
    @property
    def end_cycles(self):
        return self.air_length * self.rounds * ELEMENTS

    # Cycles from the window's opening to the end of the last data bit
    @property
    def data_end_cycles(self):
        return self.reference_length * self.rounds * ELEMENTS

    @property
    def last_beat(self):
        return self.end_cycles + self.delay

    @property
    def first_beat(self):
        beats = 1 if self.error else self.nbits
        return self.last_beat - beats + 1

    def bits_hex(self):
        if not self.bits:
            return "-"
        digits = (self.nbits + 3) // 4
        value = 0
        for b in self.bits:
            value = (value << 1) | b
        return format(value, "0%dx" % digits)

    def line(self):
        fields = [self.tag, self.dtag, self.channel, self.code, self.period,
                  self.rounds, self.window, self.nbits, self.bits_hex(),
                  self.delay, self.error, self.gap, self.force, self.noise,
                  self.seed]
        for i, q in self.amplitudes:
            fields += [i, q]
        return "T " + " ".join(str(f) for f in fields)


# The tag sends a dummy bit 1 after its data bits
def sample_stream(reply):
    levels = rebuild(reply.code, list(reply.bits) + [1])
    s = reply.seed
    for h in range(reply.window):
        level = levels[h] if h < len(levels) else 0
        for n in range(reply.rounds):
            sc = subcarrier_sign(n, reply.period)
            for e in range(ELEMENTS):
                s = xorshift(s)
                noise_i = noise_value(s, reply.noise)
                s = xorshift(s)
                noise_q = noise_value(s, reply.noise)
                amp_i, amp_q = reply.amplitudes[e]
                i = clamp(amp_i * level * sc + noise_i, -2048, 2047)
                q = clamp(amp_q * level * sc + noise_q, -2048, 2047)
                yield h, n, e, i, q


# ----------------------------------------------------------------------------
# Integration
# ----------------------------------------------------------------------------

def round_sum(acc, shift):
    bias = (1 << (shift - 1)) if shift > 0 else 0
    return clamp((acc + bias) >> shift, -16384, 16383)


def integrate(reply, period, shift):
    """Half-symbol sums S[h][e] = (I, Q) of a stored window, and the overflow count."""
    limit_lo, limit_hi = -(1 << 21), (1 << 21) - 1
    sums = []
    acc = None
    for h, n, e, i, q in sample_stream(reply):
        if n == 0 and e == 0:
            acc = [[0, 0] for _ in range(ELEMENTS)]
        sign = subcarrier_sign(n, period)
        acc[e][0] = clamp(acc[e][0] + sign * i, limit_lo, limit_hi)
        acc[e][1] = clamp(acc[e][1] + sign * q, limit_lo, limit_hi)
        if n == reply.rounds - 1 and e == ELEMENTS - 1 and h < BUFFER_HALF_SYMBOLS:
            sums.append([(round_sum(a[0], shift), round_sum(a[1], shift)) for a in acc])
    overflow = max(0, reply.window - BUFFER_HALF_SYMBOLS)
    return sums, overflow


def buffer_address(h, e):
    return e // 2, 2 * h + (e & 1)


# ----------------------------------------------------------------------------
# Reference rebuild and hash
# ----------------------------------------------------------------------------

FM0_PREAMBLE = [1, 1, -1, 1, -1, -1, 1, -1, -1, 1, -1, -1]
MILLER_PILOT = [1] * 8
MILLER_PREAMBLE_BITS = [0, 1, 0, 1, 1, 1]


# Half-symbols on air, with the dummy bit
def air_length(code, nbits):
    return (20 if code else 12) + 2 * (nbits + 1)


# Half-symbols of the correlation reference, Lr
def reference_length(code, nbits):
    return (20 if code else 12) + 2 * nbits


def fm0_levels(bits):
    levels = list(FM0_PREAMBLE)
    s = -1
    for b in bits:
        s = -s
        levels.append(s)
        if b == 0:
            s = -s
        levels.append(s)
    return levels


def miller_levels(bits):
    levels = list(MILLER_PILOT)
    s, p = 1, 1
    for b in MILLER_PREAMBLE_BITS + list(bits):
        if b == 0 and p == 0:
            s = -s
        levels.append(s)
        if b == 1:
            s = -s
        levels.append(s)
        p = b
    return levels


def rebuild(code, bits):
    return miller_levels(bits) if code else fm0_levels(bits)


def crc24(bits):
    crc = 0xB704CE
    for b in bits:
        f = ((crc >> 23) & 1) ^ b
        crc = (crc << 1) & 0xFFFFFF
        if f:
            crc ^= 0x864CFB
    return crc


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def correlation_length(code, nbits, stored):
    length = min(reference_length(code, nbits), BUFFER_HALF_SYMBOLS, stored)
    return length, length // 2


def correlate(sums, levels, half):
    y1, y2 = [], []
    for e in range(ELEMENTS):
        c1i = sum(levels[h] * sums[h][e][0] for h in range(half))
        c1q = sum(levels[h] * sums[h][e][1] for h in range(half))
        c2i = sum(levels[h] * sums[h][e][0] for h in range(half, 2 * half))
        c2q = sum(levels[h] * sums[h][e][1] for h in range(half, 2 * half))
        y1.append((scale_correlation(c1i), scale_correlation(c1q)))
        y2.append((scale_correlation(c2i), scale_correlation(c2q)))
    return y1, y2


def scale_correlation(c):
    return clamp((c + 32) >> 6, -32768, 32767)


# ----------------------------------------------------------------------------
# Calibration, Doppler product and scan
# ----------------------------------------------------------------------------

def mulq(a, k):
    ai, aq = a
    ki, kq = k
    i = clamp((ai * ki - aq * kq + 8192) >> 14, -32768, 32767)
    q = clamp((ai * kq + aq * ki + 8192) >> 14, -32768, 32767)
    return i, q


def calibrate(y1, y2, coefficients):
    z1 = [mulq(y1[e], coefficients[e]) for e in range(ELEMENTS)]
    z2 = [mulq(y2[e], coefficients[e]) for e in range(ELEMENTS)]
    x = [((z1[e][0] + z2[e][0]) >> 1, (z1[e][1] + z2[e][1]) >> 1) for e in range(ELEMENTS)]
    return z1, z2, x


def doppler_product(z1, z2):
    di = sum(z2[e][0] * z1[e][0] + z2[e][1] * z1[e][1] for e in range(ELEMENTS))
    dq = sum(z2[e][1] * z1[e][0] - z2[e][0] * z1[e][1] for e in range(ELEMENTS))
    return di, dq


def scan(x, weights):
    """Beam B[a] and power P[a] for every angle; weights[a][e] = (I, Q)."""
    beams, powers = [], []
    for a in range(ANGLES):
        si = sum(weights[a][e][0] * x[e][0] - weights[a][e][1] * x[e][1] for e in range(ELEMENTS))
        sq = sum(weights[a][e][0] * x[e][1] + weights[a][e][1] * x[e][0] for e in range(ELEMENTS))
        bi = clamp((si + 8192) >> 14, -131072, 131071)
        bq = clamp((sq + 8192) >> 14, -131072, 131071)
        beams.append((bi, bq))
        powers.append(bi * bi + bq * bq)
    return beams, powers


def peak(powers):
    best = 0
    for a in range(1, len(powers)):
        if powers[a] > powers[best]:
            best = a
    return best


def interpolate(powers, a):
    if a == 0 or a == len(powers) - 1:
        return 0
    left, centre, right = powers[a - 1], powers[a], powers[a + 1]
    d = 2 * (2 * centre - left - right)
    n = right - left
    if d == 0:
        return 0
    f = (abs(n) * 256) // d
    return -f if n < 0 else f


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

CORDIC_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def cordic(x, y):
    x = signed(x, 24)
    y = signed(y, 24)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        dx = y >> i
        dy = x >> i
        if y >= 0:
            x, y, z = x + dx, y - dy, z + CORDIC_TABLE[i]
        else:
            x, y, z = x - dx, y + dy, z - CORDIC_TABLE[i]
        x = signed(x, 27)
        y = signed(y, 27)
    return z % 65536


# ----------------------------------------------------------------------------
# Range and tracking
# ----------------------------------------------------------------------------

RECORD_FIELDS = [
    ("valid", 0, 1, False),
    ("identity", 1, 16, False),
    ("phase", 17, 16, False),
    ("channel", 33, 6, False),
    ("range_valid", 39, 1, False),
    ("range", 40, 20, False),
    ("range_rate", 60, 16, True),
    ("angle", 76, 18, False),
    ("angle_rate", 94, 16, True),
    ("count", 110, 8, False),
]


def pack_record(record):
    value = 0
    for name, low, width, _ in RECORD_FIELDS:
        value |= unsigned(record[name], width) << low
    return value


def unpack_record(value):
    record = {}
    for name, low, width, is_signed in RECORD_FIELDS:
        raw = (value >> low) & ((1 << width) - 1)
        record[name] = signed(raw, width) if is_signed else raw
    return record


def record_words(value, invert=False):
    return [store_word((value >> (31 * k)) & 0x7FFFFFFF, invert) for k in range(4)]


def words_record(words):
    value = 0
    for k, word in enumerate(words):
        value |= (word & 0x7FFFFFFF) << (31 * k)
    return value


def range_cm(dphi, dc_magnitude):
    return (dphi * 30000 // dc_magnitude) // 65536


def alpha_beta(x, v, z, alpha, beta, xmax):
    p = x + v
    e = 16 * z - p
    x_new = clamp(p + ((alpha * e) >> 8), 0, xmax)
    v_new = clamp(v + ((beta * e) >> 8), -32768, 32767)
    return x_new, v_new


@dataclass
class TrackResult:
    record: dict
    new_track: int = 0
    collision: int = 0
    measured: int = 0
    parity: int = 0


def track_update(words, identity, channel, phi_b, theta_m, alpha, beta):
    bad = any(parity_error(w) for w in words)
    old = unpack_record(words_record(words))
    if bad or not old["valid"] or old["identity"] != identity:
        record = dict(valid=1, identity=identity, phase=phi_b, channel=channel,
                      range_valid=0, range=0, range_rate=0, angle=theta_m * 16,
                      angle_rate=0, count=1)
        collision = int(old["valid"] == 1 and not bad and old["identity"] != identity)
        return TrackResult(record, new_track=1, collision=collision, parity=int(bad))

    record = dict(old)
    measured = 0
    if channel != old["channel"]:
        dc = channel - old["channel"]
        if dc > 0:
            dphi = (old["phase"] - phi_b) % 65536
        else:
            dphi = (phi_b - old["phase"]) % 65536
        r = range_cm(dphi, abs(dc))
        if not old["range_valid"]:
            record["range"] = 16 * r
            record["range_rate"] = 0
            record["range_valid"] = 1
        else:
            record["range"], record["range_rate"] = alpha_beta(
                old["range"], old["range_rate"], r, alpha, beta, (1 << 20) - 1)
        measured = 1
    record["phase"] = phi_b
    record["channel"] = channel
    record["angle"], record["angle_rate"] = alpha_beta(
        old["angle"], old["angle_rate"], theta_m, alpha, beta, (1 << 18) - 1)
    record["count"] = min(old["count"] + 1, 255)
    return TrackResult(record, measured=measured)


# ----------------------------------------------------------------------------
# Report words
# ----------------------------------------------------------------------------

def report_words(index, identity, channel, phi_b, phi_d, record, theta_m, half, flags):
    word0 = (index << 56) | (identity << 40) | (channel << 34) | (phi_b << 16) | phi_d
    word1 = (((record["range"] >> 4) & 0xFFFF) << 48) \
        | (((record["angle"] >> 4) & 0x3FFF) << 32) \
        | ((theta_m & 0xFFFF) << 16) | ((half & 0xFF) << 8) | flags
    return word0, word1


# ----------------------------------------------------------------------------
# Processing of one paired data reply
# ----------------------------------------------------------------------------

@dataclass
class Job:
    sums: list
    code: int
    bits: list
    channel: int
    alpha: int
    beta: int
    buffer_bad: bool = False


@dataclass
class JobResult:
    half: int
    words: tuple = None
    index: int = 0
    identity: int = 0
    flags: int = 0
    detail: dict = field(default_factory=dict)
    # Word 0 bits 32 and 33, set by the engine; None where timing decides them
    overrun: int = 0
    lost: int = 0

    def expect(self):
        """Word 0, word 1 and the bits of word 0 that are left open."""
        word0, word1 = self.words
        unknown = 0
        if self.overrun is None:
            unknown |= OVERRUN_SINCE_LAST
        else:
            word0 |= self.overrun << 32
        if self.lost is None:
            unknown |= LOST_SINCE_LAST
        else:
            word0 |= self.lost << 33
        return word0, word1, unknown


# ----------------------------------------------------------------------------
# Overrun since the last report
# ----------------------------------------------------------------------------

def merge_overrun(value, certain):
    return 1 if certain or value == 1 else None


class OverrunFlag:
    """overrun_since_last between two report writes; None when unknown."""

    def __init__(self):
        self.value = 0

    def event(self, certain=True):
        self.value = merge_overrun(self.value, certain)

    def store(self, event=False):
        # An overrun taken in the cycle of the write goes to the next report
        carried = self.value
        self.value = 1 if event else 0
        return carried

    def reset(self):
        self.value = 0


class LostFlag(OverrunFlag):
    """lost_since_last between two report writes; None when unknown."""


# A report not yet known to be in the FIFO. It is waiting while a held port
# keeps it in the engine, and loose once it may have been written already.
@dataclass
class OpenReport:
    result: JobResult
    waiting: bool = False
    loose: bool = False
    # t0 in cycles after the last stored window opened, 0 for earlier replies
    t0: int = 0


def process(job, calibration, steering, track, plant_track):
    """Correlate, calibrate, scan and track one paired data reply.

    calibration and steering are lists of 512 stored words, track is a list of
    256 records of four stored words; the track entry is updated in place.
    """
    stored = len(job.sums)
    length, half = correlation_length(job.code, len(job.bits), stored)
    result = JobResult(half)
    if half == 0:
        return result

    levels = rebuild(job.code, job.bits[:STORED_BITS])
    y1, y2 = correlate(job.sums, levels, half)

    cal_bad = False
    coefficients = []
    for e in range(ELEMENTS):
        word = calibration[8 * job.channel + e]
        if word is None:
            raise ModelError("calibration word %d used before it was loaded" % (8 * job.channel + e))
        cal_bad |= parity_error(word)
        coefficients.append(word_complex(word))
    z1, z2, x = calibrate(y1, y2, coefficients)

    di, dq = doppler_product(z1, z2)
    phi_d = cordic(di >> 12, dq >> 12)

    steer_bad = False
    weights = []
    for a in range(ANGLES):
        row = []
        for e in range(ELEMENTS):
            word = steering[8 * a + e]
            if word is None:
                raise ModelError("steering word %d used before it was loaded" % (8 * a + e))
            steer_bad |= parity_error(word)
            row.append(word_complex(word))
        weights.append(row)
    beams, powers = scan(x, weights)
    best = peak(powers)
    offset = interpolate(powers, best)
    theta_m = 256 * best + offset
    phi_b = cordic(beams[best][0] * 64, beams[best][1] * 64)

    crc = crc24(job.bits)
    index = crc & 0xFF
    identity = crc >> 8
    update = track_update(track[index], identity, job.channel, phi_b, theta_m, job.alpha, job.beta)
    track[index] = record_words(pack_record(update.record), plant_track)

    flags = (update.parity << 7) | (int(steer_bad) << 6) | (int(cal_bad) << 5) \
        | (int(job.buffer_bad) << 4) | (update.record["range_valid"] << 3) \
        | (update.measured << 2) | (update.collision << 1) | update.new_track
    result.words = report_words(index, identity, job.channel, phi_b, phi_d,
                                update.record, theta_m, half, flags)
    result.index = index
    result.identity = identity
    result.flags = flags
    result.detail = dict(length=length, y1=y1, y2=y2, x=x, doppler=(di, dq), peak=best,
                         offset=offset, theta_m=theta_m, phi_b=phi_b, phi_d=phi_d,
                         powers=powers, record=update.record)
    return result


# ----------------------------------------------------------------------------
# Engine state and case commands
# ----------------------------------------------------------------------------

class Engine:
    """Block state as seen at the ports, driven by the commands of one case.

    Counters and the overrun bit may become unknown (None) where a case lets
    the outcome depend on timing; reading them then is a case error. The
    overrun and lost flags of a report may be unknown as well, and are then
    left open.
    """

    def __init__(self):
        self.calibration = [None] * 512
        self.steering = [None] * 512
        self.delivered = True
        self.slots = None
        self.reset_smp()

    # Resets
    def reset_smp(self):
        self.settings = dict(DEFAULTS)
        self.status = 0
        self.overrun_unknown = False
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.flag = OverrunFlag()
        self.lost_flag = LostFlag()
        self.open = []
        self.disabled_by_reset = True
        self.quiet = True
        self.previous = None
        self.discarded_tags = []
        self.clear_tracks()

    def clear_tracks(self):
        self.track = [record_words(0) for _ in range(RECORDS)]

    @property
    def enabled(self):
        return bool(self.settings[ADDR_CONTROL] & CONTROL_ENABLE)

    def idle(self):
        if self.enabled:
            return False
        if not self.quiet:
            raise ModelError("idle depends on timing: wait for the replies first")
        return True

    def count(self, name, step=1):
        value = self.counters[name]
        if value is None:
            return
        if name == "reports":
            self.counters[name] = (value + step) & 0xFFFF
        else:
            self.counters[name] = min(value + step, 0xFFFF)

    # Register access
    def write(self, addr, data):
        if addr == ADDR_CONTROL:
            self.disabled_by_reset = False
            value = data & SETTING_MASKS[addr]
            plants = (value ^ self.settings[addr]) & ~CONTROL_ENABLE
            if plants and not self.quiet:
                raise ModelError("parity plant changed while a reply may be in flight")
            self.settings[addr] = value
        elif addr in SETTING_MASKS:
            self.settings[addr] = data & SETTING_MASKS[addr]
        elif addr == ADDR_STATUS:
            self.status &= ~(data & STATUS_STICKY)
            if data & STATUS_OVERRUN:
                self.overrun_unknown = False
        elif addr in COUNTERS:
            self.counters[COUNTERS[addr]] = 0
        elif self.table(addr) is not None:
            table, offset, plant = self.table(addr)
            if not self.idle():
                self.status |= STATUS_REFUSED
                return True
            table[offset] = store_word(data, bool(self.settings[ADDR_CONTROL] & plant))
        return False

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE, False
        if addr in SETTING_MASKS:
            return self.settings[addr], False
        if addr == ADDR_STATUS:
            if self.overrun_unknown:
                raise ModelError("STATUS overrun depends on timing: clear it first")
            idle = STATUS_IDLE if self.idle() else 0
            return self.status | idle | STATUS_READY, False
        if addr in COUNTERS:
            value = self.counters[COUNTERS[addr]]
            if value is None:
                raise ModelError("counter %04x depends on timing: clear it first" % addr)
            return value, False
        if self.table(addr) is not None:
            table, offset, _ = self.table(addr)
            if not self.idle():
                self.status |= STATUS_REFUSED
                return 0, True
            word = table[offset]
            if word is None:
                raise ModelError("table word %04x read before it was loaded" % addr)
            if parity_error(word):
                self.status |= STATUS_CAL_PARITY if table is self.calibration else STATUS_STEER_PARITY
            return word, False
        return 0, False

    def table(self, addr):
        if ADDR_CALIBRATION <= addr < ADDR_CALIBRATION + 512:
            return self.calibration, addr - ADDR_CALIBRATION, PLANT_CALIBRATION
        if ADDR_STEERING <= addr < ADDR_STEERING + 512:
            return self.steering, addr - ADDR_STEERING, PLANT_STEERING
        return None

    # Quiet points: settle when the engine has finished, drain when the host
    # has also taken every report
    def settle(self):
        self.quiet = True
        self.open = [report for report in self.open if report.waiting]

    def drain(self):
        self.quiet = True
        self.delivered = True
        self.slots = None
        self.open = []

    # Report port held: the engine keeps what does not fit until the release
    def hold(self, slots=REPORT_SLOTS):
        self.slots = slots

    def release(self):
        self.slots = None
        for report in self.open:
            report.waiting = False

    # Overrun flag. An overrun goes to the first report written into the FIFO
    # after it. Reports that may have been written before it share the doubt.
    def overrun(self, certain):
        doubtful = False
        for report in self.open:
            if not report.loose:
                hit = certain and not doubtful
                report.result.overrun = merge_overrun(report.result.overrun, hit)
                return
            report.result.overrun = merge_overrun(report.result.overrun, False)
            doubtful = True
        self.flag.event(certain and not doubtful)

    # Lost flag. A loss goes to the first report written into the FIFO after
    # it. at is the loss time in cycles after the last stored window opened,
    # or None where it is not known. A report is written by t0 plus the report
    # bound, and a held one only after the release.
    def lost(self, at=None, happened=True):
        doubtful = not happened
        for report in self.open:
            if report.waiting or (at is not None and at < report.t0):
                report.result.lost = merge_overrun(report.result.lost, not doubtful)
                return
            if at is not None and at >= report.t0 + REPORT_BOUND + TIMING_MARGIN:
                continue
            report.result.lost = merge_overrun(report.result.lost, False)
            doubtful = True
        self.lost_flag.event(not doubtful)

    def window_stored(self):
        for report in self.open:
            report.t0 = 0

    def window_passed(self, reply):
        # A window that waited for smp_ready opened after the t0 of every open
        # report, so a long one outlasts their report bound.
        written = not reply.force and reply.window_cycles >= REPORT_BOUND + TIMING_MARGIN
        if written:
            self.open = [report for report in self.open if report.waiting]
        for report in self.open:
            report.loose = not report.waiting

    def report_written(self, result, t0):
        result.overrun = self.flag.store()
        result.lost = self.lost_flag.store()
        waiting = False
        if self.slots is not None:
            waiting = self.slots == 0
            self.slots = max(0, self.slots - 1)
        self.open.append(OpenReport(result, waiting, t0=t0))

    def reset(self, domain, length_ns, when, reply=None):
        """Apply a Z command; returns the reports of reply, which is cut or not."""
        if when == "now":
            if domain in ("smp", "host", "all") and not self.quiet:
                raise ModelError("reset of %s between replies needs a quiet engine" % domain)
            if domain in ("host", "all") and not self.delivered:
                # A report in the host stage is lost, whether counted or not
                self.counters["dropped"] = None
            if domain in ("smp", "all"):
                self.reset_smp()
            return []
        return self.reply(reply, (domain, length_ns, int(when)))

    # Replies
    def reply(self, reply, reset=None):
        self.check_tag(reply)
        if reply.first_beat < 1:
            raise ModelError("the first beat must come after the cycle in which its window opens")
        self.quiet = False
        previous, self.previous = self.previous, None
        cut = reset is not None and reset[0] in ("smp", "all")
        drop = False
        if reset is not None and reset[0] == "host":
            drop = self.host_reset_drops(reply, reset)

        # window
        stored = False
        if reply.force:
            if reply.forced == "busy":
                self.check_busy(previous, reply)
                self.status |= STATUS_OVERRUN
                self.overrun(certain=True)
            elif reply.forced == "disabled":
                self.check_disabled()
                self.status |= STATUS_OVERRUN
                self.overrun(certain=True)
            elif reply.forced == "either":
                if not reply.error:
                    raise ModelError("a window that may or may not be stored must get an error reply")
                self.overrun_unknown = True
                self.overrun(certain=False)
                self.window_passed(reply)
                self.lost(happened=False)
                self.counters["error"] = None
                self.counters["discarded"] = None
                self.discarded_tags.append([reply.dtag, 2])
                return []
            else:
                raise ModelError("forced window without a stated buffer state")
        else:
            if not self.enabled:
                raise ModelError("a window that waits for smp_ready while the engine is disabled")
            stored = True
            self.window_stored()
        self.window_passed(reply)

        # The window may still be open when the reset ends, and then overruns
        if cut:
            self.check_cut(reply, reset)
            self.reset_smp()
            self.quiet = False
            self.overrun_unknown = True
            self.overrun(certain=False)
            self.lost()
            self.count("discarded")
            self.discarded_tags.append([reply.dtag, 2])
            return []

        # The forced window's reply follows the previous one on the decoder port
        if not stored:
            if reply.forced == "busy":
                before = previous[1]
                self.lost(max(before.window_cycles + reply.gap + reply.last_beat,
                              before.last_beat + 1))
            else:
                self.lost()
            self.count("discarded")
            self.discarded_tags.append([reply.dtag, 2])
            return []

        intake = self.settings[ADDR_INTAKE]
        timeout = self.settings[ADDR_TIMEOUT]
        tracker = self.settings[ADDR_TRACKER]
        shift = intake & 0x7
        period = (intake >> 3) & 0x3FF
        code = (intake >> 13) & 1
        sums, overflow = integrate(reply, period, shift)
        self.count("overflow", overflow)
        buffer_bad = bool(self.settings[ADDR_CONTROL] & PLANT_BUFFER)

        # pairing
        if reply.dtag != reply.tag:
            for at in sorted((reply.last_beat, reply.release_cycle(timeout))):
                self.lost(at)
            self.count("discarded")
            self.count("timeout")
            self.discarded_tags.append([reply.dtag, 2])
            return []
        if not self.reply_in_time(reply, timeout, previous):
            for at in sorted((reply.last_beat, reply.release_cycle(timeout))):
                self.lost(at)
            self.count("discarded")
            self.count("timeout")
            self.discarded_tags.append([reply.dtag, 2])
            self.previous = ("late", reply)
            return []
        self.previous = ("paired", reply)

        if reply.error:
            self.count("error")
            return []

        job = Job(sums, code, reply.bits, reply.channel, tracker & 0xFF, (tracker >> 8) & 0xFF,
                  buffer_bad)
        plant_track = bool(self.settings[ADDR_CONTROL] & PLANT_TRACK)
        result = process(job, self.calibration, self.steering, self.track, plant_track)
        if result.words is None:
            self.count("error")
            return []

        if buffer_bad:
            self.status |= STATUS_BUFFER_PARITY
        if result.flags & 0x20:
            self.status |= STATUS_CAL_PARITY
        if result.flags & 0x40:
            self.status |= STATUS_STEER_PARITY
        if result.flags & 0x80:
            self.status |= STATUS_TRACK_PARITY
        if drop:
            self.count("dropped")
            return []
        self.count("reports")
        self.report_written(result, reply.last_beat)
        self.delivered = False
        return [result]

    # Timing rules
    def check_tag(self, reply):
        for entry in self.discarded_tags:
            if entry[0] == reply.tag:
                raise ModelError("tag %d reused while a discarded reply with that tag may be pending"
                                 % reply.tag)
        for entry in self.discarded_tags:
            entry[1] -= 1
        self.discarded_tags = [entry for entry in self.discarded_tags if entry[1] > 0]

    def reply_in_time(self, reply, timeout, previous):
        after_close_last = reply.last_beat - reply.window_cycles
        after_close_first = reply.first_beat - reply.window_cycles
        if previous is not None and previous[0] == "late" and timeout < 20000:
            raise ModelError("reply after a late one needs a long TIMEOUT")
        if after_close_last + TIMING_MARGIN < timeout:
            return True
        if after_close_first > timeout + TIMING_MARGIN:
            return False
        raise ModelError("reply within %d cycles of its time-out" % TIMING_MARGIN)

    def check_busy(self, previous, reply):
        if previous is None or previous[0] != "paired":
            raise ModelError("forced window needs a paired reply still in progress before it")
        before = previous[1]
        if before.last_beat - before.window_cycles < reply.gap + TIMING_MARGIN:
            raise ModelError("forced window may find the buffer free")

    def check_disabled(self):
        # After a disabling write the engine may still take a window for a while
        if self.enabled or not self.disabled_by_reset:
            raise ModelError("a window forced onto a disabled engine must come between "
                             "rst_smp_n and the next CONTROL write")

    def check_cut(self, reply, reset):
        _, length_ns, start = reset
        end = start + int(length_ns / CLK_SMP_NS) + 1
        if start < 1 or end + TIMING_MARGIN > reply.first_beat or end > reply.window_cycles:
            raise ModelError("reset does not cut the window cleanly")

    def host_reset_drops(self, reply, reset):
        _, length_ns, start = reset
        end = start + int(length_ns / CLK_SMP_NS) + 1
        if end + TIMING_MARGIN < reply.first_beat:
            return False
        if start + TIMING_MARGIN < reply.first_beat \
                and end > reply.last_beat + REPORT_BOUND + 2 * TIMING_MARGIN:
            return True
        raise ModelError("host reset neither clears the report nor misses it")
