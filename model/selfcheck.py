import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xcc_model as m

FFT_TRIALS = 300
FFT_MAX_ERROR = 12.0          # LSB, full-scale random input
FFT_RMS_ERROR = 2.5
COUPLING_MAX = 4              # LSB between the two channels of one feed
QUOTIENT_RELATIVE = 0.01      # dense full rings, reference of 256 LSB or more

# Allowed distance of the atan2 angle outside the CORDIC's bin, in bins, by
# radius in pixels. Closer in, dx and dy are too short for 12 truncating
# iterations, and those pixels are counted but not judged.
CORDIC_LIMITS = ((64.0, 0.04), (32.0, 0.06), (16.0, 0.12), (8.0, 0.25))

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def even_spectrum(rng, top):
    half = [rng.randint(0, top) for _ in range(33)]
    return [half[k] if k <= 32 else half[64 - k] for k in range(64)]


# TABLES

def check_tables():
    table = tuple(int(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))) for i in range(12))
    check("cordic table", table == m.CORDIC_TABLE, " ".join(str(a) for a in m.CORDIC_TABLE))

    in_range = all(-32768 <= v <= 32767 for v in m.TWIDDLE_COS + m.TWIDDLE_SIN)
    check("twiddle table", in_range and m.TWIDDLE_COS[0] == 16384 and m.TWIDDLE_SIN[0] == 0,
          f"W[0] = {m.TWIDDLE_COS[0]} - j{m.TWIDDLE_SIN[0]}, W[16] = "
          f"{m.TWIDDLE_COS[16]} - j{m.TWIDDLE_SIN[16]}")

    cases = [(3, 2), (1, 0), (-1, 0), (-3, -2), (5, 2), (-5, -2), (0, 0)]
    check("half rounding", all(m.half(v) == want for v, want in cases),
          "3 -> 2, 1 -> 0, -1 -> 0, -3 -> -2, 5 -> 2, -5 -> -2")

    corner = [(0, 0)] * 64
    corner[0] = (m.WORD_MAX, m.WORD_MAX)
    corner[32] = (m.WORD_MIN, m.WORD_MIN)
    out = m.fft64(corner)
    inside = all(m.WORD_MIN <= v <= m.WORD_MAX for pair in out for v in pair)
    check("butterfly limit", inside and m.half22((1 << 22) - 1) == m.WORD_MAX,
          "half(2^22 - 1) is limited to 2^21 - 1, every output a 22-bit word")


# FFT

def check_fft():
    rng = random.Random(11)
    errors = []
    for _ in range(FFT_TRIALS):
        x = [(rng.randint(-(1 << 20), (1 << 20) - 1), rng.randint(-(1 << 20), (1 << 20) - 1))
             for _ in range(64)]
        out = m.fft64(x)
        ref = np.fft.fft(np.array([re + 1j * im for re, im in x])) / 64
        for p in range(64):
            k = m.bitrev6(p)
            errors += [out[p][0] - ref[k].real, out[p][1] - ref[k].imag]
    errors = np.abs(np.array(errors))
    worst, rms = errors.max(), math.sqrt(np.mean(errors ** 2))
    check("fft against numpy", worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR,
          f"{FFT_TRIALS} blocks, max {worst:.2f} LSB, rms {rms:.2f} LSB")


def check_leakage():
    rng = random.Random(12)
    leaks = 0
    coupling = 0
    for _ in range(FFT_TRIALS):
        re = even_spectrum(rng, (1 << 21) - 1)
        im = even_spectrum(rng, (1 << 21) - 1)
        real_only = m.fft64([(v, 0) for v in re])
        imag_only = m.fft64([(0, v) for v in im])
        both = m.fft64(list(zip(re, im)))
        leaks += sum(1 for v in real_only if v[1] != 0)
        leaks += sum(1 for v in imag_only if v[0] != 0)
        for p in range(64):
            coupling = max(coupling, abs(both[p][0] - real_only[p][0]),
                           abs(both[p][1] - imag_only[p][1]))
    check("real-even leakage", leaks == 0,
          f"{FFT_TRIALS} even spectra per channel, {leaks} nonzero cross outputs")
    check("channel coupling", coupling <= COUPLING_MAX,
          f"both channels fed together differ from each alone by at most {coupling} LSB")


# CORDIC

def check_cordic():
    rng = random.Random(13)
    centers = [(1016, 1068), (1024, 1024), (981, 1068), (-392, 2404), (2500, -800)]
    centers += [(rng.randint(-600, 2600), rng.randint(-600, 2600)) for _ in range(6)]
    pixels = mismatches = judged = 0
    worst = {limit: 0.0 for limit, _ in CORDIC_LIMITS}
    bad = 0
    for cx, cy in centers:
        for y in range(128):
            for x in range(128):
                dx, dy = 16 * x - cx, 16 * y - cy
                angle = m.cordic_angle(dx, dy)
                turn = (math.atan2(dy, dx) / (2 * math.pi) * 64) % 64
                pixels += 1
                if angle == int(turn) % 64:
                    continue
                mismatches += 1
                outside = min((angle - turn) % 64, (turn - angle - 1) % 64)
                radius = math.hypot(dx, dy) / 16
                for limit, tolerance in CORDIC_LIMITS:
                    if radius >= limit:
                        judged += 1
                        worst[limit] = max(worst[limit], outside)
                        bad += outside > tolerance
                        break
    bands = ", ".join(f">= {limit:g} px {worst[limit]:.3f}" for limit, _ in CORDIC_LIMITS)
    check("cordic against atan2", bad == 0,
          f"{mismatches} of {pixels} pixels in another bin ({judged} judged), "
          f"worst distance outside the bin: {bands}")


