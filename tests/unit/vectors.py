#!/usr/bin/env python3
import argparse
import math
import random
from pathlib import Path

STATIONS = 8
BASELINES = [(i, j) for i in range(STATIONS) for j in range(i, STATIONS)]
LANE_LATENCY = 5
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


# NUMBERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def rhe(value, shift):
    """value / 2**shift, rounded half to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def unpack(word):
    return (word >> 12) & 0xF, signed(word >> 6, 6), signed(word, 6)


def pack(exponent, real, imag):
    return (exponent << 12) | ((real & 0x3F) << 6) | (imag & 0x3F)


def beat_samples(data):
    return [unpack(data >> (16 * station)) for station in range(STATIONS)]


def beat_data(samples):
    return sum(pack(*sample) << (16 * station) for station, sample in enumerate(samples))


# SCALER
def scale(sample, offset):
    exponent, real, imag = sample
    target = exponent - offset
    if target > 15:
        shift = target - 15
        return 15, *(max(-32, min(31, m << shift)) for m in (real, imag))
    if target < 0:
        shift = -target
        return 0, *((abs(m) >> shift) * (1 if m >= 0 else -1) for m in (real, imag))
    return target, real, imag


# LANE
def product(sample_a, sample_b):
    ea, ar, ai = sample_a
    eb, br, bi = sample_b
    shift = ea + eb
    return saturate((ar * br + ai * bi) << shift), saturate((ai * br - ar * bi) << shift)


def lane_product(data, pass_index, lane, lanes):
    baseline = pass_index * lanes + lane
    if baseline >= len(BASELINES):
        return 0, 0
    samples = beat_samples(data)
    first, second = BASELINES[baseline]
    return product(samples[first], samples[second])


# ZOOM FFT
def twiddle(m):
    angle = 2 * math.pi * m / 16
    return round(256 * math.cos(angle)), -round(256 * math.sin(angle))


def rotate(value, power):
    """value * (-j)**power."""
    real, imag = value
    for _ in range(power % 4):
        real, imag = imag, -real
    return real, imag


def fft16(samples):
    """Bins 0..15 of one station's 16 samples, each as (exp, re, im)."""
    x = [(m_re << e, m_im << e) for e, m_re, m_im in samples]
    y = [[None] * 4 for _ in range(4)]
    z = [[None] * 4 for _ in range(4)]
    for n2 in range(4):
        for k1 in range(4):
            terms = [rotate(x[4 * n1 + n2], n1 * k1) for n1 in range(4)]
            y[n2][k1] = (sum(t[0] for t in terms), sum(t[1] for t in terms))
            t_re, t_im = twiddle(n2 * k1)
            y_re, y_im = y[n2][k1]
            z[n2][k1] = (rhe(y_re * t_re - y_im * t_im, 8), rhe(y_re * t_im + y_im * t_re, 8))
    bins = [None] * 16
    for k1 in range(4):
        for k2 in range(4):
            terms = [rotate(z[n2][k1], n2 * k2) for n2 in range(4)]
            bins[k1 + 4 * k2] = renormalize(sum(t[0] for t in terms), sum(t[1] for t in terms))
    return bins


def renormalize(big_re, big_im):
    for exponent in range(16):
        real = rhe(big_re, exponent + 2)
        imag = rhe(big_im, exponent + 2)
        if -32 <= real <= 31 and -32 <= imag <= 31:
            return exponent, real, imag
    return 15, max(-32, min(31, rhe(big_re, 17))), max(-32, min(31, rhe(big_im, 17)))


def burst_spectra(beats):
    """Per-bin 128-bit words of a burst of 16 beat words."""
    per_station = [fft16([beat_samples(data)[station] for data in beats]) for station in range(STATIONS)]
    return [beat_data([per_station[station][k] for station in range(STATIONS)]) for k in range(16)]


# VECTOR WRITERS
def write_hex(path, values, digits):
    """A file of hex words and, beside it, a .count file with the number of words."""
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))
    path.with_suffix(".count").write_text(f"{len(values):x}\n")


def scaler_vectors(rng):
    """Lines of {offset[4:0], in[127:0], out[127:0]} in 264 bits."""
    worked = [(-1, (15, 1, 0), (15, 2, 0)), (-1, (15, -1, 0), (15, -2, 0)),
              (-16, (15, 1, -1), (15, 31, -32)), (-16, (15, 0, 3), (15, 0, 31)),
              (2, (1, -1, 1), (0, 0, 0)), (2, (1, -7, 7), (0, -3, 3)),
              (15, (0, 31, -32), (0, 0, 0))]
    cases = []
    for offset, sample, expected in worked:
        assert scale(sample, offset) == expected
        cases.append((offset, [sample] * STATIONS))

    # Every offset and exponent, with each mantissa once on the real and once on the imaginary side.
    mantissas = list(range(-32, 32))
    for offset in range(-16, 16):
        for exponent in range(16):
            for start in range(0, 64, STATIONS):
                chunk = mantissas[start:start + STATIONS]
                cases.append((offset, [(exponent, m, -1 - m) for m in chunk]))

    for _ in range(2000):
        offset = rng.randrange(-16, 16)
        cases.append((offset, [(rng.randrange(16), rng.randrange(-32, 32), rng.randrange(-32, 32))
                               for _ in range(STATIONS)]))

    lines = []
    for offset, samples in cases:
        expected = [scale(sample, offset) for sample in samples]
        lines.append(((offset & 0x1F) << 256) | (beat_data(samples) << 128) | beat_data(expected))
    return lines


