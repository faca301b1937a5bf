"""Generate every test case into tests/cases/NAME (python3 -m model.make_cases)."""

import argparse
import contextlib
import copy
import dataclasses
import json
import sys
import time
from collections import Counter
from dataclasses import asdict
from pathlib import Path

import numpy as np

from model import decoder, engine, streams
from model.engine import FINAL_FIELDS, PictureEncoder, Settings

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"


def sample_grid(width_mb, height_mb):
    return np.mgrid[0:16 * height_mb, 0:16 * width_mb]


def flat(width_mb, height_mb, rng):
    planes = []
    for p in range(3):
        plane = np.zeros((16 * height_mb, 16 * width_mb), dtype=np.int64)
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                plane[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16] = 300 + 150 * p + 41 * mb_x + 67 * mb_y
        planes.append(plane)
    return planes


def gradients(width_mb, height_mb, rng):
    yy, xx = sample_grid(width_mb, height_mb)
    planes = [
        100 + 3 * xx,
        150 + 4 * yy,
        200 + 2 * xx + 3 * yy + (xx * yy) // 64,
    ]
    return [np.clip(p, 0, 1023) for p in planes]


# stripe coordinate along which each intra direction predicts, by mode
EDGE_DIRECTIONS = [
    (0, lambda x, y: x),
    (1, lambda x, y: y),
    (3, lambda x, y: x + y),
    (4, lambda x, y: x - y),
    (5, lambda x, y: 2 * x - y),
    (6, lambda x, y: 2 * y - x),
    (7, lambda x, y: 2 * x + y),
    (8, lambda x, y: x + 2 * y),
]


