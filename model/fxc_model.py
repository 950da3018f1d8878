import functools
import math

import numpy as np

# SIZES
STATIONS = 8
BEATS = 16
ENTRIES = 24
BINS = 16
BASELINES = [(i, j) for i in range(STATIONS) for j in range(i, STATIONS)]
RESULTS = (ENTRIES + BINS) * len(BASELINES)

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
MANTISSA_MIN = -32
MANTISSA_MAX = 31

# REGISTERS
ID = 0x46584301
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_DROPS = 0x00C
REG_INSTANCE = 0x010
REG_ZOOM = 0x014
REG_TABLE = 0x100

CTRL_ENABLE = 1
CTRL_SOFT_CLEAR = 2
CTRL_COMMIT = 4

STATUS_CLEARING = 1
STATUS_EARLY_BOUNDARY = 2
STATUS_SWAP_PENDING = 4
STATUS_DRAIN_BUSY = 8

_FIRST = np.array([i for i, _ in BASELINES])
_SECOND = np.array([j for _, j in BASELINES])


def saturate(value):
    return np.minimum(np.maximum(value, INT32_MIN), INT32_MAX)


def rhe(value, shift):
    """Divide by 2**shift and round half to even (shift >= 1)."""
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


# SAMPLES
def unpack(data):
    """Split a 128-bit beat into exponent, real and imaginary arrays of the 8 stations."""
    words = np.array([(data >> (16 * s)) & 0xFFFF for s in range(STATIONS)], dtype=np.int64)
    exp = words >> 12
    re = (words >> 6) & 0x3F
    im = words & 0x3F
    re = np.where(re >= 32, re - 64, re)
    im = np.where(im >= 32, im - 64, im)
    return exp, re, im


def pack(exp, re, im):
    data = 0
    for s in range(STATIONS):
        word = (int(exp[s]) << 12) | ((int(re[s]) & 0x3F) << 6) | (int(im[s]) & 0x3F)
        data |= word << (16 * s)
    return data


def header(channel, index, boundary=False, reserved=0):
    return (reserved << 13) | (int(boundary) << 12) | (index << 8) | channel


# INPUT SCALER
def scale(exp, re, im, offset):
    exp = np.asarray(exp, dtype=np.int64)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    target = exp - offset
    up = np.clip(target - 15, 0, None)
    down = np.clip(-target, 0, None)

    def left(m):
        return np.clip(m << up, MANTISSA_MIN, MANTISSA_MAX)

    def right(m):
        return np.sign(m) * (np.abs(m) >> down)

    out_re = np.where(target > 15, left(re), np.where(target < 0, right(re), re))
    out_im = np.where(target > 15, left(im), np.where(target < 0, right(im), im))
    out_exp = np.clip(target, 0, 15)
    return out_exp, out_re, out_im


def decode_entry(value):
    channel = value & 0xFF
    offset = (value >> 8) & 0x1F
    if offset >= 16:
        offset -= 32
    valid = bool((value >> 16) & 1)
    return channel, offset, valid


def encode_entry(channel, offset, valid=True):
    return (int(valid) << 16) | ((offset & 0x1F) << 8) | channel


# PRODUCTS
def products(exp, re, im):
    """The 36 saturated baseline products a * conj(b) of one beat."""
    ar, ai, ea = re[_FIRST], im[_FIRST], exp[_FIRST]
    br, bi, eb = re[_SECOND], im[_SECOND], exp[_SECOND]
    shift = ea + eb
    product_re = saturate((ar * br + ai * bi) << shift)
    product_im = saturate((ai * br - ar * bi) << shift)
    return product_re, product_im


def lane_sums(beats):
    """Coarse sums of one burst, from zero with saturation at every addition."""
    sum_re = np.zeros(len(BASELINES), dtype=np.int64)
    sum_im = np.zeros(len(BASELINES), dtype=np.int64)
    for exp, re, im in beats:
        product_re, product_im = products(exp, re, im)
        sum_re = saturate(sum_re + product_re)
        sum_im = saturate(sum_im + product_im)
    return sum_re, sum_im


# ZOOM FFT
def twiddle(m):
    angle = 2 * math.pi * m / 16
    return round(256 * math.cos(angle)), -round(256 * math.sin(angle))