def random_beat(rng, exponent_range=(0, 15)):
    return beat_data([(rng.randint(*exponent_range), rng.randrange(-32, 32), rng.randrange(-32, 32))
                      for _ in range(STATIONS)])


def lane_vectors(rng, lane_sets, cycles):
    """Stimulus lines {valid, zoom, first, last, pass[2:0], operand[127:0]} and per-lane events."""
    stimulus = []
    events = {key: [] for key in lane_sets}
    sums = {key: (0, 0) for key in lane_sets}

    def operand_beat():
        return random_beat(rng, rng.choice([(0, 15), (10, 15), (14, 15), (0, 4)]))

    def issue(cycle, valid, zoom, first, last, pass_index, data):
        stimulus.append((valid << 134) | (zoom << 133) | (first << 132) | (last << 131)
                        | (pass_index << 128) | data)
        if not valid:
            return
        for key in lane_sets:
            lanes, lane = key
            value = lane_product(data, pass_index, lane, lanes)
            if zoom:
                events[key].append((cycle + LANE_LATENCY, value))
                continue
            if first:
                sums[key] = value
            else:
                sums[key] = (saturate(sums[key][0] + value[0]), saturate(sums[key][1] + value[1]))
            if last:
                events[key].append((cycle + LANE_LATENCY, sums[key]))

    # Extreme mantissas at every exponent sum, so that each shift meets the saturation bound.
    cycle = 0
    extremes = [(-32, -32), (31, -32), (-32, 31), (31, 31), (-1, 0), (1, -1)]
    for exponent in range(16):
        for low, high in ((0, 0), (0, 1)):
            samples = [(min(15, exponent + (high if station % 2 else low)), *rng.choice(extremes))
                       for station in range(STATIONS)]
            for pass_index in range(8):
                issue(cycle, 1, cycle % 2, 1, 1, pass_index, beat_data(samples))
                cycle += 1

    while cycle < cycles:
        pass_index = rng.randrange(8)
        length = rng.choice([16, 16, 16, 1, 2, 5])
        interleave = rng.random() < 0.4
        beat = 0
        while beat < length:
            if interleave and rng.random() < 0.5:
                issue(cycle, 1, 1, rng.randrange(2), rng.randrange(2), rng.randrange(8), operand_beat())
            elif rng.random() < 0.1:
                issue(cycle, 0, rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(8),
                      rng.getrandbits(128))
            else:
                issue(cycle, 1, 0, int(beat == 0), int(beat == length - 1), pass_index, operand_beat())
                beat += 1
            cycle += 1
    for _ in range(LANE_LATENCY + 2):
        issue(cycle, 0, 0, 0, 0, 0, 0)
        cycle += 1
    return stimulus, events


def tone_burst(rng, exponent):
    """Full-scale complex tones, one frequency and phase per station."""
    beats = []
    frequencies = [rng.randrange(16) for _ in range(STATIONS)]
    phases = [rng.random() * 2 * math.pi for _ in range(STATIONS)]
    for n in range(16):
        samples = []
        for station in range(STATIONS):
            angle = 2 * math.pi * frequencies[station] * n / 16 + phases[station]
            samples.append((exponent, max(-32, min(31, round(31.5 * math.cos(angle)))),
                            max(-32, min(31, round(31.5 * math.sin(angle))))))
        beats.append(beat_data(samples))
    return beats


def fft_vectors(rng):
    bursts = []
    for exponent in (0, 12, 15):
        bursts.append(tone_burst(rng, exponent))
    extremes = [(15, -32, -32), (15, 31, 31), (15, -32, 31), (15, 31, -32)]
    bursts.append([beat_data([extremes[0]] * STATIONS)] * 16)
    bursts.append([beat_data([extremes[n % 2]] * STATIONS) for n in range(16)])
    bursts.append([beat_data([extremes[(n + station) % 4] for station in range(STATIONS)]) for n in range(16)])
    for _ in range(40):
        exponent_range = rng.choice([(0, 15), (0, 3), (12, 15), (6, 9)])
        bursts.append([random_beat(rng, exponent_range) for _ in range(16)])
    return bursts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in every file")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    flip = 1 if args.corrupt else 0

    scaler = scaler_vectors(rng)
    scaler[len(scaler) // 2] ^= flip << 3
    write_hex(args.out / "scaler.hex", scaler, 66)

    lane_sets = [(6, lane) for lane in range(6)] + [(8, lane) for lane in range(8)]
    stimulus, events = lane_vectors(rng, lane_sets, 6000)
    write_hex(args.out / "lane_stimulus.hex", stimulus, 34)
    for index, key in enumerate(lane_sets):
        lines = [(cycle << 64) | ((value[0] & 0xFFFFFFFF) << 32) | (value[1] & 0xFFFFFFFF)
                 for cycle, value in events[key]]
        if index == 3:
            lines[len(lines) // 2] ^= flip << 40
        write_hex(args.out / f"lane_{key[0]}_{key[1]}.hex", lines, 24)

    bursts = fft_vectors(rng)
    expected = [word for beats in bursts for word in burst_spectra(beats)]
    expected[5 * 16 + 7] ^= flip << 70
    write_hex(args.out / "fft_beats.hex", [word for beats in bursts for word in beats], 32)
    write_hex(args.out / "fft_bins.hex", expected, 32)


if __name__ == "__main__":
    main()
