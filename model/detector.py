import numpy as np

from xcc_model import (COLUMNS, LINES, RINGS, Config, Geometry, center_q12_4, stop_word,
                       threshold_of_radius)


# GEOMETRIES

def workload_config(frames=4):
    radii = [4.0 + 5.6 * i for i in range(RINGS)]
    return Config(
        center_x=center_q12_4(61.3125),
        center_y=center_q12_4(66.75),
        thresholds=[threshold_of_radius(r) for r in radii],
        stops=[stop_word(58, 64, 66, 127), 0, 0, 0],
        frames=frames,
        corr_scale=2,
    )


def outside_config(frames=2):
    radii = [34.0 + 11.25 * (i + 1) for i in range(RINGS)]
    return Config(
        center_x=center_q12_4(-24.5),
        center_y=center_q12_4(150.25),
        thresholds=[threshold_of_radius(r) for r in radii],
        # Every rectangle has an odd and an even edge in x, so it drops pixels of
        # both lanes. Rectangle 1 lies over kept pixels and stays disabled.
        stops=[stop_word(0, 20, 100, 127), stop_word(37, 44, 20, 31, 0),
               stop_word(69, 82, 61, 66), stop_word(101, 118, 3, 9)],
        frames=frames,
        corr_scale=4,
    )


# PATTERNS

def scatter_counts(config, seed, peak=2600.0, decay=34.0, floor=180.0, contrast=0.35):
    rng = np.random.RandomState(seed)
    cx = config.center_x / 16.0
    cy = config.center_y / 16.0
    y, x = np.mgrid[0:LINES, 0:COLUMNS]
    radius = np.hypot(x - cx, y - cy)
    theta = np.arctan2(y - cy, x - cx)

    phases = rng.uniform(0, 2 * np.pi, size=3)
    modulation = (1.0
                  + contrast * np.cos(6 * theta + 0.11 * radius + phases[0])
                  + 0.5 * contrast * np.cos(2 * theta + phases[1])
                  + 0.3 * contrast * np.cos(11 * theta - 0.05 * radius + phases[2]))
    mean = (peak * np.exp(-radius / decay) + floor) * np.clip(modulation, 0.05, None)
    counts = rng.poisson(np.round(mean, 3))
    return np.clip(counts, 0, 4095).astype(np.int64), rng


def mark_bad(counts, rng, number=12):
    pixels = counts.copy()
    flat = rng.choice(LINES * COLUMNS, size=number, replace=False)
    for n, index in enumerate(flat):
        y, x = divmod(int(index), COLUMNS)
        hot = 4095 if n % 3 == 0 else int(pixels[y, x])
        pixels[y, x] = 0x8000 | hot
    return pixels


def to_rows(pixels):
    return [[int(v) for v in row] for row in pixels]


def detector_frame(config, seed, bad_pixels=12, **profile):
    counts, rng = scatter_counts(config, seed, **profile)
    return to_rows(mark_bad(counts, rng, bad_pixels))


def workload_frames(count, first_seed=100):
    config = workload_config(count)
    return config, [detector_frame(config, first_seed + n) for n in range(count)]


# DR-1 GAP

def gap_config(frames=2):
    cx, cy = 63.625, 64.375
    radii = [3.0, 6.0, 9.0, 12.0, 15.0, 19.0, 23.0, 27.0,
             31.0, 35.0, 38.0, 42.0, 47.0, 52.0, 57.0, 62.0]
    stops = [
        stop_word(int(cx) + 30, 127, int(cy) - 15, int(cy) + 15),
        stop_word(int(cx) - 12, int(cx) + 12, int(cy) + 1, int(cy) + 12),
        0,
        0,
    ]
    return Config(center_q12_4(cx), center_q12_4(cy),
                  [threshold_of_radius(r) for r in radii], stops, frames, corr_scale=5)


def gap_frame(config, seed):
    counts, rng = scatter_counts(config, seed, peak=0.0, floor=1000.0, contrast=0.08)
    return to_rows(mark_bad(counts, rng, 4))


# SATURATION

def saturation_config(frames=2):
    thresholds = [threshold_of_radius(20.0)] + [0xFFFFFFFF] * (RINGS - 1)
    # The largest scale drives quotients past both ends of the Q8.16 range.
    return Config(center_q12_4(63.5), center_q12_4(63.5), thresholds, [0] * 4, frames, corr_scale=31)


def saturation_frame(config, seed, full_angle=8, lone_angles=(30, 33)):
    """Ring 1 keeps one full bin at 4095 and two lone pixels, the rest flagged bad."""
    geometry = Geometry(config)
    counts, _ = scatter_counts(config, seed, peak=0.0, floor=2000.0)
    pixels = counts.copy()
    lone = set()
    for y in range(LINES):
        for x in range(COLUMNS):
            if geometry.ring[y][x] != 1:
                continue
            angle = geometry.angle[y][x]
            if angle == full_angle:
                pixels[y, x] = 4095
            elif angle in lone_angles and angle not in lone:
                lone.add(angle)
                pixels[y, x] = 4095
            else:
                pixels[y, x] = 0x8000 | int(pixels[y, x])
    return to_rows(pixels)


# FAR CENTER

def far_config(frames=1):
    # Lane 0 sees |dx| of 1,801 to 1,927 pixels, so the top bits of its
    # squarer are set. Rings are 3 pixels wide and cover columns 0 to 50.
    cx, cy = -1801.0, 52.75
    radii = [1801.0 + 3.0 * (i + 1) + 0.35 for i in range(RINGS)]
    return Config(center_q12_4(cx), center_q12_4(cy), [threshold_of_radius(r) for r in radii],
                  [0] * 4, frames, corr_scale=6)


def far_frame(seed):
    rng = np.random.RandomState(seed)
    counts = rng.randint(0, 4096, size=(LINES, COLUMNS))
    return to_rows(mark_bad(counts, rng, 12))


# RUNNING-SUM SATURATION

def sum_saturation_config(frames):
    # Every threshold at its maximum puts the whole module in ring 0.
    return Config(center_q12_4(63.25), center_q12_4(64.0), [0xFFFFFFFF] * RINGS, [0] * 4, frames,
                  corr_scale=31)


def sum_saturation_frame(config):
    """Odd angle bins at 4,095 counts a pixel and even ones at zero, which puts
    the largest power a ring can give at frequency 32."""
    geometry = Geometry(config)
    return [[4095 if geometry.angle[y][x] % 2 else 0 for x in range(COLUMNS)] for y in range(LINES)]
