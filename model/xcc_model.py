import math

# SIZES
ANGLES = 64
RINGS = 16
LINES = 128
COLUMNS = 128
BEATS_PER_LINE = 64
BEATS_PER_FRAME = LINES * BEATS_PER_LINE
READOUT_BEATS = RINGS * 2 * (ANGLES // 2)

SUM_MAX = (1 << 20) - 1
COUNT_MAX = 255
WORD_MIN = -(1 << 21)
WORD_MAX = (1 << 21) - 1
QUOTIENT_MIN = -(1 << 23)
QUOTIENT_MAX = (1 << 23) - 1
CORR_SUM_MIN = -(1 << 31)
CORR_SUM_MAX = (1 << 31) - 1
POWER_SUM_MAX = (1 << 32) - 1
EXP_EMPTY = -32

# REGISTERS
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
FRAMES = 0x014
CENTER_X = 0x018
CENTER_Y = 0x01C
THRESHOLD = 0x020
STOP = 0x060
CORR_SCALE = 0x070
STALL_CYCLES = 0x080
CONFLICT_CYCLES = 0x084
FRAMES_DONE = 0x088
XFORM_CYCLES = 0x08C

START = 1
BUSY = 1 << 0
BIN_SUM_SAT = 1 << 8
BIN_COUNT_SAT = 1 << 9
QUOT_CLAMP = 1 << 10
CORR_SUM_SAT = 1 << 11
POWER_SUM_SAT = 1 << 12
FRAMING_ERROR = 1 << 13

STICKY_NAMES = (
    (BIN_SUM_SAT, "BIN_SUM_SAT"),
    (BIN_COUNT_SAT, "BIN_COUNT_SAT"),
    (QUOT_CLAMP, "QUOT_CLAMP"),
    (CORR_SUM_SAT, "CORR_SUM_SAT"),
    (POWER_SUM_SAT, "POWER_SUM_SAT"),
    (FRAMING_ERROR, "FRAMING_ERROR"),
)

# TRANSFORM SCHEDULE ESTIMATE
RING_FEED_CYCLES = 64
FFT_TAIL_CYCLES = 80
SEPARATION_CYCLES = 70
SECOND_FEED_CYCLES = 64
DIVIDER_CYCLES = 12
ACCUMULATE_CYCLES = 4

CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev6(value):
    result = 0
    for i in range(6):
        result |= ((value >> i) & 1) << (5 - i)
    return result


def sticky_names(status):
    names = [name for bit, name in STICKY_NAMES if status & bit]
    return " ".join(names) if names else "none"


# ROUNDING

def round_shift(value, shift):
    quotient = value >> shift
    rest = value - (quotient << shift)
    halfway = 1 << (shift - 1)
    if rest > halfway or (rest == halfway and quotient & 1):
        quotient += 1
    return quotient


def half(value):
    return round_shift(value, 1)


def rne14(value):
    return round_shift(value, 14)


def sat22(value):
    return min(max(value, WORD_MIN), WORD_MAX)


def half22(value):
    # Only half(2**22 - 1) = 2**21 leaves the 22-bit word, and it is
    # limited to 2**21 - 1 like the multiplier outputs.
    return sat22(half(value))


# CONFIGURATION

class Config:
    def __init__(self, center_x=0, center_y=0, thresholds=None, stops=None, frames=1, corr_scale=0):
        self.center_x = center_x
        self.center_y = center_y
        self.thresholds = list(thresholds) if thresholds else [0] * RINGS
        self.stops = list(stops) if stops else [0] * 4
        self.frames = frames
        self.corr_scale = corr_scale

    def writes(self):
        writes = [
            (FRAMES, self.frames & 0xFFFF),
            (CENTER_X, self.center_x & 0xFFFF),
            (CENTER_Y, self.center_y & 0xFFFF),
        ]
        writes += [(THRESHOLD + 4 * i, t & 0xFFFFFFFF) for i, t in enumerate(self.thresholds)]
        writes += [(STOP + 4 * k, s & 0xFFFFFFFF) for k, s in enumerate(self.stops)]
        writes += [(CORR_SCALE, self.corr_scale & 0x1F)]
        return writes

    def key(self):
        return (self.center_x, self.center_y, tuple(self.thresholds), tuple(self.stops))


def stop_word(x0, x1, y0, y1, enable=True):
    return (int(enable) << 31) | (y1 << 24) | (y0 << 16) | (x1 << 8) | x0


def center_q12_4(pixels):
    return int(round(pixels * 16))


def threshold_of_radius(radius):
    return int(round(radius * radius * 256))


# REMAP

def cordic_angle(dx, dy):
    if dx < 0:
        x, y, z = -dx, -dy, 32768
    else:
        x, y, z = dx, dy, 0

    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step

    # The 19-bit X and Y never wrap for any 17-bit dx and dy within the
    # Q12.4 center range, so a wrap here means a model or input fault.
    assert -(1 << 18) <= x < (1 << 18) and -(1 << 18) <= y < (1 << 18)
    return (z & 0xFFFF) >> 10


def ring_of(r2, thresholds):
    return sum(1 for t in thresholds if t <= r2)


def in_stop(x, y, stops):
    for word in stops:
        if not word >> 31 & 1:
            continue
        x0, x1 = word & 0x7F, word >> 8 & 0x7F
        y0, y1 = word >> 16 & 0x7F, word >> 24 & 0x7F
        if x0 <= x <= x1 and y0 <= y <= y1:
            return True
    return False


def remap_pixel(x, y, config):
    cx = signed(config.center_x, 16)
    cy = signed(config.center_y, 16)
    dx = 16 * x - cx
    dy = 16 * y - cy
    r2 = dx * dx + dy * dy
    assert r2 < (1 << 32)
    return ring_of(r2, config.thresholds), cordic_angle(dx, dy), in_stop(x, y, config.stops)


class Geometry:
    def __init__(self, config):
        self.ring = [[0] * COLUMNS for _ in range(LINES)]
        self.angle = [[0] * COLUMNS for _ in range(LINES)]
        self.stopped = [[False] * COLUMNS for _ in range(LINES)]
        for y in range(LINES):
            for x in range(COLUMNS):
                ring, angle, stopped = remap_pixel(x, y, config)
                self.ring[y][x] = ring
                self.angle[y][x] = angle
                self.stopped[y][x] = stopped

    def bin_of(self, x, y, pixel):
        if pixel >> 15 & 1 or self.stopped[y][x] or self.ring[y][x] >= RINGS:
            return None
        return self.ring[y][x], self.angle[y][x]


# BANKS

def bank_location(ring, angle):
    j = angle >> 2
    return (angle + ring) % 4, ring * 8 + (j >> 1), j & 1


class FrameBuffer:
    def __init__(self):
        self.words = [[0] * 128 for _ in range(4)]
        self.status = 0

    def update(self, ring, angle, intensity, increment):
        bank, address, half_select = bank_location(ring, angle)
        shift = 28 * half_select
        word = self.words[bank][address]
        field = word >> shift & 0xFFFFFFF
        total = (field & 0xFFFFF) + intensity
        count = (field >> 20) + increment
        if total > SUM_MAX:
            total = SUM_MAX
            self.status |= BIN_SUM_SAT
        if count > COUNT_MAX:
            count = COUNT_MAX
            self.status |= BIN_COUNT_SAT
        word &= ~(0xFFFFFFF << shift)
        self.words[bank][address] = word | (count << 20 | total) << shift

    def read_ring(self, ring):
        sums, counts = [], []
        for angle in range(ANGLES):
            bank, address, half_select = bank_location(ring, angle)
            field = self.words[bank][address] >> (28 * half_select) & 0xFFFFFFF
            sums.append(field & 0xFFFFF)
            counts.append(field >> 20)
        return sums, counts


def bin_frame(pixels, geometry):
    """pixels[y][x] holds the 16-bit pixel word."""
    buffer = FrameBuffer()
    conflicts = 0
    for y in range(LINES):
        row = pixels[y]
        for beat in range(BEATS_PER_LINE):
            x = 2 * beat
            even = geometry.bin_of(x, y, row[x])
            odd = geometry.bin_of(x + 1, y, row[x + 1])
            even_count = row[x] & 0xFFF
            odd_count = row[x + 1] & 0xFFF

            if even and odd and even == odd:
                buffer.update(*even, even_count + odd_count, 2)
                continue

            if even and odd and (sum(even) % 4) == (sum(odd) % 4):
                conflicts += 1
            if even:
                buffer.update(*even, even_count, 1)
            if odd:
                buffer.update(*odd, odd_count, 1)
    return buffer, conflicts


# FFT

def twiddle_table():
    cosines = [int(round(16384 * math.cos(2 * math.pi * m / 64))) for m in range(64)]
    sines = [int(round(16384 * math.sin(2 * math.pi * m / 64))) for m in range(64)]
    return cosines, sines


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


def cmul(value, m):
    re, im = value
    c, s = TWIDDLE_COS[m], TWIDDLE_SIN[m]
    return sat22(rne14(re * c + im * s)), sat22(rne14(im * c - re * s))


def _fft_block(z, base, length):
    if length == 1:
        return
    halfway = length // 2
    quarter = length // 4

    # BF2I
    for n in range(halfway):
        a, b = z[base + n], z[base + n + halfway]
        z[base + n] = (half22(a[0] + b[0]), half22(a[1] + b[1]))
        z[base + n + halfway] = (half22(a[0] - b[0]), half22(a[1] - b[1]))

    # BF2II
    for h in (0, 1):
        for n in range(quarter):
            top = base + h * halfway + n
            a, b = z[top], z[top + quarter]
            if h == 1:
                b = (b[1], -b[0])
            z[top] = (half22(a[0] + b[0]), half22(a[1] + b[1]))
            z[top + quarter] = (half22(a[0] - b[0]), half22(a[1] - b[1]))

    # twiddles
    if length in (64, 16):
        step = 64 // length
        for h in (0, 1):
            for q in (0, 1):
                for n3 in range(quarter):
                    p = base + h * halfway + q * quarter + n3
                    z[p] = cmul(z[p], step * n3 * (h + 2 * q))

    for q in range(4):
        _fft_block(z, base + q * quarter, quarter)


def fft64(samples):
    """Returns the 64 outputs in time order; position p holds bin bitrev6(p)."""
    for re, im in samples:
        assert WORD_MIN <= re <= WORD_MAX and WORD_MIN <= im <= WORD_MAX
    z = [(re, im) for re, im in samples]
    _fft_block(z, 0, 64)
    return z


# SEPARATION

def float_encode(value):
    if value == 0:
        return 0, EXP_EMPTY
    exponent = value.bit_length() - 21
    mantissa = value >> exponent if exponent >= 0 else value << -exponent
    return mantissa, exponent


def separate(spectrum):
    mant_i, exp_i, mant_m, exp_m = [], [], [], []
    for k in range(ANGLES):
        m = (ANGLES - k) % ANGLES
        yr_k, yi_k = spectrum[k]
        yr_m, yi_m = spectrum[m]
        sr = yr_k + yr_m
        si = yi_k + yi_m
        dr = yr_k - yr_m
        di = yi_k - yi_m
        v_i = 0 if k == 0 else sr * sr + di * di
        v_m = si * si + dr * dr
        mantissa, exponent = float_encode(v_i)
        mant_i.append(mantissa)
        exp_i.append(exponent)
        mantissa, exponent = float_encode(v_m)
        mant_m.append(mantissa)
        exp_m.append(exponent)
    return mant_i, exp_i, mant_m, exp_m


def align(mantissa, exponent, ring_exponent):
    shift = ring_exponent - exponent
    return 0 if shift >= 22 else mantissa >> shift


def power_value(mantissa, exponent):
    if mantissa == 0:
        return 0
    shift = exponent - 16
    return mantissa << shift if shift >= 0 else mantissa >> -shift


def spectrum_word(mant_i, exp_i, mant_m, exp_m):
    return (mant_i | (exp_i & 0x3F) << 22 | mant_m << 28 | (exp_m & 0x3F) << 50)


# DIVIDER

def overlap_map(counts):
    occupied = [c != 0 for c in counts]
    return [any(occupied[n] and occupied[(n + t) % ANGLES] for n in range(ANGLES))
            for t in range(ANGLES)]


def mask_word(counts):
    return sum(1 << n for n, c in enumerate(counts) if c)


def divide(ci, cm, exp_i, exp_m, overlap, scale=0):
    """Returns the Q8.16 quotient and whether it was clamped."""
    if cm <= 0 or not overlap:
        return 0, False
    shift = 16 + exp_i - exp_m + scale
    magnitude = abs(ci)
    magnitude = magnitude << shift if shift >= 0 else magnitude >> -shift
    quotient = magnitude // cm
    if ci < 0:
        quotient = -quotient
    if quotient > QUOTIENT_MAX:
        return QUOTIENT_MAX, True
    if quotient < QUOTIENT_MIN:
        return QUOTIENT_MIN, True
    return quotient, False


# RING TRANSFORM

class RingResult:
    pass


def transform_ring(sums, counts, scale=0):
    result = RingResult()
    result.sums = sums
    result.counts = counts

    # first pass
    first = fft64([(s, c << 12) for s, c in zip(sums, counts)])
    spectrum = [first[bitrev6(k)] for k in range(ANGLES)]
    result.spectrum = spectrum

    # separation and block exponents
    mant_i, exp_i, mant_m, exp_m = separate(spectrum)
    ring_exp_i = max(exp_i)
    ring_exp_m = max(exp_m)
    result.words = [spectrum_word(*fields) for fields in zip(mant_i, exp_i, mant_m, exp_m)]
    result.exp_i = ring_exp_i
    result.exp_m = ring_exp_m
    result.power = [power_value(mant_i[k], exp_i[k]) for k in range(ANGLES)]

    # second pass
    feed = [(align(mant_i[k], exp_i[k], ring_exp_i), align(mant_m[k], exp_m[k], ring_exp_m))
            for k in range(ANGLES)]
    result.feed = feed
    second = fft64(feed)
    result.ci = [v[0] for v in second]
    result.cm = [v[1] for v in second]

    # normalized correlation, by output position
    overlap = overlap_map(counts)
    result.overlap = [overlap[bitrev6(p)] for p in range(ANGLES)]
    result.quotient = []
    result.clamped = 0
    for p in range(ANGLES):
        q, clamped = divide(result.ci[p], result.cm[p], ring_exp_i, ring_exp_m, result.overlap[p], scale)
        result.quotient.append(q)
        result.clamped += clamped
    return result


def transform_cycles():
    ring = RING_FEED_CYCLES + FFT_TAIL_CYCLES + SEPARATION_CYCLES + SECOND_FEED_CYCLES
    frame = RINGS * ring + FFT_TAIL_CYCLES + DIVIDER_CYCLES + ACCUMULATE_CYCLES
    return ring, frame


# RUNNING SUMS

class RunSums:
    def __init__(self):
        self.corr = [[0] * ANGLES for _ in range(RINGS)]
        self.power = [[0] * ANGLES for _ in range(RINGS)]
        self.status = 0

    def add_ring(self, ring, result, first_frame):
        for p in range(ANGLES):
            value = result.quotient[p]
            if not first_frame:
                value += self.corr[ring][p]
            if value > CORR_SUM_MAX or value < CORR_SUM_MIN:
                value = min(max(value, CORR_SUM_MIN), CORR_SUM_MAX)
                self.status |= CORR_SUM_SAT
            self.corr[ring][p] = value

        for k in range(ANGLES):
            value = result.power[k]
            if not first_frame:
                value += self.power[ring][k]
            if value > POWER_SUM_MAX:
                value = POWER_SUM_MAX
                self.status |= POWER_SUM_SAT
            self.power[ring][k] = value

    def readout(self):
        beats = []
        for ring in range(RINGS):
            for i in range(ANGLES // 2):
                low = self.corr[ring][bitrev6(2 * i)] & 0xFFFFFFFF
                high = self.corr[ring][bitrev6(2 * i + 1)] & 0xFFFFFFFF
                beats.append(high << 32 | low)
            for i in range(ANGLES // 2):
                beats.append(self.power[ring][2 * i + 1] << 32 | self.power[ring][2 * i])
        return [(int(n == len(beats) - 1), data) for n, data in enumerate(beats)]


# STREAM

def frame_beats(pixels):
    beats = []
    for y in range(LINES):
        for beat in range(BEATS_PER_LINE):
            tdata = (pixels[y][2 * beat + 1] & 0xFFFF) << 16 | (pixels[y][2 * beat] & 0xFFFF)
            beats.append((int(beat == BEATS_PER_LINE - 1), int(y == 0 and beat == 0), tdata))
    return beats


class FrameRecord:
    pass


class Engine:
    """Register, framing and run behaviour, with the transforms done at once."""

    def __init__(self):
        self.config = Config()
        self.status = 0
        self.busy = False
        self.run_done = False
        self.frames_wanted = 0
        self.frames_taken = 0
        self.conflict_cycles = 0
        self.xform_cycles = 0
        self.sums = None
        self.readouts = []
        self.records = []
        self.waiting = True
        self.position = 0
        self.taking = False
        self.pixels = None
        self._geometry = {}
        self._last_frame = None

    # registers

    def write(self, address, data):
        """Returns False where the access ends with pslverr."""
        if address == CONTROL:
            if not data & START:
                return True
            if self.busy:
                return False
            self.busy = True
            self.frames_wanted = max(self.config.frames, 1)
            self.frames_taken = 0
            self.conflict_cycles = 0
            self.sums = RunSums()
            return True
        if address == STATUS:
            self.status &= ~(data & 0x3F00)
            return True
        if address == IRQ_STATUS:
            if data & 1:
                self.run_done = False
            return True
        locked = (address in (FRAMES, CENTER_X, CENTER_Y, CORR_SCALE)
                  or THRESHOLD <= address < THRESHOLD + 4 * RINGS
                  or STOP <= address < STOP + 16)
        if not locked:
            return address == IRQ_ENABLE
        if self.busy:
            return False
        if address == FRAMES:
            self.config.frames = data & 0xFFFF
        elif address == CENTER_X:
            self.config.center_x = signed(data, 16)
        elif address == CENTER_Y:
            self.config.center_y = signed(data, 16)
        elif address == CORR_SCALE:
            self.config.corr_scale = data & 0x1F
        elif address < STOP:
            self.config.thresholds[(address - THRESHOLD) // 4] = data & 0xFFFFFFFF
        else:
            self.config.stops[(address - STOP) // 4] = data & 0xFFFFFFFF
        return True

    def geometry(self):
        key = self.config.key()
        if key not in self._geometry:
            self._geometry[key] = Geometry(self.config)
        return self._geometry[key]

    # pixel intake

    def stream(self, beats):
        for tlast, tuser, tdata in beats:
            self.beat(tlast, tuser, tdata)

    def beat(self, tlast, tuser, tdata):
        if self.waiting:
            if not tuser:
                self.status |= FRAMING_ERROR
                return
            self.waiting = False
            self.position = 0
            self.taking = self.busy and self.frames_taken < self.frames_wanted
            if self.taking:
                self.frames_taken += 1
                self.pixels = [[0] * COLUMNS for _ in range(LINES)]
        elif tuser:
            self.status |= FRAMING_ERROR

        line, beat = divmod(self.position, BEATS_PER_LINE)
        if bool(tlast) != (beat == BEATS_PER_LINE - 1):
            self.status |= FRAMING_ERROR
        if self.taking:
            self.pixels[line][2 * beat] = tdata & 0xFFFF
            self.pixels[line][2 * beat + 1] = tdata >> 16 & 0xFFFF

        self.position += 1
        if self.position == BEATS_PER_FRAME:
            self.waiting = True
            if self.taking:
                self.finish_frame()

    def frame_results(self):
        # A run may send one frame many times over, so the bins and
        # transforms of the last frame are kept for the next one.
        key = (tuple(tuple(row) for row in self.pixels), self.config.key(), self.config.corr_scale)
        if self._last_frame is None or self._last_frame[0] != key:
            buffer, conflicts = bin_frame(self.pixels, self.geometry())
            rings = [transform_ring(*buffer.read_ring(ring), self.config.corr_scale) for ring in range(RINGS)]
            self._last_frame = (key, buffer.status, conflicts, rings)
        return self._last_frame[1:]

    def finish_frame(self):
        first_frame = self.frames_taken == 1
        bin_status, conflicts, rings = self.frame_results()
        record = FrameRecord()
        record.conflicts = conflicts
        record.status = bin_status
        record.rings = []
        self.status |= bin_status
        self.conflict_cycles += conflicts

        for ring, result in enumerate(rings):
            if result.clamped:
                self.status |= QUOT_CLAMP
                record.status |= QUOT_CLAMP
            self.sums.add_ring(ring, result, first_frame)
            record.rings.append(result)
        self.status |= self.sums.status
        record.status |= self.sums.status
        self.xform_cycles = transform_cycles()[1]
        self.records.append(record)

        if self.frames_taken == self.frames_wanted:
            self.readouts.append(self.sums.readout())
            self.busy = False
            self.run_done = True