def _rotate(re, im, power):
    """Multiply by (-j)**power."""
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def fft16(exp, re, im):
    """Bins 0..15 of 16 scaled samples as (exp, re, im); extra axes are stations."""
    x_re = np.asarray(re, dtype=np.int64) << np.asarray(exp, dtype=np.int64)
    x_im = np.asarray(im, dtype=np.int64) << np.asarray(exp, dtype=np.int64)
    shape = (4, 4) + x_re.shape[1:]

    # stage 1
    y_re = np.zeros(shape, dtype=np.int64)
    y_im = np.zeros(shape, dtype=np.int64)
    for n2 in range(4):
        for k1 in range(4):
            for n1 in range(4):
                r, i = _rotate(x_re[4 * n1 + n2], x_im[4 * n1 + n2], n1 * k1)
                y_re[n2, k1] += r
                y_im[n2, k1] += i

    # twiddle
    z_re = np.zeros(shape, dtype=np.int64)
    z_im = np.zeros(shape, dtype=np.int64)
    for n2 in range(4):
        for k1 in range(4):
            t_re, t_im = twiddle(n2 * k1)
            z_re[n2, k1] = rhe(y_re[n2, k1] * t_re - y_im[n2, k1] * t_im, 8)
            z_im[n2, k1] = rhe(y_re[n2, k1] * t_im + y_im[n2, k1] * t_re, 8)

    # stage 2
    big_re = np.zeros((BINS,) + x_re.shape[1:], dtype=np.int64)
    big_im = np.zeros((BINS,) + x_re.shape[1:], dtype=np.int64)
    for k1 in range(4):
        for k2 in range(4):
            for n2 in range(4):
                r, i = _rotate(z_re[n2, k1], z_im[n2, k1], n2 * k2)
                big_re[k1 + 4 * k2] += r
                big_im[k1 + 4 * k2] += i

    return renormalize(big_re, big_im)


def renormalize(big_re, big_im):
    out_exp = np.full(big_re.shape, 15, dtype=np.int64)
    out_re = np.clip(rhe(big_re, 17), MANTISSA_MIN, MANTISSA_MAX)
    out_im = np.clip(rhe(big_im, 17), MANTISSA_MIN, MANTISSA_MAX)
    done = np.zeros(big_re.shape, dtype=bool)
    for e in range(16):
        r = rhe(big_re, e + 2)
        i = rhe(big_im, e + 2)
        fits = ~done & (r >= MANTISSA_MIN) & (r <= MANTISSA_MAX) & (i >= MANTISSA_MIN) & (i <= MANTISSA_MAX)
        out_exp = np.where(fits, e, out_exp)
        out_re = np.where(fits, r, out_re)
        out_im = np.where(fits, i, out_im)
        done |= fits
    return out_exp, out_re, out_im


def spectra(beats):
    """Per-bin station samples of a zoomed burst: list of 16 (exp, re, im) beats."""
    exp = np.array([b[0] for b in beats])
    re = np.array([b[1] for b in beats])
    im = np.array([b[2] for b in beats])
    bins_exp, bins_re, bins_im = fft16(exp, re, im)
    return [(bins_exp[k], bins_re[k], bins_im[k]) for k in range(BINS)]


# ACCUMULATOR SET
class Sums:
    def __init__(self):
        self.coarse_re = np.zeros((ENTRIES, len(BASELINES)), dtype=np.int64)
        self.coarse_im = np.zeros((ENTRIES, len(BASELINES)), dtype=np.int64)
        self.zoom_re = np.zeros((BINS, len(BASELINES)), dtype=np.int64)
        self.zoom_im = np.zeros((BINS, len(BASELINES)), dtype=np.int64)

    def add(self, entry, terms):
        """Accumulate the lane sums and zoom products of one burst into an entry."""
        lane_re, lane_im, zoom_re, zoom_im = terms
        self.coarse_re[entry] = saturate(self.coarse_re[entry] + lane_re)
        self.coarse_im[entry] = saturate(self.coarse_im[entry] + lane_im)
        for k in range(len(zoom_re)):
            self.zoom_re[k] = saturate(self.zoom_re[k] + zoom_re[k])
            self.zoom_im[k] = saturate(self.zoom_im[k] + zoom_im[k])


def burst_terms(beats, zoom):
    """Lane sums and, if zoomed, the saturated zoom products of one burst of scaled beats."""
    lane_re, lane_im = lane_sums(beats)
    zoom_re, zoom_im = [], []
    if zoom:
        for exp, re, im in spectra(beats):
            product_re, product_im = products(exp, re, im)
            zoom_re.append(product_re)
            zoom_im.append(product_im)
    return lane_re, lane_im, zoom_re, zoom_im


@functools.lru_cache(maxsize=4096)
def raw_burst_terms(raw, offset, zoom):
    beats = [scale(*unpack(data), offset) for data in raw]
    return burst_terms(beats, zoom)


def result_tag(zoom, parity, instance, baseline, index):
    return (int(zoom) << 15) | (parity << 14) | (instance << 12) | (baseline << 6) | index


def result_data(re, im):
    return ((int(re) & 0xFFFFFFFF) << 32) | (int(im) & 0xFFFFFFFF)


def drain(sums, zoom_entry, parity, instance):
    """The 1,440 result beats of one set in drain order, as (tag, data)."""
    order = [c for c in range(ENTRIES) if c != zoom_entry]
    if zoom_entry is not None:
        order.append(zoom_entry)
    beats = []
    for c in order:
        for b in range(len(BASELINES)):
            tag = result_tag(False, parity, instance, b, c)
            beats.append((tag, result_data(sums.coarse_re[c, b], sums.coarse_im[c, b])))
    for k in range(BINS):
        for b in range(len(BASELINES)):
            tag = result_tag(True, parity, instance, b, k)
            beats.append((tag, result_data(sums.zoom_re[k, b], sums.zoom_im[k, b])))
    return beats


