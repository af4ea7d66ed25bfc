import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import detector
from xcc_model import (ANGLES, BEATS_PER_FRAME, CONTROL, COUNT_MAX, RINGS, SUM_MAX,
                       Engine, bitrev6, center_q12_4, frame_beats, transform_cycles,
                       transform_ring)

DENSITIES = (0.8, 1.5, 3.0, 6.0, 12.0, 24.0)
KINDS = ("full", "gap", "partial", "two gaps")
LEVELS = (0, 64, 1024, 16384)
RINGS_PER_CELL = 120
SEED = 2024


# SYNTHETIC RINGS

def synthetic_ring(rng, density, kind):
    occupied = np.ones(ANGLES, dtype=bool)
    start = rng.randint(ANGLES)
    if kind == "gap":
        width = rng.randint(2, 41)
        occupied[(start + np.arange(width)) % ANGLES] = False
    elif kind == "partial":
        width = rng.randint(4, 33)
        occupied[:] = False
        occupied[(start + np.arange(width)) % ANGLES] = True
    elif kind == "two gaps":
        occupied[(start + np.arange(rng.randint(1, 4))) % ANGLES] = False
        other = start + rng.randint(8, 56)
        occupied[(other + np.arange(rng.randint(4, 25))) % ANGLES] = False

    counts = np.where(occupied, rng.poisson(density, ANGLES), 0)
    counts = np.minimum(counts, COUNT_MAX)

    level = np.exp(rng.uniform(np.log(2.0), np.log(3000.0)))
    theta = 2 * np.pi * np.arange(ANGLES) / ANGLES
    modulation = np.ones(ANGLES)
    for _ in range(3):
        order = rng.randint(1, 17)
        modulation += rng.uniform(0, 0.3) * np.cos(order * theta + rng.uniform(0, 2 * np.pi))
    mean = counts * level * np.clip(modulation, 0.05, None)
    sums = np.minimum(rng.poisson(mean), SUM_MAX)
    return [int(v) for v in sums], [int(v) for v in counts]


def reference(sums, counts):
    """Double-precision quotient in LSB of Q8.16 and the mask overlap, by lag."""
    intensity = np.array(sums, dtype=np.float64)
    intensity -= intensity.mean()
    mask = np.array(counts, dtype=np.float64)
    occupied = mask != 0
    quotient = np.zeros(ANGLES)
    overlap = np.zeros(ANGLES, dtype=bool)
    for t in range(ANGLES):
        ci = float(np.dot(intensity, np.roll(intensity, -t)))
        cm = float(np.dot(mask, np.roll(mask, -t)))
        overlap[t] = bool(np.any(occupied & np.roll(occupied, -t)))
        if overlap[t]:
            # The mask enters at 2**12 weight, so one Q8.16 LSB is 2**8 of ci / cm.
            quotient[t] = ci / cm / 256.0
    return quotient, overlap


class Tally:
    def __init__(self):
        self.errors = []
        self.relative = []
        self.small = 0
        self.ci = []
        self.cm = []
        self.cm_overlap = []
        self.quotients = []
        self.lags = 0
        self.no_overlap = 0
        self.zero_denominators = 0
        self.negative_denominators = 0
        self.residue = 0
        self.clamps = 0

    def add(self, sums, counts):
        result = transform_ring(sums, counts)
        expected, overlap = reference(sums, counts)
        for p in range(ANGLES):
            t = bitrev6(p)
            ci, cm, q = result.ci[p], result.cm[p], result.quotient[p]
            self.lags += 1
            self.ci.append(ci)
            self.cm.append(cm)
            self.quotients.append(q)
            if not overlap[t]:
                self.no_overlap += 1
                self.residue += cm != 0
                continue
            self.cm_overlap.append(cm)
            self.zero_denominators += cm == 0
            self.negative_denominators += cm < 0
            self.errors.append(q - expected[t])
            self.small += abs(expected[t]) < 16
            if abs(expected[t]) >= 256:
                self.relative.append(abs(q - expected[t]) / abs(expected[t]))
        self.clamps += result.clamped


def error_line(label, tally):
    errors = np.abs(np.array(tally.errors))
    relative = np.array(tally.relative) if tally.relative else np.zeros(1)
    within = 100.0 * np.mean(errors <= 1.0)
    small = 100.0 * tally.small / len(tally.errors)
    return (f"{label:<12} {len(tally.errors):7d} {errors.max():9.1f} {np.percentile(errors, 99):7.2f} "
            f"{within:7.1f} {relative.max():9.2e} {np.percentile(relative, 99):9.2e} {small:7.1f}")


