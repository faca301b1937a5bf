#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import VIA_LAYERS, bands, overlap, read_def, read_lef

BUS_LAYER = "M7"
TOLERANCE = 1e-6

problems = []


def miss(text):
    problems.append(text)
    print(f"band route: {text}")


def read_layers(path):
    text = open(path).read()
    widths = {}
    for found in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", found.group(2), re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", found.group(2), re.M)
            widths[found.group(1)] = float(width.group(1)) if width else 0.0
    if BUS_LAYER not in widths:
        sys.exit(f"check_band_route: no routing layer {BUS_LAYER} in {path}")
    return widths


def read_size(path):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(path).read(), re.M)
    if not size:
        sys.exit(f"check_band_route: no SIZE in {path}")
    return float(size.group(1)), float(size.group(2))


# the router's own violations: every line must belong to an entry
def read_violations(path):
    kinds = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
            kinds[kind] = kinds.get(kind, 0) + 1
        elif not (text.startswith("srcs:") or text.startswith("bbox =")):
            miss(f"{path} line {number} is not understood: {text}")
    return kinds


# summary and nets of the layout script's report
def read_report(path):
    summary = {}
    nets = {}
    for line in open(path):
        found = re.match(r"^(nets|unrouted nets|violations) (\d+)$", line)
        if found:
            summary[found.group(1)] = int(found.group(2))
            continue
        found = re.match(r"^net (\S+) over the block: (\S+)", line)
        if found:
            nets[found.group(1)] = set() if found.group(2) == "none" else set(found.group(2).split(","))
            continue
        found = re.match(r"^net (\S+) unrouted$", line)
        if found:
            nets[found.group(1)] = None
            continue
        found = re.match(r"^(wire length .*|route time .*)$", line)
        if found:
            print(f"band route: {found.group(1)}")
    return summary, nets


def connected(items):
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            layers_a, box_a = items[first]
            layers_b, box_b = items[second]
            if layers_a & layers_b and box_a[0] <= box_b[2] and box_b[0] <= box_a[2] \
                    and box_a[1] <= box_b[3] and box_b[1] <= box_a[3]:
                parent[root(first)] = root(second)
    return root


def check_net(name, pins, shapes, design, outline, widths, all_bands):
    dbu = design["dbu"]
    ends = []
    for kind, pin in pins:
        if kind != "PIN" or pin not in design["pins"]:
            miss(f"net {name} has a connection {kind} {pin} that is no top pin")
            return None
        pin = design["pins"][pin]
        shape = [float(value) for value in pin["shape"]]
        box = ((pin["x"] + shape[0]) / dbu, (pin["y"] + shape[1]) / dbu, (pin["x"] + shape[2]) / dbu,
               (pin["y"] + shape[3]) / dbu)
        ends.append(({pin["layer"]}, box))
    if len(ends) != 2:
        miss(f"net {name} has {len(ends)} pins, not 2")
        return None

    # its band, from the pins' place over the block
    own = [number for _, box in ends for number, band in enumerate(all_bands, 1)
           if band[0] - TOLERANCE <= box[0] and box[2] <= band[2] + TOLERANCE]
    if len(own) != 2 or own[0] != own[1]:
        miss(f"net {name} does not have both pins over one band")
        return None
    own = own[0]

    items = list(ends)
    layers = set()
    length = 0.0
    for _, kind, layer, raw in shapes:
        x1, y1, x2, y2 = (value / dbu for value in raw)
        if kind == "via":
            cut = VIA_LAYERS.get(layer)
            if cut is None:
                miss(f"net {name} has via {layer} without a definition")
                continue
            metals = cut & set(widths)
            box = (x1, y1, x2, y2)
        elif x1 != x2 and y1 != y2:
            metals = {layer}
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        else:
            # a segment is its centre line, widened here by half the layer's width
            metals = {layer}
            half = widths.get(layer, 0.0) / 2
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        items.append((metals, box))
        if not overlap(box, outline):
            continue
        layers |= metals
        if kind == "wire" and layer == BUS_LAYER:
            band = all_bands[own - 1]
            if box[0] < band[0] - TOLERANCE or box[2] > band[2] + TOLERANCE:
                inside = [number for number, other in enumerate(all_bands, 1)
                          if other[0] - TOLERANCE <= box[0] and box[2] <= other[2] + TOLERANCE]
                where = f"band {inside[0]}" if inside else "no band"
                miss(f"net {name} runs on {BUS_LAYER} over the block at x {box[0] - outline[0]:.3f} to "
                     f"{box[2] - outline[0]:.3f} in {where}, not in its own band {own}")
            length += max(0.0, min(box[3], outline[3]) - max(box[1], outline[1]))

    if len(shapes) == 0:
        miss(f"net {name} has no wire")
        return own, layers, 0.0
    root = connected(items)
    if root(0) != root(1):
        miss(f"net {name} does not join its two pins")
    if layers != {BUS_LAYER}:
        if not layers:
            miss(f"net {name} does not cross the block")
        else:
            miss(f"net {name} uses {','.join(sorted(layers))} over the block")
    return own, layers, length