# COPY OF FXC
class Burst:
    def __init__(self, channel, entry, offset, zoom, sums):
        """A burst latched at beat 0; beats holds the raw data words."""
        self.channel = channel
        self.entry = entry
        self.offset = offset
        self.zoom = zoom
        self.sums = sums
        self.beats = []


class Copy:
    """One copy at the level of beats and register writes.

    What depends on timing is told by the caller: clear_done() when the
    256-cycle clear has ended and drain_done() when the running drain has
    finished. Tests keep owned bursts far enough apart that none finds its
    raw buffer or spectra set taken.
    """

    def __init__(self):
        self.results = []
        self.core_reset()

    def core_reset(self):
        self.enable = False
        self.commit = False
        self.instance = 0
        self.shadow_table = [0] * ENTRIES
        self.shadow_zoom = 0
        self.table = [0] * ENTRIES
        self.zoom = 0
        self.drops = 0
        self.early_boundary = False
        self.stream_parity = 0
        self.parity = 0
        self.sums = Sums()
        self.clearing = True
        self.draining = False
        self.pending = False
        self.pending_parity = 0
        self.burst = None

    # registers
    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = bool(data & CTRL_ENABLE)
            if data & CTRL_COMMIT:
                self.commit = True
            if data & CTRL_SOFT_CLEAR:
                self.soft_clear()
        elif address == REG_STATUS:
            if data & STATUS_EARLY_BOUNDARY:
                self.early_boundary = False
        elif address == REG_DROPS:
            self.drops = 0
        elif address == REG_INSTANCE:
            self.instance = data & 3
        elif address == REG_ZOOM:
            self.shadow_zoom = data & 0x11F
        elif REG_TABLE <= address < REG_TABLE + 4 * ENTRIES and address % 4 == 0:
            self.shadow_table[(address - REG_TABLE) // 4] = data & 0x11FFF

    def read(self, address):
        if address == REG_ID:
            return ID
        if address == REG_CTRL:
            return int(self.enable) | (int(self.commit) << 2)
        if address == REG_STATUS:
            return (int(self.clearing) | (int(self.early_boundary) << 1)
                    | (int(self.pending) << 2) | (int(self.draining) << 3))
        if address == REG_DROPS:
            return self.drops
        if address == REG_INSTANCE:
            return self.instance
        if address == REG_ZOOM:
            return self.shadow_zoom
        if REG_TABLE <= address < REG_TABLE + 4 * ENTRIES and address % 4 == 0:
            return self.shadow_table[(address - REG_TABLE) // 4]
        return 0

    def zoom_entry(self):
        entry = self.zoom & 0x1F
        if not (self.zoom >> 8) & 1 or entry >= ENTRIES:
            return None
        if not decode_entry(self.table[entry])[2]:
            return None
        return entry

    def owner(self, channel):
        for c in range(ENTRIES):
            ch, _, valid = decode_entry(self.table[c])
            if valid and ch == channel:
                return c
        return None

    # clears, swaps and drains
    def soft_clear(self):
        self.load_shadows()
        self.sums = Sums()
        self.pending = False
        self.draining = False
        self.burst = None
        self.clearing = True

    def clear_done(self):
        self.clearing = False
        self.parity = self.stream_parity

    def load_shadows(self):
        self.table = list(self.shadow_table)
        self.zoom = self.shadow_zoom
        self.commit = False

    def swap(self, parity):
        self.results += drain(self.sums, self.zoom_entry(), self.parity, self.instance)
        if self.commit:
            self.load_shadows()
        self.sums = Sums()
        self.parity = parity
        self.draining = True

    def drain_done(self):
        self.draining = False
        if self.pending:
            self.pending = False
            self.swap(self.pending_parity)

    def count_drop(self):
        self.drops = min(self.drops + 1, 0xFFFF)

    # ingest
    def beat(self, head, data, consecutive):
        channel = head & 0xFF
        index = (head >> 8) & 0xF
        burst = self.burst
        if burst is not None:
            if consecutive and index == len(burst.beats) and channel == burst.channel:
                burst.beats.append(data)
                if len(burst.beats) == BEATS:
                    terms = raw_burst_terms(tuple(burst.beats), burst.offset, burst.zoom)
                    burst.sums.add(burst.entry, terms)
                    self.burst = None
                return
            self.abort()
        if index != 0:
            return
        self.beat_zero(head, data)

    def beat_zero(self, head, data):
        channel = head & 0xFF
        if (head >> 12) & 1:
            self.stream_parity ^= 1
            if self.enable and not self.clearing:
                if self.draining:
                    self.early_boundary = True
                    self.pending = True
                    self.pending_parity = self.stream_parity
                else:
                    self.swap(self.stream_parity)
        entry = self.owner(channel)
        if not self.enable or entry is None:
            return
        if self.clearing or self.pending:
            self.count_drop()
            return
        _, offset, _ = decode_entry(self.table[entry])
        self.burst = Burst(channel, entry, offset, entry == self.zoom_entry(), self.sums)
        self.burst.beats.append(data)

    def abort(self):
        if self.burst is not None:
            self.burst = None
            self.count_drop()

    def gap(self):
        """The stream has had an idle cycle: a burst in progress is aborted."""
        self.abort()