def dr1_figures():
    rng = np.random.RandomState(SEED)
    total = Tally()
    by_density = {d: Tally() for d in DENSITIES}
    by_kind = {k: Tally() for k in KINDS}
    by_level = {level: Tally() for level in LEVELS}
    for density in DENSITIES:
        for kind in KINDS:
            for _ in range(RINGS_PER_CELL):
                sums, counts = synthetic_ring(rng, density, kind)
                occupied = [s for s, c in zip(sums, counts) if c]
                mean = sum(occupied) / max(len(occupied), 1)
                level = max(lv for lv in LEVELS if mean >= lv or lv == LEVELS[0])
                for tally in (total, by_density[density], by_kind[kind], by_level[level]):
                    tally.add(sums, counts)

    print("DR-1 NORMALIZED CORRELATION")
    print()
    print(f"Synthetic rings: {len(DENSITIES) * len(KINDS) * RINGS_PER_CELL}, "
          f"{RINGS_PER_CELL} for each of {len(DENSITIES)} densities "
          f"({', '.join(str(d) for d in DENSITIES)} pixels a bin) and {len(KINDS)} kinds "
          f"({', '.join(KINDS)}), seed {SEED}.")
    print("Pixel levels 2 to 3,000 counts, up to three angular harmonics of up to 30%.")
    print()
    print(f"lags                          {total.lags}")
    print(f"lags without mask overlap     {total.no_overlap} "
          f"(of which CM nonzero: {total.residue})")
    print(f"zero CM with overlap          {total.zero_denominators}")
    print(f"negative CM with overlap      {total.negative_denominators}")
    print(f"clamped quotients             {total.clamps}")
    print(f"CI range                      {min(total.ci)} .. {max(total.ci)}")
    print(f"CM range                      {min(total.cm)} .. {max(total.cm)}")
    print(f"CM range with overlap         {min(total.cm_overlap)} .. {max(total.cm_overlap)}")
    print(f"smallest CM with overlap > 0  {min(c for c in total.cm_overlap if c > 0)}")
    print(f"quotient range (LSB 2^-16)    {min(total.quotients)} .. {max(total.quotients)}")
    print()
    print("The reference is the circular autocorrelation of the bin sums less their mean, over")
    print("that of the counts, divided by 256, because the counts enter at 2^12 weight.")
    print()
    print("Error of the quotient against float64 from the bins, in LSB of Q8.16,")
    print("over lags with mask overlap. Relative error where the reference is 256 LSB or more.")
    print("The last column is the share of lags whose reference is below 16 LSB.")
    print()
    print(f"{'rings':<12} {'lags':>7} {'max':>9} {'99%':>7} {'<=1 %':>7} {'max rel':>9} {'99% rel':>9} {'<16 %':>7}")
    print(error_line("all", total))
    for density in DENSITIES:
        print(error_line(f"{density} px", by_density[density]))
    for kind in KINDS:
        print(error_line(kind, by_kind[kind]))
    for n, level in enumerate(LEVELS):
        label = f"sum >= {level}" if n else f"sum < {LEVELS[1]}"
        print(error_line(label, by_level[level]))
    print()
    print("The last four rows group the rings by their mean bin sum over occupied bins.")
    print()


# WORKLOAD

def intake_figures(name, config, frames):
    engine = Engine()
    for address, data in config.writes():
        engine.write(address, data)
    engine.write(CONTROL, 1)
    for pixels in frames:
        engine.stream(frame_beats(pixels))
    conflicts = [record.conflicts for record in engine.records]
    intake = [BEATS_PER_FRAME + c for c in conflicts]
    print(f"{name:<28} {' '.join(f'{c:4d}' for c in conflicts):<24} {max(intake):6d}")


def workload_figures():
    ring_cycles, frame_cycles = transform_cycles()
    print("WORKLOAD")
    print()
    print(f"Transform estimate: {ring_cycles} cycles a ring, {frame_cycles} a frame "
          f"({RINGS} rings and the last ring's tail), against {BEATS_PER_FRAME} a frame.")
    print()
    print(f"{'frames':<28} {'conflicts per frame':<24} {'intake':>6}")

    config, frames = detector.workload_frames(4)
    intake_figures("workload (61.31, 66.75)", config, frames)

    centred = detector.workload_config(4)
    centred.center_x = center_q12_4(63.5)
    centred.center_y = center_q12_4(63.5)
    intake_figures("centred (63.5, 63.5)", centred,
                   [detector.detector_frame(centred, 100 + n) for n in range(4)])

    config = detector.outside_config(2)
    intake_figures("outside (-24.5, 150.25)", config,
                   [detector.detector_frame(config, 200 + n) for n in range(2)])

    config = detector.gap_config(2)
    intake_figures("beam-stop gap (63.63, 64.38)", config,
                   [detector.gap_frame(config, 300 + n) for n in range(2)])
    print()
    print("Intake is 8,192 cycles plus one stall cycle for each conflict.")


def main():
    print("Generated by python3 model/report.py > model/figures.txt, do not edit.")
    print()
    dr1_figures()
    workload_figures()


if __name__ == "__main__":
    main()