# TRANSFORM

def check_separation_and_quotient():
    rng = np.random.RandomState(14)
    worst = 0.0
    identity = True
    for _ in range(40):
        counts = [int(c) for c in rng.poisson(24, 64)]
        theta = 2 * np.pi * np.arange(64) / 64
        level = 1000 * (1 + 0.3 * np.cos(3 * theta + rng.uniform(0, 6)))
        sums = [int(v) for v in rng.poisson(np.array(counts) * level)]
        result = m.transform_ring(sums, counts)

        z = np.array([complex(*v) for v in result.spectrum])
        mirror = np.conj(z[(-np.arange(64)) % 64])
        v_i = np.round(np.abs(z + mirror) ** 2)
        v_m = np.round(np.abs(z - mirror) ** 2)
        v_i[0] = 0
        encoded = [m.float_encode(int(v)) for v in v_i]
        identity &= all(result.words[k] & 0x3FFFFF == encoded[k][0] for k in range(64))
        identity &= all(m.float_encode(int(v_m[k]))[0] == result.words[k] >> 28 & 0x3FFFFF
                        for k in range(64))

        intensity = np.array(sums, dtype=np.float64) - np.mean(sums)
        mask = np.array(counts, dtype=np.float64)
        for p in range(64):
            t = m.bitrev6(p)
            expected = (np.dot(intensity, np.roll(intensity, -t))
                        / np.dot(mask, np.roll(mask, -t)) / 256.0)
            if abs(expected) >= 256:
                worst = max(worst, abs(result.quotient[p] - expected) / abs(expected))
    check("separation", identity, "integer vI and vM match |Z[k] +- conj Z[-k]|^2")
    check("quotient against float64", worst <= QUOTIENT_RELATIVE,
          f"40 full rings of 24 pixels a bin, worst relative error {worst:.2e}")


def check_divider():
    cases = [
        ((100, 0, 0, 0, True), (0, False)),
        ((100, -1, 0, 0, True), (0, False)),
        ((100, 5, 0, 0, False), (0, False)),
        ((3, 2, 0, 0, True), (98304, False)),
        ((-3, 2, 0, 0, True), (-98304, False)),
        ((-1, 3, 0, 0, True), (-21845, False)),
        ((1 << 21, 1, 0, 0, True), (m.QUOTIENT_MAX, True)),
        ((-(1 << 21), 1, 0, 0, True), (m.QUOTIENT_MIN, True)),
        ((-128, 1, 0, 0, True), (m.QUOTIENT_MIN, False)),
        ((5, 1, -20, 0, True), (0, False)),
        ((1 << 20, 1, -20, 0, True), (1 << 16, False)),
    ]
    wrong = [args for args, want in cases if m.divide(*args) != want]
    check("divider rules", not wrong, f"{len(cases)} hand cases, wrong: {wrong or 'none'}")


# BANKS AND READOUT

def check_banks():
    seen = set()
    balanced = True
    for ring in range(m.RINGS):
        per_bank = [0] * 4
        for angle in range(m.ANGLES):
            bank, address, half = m.bank_location(ring, angle)
            seen.add((bank, address, half))
            per_bank[bank] += 1
        balanced &= per_bank == [16] * 4

    buffer = m.FrameBuffer()
    for _ in range(300):
        buffer.update(5, 9, 4095, 1)
    sums, counts = buffer.read_ring(5)
    saturated = (sums[9] == m.SUM_MAX and counts[9] == 255
                 and buffer.status == m.BIN_SUM_SAT | m.BIN_COUNT_SAT)
    neighbour = sums[8] == counts[8] == sums[10] == counts[10] == 0
    check("bank layout", len(seen) == 1024 and balanced and saturated and neighbour,
          "1,024 distinct halves, 16 bins of each ring a bank, saturation and sticky bits")


def check_readout():
    sums = m.RunSums()
    for ring in range(m.RINGS):
        for p in range(m.ANGLES):
            sums.corr[ring][p] = -(ring * 64 + m.bitrev6(p))
            sums.power[ring][p] = ring * 64 + p
    beats = sums.readout()
    good = len(beats) == m.READOUT_BEATS and [b[0] for b in beats].count(1) == 1 and beats[-1][0]
    for ring in range(m.RINGS):
        for i in range(32):
            corr = beats[64 * ring + i][1]
            power = beats[64 * ring + 32 + i][1]
            good &= m.signed(corr, 32) == -(ring * 64 + 2 * i)
            good &= m.signed(corr >> 32, 32) == -(ring * 64 + 2 * i + 1)
            good &= power == (ring * 64 + 2 * i + 1) << 32 | ring * 64 + 2 * i
    check("readout order", good, "1,024 beats, lags and frequencies in natural order")


def main():
    check_tables()
    check_fft()
    check_leakage()
    check_cordic()
    check_separation_and_quotient()
    check_divider()
    check_banks()
    check_readout()
    if failures:
        print(f"FAILED {len(failures)}: {', '.join(failures)}")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
