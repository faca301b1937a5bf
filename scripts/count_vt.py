#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
MAX_SLVT_SHARE = 0.32
# fill, decap and well taps are no logic and are not counted
NO_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def masters(path):
    """Cell names of a DEF's components or of a Verilog netlist's instances."""
    if path.endswith(".def"):
        inside = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif inside and words[:1] == ["-"]:
                yield words[2]
    else:
        pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")
        for line in open(path):
            found = pattern.match(line)
            if found:
                yield found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a placed DEF or a netlist")
    parser.add_argument("--max-slvt", type=float, default=MAX_SLVT_SHARE)
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    try:
        for master in masters(args.design):
            found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
            if found and not NO_LOGIC.match(master):
                counts[FLAVOURS[found.group(1)]] += 1
    except OSError as error:
        sys.exit(f"count_vt: {error}")
    total = sum(counts.values())
    if not total:
        sys.exit(f"count_vt: no standard cells in {args.design}")
    for name, count in counts.items():
        print(f"{name:5} {count:8d} {100 * count / total:6.1f}%")
    share = counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"count_vt: SLVT holds {100 * share:.1f}% of the cells, over {100 * args.max_slvt:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
