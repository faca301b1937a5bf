#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

COLOURS = {"M1": (90, 90, 255), "M2": (0, 200, 255), "M3": (0, 220, 90), "M4": (240, 200, 0), "M5": (255, 110, 0),
           "M6": (255, 0, 180), "M7": (200, 200, 200)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_layout(path, nets, instances):
    """Wire segments of the named nets by layer, and the places of the named instances, in DEF units."""
    segments, places, dbu = [], {}, 1000.0
    section, current, text = None, None, []

    def close():
        if current is None:
            return
        body = " ".join(text).replace(";", " ")
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
            words = part.split()
            if not words or words[0] not in COLOURS:
                continue
            last = None
            for x, y in POINT.findall(part):
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)) if last else \
                    (float(x), float(y))
                if last is not None and point != last:
                    segments.append((words[0], last, point))
                last = point

    with open(path) as source:
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] == ["UNITS"]:
                    dbu = float(words[3])
                elif words[:1] in (["NETS"], ["COMPONENTS"]):
                    section = words[0]
                continue
            if words[:2] in (["END", "NETS"], ["END", "COMPONENTS"]):
                if section == "NETS":
                    close()
                section = None
                continue
            if section == "COMPONENTS" and line.startswith("    - ") and words[1] in instances:
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in words:
                        at = words.index(status)
                        places[words[1]] = (float(words[at + 2]), float(words[at + 3]))
            elif section == "NETS":
                if line.startswith("    - "):
                    close()
                    current = words[1] if words[1] in nets else None
                    text = []
                elif current is not None:
                    text.append(line.strip())
    return segments, places, dbu


def main():
    parser = argparse.ArgumentParser(description="a picture of a metal-only fix: its nets' wires by layer, the spares "
                                                 "that it took and the cells whose pins it cut")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the touched nets, as the layout session lists them")
    parser.add_argument("--edits", required=True, help="the connection changes of the layout session")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    from PIL import Image, ImageDraw

    nets = {line.split()[1] for line in Path(args.nets).read_text().splitlines() if line.split()[:1] in (["route"], ["keep"])}
    spares, cut = set(), set()
    for line in Path(args.edits).read_text().splitlines():
        words = line.split()
        if words[:1] == ["connect"]:
            spares.add(words[1])
        elif words[:1] == ["cut"]:
            cut.add(words[1])
    segments, places, dbu = read_layout(args.def_file, nets, spares | cut)
    if not segments:
        print(f"meco_picture: no wire of the {len(nets)} nets in {args.def_file}")
        sys.exit(1)
    missing = sorted((spares | cut) - set(places))
    if missing:
        print(f"meco_picture: {len(missing)} cells of the edits are not placed in {args.def_file}, such as {missing[0]}")
        sys.exit(1)

    xs = [point[0] for _, a, b in segments for point in (a, b)] + [x for x, _ in places.values()]
    ys = [point[1] for _, a, b in segments for point in (a, b)] + [y for _, y in places.values()]
    margin = 5 * dbu
    x0, y0, x1, y1 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 40
    image = Image.new("RGB", (args.width, height), (0, 0, 0))
    draw = ImageDraw.Draw(image)

    def at(point):
        return ((point[0] - x0) * scale, height - 40 - (point[1] - y0) * scale)

    for layer in COLOURS:
        for name, a, b in segments:
            if name == layer:
                draw.line([at(a), at(b)], fill=COLOURS[layer], width=2)
    for inst, point in places.items():
        x, y = at((point[0] + 0.2 * dbu, point[1] + 0.3 * dbu))
        colour = (255, 255, 255) if inst in spares else (255, 40, 40)
        draw.rectangle([x - 4, y - 4, x + 4, y + 4], outline=colour, width=2)

    legend = "  ".join(f"{layer}" for layer in COLOURS)
    draw.text((8, height - 32), f"{args.title}   {(x1 - x0) / dbu:.0f} x {(y1 - y0) / dbu:.0f} um", fill=(255, 255, 255))
    x = 8
    for layer, colour in COLOURS.items():
        draw.text((x, height - 16), layer, fill=colour)
        x += 40
    draw.text((x + 10, height - 16), "white: spares taken   red: cells with cut pins", fill=(255, 255, 255))
    image.save(args.out)
    print(f"meco_picture: {len(segments)} wire segments of {len(nets)} nets, {len(spares)} spares, {len(cut)} cut cells, "
          f"{(x1 - x0) / dbu:.1f} x {(y1 - y0) / dbu:.1f} um in {args.out}")


if __name__ == "__main__":
    main()
