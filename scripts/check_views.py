#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_floorplan import bands

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")
# the chip times scan shift at the block's ports at its slow and fast corners
SCAN_CORNERS = ("SS", "FF")

problems = []


def miss(text):
    problems.append(text)
    print(f"views: {text}")


def expected(top):
    names = [f"{top}.odb", f"{top}.gds", f"{top}.lef", f"{top}.v"]
    names += [f"{top}_{corner}.lib" for corner in CORNERS]
    names += [f"{top}_scan_shift_{corner}.lib" for corner in SCAN_CORNERS]
    names += [f"{top}_{corner}.spef" for corner in CORNERS]
    names += [f"{top}_{mode}.sdc" for mode in MODES]
    names += [f"{top}_{corner}_clocks.txt" for corner in CORNERS]
    return names


# a hand-off SDC must stand alone: it may not source or read another file
def check_sdc(path):
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("source", "read_sdc", "open") or "sdc.tcl" in line:
                miss(f"{os.path.basename(path)} line {number} reads another file: {line.strip()}")


# the abstract must leave the chip-bus bands on M7 free, for the chip's own wires
def check_lef(path):
    with open(path) as text:
        lef = text.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size:
        miss(f"{os.path.basename(path)} gives no SIZE")
        return
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    start = lef.find("\n  OBS")
    layer = None
    count = 0
    for line in lef[start:].splitlines() if start >= 0 else []:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "M7":
            box = [float(value) for value in words[1:5]]
            for band in bands(die):
                if box[0] < band[2] and box[2] > band[0]:
                    count += 1
                    if count <= 5:
                        miss(f"{os.path.basename(path)} blocks the M7 band at x {band[0]:.2f} with {words[1:5]}")
        elif words[0] == "END":
            break
    if count > 5:
        miss(f"{os.path.basename(path)} has {count} M7 obstructions in the bands in all")


# a view written with several corners loaded gets the slow corner's delays, so the clock tree of each
# view must be slower than that of the next faster corner
def tree_delay(path, kind="max"):
    with open(path) as text:
        lib = text.read()
    pin = re.search(r'pin\("?clk"?\)\s*\{', lib)
    if not pin:
        return None
    found = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path;.*?values\(\"([\d.]+)", lib[pin.end():], re.S)
    return float(found.group(1)) if found else None


def check_corners(folder, top, view, corners):
    delays = {}
    for corner in corners:
        path = os.path.join(folder, f"{top}{view}_{corner}.lib")
        if os.path.getsize(path) > 0:
            delays[corner] = tree_delay(path)
            if delays[corner] is None:
                miss(f"{top}{view}_{corner}.lib has no clock tree delay for clk")
    order = [delays.get(corner) for corner in corners]
    if None not in order:
        print(f"views: clk tree delay{view} " + ", ".join(f"{corner} {delay:.1f}" for corner, delay in zip(corners, order)))
        if any(slower <= faster for slower, faster in zip(order, order[1:])):
            miss(f"the clock tree delays of the Liberty views{view} do not fall from {' to '.join(corners)}")


# the mean clock arrival at the registers, from which the port budgets count and to which the chip balances its
# tree: every clock at every corner, falling from SS to TT to FF, and that of clk within the Liberty view's tree
CLOCKS = ("clk", "axil_clk")


def read_clocks(path):
    name = os.path.basename(path)
    means = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] != "clock" or words[2] != "mean" or words[1] not in CLOCKS:
                miss(f"{name} line {number} is not 'clock CLOCK mean PS': {line.strip()}")
                continue
            try:
                means[words[1]] = float(words[3])
            except ValueError:
                miss(f"{name} line {number} gives no number: {line.strip()}")
    for clock in CLOCKS:
        if clock not in means:
            miss(f"{name} gives no mean arrival of {clock}")
        elif means[clock] <= 0:
            miss(f"{name} gives {clock} a mean arrival of {means[clock]}")
    return means


def check_clocks(folder, top):
    found = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{top}_{corner}_clocks.txt")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            continue
        found[corner] = read_clocks(path)
        lib = os.path.join(folder, f"{top}_{corner}.lib")
        mean = found[corner].get("clk")
        if mean is None or not os.path.isfile(lib) or os.path.getsize(lib) == 0:
            continue
        low, high = tree_delay(lib, "min"), tree_delay(lib, "max")
        if high is None or mean > high or (low is not None and mean < low):
            span = f"{low if low is not None else 0:.1f} to {high:.1f}" if high is not None else "no tree"
            miss(f"{top}_{corner}_clocks.txt puts clk at {mean:.1f} ps, outside the view's clock tree ({span})")
    for clock in CLOCKS:
        order = [(corner, found[corner][clock]) for corner in CORNERS if clock in found.get(corner, {})]
        if len(order) < 2:
            continue
        print(f"views: {clock} mean arrival " + ", ".join(f"{corner} {mean:.1f}" for corner, mean in order))
        if any(slower[1] <= faster[1] for slower, faster in zip(order, order[1:])):
            miss(f"the mean arrivals of {clock} do not fall from {' to '.join(corner for corner, _ in order)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    present = True
    for name in expected(args.top):
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            miss(f"{name} is missing")
            present = False
        elif os.path.getsize(path) == 0:
            miss(f"{name} is empty")
            present = False
        else:
            print(f"views: {name} {os.path.getsize(path):,} bytes")

    for mode in MODES:
        path = os.path.join(args.views, f"{args.top}_{mode}.sdc")
        if os.path.isfile(path):
            check_sdc(path)
    path = os.path.join(args.views, f"{args.top}.lef")
    if os.path.isfile(path):
        check_lef(path)
    check_clocks(args.views, args.top)
    for view, corners in (("", CORNERS), ("_scan_shift", SCAN_CORNERS)):
        if all(os.path.isfile(os.path.join(args.views, f"{args.top}{view}_{corner}.lib")) for corner in corners):
            check_corners(args.views, args.top, view, corners)

    if problems or not present:
        print(f"views: FAIL, {len(problems)} problems")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