def check_route(design, block, size, widths, kinds, summary, reported):
    dbu = design["dbu"]
    outline = (block["x"] / dbu, block["y"] / dbu, block["x"] / dbu + size[0], block["y"] / dbu + size[1])
    all_bands = [(outline[0] + band[0], band[1], outline[0] + band[2], band[3])
                 for band in bands((0.0, 0.0, size[0], size[1]))]

    # the router's figures
    for key in ("nets", "unrouted nets", "violations"):
        if key not in summary:
            miss(f"the report gives no line '{key}'")
    count = sum(kinds.values())
    if count:
        miss(f"the router reports {count} violations: " + ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))
    if summary.get("violations", count) != count:
        miss(f"the report counts {summary['violations']} violations, the router's file {count}")
    if summary.get("unrouted nets"):
        miss(f"the router left {summary['unrouted nets']} nets unrouted")
    if summary.get("nets", len(design["nets"])) != len(design["nets"]):
        miss(f"the report counts {summary['nets']} nets, the DEF {len(design['nets'])}")
    if not design["nets"]:
        miss("the DEF has no nets")

    # every net from its wires
    wires = {}
    for shape in design["wires"]:
        wires.setdefault(shape[0], []).append(shape)
    per_band = [0] * len(all_bands)
    total = 0.0
    for name, pins in sorted(design["nets"].items()):
        result = check_net(name, pins, wires.get(name, []), design, outline, widths, all_bands)
        if result is None:
            continue
        own, layers, length = result
        total += length
        per_band[own - 1] += 1
        if name not in reported:
            miss(f"the report gives no layers for net {name}")
        elif reported[name] is not None and reported[name] != layers:
            miss(f"the report gives net {name} {','.join(sorted(reported[name])) or 'none'} over the block, "
                 f"the DEF {','.join(sorted(layers)) or 'none'}")

    print(f"band route: {len(design['nets'])} nets, {count} violations, {total:.1f} um of {BUS_LAYER} over the block")
    print("band route: nets by band " + ", ".join(f"{band}: {nets}" for band, nets in enumerate(per_band, 1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--drc", required=True, help="the router's violations")
    parser.add_argument("--report", required=True, help="log of the layout script")
    parser.add_argument("--instance", default="u_block")
    args = parser.parse_args()

    try:
        widths = read_layers(args.tech)
        read_lef([args.tech])
        size = read_size(args.abstract)
        design = read_def(args.def_file)
        kinds = read_violations(args.drc)
        summary, reported = read_report(args.report)
        block = design["components"].get(args.instance)
        if block is None or block.get("orient") != "N":
            sys.exit(f"check_band_route: {args.instance} is not placed N in {args.def_file}")
        check_route(design, block, size, widths, kinds, summary, reported)
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_band_route: cannot read the route: {error!r}")
        sys.exit(2)

    if problems:
        print(f"band route: FAIL, {len(problems)} problems")
        return 1
    print(f"band route: pass, every net crosses the block on {BUS_LAYER} in its own band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
