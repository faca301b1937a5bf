#!/usr/bin/env python3
"""Writes the imd_qrl vectors: loop jobs with their tile words and the model's transform option."""

import random
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import intra, streams  # noqa: E402
from model import tables as t  # noqa: E402
from model.engine import PictureEncoder, Settings  # noqa: E402

CASES = ["dense", "gradients", "flat", "edges", "texture4x4", "two_pictures", "alternating"]
RANDOM_JOBS = 240
# a register value of 0 is taken as QP' 1, as the model reads it
QPS = [0, 1, 6, 12, 17, 23, 28, 35, 40, 47, 51, 57, 63]


class Fields:
    """Packs fields most significant first, as a packed struct is laid out."""

    def __init__(self):
        self.value = 0
        self.width = 0

    def add(self, value, bits):
        self.value = (self.value << bits) | (int(value) & ((1 << bits) - 1))
        self.width += bits
        return self

    def array(self, values, bits):
        # element 0 in the low bits
        for v in reversed(list(values)):
            self.add(v, bits)
        return self

    def hex(self):
        return "%0*x" % ((self.width + 3) // 4, self.value)


def front_has_lmodes():
    """Whether the package's front_out_t carries the lossless modes ahead of its other fields."""
    text = (ROOT / "rtl/imd_pkg.sv").read_text()
    body = re.search(r"typedef struct packed \{([^}]*)\} front_out_t;", text)
    if body is None:
        raise SystemExit("imd_pkg.sv: no front_out_t")
    return "lmodes;" in body.group(1)


def stage2_fields(job, size, tmodes):
    f = Fields()
    if front_has_lmodes():
        f.array([0] * 16, 4)
    # job_t
    f.add(job["plane"], 2).add(job["mb_x"], 8).add(job["mb_y"], 8).add(job["tile_slot"], 2)
    f.add(job["coef_slot"], 1).add(0, 1).add(0, 1)
    f.add(job["left_ok"], 1).add(job["top_ok"], 1).add(job["topright_ok"], 1).add(job["topleft_ok"], 1)
    # top_t
    f.array(job["topright"], 10).array(job["top"], 10).add(job["topleft"], 10)
    # above edge
    f.add(0, 2).array([0] * 4, 4)
    # size, modes and candidates
    f.add(size, 2).array(tmodes, 4)
    for _ in range(16):
        f.add(0, 5).array([0] * 5, 4)
    # left_t
    f.add(0, 2).array([0] * 4, 4).array(job["left"], 10)
    return f


def expected(option):
    beats = [[int(v) for v in option.beats[k]] for k in range(16)]
    f = Fields()
    for k in reversed(range(16)):
        f.array(beats[k], 16)
    nonzero = sum(1 << k for k in range(16) if any(beats[k]))
    count = sum(1 for k in range(16) for v in beats[k] if v)
    f.add(count, 9).add(nonzero, 16).add(option.distortion, 32)
    f.array(option.recon[:, 15], 10).array(option.recon[15, :], 10)
    return f


def transform(qp, original, job, size, tmodes, mode16):
    reference = intra.Neighbours(job["left_ok"], job["top_ok"], job["topright_ok"], job["topleft_ok"])
    if job["left_ok"]:
        reference.grid[1:, 0] = job["left"]
    if job["top_ok"]:
        reference.grid[0, 1:17] = job["top"]
    if job["topright_ok"]:
        reference.grid[0, 17:25] = job["topright"]
    if job["topleft_ok"]:
        reference.grid[0, 0] = job["topleft"]
    settings = Settings(qp=qp)
    encoder = PictureEncoder([np.zeros((16, 16), dtype=np.int64)] * 3, settings)
    return encoder.transform_option(original, reference, size, list(tmodes), mode16, qp)


class Recorder(PictureEncoder):
    """Keeps the loop's inputs of every plane-macroblock of a model run."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.records = []
        self.position = None

    def encode(self, plane, mb_x, mb_y):
        self.position = (plane, mb_x, mb_y)
        return super().encode(plane, mb_x, mb_y)

    def transform_option(self, original, reference, size, tmodes, mode16, qp):
        grid = reference.grid
        plane, mb_x, mb_y = self.position
        job = dict(plane=plane, mb_x=mb_x, mb_y=mb_y, left_ok=reference.left_ok, top_ok=reference.top_ok,
                   topright_ok=reference.topright_ok, topleft_ok=reference.topleft_ok,
                   left=[int(v) for v in grid[1:, 0]], top=[int(v) for v in grid[0, 1:17]],
                   topright=[int(v) for v in grid[0, 17:25]], topleft=int(grid[0, 0]))
        modes = list(tmodes) + [0] * (16 - len(tmodes)) if size != t.SIZE_16X16 else [mode16] + [0] * 15
        option = super().transform_option(original, reference, size, tmodes, mode16, qp)
        self.records.append(dict(qp=qp, job=job, size=size, modes=modes,
                                 original=original.copy(), option=option))
        return option


def run_case(case):
    folder = ROOT / "tests/cases" / case
    beats, writes = streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex")
    encoders = []

    class Capture(Recorder):
        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            encoders.append(self)

    saved = streams.PictureEncoder
    streams.PictureEncoder = Capture
    try:
        streams.simulate(beats, writes)
    finally:
        streams.PictureEncoder = saved
    return [r for e in encoders for r in e.records]


def random_block(rng, kind):
    y, x = np.mgrid[0:16, 0:16]
    base = rng.randrange(0, 1024)
    if kind == "noise":
        amplitude = rng.choice((3, 40, 300, 1023))
        block = base + np.array([[rng.randrange(-amplitude, amplitude + 1) for _ in range(16)] for _ in range(16)])
    elif kind == "gradient":
        block = base + rng.randrange(-40, 41) * x + rng.randrange(-40, 41) * y
    elif kind == "extreme":
        block = np.array([[rng.choice((0, 1023)) for _ in range(16)] for _ in range(16)])
    else:
        block = np.full((16, 16), base)
    return np.clip(block, 0, 1023).astype(np.int64)


def random_records(rng):
    records = []
    for number in range(RANDOM_JOBS):
        qp = QPS[(number // 20) % len(QPS)]
        width = rng.choice((1, 2, 5))
        mb_x = rng.randrange(width)
        mb_y = rng.randrange(3)
        job = dict(plane=rng.randrange(3), mb_x=mb_x, mb_y=mb_y, left_ok=mb_x > 0, top_ok=mb_y > 0,
                   topright_ok=mb_y > 0 and mb_x < width - 1, topleft_ok=mb_x > 0 and mb_y > 0)
        kind = rng.choice(("noise", "gradient", "extreme", "flat"))
        edge = random_block(rng, kind)
        job["left"] = [int(v) for v in edge[:, 0]] if job["left_ok"] else [0] * 16
        job["top"] = [int(v) for v in edge[0, :]] if job["top_ok"] else [0] * 16
        job["topright"] = [int(v) for v in edge[1, :8]] if job["topright_ok"] else [0] * 8
        job["topleft"] = int(edge[1, 15]) if job["topleft_ok"] else 0
        original = random_block(rng, rng.choice(("noise", "gradient", "extreme", "flat")))
        # runs of eight jobs of one size, at full speed, give the throughput figures
        size = (number // 8) % 3
        flags = (job["top_ok"], job["left_ok"], job["topleft_ok"])
        if size == t.SIZE_16X16:
            mode16 = rng.choice([m for m in range(4) if intra.mode_available(size, m, flags)])
            tmodes = []
            modes = [mode16] + [0] * 15
        else:
            mode16 = 0
            count = 16 if size == t.SIZE_4X4 else 4
            tmodes = []
            reference = intra.Neighbours(job["left_ok"], job["top_ok"], job["topright_ok"], job["topleft_ok"])
            for block in range(count):
                if size == t.SIZE_4X4:
                    bx, by = intra.BLOCK_POSITION[block]
                    block_flags = reference.block4(bx, by)[3]
                else:
                    block_flags = reference.block8(block % 2, block // 2)[3]
                tmodes.append(rng.choice([m for m in range(9) if intra.mode_available(size, m, block_flags)]))
            modes = tmodes + [0] * (16 - count)
        option = transform(max(qp, 1), original, job, size, tmodes, mode16)
        records.append(dict(qp=qp, job=job, size=size, modes=modes, original=original, option=option,
                            stall=False))
    return records


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/unit/imd_qrl")
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(12)
    records = []
    for case in CASES:
        records += run_case(case)
    records += random_records(rng)
    jobs = []
    tiles = []
    expects = []
    for number, record in enumerate(records):
        job = dict(record["job"])
        job["tile_slot"] = number % 4
        job["coef_slot"] = number % 2
        stall = 1 if record.get("stall", True) else 0
        fields = Fields().add(stall, 1).add(record["qp"], 6)
        record_fields = stage2_fields(job, record["size"], record["modes"])
        width = record_fields.width
        jobs.append(fields.add(record_fields.value, width).hex())
        for raster in range(16):
            bx, by = raster % 4, raster // 4
            word = 0
            for p, sample in enumerate(record["original"][4 * by:4 * by + 4, 4 * bx:4 * bx + 4].reshape(16)):
                word |= int(sample) << (16 * p)
            tiles.append("%064x" % word)
        expects.append(expected(record["option"]).hex())
    (out / "jobs.hex").write_text("\n".join(jobs) + "\n")
    (out / "tiles.hex").write_text("\n".join(tiles) + "\n")
    (out / "expect.hex").write_text("\n".join(expects) + "\n")
    (out / "counts.hex").write_text("%08x\n%08x\n" % (len(records), width))
    sizes = Counter(r["size"] for r in records)
    print("imd_qrl vectors: %d jobs (4x4 %d, 8x8 %d, 16x16 %d) in %s" % (
        len(records), sizes[0], sizes[1], sizes[2], out))


if __name__ == "__main__":
    main()
