#!/usr/bin/env python3
"""Writes register operations and their expected responses for the imd_regs testbench."""
import random
import sys
from pathlib import Path

WRITE, READ, BOTH, ERROR, BUSY, COUNT, RESET = 1, 2, 3, 4, 5, 6, 7
OKAY, SLVERR = 0, 2

RESET_VALUES = {1: 0, 3: 0x0087_00F0, 4: 0x28, 5: 0x4000, 6: 0x1000, 7: 0x100, 8: 0x40}
FIELDS = {1: 0x7, 3: 0x00FF_00FF, 4: 0x3F, 5: 0xFF_FFFF, 6: 0xFF_FFFF, 7: 0xFFFF, 8: 0xFFFF}


class Registers:
    def __init__(self):
        self.values = dict(RESET_VALUES)
        self.error = 0
        self.busy = 0
        self.count = 0

    def reset(self):
        self.values = dict(RESET_VALUES)
        self.error = 0

    @staticmethod
    def decoded(address):
        word = (address >> 2) & 0x3FF
        return word <= 9 or 16 <= word <= 31

    def write(self, address, data, strobe):
        word = (address >> 2) & 0x3FF
        if not self.decoded(address):
            return SLVERR
        mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        if word in FIELDS:
            old = self.values[word]
            self.values[word] = ((old & ~mask) | (data & mask)) & FIELDS[word]
        if word == 2 and strobe & 1 and data & 1:
            self.error = 0
        return OKAY

    def read(self, address):
        word = (address >> 2) & 0x3FF
        if not self.decoded(address):
            return 0, SLVERR
        if word == 0:
            return 0x494D_0100, OKAY
        if word == 2:
            return self.busy << 1 | self.error, OKAY
        if word == 9:
            return self.count, OKAY
        return self.values.get(word, 0), OKAY

    def settings(self):
        ctrl = self.values[1]
        width = self.values[3] & 0xFF
        height = self.values[3] >> 16 & 0xFF
        width = 240 if width == 0 or width > 240 else width
        height = 1 if height == 0 else height
        fields = [
            (ctrl & 1, 1),
            (ctrl >> 1 & 1, 1),
            (ctrl >> 2 & 1, 1),
            (width, 8),
            (height, 8),
            (max(1, self.values[4]), 6),
            (self.values[5], 24),
            (self.values[6], 24),
            (self.values[7], 16),
            (self.values[8], 16),
        ]
        value = 0
        for field, bits in fields:
            value = value << bits | field
        return value


def address(rng):
    kind = rng.random()
    if kind < 0.75:
        return 4 * rng.randrange(10)
    if kind < 0.85:
        return 0x40 + 4 * rng.randrange(16)
    return rng.choice([0x28, 0x2C, 0x3C, 0x80, 0x100, 0xFFC, 4 * rng.randrange(32, 1024)])


def data(rng, address):
    if address == 0xC and rng.random() < 0.5:
        return rng.choice([0, 241, 255, 240, 1]) | rng.choice([0, 1, 200, 255]) << 16
    return rng.getrandbits(32)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/unit/imd_regs")
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(3)
    model = Registers()
    lines = []

    def emit(kind, waddr=0, wdata=0, strobe=0, bresp=0, raddr=0, rdata=0, rresp=0):
        line = kind << 124 | waddr << 112 | wdata << 80 | strobe << 76 | bresp << 74 | rresp << 72
        line |= raddr << 60 | rdata << 28
        lines.append((line, model.settings()))

    # clamping of the picture size, and a QP of 0 used as 1 but read back as written
    for value in (0x0000_0000, 0x00FF_00F1, 0x0001_00F0, 0x0087_0001):
        emit(WRITE, 0xC, value, 0xF, model.write(0xC, value, 0xF))
    for written in (0, 1, 0x40, 0x28):
        emit(WRITE, 0x10, written, 0xF, model.write(0x10, written, 0xF))
        value, resp = model.read(0x10)
        emit(READ, raddr=0x10, rdata=value, rresp=resp)

    for number in range(400):
        choice = rng.random()
        if number in (150, 300):
            model.reset()
            emit(RESET, raddr=0, rdata=0x494D_0100)
        elif choice < 0.4:
            a = address(rng)
            d = data(rng, a)
            s = rng.choice([0xF, 0xF, rng.randrange(16)])
            resp = model.write(a, d, s)
            emit(WRITE, a, d, s, resp)
        elif choice < 0.75:
            a = address(rng)
            value, resp = model.read(a)
            emit(READ, raddr=a, rdata=value, rresp=resp)
        elif choice < 0.85:
            a = address(rng)
            d = data(rng, a)
            s = 0xF
            value, rresp = model.read(a)
            bresp = model.write(a, d, s)
            emit(BOTH, a, d, s, bresp, a, value, rresp)
        elif choice < 0.92:
            model.error = 1
            emit(ERROR)
        elif choice < 0.96:
            model.busy = rng.randrange(2)
            emit(BUSY, rdata=model.busy)
        else:
            model.count = rng.getrandbits(32)
            emit(COUNT, rdata=model.count)

    with open(out / "operations.hex", "w") as f:
        for line, _ in lines:
            f.write(f"{line:032x}\n")
    with open(out / "settings.hex", "w") as f:
        for _, settings in lines:
            f.write(f"{settings:027x}\n")
    with open(out / "counts.hex", "w") as f:
        f.write(f"{len(lines):08x}\n")


if __name__ == "__main__":
    main()