def edges(width_mb, height_mb, rng):
    yy, xx = sample_grid(width_mb, height_mb)
    planes = []
    for p in range(3):
        plane = np.zeros_like(xx)
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                index = (mb_y * width_mb + mb_x + 3 * p) % len(EDGE_DIRECTIONS)
                coordinate = EDGE_DIRECTIONS[index][1]
                area = (slice(16 * mb_y, 16 * mb_y + 16), slice(16 * mb_x, 16 * mb_x + 16))
                t = coordinate(xx[area], yy[area]) + 5 * p
                plane[area] = 180 + 90 * p + (420 - 60 * p) * ((t // 6) % 2)
        planes.append(plane)
    return planes


def noise(width_mb, height_mb, rng, centre=512, amplitude=511):
    shape = (16 * height_mb, 16 * width_mb)
    return [np.clip(centre + rng.integers(-amplitude, amplitude + 1, shape), 0, 1023) for _ in range(3)]


def texture(width_mb, height_mb, rng):
    yy, xx = sample_grid(width_mb, height_mb)
    planes = []
    for p in range(3):
        checker = np.where(((xx >> (p % 2)) + (yy >> ((p + 1) % 2))) % 2 == 0, 1, -1)
        means = np.kron(rng.integers(200, 824, (4 * height_mb, 4 * width_mb)), np.ones((4, 4), dtype=np.int64))
        plane = means + checker * rng.integers(20, 120) + rng.integers(-30, 31, xx.shape)
        planes.append(np.clip(plane, 0, 1023))
    return planes


def dense(width_mb, height_mb, rng):
    return noise(width_mb, height_mb, rng, 512, 300)


def alternating(width_mb, height_mb, rng):
    yy, xx = sample_grid(width_mb, height_mb)
    rough = noise(width_mb, height_mb, rng, 512, 300)
    planes = []
    for p in range(3):
        plane = np.round(500 + 60 * np.sin(xx / (4.0 + p)) * np.cos(yy / (5.0 + p))).astype(np.int64)
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                if (mb_x + mb_y) % 2:
                    area = (slice(16 * mb_y, 16 * mb_y + 16), slice(16 * mb_x, 16 * mb_x + 16))
                    plane[area] = rough[p][area]
        planes.append(plane)
    return planes


def mixed(width_mb, height_mb, rng):
    kinds = [flat, gradients, edges, texture, noise]
    parts = [kind(width_mb, height_mb, rng) for kind in kinds]
    planes = []
    for p in range(3):
        plane = np.zeros((16 * height_mb, 16 * width_mb), dtype=np.int64)
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                area = (slice(16 * mb_y, 16 * mb_y + 16), slice(16 * mb_x, 16 * mb_x + 16))
                plane[area] = parts[(mb_x + p) % len(kinds)][p][area]
        planes.append(plane)
    return planes


def workload(width_mb, height_mb, rng):
    return noise(width_mb, height_mb, rng, 512, 48)


def uniform(width_mb, height_mb, rng):
    shape = (16 * height_mb, 16 * width_mb)
    return [rng.integers(0, 1024, shape) for _ in range(3)]


# thresholds of the rate_mixed and rate_alternate cases
MIXED_TH1 = 30000
MIXED_TH2 = 2000


def under_th1(width_mb, height_mb, rng):
    """Full-range noise in planes 0 and 1, each macroblock drawn again until its AC1 is a tenth below MIXED_TH1, so
    analysis puts it at 8x8, and faint noise of plus or minus 8 in plane 2, which analysis puts at 16x16."""
    planes = [np.zeros((16 * height_mb, 16 * width_mb), dtype=np.int64) for _ in range(2)]
    for plane in planes:
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                while True:
                    block = rng.integers(0, 1024, (16, 16))
                    ac1, ac2 = analysis_sums(block)
                    if ac1 < 0.9 * MIXED_TH1 and ac2 >= MIXED_TH2:
                        break
                plane[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16] = block
    return planes + [noise(width_mb, height_mb, rng, 512, 8)[0]]


def flat_or_faint(width_mb, height_mb, rng):
    """Each plane of each macroblock either flat, one value in all 256 samples, or a value with noise of plus or
    minus 8, drawn at random; analysis puts both at 16x16 at MIXED_TH1 and MIXED_TH2."""
    planes = []
    for p in range(3):
        plane = np.zeros((16 * height_mb, 16 * width_mb), dtype=np.int64)
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                value = int(rng.integers(16, 1008))
                block = np.full((16, 16), value, dtype=np.int64)
                if rng.integers(0, 2):
                    block += rng.integers(-8, 9, (16, 16))
                plane[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16] = block
        planes.append(plane)
    return planes


def alternate(width_mb, height_mb, rng):
    """Noise of plus or minus 40, 4 and 40 in planes 0, 1 and 2 of the even macroblocks in raster order (8x8, 16x16
    and 8x8 at MIXED_TH1 and MIXED_TH2), and of plus or minus 4, 40 and 4 in the odd ones, so each plane changes
    size from one macroblock to the next."""
    loud = noise(width_mb, height_mb, rng, 512, 40)
    quiet = noise(width_mb, height_mb, rng, 512, 4)
    planes = []
    for p in range(3):
        plane = np.zeros((16 * height_mb, 16 * width_mb), dtype=np.int64)
        for mb_y in range(height_mb):
            for mb_x in range(width_mb):
                area = (slice(16 * mb_y, 16 * mb_y + 16), slice(16 * mb_x, 16 * mb_x + 16))
                plane[area] = (loud if (mb_y * width_mb + mb_x + p) % 2 == 0 else quiet)[p][area]
        planes.append(plane)
    return planes


# knife-edge pictures are built from 16x16 tiles, the same in all three planes
TILE_ROWS, TILE_COLUMNS = np.mgrid[0:16, 0:16]


def tile(kind, rng):
    name, _, amount = kind.partition(":")
    amount = int(amount or 0)
    yy, xx = TILE_ROWS, TILE_COLUMNS
    if name == "flat":
        block = np.full((16, 16), 512 + amount)
    elif name == "noise":
        block = 512 + rng.integers(-amount, amount + 1, (16, 16))
    elif name == "texture":
        checker = np.where(((xx >> 1) + yy) % 2 == 0, 60, -60)
        means = np.kron(rng.integers(-amount, amount + 1, (4, 4)), np.ones((4, 4), dtype=np.int64))
        block = 512 + means + checker + rng.integers(-20, 21, (16, 16))
    elif name == "quadrants":
        means = np.kron(rng.integers(-amount, amount + 1, (2, 2)), np.ones((8, 8), dtype=np.int64))
        block = 512 + means + rng.integers(-40, 41, (16, 16))
    elif name == "ramp":
        block = 512 - 8 * amount + amount * (xx + yy) // 2 + rng.integers(-3, 4, (16, 16))
    elif name == "edge":
        coordinate = EDGE_DIRECTIONS[amount][1]
        block = 312 + 400 * ((coordinate(xx, yy) // 6) % 2)
    else:
        raise ValueError("unknown tile %r" % kind)
    return np.clip(block, 0, 1023)


def tiled(layout, seed, target=None, trial=0):
    """One plane of a tile layout. Only the target tile depends on the trial, and a tenth of its samples carry a
    dither of up to 2."""
    rows = [line.split() for line in layout]
    rng = np.random.default_rng(seed)
    plane = np.zeros((16 * len(rows), 16 * len(rows[0])), dtype=np.int64)
    for mb_y, row in enumerate(rows):
        for mb_x, kind in enumerate(row):
            area = (slice(16 * mb_y, 16 * mb_y + 16), slice(16 * mb_x, 16 * mb_x + 16))
            if (mb_x, mb_y) == target:
                own = np.random.default_rng([seed, trial])
                dither = own.integers(-2, 3, (16, 16)) * (own.random((16, 16)) < 0.1)
                plane[area] = np.clip(tile(kind, own) + dither, 0, 1023)
            else:
                plane[area] = tile(kind, rng)
    return plane


def analysis_sums(block):
    result = PictureEncoder([block], Settings(width_mb=1, height_mb=1)).analyse(block)
    return result["ac1"], result["ac2"]


def tuned_tile(activity, seed):
    """A 16x16 tile of noise whose AC1 + AC2 is exactly the given activity: noise scaled near it, then single
    samples moved by one while that brings the sum no farther from it."""
    rng = np.random.default_rng([seed, activity])
    shape = (16, 16)
    pattern = rng.integers(-64, 65, shape)
    total = sum(analysis_sums(512 + pattern))
    block = np.clip(512 + np.round(pattern * activity / total).astype(np.int64), 0, 1023)
    distance = abs(sum(analysis_sums(block)) - activity)
    for _ in range(50000):
        if distance == 0:
            return block
        y, x = rng.integers(0, 16, 2)
        trial = block.copy()
        trial[y, x] = min(1023, max(0, trial[y, x] + (1 if rng.random() < 0.5 else -1)))
        again = abs(sum(analysis_sums(trial)) - activity)
        if again <= distance:
            block, distance = trial, again
    raise RuntimeError("no tile of activity %d" % activity)


def activity_planes(targets, seed):
    """One row of macroblocks in each plane: flat tiles where the target is None, else a tile of that activity."""
    planes = []
    for plane, row in enumerate(targets):
        tiles = [np.full((16, 16), 512 + 40 * plane, dtype=np.int64) if target is None else tuned_tile(target, seed)
                 for target in row]
        planes.append(np.hstack(tiles))
    return planes


def layout_size(layout):
    return len(layout[0].split()), len(layout)


def flip_steps(rate_weight, rate_transform, rate_lossless, margin):
    """Smallest rate errors, in sixteenths of a bit, that reverse a choice made by the given margin."""
    def step(rate, sign):
        cost = (rate_weight * rate) >> 8
        error = 1
        while (rate_weight * (rate + sign * error)) >> 8 == cost:
            error += 1
        return error
    if margin >= 0:
        return step(rate_lossless, -1), step(rate_transform, 1)
    return step(rate_lossless, 1), step(rate_transform, -1)


def solve_lambda(distortion, rate_transform, rate_lossless, margin):
    """The LAMBDA that gives J_L - J_T = margin with the smallest flip steps, or None."""
    extra = rate_lossless - rate_transform
    if extra <= 0:
        return None
    best = None
    low = max(1, 256 * (distortion + margin - 2) // extra - 1)
    high = min(0xFFFF, 256 * (distortion + margin + 2) // extra + 2)
    for rate_weight in range(low, high + 1):
        difference = ((rate_weight * rate_lossless) >> 8) - ((rate_weight * rate_transform) >> 8) - distortion
        if difference == margin:
            steps = flip_steps(rate_weight, rate_transform, rate_lossless, margin)
            key = (max(steps), sum(steps), rate_weight)
            if best is None or key < best:
                best = key
    return None if best is None else best[2]


def target_margins(planes, settings, target):
    results = PictureEncoder(planes, settings, keep_trace=True).run()
    return [r.trace["j_lossless"] - r.trace["j_transform"] for r in results
            if (r.trace["mb_x"], r.trace["mb_y"]) == tuple(target)]


def knife_edge(entry, trials=5000):
    """Search the target's dither and LAMBDA, from the entry's trial on, so that the target is decided by exactly
    the requested margin.

    Each trial encodes the target alone, in plane 0, from the state that the macroblocks before it leave at the
    entry's LAMBDA. When the LAMBDA found changes a decision before the target, the trial is tried again from the
    state at that LAMBDA, so the result of a trial does not depend on the trials before it."""
    width, height = layout_size(entry["layout"])
    target = tuple(entry["target"])
    settings = Settings(width_mb=width, height_mb=height, **entry["settings"])
    upstream = {}
    first = entry.get("trial", 0)
    for trial in range(first, first + trials):
        plane = tiled(entry["layout"], entry["seed"], target, trial)
        rate_weight = settings.rate_weight
        for _ in range(3):
            if rate_weight not in upstream:
                encoder = PictureEncoder([plane], dataclasses.replace(settings, rate_weight=rate_weight),
                                         keep_trace=True)
                for index in range(target[1] * width + target[0]):
                    encoder.encode(0, index % width, index // width)
                upstream[rate_weight] = encoder
            encoder = copy.deepcopy(upstream[rate_weight])
            encoder.planes[0].original = plane
            trace = encoder.encode(0, *target).trace
            found = solve_lambda(trace["distortion"], trace["rate_transform"], trace["rate_lossless"],
                                 entry["margin"])
            if found is None:
                break
            chosen = dataclasses.replace(settings, rate_weight=found)
            if target_margins([plane] * 3, chosen, target) == [entry["margin"]] * 3:
                return trial, found
            if found == rate_weight:
                break
            rate_weight = found
    raise RuntimeError("no knife edge for %s within %d trials" % (entry["layout"], trials))


def apart(width_mb, height_mb, rng):
    """Noise, ramps and the alternating pattern in planes 0, 1 and 2, so the planes differ in activity."""
    return [noise(width_mb, height_mb, rng, 512, 300)[0], gradients(width_mb, height_mb, rng)[1],
            alternating(width_mb, height_mb, rng)[2]]


CONTENT = {f.__name__: f for f in (flat, gradients, edges, noise, texture, dense, alternating, mixed, workload,
                                   apart, uniform, under_th1, alternate, flat_or_faint)}


def picture(content, seed, **settings):
    return dict(content=content, seed=seed, settings=settings)


def tiles(layout, seed, **settings):
    return dict(content="tiles", layout=layout, seed=seed, settings=settings)


def plane_tiles(layouts, seed, **settings):
    """A picture with a tile layout of its own in each plane."""
    return dict(content="tiles", layout=layouts[0], planes=layouts, seed=seed, settings=settings)


def knife(layout, seed, target, margin, trial, **settings):
    """A picture whose target macroblock is decided by margin (J_L - J_T): 0 keeps the transform option on a tie,
    -1 takes the lossless option by one. The search starts at the given trial and sets LAMBDA."""
    return dict(tiles(layout, seed, **settings), target=list(target), margin=margin, trial=trial)


# a threshold that no AC sum reaches
THRESHOLD_MAX = 0xFFFFFF

# layouts of the knife-edge pictures, one string per macroblock row
ROW_4X4 = ["texture:200 noise:300 texture:200"]
ROW_8X8 = ["quadrants:150 edge:2 quadrants:150"]
ROW_16X16 = ["noise:40 ramp:4 noise:60"]
ROW_DIAGONAL = ["texture:200 quadrants:150 edge:3"]
DENSE_LEFT = ["noise:300 noise:300 edge:3"]
MIXED = ["texture:200 noise:40 texture:200", "quadrants:150 texture:200 texture:200"]

# flat macroblocks code as 16x16: DC at the corner, horizontal in the top row and vertical in the left column
FLAT_4X4 = ["flat flat texture:200", "flat texture:200 noise:300"]
FLAT_8X8 = ["flat flat quadrants:150", "flat quadrants:150 quadrants:150"]
FLAT_4X4_LONG = ["flat flat texture:200 texture:200", "flat texture:200 texture:200 edge:3"]
FLAT_8X8_LONG = ["flat flat quadrants:150 quadrants:150", "flat quadrants:150 quadrants:150 edge:3"]

# a slow plane of dense lossless macroblocks between smooth ones, beside two flat planes
SLOW_ROW = ["noise:300 ramp:2 noise:300 ramp:2 noise:300 ramp:2"]
FAST_ROW = ["flat flat flat flat flat flat"]

# a dense plane-macroblock whose last committed word holds the first contexts of the target's category, the DC
# contexts of 16x16 before a 16x16 target and 4x4 before an 8x8 target
DENSE_16X16 = ["noise:300 ramp:4 noise:60"]
DENSE_8X8 = ["noise:300 noise:300 quadrants:150"]

# upper row ends in vertical stripes above column 15, lower row is faint noise steered by the modes above it
WIDE = ["flat flat flat flat " + " ".join(["texture:200", "quadrants:150", "edge:1", "noise:40"] * 3) + " edge:0" * 4,
        " ".join(["noise:20"] * 20)]


CASES = [
    dict(name="flat", width=2, height=2,
         note="Flat macroblocks at 16x16 with few levels, CAVLC.",
         pictures=[picture("flat", 1, qp=28, th1=2000, th2=800, rate_weight=0x100, mode_weight=0x40)]),
    dict(name="gradients", width=3, height=2,
         note="Linear ramps across two rows, at 16x16 with the plane mode and at 8x8, CAVLC.",
         pictures=[picture("gradients", 2, qp=30, th1=4000, th2=2000, rate_weight=0x100, mode_weight=0x40)]),
    dict(name="edges", width=4, height=2,
         note="Stripes along each of the eight directional modes, CABAC.",
         pictures=[picture("edges", 3, entropy=1, qp=32, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40)]),
    dict(name="noise", width=2, height=2,
         note="Full-range uniform noise, CAVLC with the lossless option enabled.",
         pictures=[picture("noise", 4, lossless_en=1, qp=36, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40)]),
    dict(name="texture4x4", width=3, height=2,
         note="Fine checker texture that forces 4x4 blocks, with five candidates wherever the neighbours allow.",
         pictures=[picture("texture", 5, entropy=1, qp=30, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40)]),
    dict(name="dense", width=2, height=2,
         note="Dense levels at QP' 12 with the transform option only, CAVLC.",
         pictures=[picture("dense", 6, qp=12, th1=0x4000, th2=0x1000, rate_weight=0x100, mode_weight=0x40)]),
    dict(name="alternating", width=4, height=2,
         note="Smooth and noisy macroblocks in a checkerboard, so the transform and lossless options alternate.",
         pictures=[picture("alternating", 7, entropy=1, lossless_en=1, qp=48, th1=0x4000, th2=0x1000,
                           rate_weight=0x280, mode_weight=0x40)]),
    dict(name="two_pictures", width=2, height=2,
         note="Two pictures whose boundary changes QP, LAMBDA, LAMBDA_MODE, TH1, TH2 and CAVLC to CABAC.",
         pictures=[picture("edges", 8, lossless_en=1, qp=26, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40),
                   picture("edges", 9, entropy=1, lossless_en=1, qp=38, th1=0x2000, th2=0x400, rate_weight=0x60,
                           mode_weight=0x90)]),
    dict(name="full_width", width=240, height=1,
         note="One row at the full width of 240 macroblocks, mixed content, CABAC with the lossless option.",
         pictures=[picture("mixed", 10, entropy=1, lossless_en=1, qp=30, th1=0x4000, th2=0x1000,
                           rate_weight=0x100, mode_weight=0x40)]),
    dict(name="workload", width=12, height=2,
         note="Sustained load at 4x4: dense levels at QP' 12, lossless chosen, CABAC.",
         pictures=[picture("workload", 11, entropy=1, lossless_en=1, qp=12, th1=0, th2=0, rate_weight=1,
                           mode_weight=0x40)]),
    dict(name="dense_transform", width=12, height=2,
         note="The workload's content at 4x4 and at 8x8 with the lossless option off, so every reconstruction of the "
              "loop at full load reaches the outputs.",
         pictures=[picture("workload", 11, entropy=1, qp=12, th1=0, th2=0, rate_weight=1, mode_weight=0x40),
                   picture("workload", 12, qp=12, th1=THRESHOLD_MAX, th2=0, rate_weight=1, mode_weight=0x40)]),
    dict(name="rate_8x8", width=8, height=3,
         note="Independent uniform noise from 0 to 1023 in every sample, every plane-macroblock at 8x8 with the "
              "transform option only, QP' 1, CABAC, LAMBDA and LAMBDA_MODE at their reset values.",
         pictures=[picture("uniform", 70, entropy=1, qp=1, th1=THRESHOLD_MAX, th2=0)]),
    dict(name="rate_8x8_cavlc", width=8, height=3,
         note="The content and settings of rate_8x8 with CAVLC.",
         pictures=[picture("uniform", 70, qp=1, th1=THRESHOLD_MAX, th2=0)]),
    dict(name="rate_mixed", width=8, height=3,
         note="Full-range noise at 8x8 in planes 0 and 1 (AC1 under TH1, AC2 at least TH2) and faint noise at 16x16 "
              "in plane 2, with the transform option only, QP' 6, CABAC.",
         pictures=[picture("under_th1", 72, entropy=1, qp=6, th1=MIXED_TH1, th2=MIXED_TH2)]),
    dict(name="rate_mixed_cavlc", width=8, height=3,
         note="The content and settings of rate_mixed with CAVLC.",
         pictures=[picture("under_th1", 72, qp=6, th1=MIXED_TH1, th2=MIXED_TH2)]),
    dict(name="rate_alternate", width=8, height=3,
         note="Noise of plus or minus 40, 4 and 40 around 512 in planes 0, 1 and 2 of the even macroblocks in raster "
              "order and of plus or minus 4, 40 and 4 in the odd ones, so analysis puts each plane at 8x8 and 16x16 "
              "in turn and the loop holds one job of each size, with the transform option only, QP' 6, TH1 30000, "
              "TH2 2000, CABAC.",
         pictures=[picture("alternate", 76, entropy=1, qp=6, th1=MIXED_TH1, th2=MIXED_TH2)]),
    dict(name="rate_alternate_cavlc", width=8, height=3,
         note="The content and settings of rate_alternate with CAVLC.",
         pictures=[picture("alternate", 76, qp=6, th1=MIXED_TH1, th2=MIXED_TH2)]),
    dict(name="rate_16x16_lossless", width=8, height=3,
         note="Independent uniform noise from 0 to 1023 in every sample, every plane-macroblock at 16x16 with the "
              "lossless option chosen at QP' 1, CABAC.",
         pictures=[picture("uniform", 74, entropy=1, lossless_en=1, qp=1, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX)]),
    dict(name="rate_16x16_lossless_cavlc", width=8, height=3,
         note="The content and settings of rate_16x16_lossless with CAVLC.",
         pictures=[picture("uniform", 74, lossless_en=1, qp=1, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX)]),
    dict(name="rate_rows_16x16", width=30, height=5,
         note="Each plane of each macroblock flat or a value with noise of plus or minus 8, so analysis puts every "
              "plane-macroblock at 16x16 at TH1 30000 and TH2 2000, with the lossless option enabled and chosen at "
              "QP' 40 and LAMBDA 0, CABAC; four of its five rows have the row above, so they set the rate.",
         pictures=[picture("flat_or_faint", 80, entropy=1, lossless_en=1, qp=40, th1=MIXED_TH1, th2=MIXED_TH2,
                           rate_weight=0)]),
    dict(name="rate_rows_16x16_cavlc", width=30, height=5,
         note="The content and settings of rate_rows_16x16 with CAVLC.",
         pictures=[picture("flat_or_faint", 80, lossless_en=1, qp=40, th1=MIXED_TH1, th2=MIXED_TH2, rate_weight=0)]),
    dict(name="rate_narrow", width=3, height=10,
         note="Independent uniform noise from 0 to 1023 in every sample of a picture 3 macroblocks wide and 10 high, "
              "the narrowest for which the rate holds, every plane-macroblock at 8x8 with the transform option only, "
              "QP' 1, CABAC, LAMBDA and LAMBDA_MODE at their reset values.",
         pictures=[picture("uniform", 78, entropy=1, qp=1, th1=THRESHOLD_MAX, th2=0)]),
    dict(name="directions", width=4, height=2,
         note="Stripes along each of the eight directional modes at each block size in turn, so every mode is "
              "predicted and reconstructed at every block position.",
         pictures=[picture("edges", 20, qp=12, th1=0, th2=0, rate_weight=0x100, mode_weight=0x40),
                   picture("edges", 21, entropy=1, qp=24, th1=THRESHOLD_MAX, th2=0, rate_weight=0x100,
                           mode_weight=0x40),
                   picture("edges", 22, qp=24, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=0x100,
                           mode_weight=0x40),
                   picture("edges", 23, entropy=1, qp=36, th1=THRESHOLD_MAX, th2=0, rate_weight=0x100,
                           mode_weight=0x10)]),
    dict(name="knife_edge", width=3, height=1,
         note="Pictures of 3 x 1 and 3 x 2 macroblocks, each with a target plane-macroblock whose two options differ "
              "in cost by the least margin that LAMBDA allows, at every block size and in both entropy modes.",
         pictures=[
             knife(ROW_4X4, 100, (2, 0), 0, 185, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220),
             knife(ROW_4X4, 101, (2, 0), -1, 71, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220),
             knife(ROW_4X4, 102, (2, 0), 0, 650, entropy=1, lossless_en=1, qp=44, th1=0, th2=0, rate_weight=280),
             knife(ROW_4X4, 103, (2, 0), -1, 3305, entropy=1, lossless_en=1, qp=44, th1=0, th2=0, rate_weight=290),
             knife(ROW_8X8, 104, (2, 0), 0, 1414, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0, rate_weight=620),
             knife(ROW_8X8, 105, (2, 0), -1, 196, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0, rate_weight=620),
             knife(ROW_8X8, 166, (2, 0), 0, 828, entropy=1, lossless_en=1,
                   qp=44, th1=THRESHOLD_MAX, th2=0, rate_weight=340),
             knife(ROW_8X8, 107, (2, 0), -1, 1092, entropy=1, lossless_en=1,
                   qp=44, th1=THRESHOLD_MAX, th2=0, rate_weight=400),
             knife(ROW_16X16, 108, (2, 0), 0, 202, entropy=0, lossless_en=1,
                   qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1950),
             knife(ROW_16X16, 109, (2, 0), -1, 492, entropy=0, lossless_en=1,
                   qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1950),
             knife(ROW_16X16, 110, (2, 0), 0, 1497, entropy=1, lossless_en=1,
                   qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=650),
             knife(ROW_16X16, 111, (2, 0), -1, 1015, entropy=1, lossless_en=1,
                   qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=650),
             knife(ROW_DIAGONAL, 112, (2, 0), 0, 88, entropy=1, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=800),
             knife(ROW_DIAGONAL, 113, (2, 0), -1, 245, entropy=1, lossless_en=1,
                   qp=36, th1=0, th2=0, rate_weight=800),
             knife(ROW_DIAGONAL, 114, (2, 0), 0, 28, entropy=0, lossless_en=1,
                   qp=36, th1=THRESHOLD_MAX, th2=0, rate_weight=3000),
             knife(ROW_DIAGONAL, 115, (2, 0), -1, 15, entropy=0, lossless_en=1,
                   qp=36, th1=THRESHOLD_MAX, th2=0, rate_weight=3000),
             knife(MIXED, 116, (2, 1), 0, 929, entropy=1, lossless_en=1,
                   qp=40, th1=0x8000, th2=0x800, rate_weight=150),
             knife(MIXED, 117, (2, 1), -1, 3700, entropy=1, lossless_en=1,
                   qp=40, th1=0x8000, th2=0x800, rate_weight=150),
             knife(DENSE_LEFT, 118, (2, 0), 0, 104, entropy=1, lossless_en=1, qp=28, th1=0, th2=0, rate_weight=300),
             knife(DENSE_LEFT, 119, (2, 0), -1, 28, entropy=1, lossless_en=1, qp=28, th1=0, th2=0, rate_weight=300)]),
    dict(name="mpm16", width=3, height=2,
         note="Knife-edge targets at 4x4 and 8x8 beside neighbours coded 16x16, horizontal above and vertical to the "
              "left, in both entropy modes. The CABAC targets at (1, 1) and (3, 1) are costed from the commit of a "
              "plane-macroblock that has a 16x16 neighbour.",
         pictures=[
             knife(FLAT_4X4, 120, (2, 0), 0, 747, entropy=0, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
             knife(FLAT_4X4, 121, (2, 0), -1, 503, entropy=0, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
             knife(FLAT_8X8, 130, (2, 0), 0, 980, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
             knife(FLAT_8X8, 131, (2, 0), -1, 100, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
             knife(FLAT_4X4, 122, (1, 1), 0, 204, entropy=0, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
             knife(FLAT_4X4, 123, (1, 1), -1, 415, entropy=0, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
             knife(FLAT_8X8, 132, (1, 1), 0, 697, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
             knife(FLAT_8X8, 133, (1, 1), -1, 684, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
             knife(FLAT_4X4, 124, (2, 0), 0, 1854, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
             knife(FLAT_4X4, 125, (2, 0), -1, 854, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
             knife(FLAT_8X8, 134, (2, 0), 0, 77, entropy=1, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=250),
             knife(FLAT_8X8, 135, (2, 0), -1, 885, entropy=1, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=250),
             knife(FLAT_4X4, 126, (1, 1), 0, 1342, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
             knife(FLAT_4X4, 127, (1, 1), -1, 1567, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
             knife(FLAT_8X8, 136, (1, 1), 0, 300, entropy=1, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=250),
             knife(FLAT_8X8, 139, (1, 1), -1, 1357, entropy=1, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=240),
             knife(FLAT_4X4_LONG, 150, (3, 1), 0, 116, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=300),
             knife(FLAT_4X4_LONG, 151, (3, 1), -1, 162, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=300),
             knife(FLAT_8X8_LONG, 152, (3, 1), 0, 267, entropy=1, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=1000),
             knife(FLAT_8X8_LONG, 153, (3, 1), -1, 118, entropy=1, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=1000)]),
    dict(name="wide_rows", width=20, height=2,
         note="Two rows of 20 macroblocks, so neighbour columns above 15 are stored. The upper row ends in vertical "
              "stripes, and the faint noise of the lower row at a high LAMBDA_MODE follows the modes above it.",
         pictures=[tiles(WIDE, 12, entropy=1, lossless_en=1, qp=30, th1=300, th2=0x800, rate_weight=0x100,
                         mode_weight=0x200)]),
    dict(name="plane_skew", width=6, height=1,
         note="One plane alternates dense lossless macroblocks, whose estimate is slow, with smooth 16x16 ones, and "
              "the other two planes are flat, so a plane-macroblock's left neighbour is compared late.",
         pictures=[plane_tiles([SLOW_ROW, FAST_ROW, FAST_ROW], 40, entropy=1, lossless_en=1, qp=20, th1=0x2000,
                               th2=THRESHOLD_MAX, rate_weight=4),
                   plane_tiles([FAST_ROW, SLOW_ROW, FAST_ROW], 43, lossless_en=1, qp=20, th1=0x2000,
                               th2=THRESHOLD_MAX, rate_weight=4),
                   plane_tiles([FAST_ROW, FAST_ROW, SLOW_ROW], 46, entropy=1, lossless_en=1, qp=20, th1=0x2000,
                               th2=THRESHOLD_MAX, rate_weight=4)]),
    dict(name="qp_zero", width=4, height=2,
         note="The QP register written as 0, which is used as QP' 1, with the transform option chosen in some "
              "plane-macroblocks and the lossless option in others, in both entropy modes. The last picture repeats "
              "the first with the register at 1, so its streams equal those of the first.",
         pictures=[picture("mixed", 60, entropy=1, lossless_en=1, qp=0, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40),
                   picture("alternating", 61, lossless_en=1, qp=0, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40),
                   picture("mixed", 60, entropy=1, lossless_en=1, qp=1, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40)]),
    dict(name="knife_window", width=3, height=1,
         note="CABAC knife-edge targets costed from the commit of a plane-macroblock with many levels above one, whose "
              "last committed word also holds the first contexts of the target's category, at 16x16 after 16x16 and at "
              "8x8 after 4x4.",
         pictures=[
             knife(DENSE_16X16, 170, (2, 0), 0, 734, entropy=1, lossless_en=1,
                   qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1900),
             knife(DENSE_16X16, 171, (2, 0), -1, 345, entropy=1, lossless_en=1,
                   qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1900),
             knife(DENSE_8X8, 172, (2, 0), 0, 818, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=0x800, rate_weight=300),
             knife(DENSE_8X8, 173, (2, 0), -1, 594, entropy=1, lossless_en=1,
                   qp=40, th1=0x4000, th2=0x800, rate_weight=300)]),
    dict(name="knife_reset", width=3, height=1,
         note="One CABAC knife-edge picture whose target is costed from the contexts committed by the first "
              "plane-macroblock, for core resets at many points of a picture.",
         pictures=[knife(ROW_4X4, 102, (2, 0), 0, 650, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
                         rate_weight=280)]),
    dict(name="reset_pulse", width=1, height=1,
         note="A picture of one macroblock of fine texture with levels in every plane, CABAC with the lossless option "
              "enabled, for core resets of one to four cycles.",
         pictures=[picture("texture", 76, entropy=1, lossless_en=1, qp=30, th1=0x4000, th2=0x1000)]),
    dict(name="meco_wrap", width=3, height=1, wrap_turns=True,
         note="Release 1.3: knife-edge targets at QP' above 32, where the lossless option's mb_qp_delta is -QP' "
              "taken into -32 to 31 modulo 64, 64 - QP' (+31 at QP' 33, +24 at 40, +1 at 63), and releases up to "
              "1.2 cost -QP'. The targets at QP' 33, 40 and 63 take the lossless option by the least margin (-1) "
              "at each block size and in both entropy modes, so each would keep the transform option under the "
              "old cost; two more at QP' 63 keep the transform option on a tie (0), so a delta costed too low "
              "reverses them. The last two pictures, at QP' 32, where both rules give -32, are decided by 0 and -1 "
              "as before.",
         pictures=[
             knife(ROW_4X4, 300, (2, 0), -1, 139, entropy=0, lossless_en=1, qp=33, th1=0, th2=0, rate_weight=120),
             knife(ROW_8X8, 301, (2, 0), -1, 525, entropy=1, lossless_en=1,
                   qp=33, th1=THRESHOLD_MAX, th2=0, rate_weight=140),
             knife(ROW_8X8, 302, (2, 0), -1, 186, entropy=0, lossless_en=1,
                   qp=40, th1=THRESHOLD_MAX, th2=0, rate_weight=590),
             knife(ROW_4X4, 303, (2, 0), -1, 3456, entropy=1, lossless_en=1, qp=40, th1=0, th2=0, rate_weight=130),
             knife(ROW_16X16, 304, (2, 0), -1, 78, entropy=0, lossless_en=1,
                   qp=63, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=2330),
             knife(ROW_16X16, 305, (2, 0), -1, 718, entropy=1, lossless_en=1,
                   qp=63, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=633),
             knife(ROW_4X4, 306, (2, 0), 0, 10, entropy=0, lossless_en=1, qp=63, th1=0, th2=0, rate_weight=11100),
             knife(ROW_8X8, 307, (2, 0), 0, 2222, entropy=1, lossless_en=1,
                   qp=63, th1=THRESHOLD_MAX, th2=0, rate_weight=6600),
             knife(ROW_8X8, 308, (2, 0), 0, 28, entropy=0, lossless_en=1,
                   qp=32, th1=THRESHOLD_MAX, th2=0, rate_weight=130),
             knife(ROW_4X4, 309, (2, 0), -1, 85, entropy=1, lossless_en=1, qp=32, th1=0, th2=0, rate_weight=75)]),
]


# final revision: offset maps of the adaptive quantization, entry 0 first
RAMP = list(range(-7, 9))
STEEP = [-12, -12, -10, -8, -6, -4, -2, 0, 2, 4, 6, 8, 10, 12, 14, 16]
UP = [0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 31]
DOWN = [-32, -16, -8, -7, -6, -5, -4, -3, -2, -1, 0, 0, 0, 0, 0, 0]
FLAT_DOWN = [-32] + [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14]
# workload noise falls in classes 25 to 27, which the class base 20 puts in entries 5 to 7
WORKLOAD_SPLIT = [0] * 5 + [-11, -6, 0] + [0] * 8
# noise near entry 13, ramps near 3, and the alternating plane from 6 to 12
APART = [-6, -4, -2, 6, 6, 6, 3, 3, 3, 0, 0, 0, -3, -5, -5, -5]

# activity at both sides of a half-octave step (3 * 2^12) and of an octave step (2^13, 2^14): classes 25 to 28
BOUNDARY_MAP = [1, 0, 0, 0, 0, -3, 2, 5, -6] + [0] * 7
BOUNDARY_TARGETS = [[None, 12288, None], [None, 12287, None], [None, 8191, None]]
BOUNDARY_TARGETS_2 = [[None, 8192, None], [None, 16383, None], [None, 16384, None]]


def th_steps(th1_up, th2_up, th1_down=None, th2_down=None):
    """Threshold steps above and below the register's QP', the same both ways unless given."""
    return dict(th1_up=th1_up, th2_up=th2_up, th1_down=th1_up if th1_down is None else th1_down,
                th2_down=th2_up if th2_down is None else th2_down)


def activity_knife(targets, seed, **settings):
    return dict(content="activity", targets=targets, seed=seed, settings=settings)


def size_knife(plane, th1_margin, th2_margin, **settings):
    """Picture 0's planes of final_knife, with thresholds at the target of one plane."""
    return dict(activity_knife(BOUNDARY_TARGETS, 80, **settings),
                threshold_knife=dict(plane=plane, mb=1, th1_margin=th1_margin, th2_margin=th2_margin))


# the noise tile of ROW_4X4 falls in class 32, entry 12: d = +3 in the CAVLC knife edges and -2 in the CABAC ones
RATE_UP = [0] * 12 + [3] + [0] * 3
RATE_DOWN = [0] * 12 + [-2] + [0] * 3

FINAL_CASES = [
    dict(name="final_neutral", width=2, height=2, revision="final",
         note="The two pictures of two_pictures with every adaptive quantization register written, at the reset "
              "values in the first picture and as a zero map with another class base and steps in the second. No "
              "plane-macroblock gets an offset, so the streams equal those of two_pictures.",
         pictures=[picture("edges", 8, lossless_en=1, qp=26, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=[0] * 16, **th_steps(0, 0)),
                   picture("edges", 9, entropy=1, lossless_en=1, qp=38, th1=0x2000, th2=0x400, rate_weight=0x60,
                           mode_weight=0x90, aq_base=3, aq_map=[0] * 16, **th_steps(0xFFFF, 0x1234))]),
    dict(name="final_map", width=5, height=2, revision="final",
         note="Flat, ramp, stripe, texture and noise macroblocks under two offset maps that reach both ends of the "
              "map, with thresholds that follow the adapted QP', in both entropy modes. The third picture repeats "
              "the first after the registers changed, so its streams equal those of the first.",
         pictures=[picture("mixed", 70, lossless_en=1, qp=30, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=RAMP, **th_steps(600, 150, 450, 110)),
                   picture("mixed", 71, entropy=1, lossless_en=1, qp=36, th1=0x6000, th2=0x1800, rate_weight=0x100,
                           mode_weight=0x40, aq_base=16, aq_map=STEEP, **th_steps(900, 200, 700, 160)),
                   picture("mixed", 70, lossless_en=1, qp=30, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=RAMP, **th_steps(600, 150, 450, 110))]),
    dict(name="final_clamps", width=4, height=2, revision="final",
         note="Offsets that take the transform option's QP' past 63 and below 1, which are clamped, with both "
              "options chosen: QP' 58 with positive offsets, QP' 4 with negative ones, and the QP register at 0 "
              "(used as 1) with flat macroblocks at -32 and the others raised, and QP' 58 with positive offsets and "
              "lossless coding off, so that transform-coded plane-macroblocks carry the clamped QP' 63.",
         pictures=[picture("mixed", 72, entropy=1, lossless_en=1, qp=58, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=UP, **th_steps(50, 20, 30, 12)),
                   picture("mixed", 73, lossless_en=1, qp=4, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=DOWN, **th_steps(50, 20, 30, 12)),
                   picture("mixed", 74, entropy=1, lossless_en=1, qp=0, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=FLAT_DOWN, **th_steps(0, 0)),
                   picture("mixed", 79, entropy=1, lossless_en=0, qp=58, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=UP, **th_steps(50, 20, 30, 12))]),
    dict(name="final_interleave", width=4, height=2, revision="final",
         note="Planes of noise, ramps and alternating patches, whose offsets differ, so the two plane-macroblocks "
              "that the loop interleaves have different QP's; at 4x4, 8x8 and 16x16 in turn, with the transform "
              "option only. The forced sizes hold under the adaptation: a threshold of 0 has a step of 0, and one "
              "of 2^24 - 1 saturates above and stays over every sum below.",
         pictures=[picture("apart", 75, qp=30, th1=0, th2=0, rate_weight=0x100, mode_weight=0x40,
                           aq_base=20, aq_map=APART, **th_steps(0, 0xFFFF)),
                   picture("apart", 76, entropy=1, qp=30, th1=THRESHOLD_MAX, th2=0, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=APART, **th_steps(0xFFFF, 0)),
                   picture("apart", 77, qp=30, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=APART, **th_steps(0xFFFF, 0xFFFF))]),
    dict(name="final_knife", width=3, height=1, revision="final",
         note="Knife edges of the adaptation, each in the middle macroblock of a row between flat ones. Pictures 0 "
              "and 1: activities of exactly 8,191, 8,192, 12,287, 12,288, 16,383 and 16,384, on both sides of the "
              "class steps at 2^13, 3 x 2^12 and 2^14, with a different offset in each class. Pictures 2 to 4: "
              "picture 0 again with TH1 and TH2 set so that plane 0's adapted thresholds, raised by 5 steps up, "
              "equal its AC1 and AC2 or exceed them by one (4x4, 8x8, 16x16). Pictures 5 and 6: the same for "
              "plane 2's target, lowered by 3 steps down (4x4, 8x8).",
         pictures=[activity_knife(BOUNDARY_TARGETS, 80, entropy=1, lossless_en=1, qp=30, th1=0x4000, th2=0x1000,
                                  aq_base=20, aq_map=BOUNDARY_MAP, **th_steps(100, 40, 70, 30)),
                   activity_knife(BOUNDARY_TARGETS_2, 81, lossless_en=1, qp=30, th1=0x4000, th2=0x1000,
                                  aq_base=20, aq_map=BOUNDARY_MAP, **th_steps(100, 40, 70, 30)),
                   size_knife(0, 0, 0, qp=30, aq_base=20, aq_map=BOUNDARY_MAP, **th_steps(100, 40, 70, 30)),
                   size_knife(0, 1, 0, entropy=1, qp=30, aq_base=20, aq_map=BOUNDARY_MAP,
                              **th_steps(100, 40, 70, 30)),
                   size_knife(0, 1, 1, qp=30, aq_base=20, aq_map=BOUNDARY_MAP, **th_steps(100, 40, 70, 30)),
                   size_knife(2, 0, 0, entropy=1, qp=30, aq_base=20, aq_map=BOUNDARY_MAP,
                              **th_steps(100, 40, 70, 30)),
                   size_knife(2, 1, 0, qp=30, aq_base=20, aq_map=BOUNDARY_MAP, **th_steps(100, 40, 70, 30))]),
    dict(name="final_rate_knife", width=3, height=1, revision="final",
         note="Knife-edge targets as in knife_edge, at 4x4 with every plane-macroblock at an adapted QP', so the "
              "transform option's mb_qp_delta is not 0: d = +3 in the CAVLC pictures and -2 in the CABAC ones. A rate "
              "that costs the difference as 0, or against another QP', reverses the choice.",
         pictures=[knife(ROW_4X4, 201, (2, 0), 0, 59, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220,
                         aq_base=20, aq_map=RATE_UP),
                   knife(ROW_4X4, 201, (2, 0), -1, 361, entropy=0, lossless_en=1, qp=36, th1=0, th2=0,
                         rate_weight=220, aq_base=20, aq_map=RATE_UP),
                   knife(ROW_4X4, 103, (2, 0), 0, 1643, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
                         rate_weight=290, aq_base=20, aq_map=RATE_DOWN),
                   knife(ROW_4X4, 103, (2, 0), -1, 1105, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
                         rate_weight=290, aq_base=20, aq_map=RATE_DOWN)]),
    dict(name="final_workload", width=12, height=2, revision="final",
         note="The workload's content with offsets that give QP' 1, 6 and 12 by activity class, so neighbouring "
              "plane-macroblocks differ in QP': lossless chosen as in workload, then the transform option only "
              "with dense levels at 4x4, CABAC.",
         pictures=[picture("workload", 11, entropy=1, lossless_en=1, qp=12, th1=0, th2=0, rate_weight=1,
                           mode_weight=0x40, aq_base=20, aq_map=WORKLOAD_SPLIT, **th_steps(0, 0)),
                   picture("workload", 11, entropy=1, qp=12, th1=0, th2=0, rate_weight=1, mode_weight=0x40,
                           aq_base=20, aq_map=WORKLOAD_SPLIT, **th_steps(0, 0))]),
]

# every entry offset, so a map that a register reset failed to clear would change the streams
NO_ZERO = [-5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11]
# AQ_MAP0 alone after a register reset: flat content in entry 0 and the ramps from entry 2 on
AFTER_RESET = [-4, 3, 5] + [0] * 13

FINAL_CASES += [
    dict(name="final_hold", width=5, height=2, revision="final",
         note="Mixed content under HOLD. Picture 0 takes a map and steps. Before picture 1, AQ_CTRL is written "
              "with HOLD set and then a new map, class base and steps, with a new QP and entropy mode, and HOLD is "
              "left set, so picture 1 is coded with its own QP and entropy mode but the set of picture 0. Before "
              "picture 2 only AQ_CTRL is written, with HOLD clear, so picture 2, the same pictures and settings as "
              "picture 1, is coded with the new set.",
         pictures=[picture("mixed", 82, lossless_en=1, qp=30, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=RAMP, **th_steps(600, 150, 450, 110)),
                   dict(picture("mixed", 83, entropy=1, lossless_en=1, qp=36, th1=0x6000, th2=0x1800,
                                rate_weight=0x100, mode_weight=0x40, aq_base=16, aq_map=STEEP,
                                **th_steps(900, 200, 700, 160)), writes="hold"),
                   dict(picture("mixed", 83, entropy=1, lossless_en=1, qp=36, th1=0x6000, th2=0x1800,
                                rate_weight=0x100, mode_weight=0x40, aq_base=16, aq_map=STEEP,
                                **th_steps(900, 200, 700, 160)), writes="release")]),
    dict(name="final_resets", width=4, height=2, revision="final",
         note="Pictures for the resets of the final drop. Picture 0 has an offset in every map entry and nonzero "
              "steps, and the bench pulses axil_rst_n while it is in flight, so it must keep its set. Picture 1 "
              "writes AQ_MAP0 first after the register reset and none of the other final registers, so it is "
              "coded with AQ_MAP0's three entries, class base 20 and steps 0. Picture 2 has planes of different "
              "activity, so the loop's two slots hold different QP's, for a core reset mid-picture followed by "
              "picture 2 again, which must use the stored map.",
         pictures=[picture("mixed", 84, lossless_en=1, qp=30, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=18, aq_map=NO_ZERO, **th_steps(600, 150, 450, 110)),
                   dict(picture("mixed", 85, entropy=1, lossless_en=1, qp=32, th1=0x4000, th2=0x1000,
                                rate_weight=0x100, mode_weight=0x40, aq_base=20, aq_map=AFTER_RESET,
                                **th_steps(0, 0)), writes="after_register_reset"),
                   picture("apart", 86, entropy=1, qp=30, th1=0x4000, th2=0x1000, rate_weight=0x100,
                           mode_weight=0x40, aq_base=20, aq_map=APART, **th_steps(300, 80))]),
]

# the rate contents again in pictures 120 macroblocks wide and 2 high: the second row is timed on its own, and a row
# of 120 comes within a cycle a macroblock of a row of a 4K picture, 240 wide, where rows of 8 or 30 run faster
WIDE_RATE_FROM = ["rate_8x8", "rate_8x8_cavlc", "rate_mixed", "rate_mixed_cavlc", "rate_alternate",
                  "rate_alternate_cavlc", "rate_16x16_lossless", "rate_16x16_lossless_cavlc", "rate_rows_16x16",
                  "rate_rows_16x16_cavlc"]
WIDE_WIDTH = 120
WIDE_HEIGHT = 2
CASES += [dict(name=source["name"].replace("rate_", "rate_wide_", 1), width=WIDE_WIDTH, height=WIDE_HEIGHT,
               note="The content and settings of %s in a picture of %d x %d macroblocks, whose second row sets the "
                    "rate over the rows after the first." % (source["name"], WIDE_WIDTH, WIDE_HEIGHT),
               pictures=source["pictures"])
          for source in CASES if source["name"] in WIDE_RATE_FROM]
assert len(CASES) == len({case["name"] for case in CASES})

CASES += FINAL_CASES


def threshold_knife(entry):
    """TH1 and TH2 that put the adapted thresholds of the target plane-macroblock at its own AC1 and AC2 plus the
    given margins, so a size decision against TH1 or TH2 instead of the adapted values goes the other way."""
    knife = entry["threshold_knife"]
    planes = activity_planes(entry["targets"], entry["seed"])
    column = slice(16 * knife["mb"], 16 * knife["mb"] + 16)
    ac1, ac2 = analysis_sums(planes[knife["plane"]][:, column])
    settings = Settings(**entry["settings"])
    delta = engine.adapt(settings, ac1, ac2).delta
    th1 = ac1 - delta * (settings.th1_up if delta >= 0 else settings.th1_down) + knife["th1_margin"]
    th2 = ac2 - delta * (settings.th2_up if delta >= 0 else settings.th2_down) + knife["th2_margin"]
    return dict(entry, settings=dict(entry["settings"], th1=th1, th2=th2))


def resolve(entry):
    if "threshold_knife" in entry:
        return threshold_knife(entry)
    if "target" not in entry:
        return entry
    trial, rate_weight = knife_edge(entry)
    return dict(entry, trial=trial, settings=dict(entry["settings"], rate_weight=rate_weight))


def picture_planes(case, entry):
    if "planes" in entry:
        width, height = layout_size(entry["layout"])
        return width, height, [tiled(layout, entry["seed"] + plane) for plane, layout in enumerate(entry["planes"])]
    if "layout" in entry:
        width, height = layout_size(entry["layout"])
        target = tuple(entry["target"]) if "target" in entry else None
        plane = tiled(entry["layout"], entry["seed"], target, entry.get("trial", 0))
        return width, height, [plane.copy() for _ in range(3)]
    if "targets" in entry:
        return len(entry["targets"][0]), 1, activity_planes(entry["targets"], entry["seed"])
    rng = np.random.default_rng(entry["seed"])
    return case["width"], case["height"], CONTENT[entry["content"]](case["width"], case["height"], rng)


def is_final(case):
    return case.get("revision") == "final"


def ordered_writes(index, settings, order):
    """A final picture's writes in one of the orders that software uses around HOLD and a register reset.

    hold: AQ_CTRL with HOLD set first, then the new set, and HOLD left set, so the picture keeps the set before.
    release: the set stands in the registers from the picture before, and only AQ_CTRL is written, with HOLD clear.
    after_register_reset: the register reset, AQ_MAP0 as the first write after it, and none of the other final
    registers, which keep their reset values."""
    words = streams.picture_writes(index, settings, final=True)
    base, final, control = words[:6], words[6:-1], words[-1:]
    if order == "hold":
        return [final[0] | engine.AQ_HOLD] + final[1:] + base + control
    if order == "release":
        return base + final[:1] + control
    if order == "after_register_reset":
        return [streams.register_word(index, streams.AXIL_RESET, 0), final[1]] + base + control
    raise ValueError("unknown order of writes %r" % order)


def build(case):
    beats = []
    writes = []
    for index, entry in enumerate(case["pictures"]):
        width, height, planes = picture_planes(case, entry)
        settings = Settings(width_mb=width, height_mb=height, **entry["settings"])
        beats += streams.picture_beats(planes, width, height)
        if "writes" in entry:
            writes += ordered_writes(index, settings, entry["writes"])
        else:
            writes += streams.picture_writes(index, settings, final=is_final(case))
    return beats, writes


def expected_settings(case):
    """The settings each picture must be coded with: its own as the engine reads them from the registers, or under
    HOLD its own with the final set of the picture before."""
    expected = []
    for entry in case["pictures"]:
        width, height = layout_size(entry["layout"]) if "layout" in entry else (case["width"], case["height"])
        registers = dict(engine.REGISTER_RESET)
        for word in streams.picture_writes(0, Settings(width_mb=width, height_mb=height, **entry["settings"]),
                                           final=is_final(case)):
            registers[(word >> 32) & 0xFFFF] = word & 0xFFFFFFFF
        settings = Settings.from_registers(registers)
        if entry.get("writes") == "hold":
            settings = dataclasses.replace(settings, **{n: getattr(expected[-1], n) for n in FINAL_FIELDS})
        expected.append(settings)
    return expected


def settings_record(settings, final):
    record = asdict(settings)
    if final:
        record["aq_map"] = list(record["aq_map"])
    else:
        for name in FINAL_FIELDS:
            del record[name]
    return record


def write_case(case, folder):
    case = dict(case, pictures=[resolve(entry) for entry in case["pictures"]])
    beats, writes = build(case)
    out = streams.simulate(beats, writes, keep_trace=True)
    if [p.settings for p in out.pictures] != expected_settings(case):
        raise RuntimeError("%s: a picture is not coded with the settings its writes should give" % case["name"])
    errors = decoder.check_streams(out.coef, out.side, out.pictures)
    if errors:
        raise RuntimeError("%s: decoder check failed: %s" % (case["name"], errors[0]))
    folder.mkdir(parents=True, exist_ok=True)
    streams.write_hex(folder / "input.hex", beats, 34)
    streams.write_hex(folder / "regs.hex", writes, 16)
    streams.write_hex(folder / "coef.hex", out.coef, 65)
    streams.write_hex(folder / "side.hex", out.side, 16)
    streams.write_hex(folder / "counts.hex", [len(beats), len(out.coef), len(out.side), len(writes)], 8)
    description = dict(case)
    description["pictures"] = []
    for entry in case["pictures"]:
        width, height = layout_size(entry["layout"]) if "layout" in entry else (case["width"], case["height"])
        description["pictures"].append(
            dict(entry, settings=settings_record(Settings(width_mb=width, height_mb=height, **entry["settings"]),
                                                 is_final(case))))
    (folder / "case.json").write_text(json.dumps(description, indent=2) + "\n")
    summary = streams.summarize(out)
    choices = lossless_pattern(out)
    text = ["Generated by model/make_cases.py, do not edit.", "", case["note"], ""]
    text += ["- " + line for line in summary]
    text += ["- lossless choice by macroblock, per picture and plane: " + choices]
    if is_final(case):
        written = "as the note says" if any("writes" in e for e in case["pictures"]) else "for every picture"
        text += ["", "Final revision only: the adaptive quantization registers are written %s, and a base design, "
                 "which ignores them, gives other streams." % written, ""]
        text += ["- " + line for line in adaptation_summary(out)]
    if case.get("wrap_turns"):
        with release_1_2_rule():
            before = streams.simulate(beats, writes, keep_trace=True)
        text += ["", "Choices that differ between release 1.2's cost of the lossless option's mb_qp_delta (-QP') and "
                 "release 1.3's (-QP' taken into -32 to 31 modulo 64), on the same inputs and registers:", ""]
        text += ["- " + line for line in wrap_turns(out, before)]
    margins = knife_margins(case, out)
    if margins:
        text += ["", "Knife edges (margin J_L - J_T of the target in each plane, and the smallest rate errors in "
                 "sixteenths of a bit that reverse it, lossless then transform):", ""]
        text += ["- " + line for line in margins]
    (folder / "README").write_text("\n".join(text) + "\n")
    return summary, choices


SIZE_NAMES = ["4x4", "8x8", "16x16"]


def adaptation_summary(out):
    """Per picture: AQ entries used, QP' of the transform option by plane, and the clamps reached."""
    lines = []
    for number, record in enumerate(out.pictures):
        traces = [t for t in out.traces if t["picture"] == number]
        s = record.settings
        used = sorted({t["aq_index"] for t in traces})
        clamped = [t for t in traces if t["qp"] != s.qp + t["qp_offset"]]
        lines.append("p%d: QP' %d, AQ_CTRL.BASE %d, map %s, TH1 steps %d up and %d down, TH2 steps %d up and %d "
                     "down%s; entries used %s; clamped at 1: %d, at 63: %d" % (
                         number, s.qp, s.aq_base, " ".join("%+d" % v for v in s.aq_map), s.th1_up, s.th1_down,
                         s.th2_up, s.th2_down, " (held from the picture before)" if record.held else "",
                         " ".join(str(i) for i in used),
                         sum(1 for t in clamped if t["qp"] == 1), sum(1 for t in clamped if t["qp"] == 63)))
        for plane in range(3):
            qps = [t["qp"] for t in traces if t["plane"] == plane]
            width = s.width_mb
            if len(qps) > 24:
                counts = Counter(qps)
                text = ", ".join("%d x%d" % (q, counts[q]) for q in sorted(counts))
            else:
                text = "/".join(" ".join(str(q) for q in qps[i:i + width]) for i in range(0, len(qps), width))
            lines.append("p%d.%d transform QP': %s" % (number, plane, text))
    return lines


def knife_margins(case, out):
    lines = []
    for number, entry in enumerate(case["pictures"]):
        if "target" not in entry:
            continue
        traces = [t for t in out.traces if t["picture"] == number and [t["mb_x"], t["mb_y"]] == entry["target"]]
        settings = out.pictures[number].settings
        trace = traces[0]
        steps = flip_steps(settings.rate_weight, trace["rate_transform"], trace["rate_lossless"], entry["margin"])
        lines.append("p%d (%d, %d) %s %s QP' %d LAMBDA %d: D %d, R_T %d, R_L %d, J_T %d, J_L %d, margin %s, "
                     "steps %d and %d" % (
                         number, trace["mb_x"], trace["mb_y"], SIZE_NAMES[trace["size"]],
                         "CABAC" if settings.entropy else "CAVLC", settings.qp, settings.rate_weight,
                         trace["distortion"], trace["rate_transform"], trace["rate_lossless"], trace["j_transform"],
                         trace["j_lossless"], "/".join(str(t["j_lossless"] - t["j_transform"]) for t in traces),
                         steps[0], steps[1]))
    return lines


@contextlib.contextmanager
def release_1_2_rule():
    """The engine with the lossless option's mb_qp_delta as releases up to 1.2 cost it, -QP' of the register
    without the wrap, for the READMEs of cases that show what the wrap changes."""
    wrapped = engine.lossless_qp_delta
    engine.lossless_qp_delta = lambda qp: -qp
    try:
        yield
    finally:
        engine.lossless_qp_delta = wrapped


def wrap_turns(out, before):
    """Plane-macroblocks whose choice differs between the two rules, with both lossless costs, and the pictures in
    which none differs."""
    lines = []
    for number, record in enumerate(out.pictures):
        s = record.settings
        turned = []
        for now, then in zip([t for t in out.traces if t["picture"] == number],
                             [t for t in before.traces if t["picture"] == number]):
            if now["lossless"] == then["lossless"]:
                continue
            turned.append("p%d.%d (%d, %d) %s %s QP' %d LAMBDA %d: J_T %d; release 1.2: R_L %d, J_L %d, %s; "
                          "release 1.3: R_L %d, J_L %d, %s" % (
                              number, now["plane"], now["mb_x"], now["mb_y"], SIZE_NAMES[now["size"]],
                              "CABAC" if s.entropy else "CAVLC", s.qp, s.rate_weight, now["j_transform"],
                              then["rate_lossless"], then["j_lossless"],
                              "lossless" if then["lossless"] else "transform", now["rate_lossless"],
                              now["j_lossless"], "lossless" if now["lossless"] else "transform"))
        if turned:
            lines += turned
        else:
            same = all(a.side == b.side and a.coef == b.coef
                       for a, b in zip(before.pictures[number].results, record.results))
            lines.append("p%d %s QP' %d: no decision turned%s" % (
                number, "CABAC" if s.entropy else "CAVLC", s.qp, ", the same streams" if same else ""))
    return lines


def lossless_pattern(out):
    rows = []
    for number, record in enumerate(out.pictures):
        width = record.settings.width_mb
        for plane in range(3):
            marks = "".join("L" if r.lossless else "T" for r in record.results[plane::3])
            if len(marks) > 48:
                marks = "%d L, %d T" % (marks.count("L"), marks.count("T"))
            else:
                marks = "/".join(marks[i:i + width] for i in range(0, len(marks), width))
            rows.append("p%d.%d %s" % (number, plane, marks))
    return "; ".join(rows)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to generate (all when none is given)")
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    args = parser.parse_args(argv)
    known = {case["name"] for case in CASES}
    unknown = set(args.names) - known
    if unknown:
        parser.error("unknown case(s): %s" % ", ".join(sorted(unknown)))
    for case in CASES:
        if args.names and case["name"] not in args.names:
            continue
        start = time.time()
        summary, choices = write_case(case, args.output / case["name"])
        print("%s (%.1f s)" % (case["name"], time.time() - start))
        for line in summary:
            print("  " + line)
        print("  lossless: " + choices)
    return 0


if __name__ == "__main__":
    sys.exit(main())
