#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class SpliceError(Exception):
    pass


def read_nets(path):
    """Nets routed again, and nets that keep their wires with the pins that join and leave them."""
    routed, kept, cut = [], {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "route" and len(words) == 2:
            routed.append(words[1])
        elif words[0] == "keep" and len(words) == 2:
            kept.setdefault(words[1], [])
            cut.setdefault(words[1], [])
        elif words[0] in ("join", "cut") and len(words) == 4 and words[1] in kept:
            (kept if words[0] == "join" else cut)[words[1]].append((words[2], words[3]))
        else:
            raise SpliceError(f"cannot read '{line}' in {path}")
    return routed, kept, cut


def sections(path, wanted, nets):
    """The lines of the named sections, and the entries of the given nets in NETS, of a DEF."""
    found = {name: [] for name in wanted}
    entries = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if words and (words[0] in wanted or words[0] == "NETS"):
                    section = words[0]
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            if section == "NETS":
                if current is None and line.startswith("    - "):
                    name = line.split()[1]
                    if name in nets:
                        current = entries.setdefault(name, [])
                if current is not None:
                    current.append(line)
                    if line.rstrip().endswith(";"):
                        current = None
                continue
            found[section].append(line)
    return found, entries


def via_entries(lines):
    """VIAS lines by via name; a definition may span lines."""
    vias = {}
    name = None
    for line in lines:
        if line.startswith("    - "):
            name = line.split()[1]
            vias[name] = []
        if name:
            vias[name].append(line)
    return vias


def entry_pins(lines):
    words = " ".join(lines).split()
    pins = []
    at = 2
    while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
        pins.append((words[at + 1], words[at + 2]))
        at += 4
    return pins


def header_and_wiring(lines):
    """An entry's lines before its wiring, and its wiring lines, each as written and without the closing
    semicolon."""
    header, wiring = [], []
    for line in lines:
        line = line.rstrip("\n")
        if wiring or line.lstrip().startswith(WIRING):
            wiring.append(line)
        else:
            header.append(line)
    closed = wiring if wiring else header
    if closed and closed[-1].rstrip().endswith(";"):
        closed[-1] = closed[-1].rstrip()[:-1].rstrip()
    return header, [line for line in wiring if line.strip()]


def entry(header, wiring):
    """An entry from its header and wiring lines, the first wiring line opening with + ROUTED."""
    lines = list(header)
    for number, line in enumerate(wiring):
        indent = line[:len(line) - len(line.lstrip())]
        text = line.lstrip()
        kind = text.split()[1] if text.startswith("+ ") else "ROUTED"
        rest = text[len(f"+ {kind}"):] if text.startswith("+ ") else text[len("NEW"):]
        lines.append(f"{indent}{f'+ {kind}' if number == 0 else 'NEW'}{rest}")
    lines[-1] += " ;"
    return "".join(line + "\n" for line in lines)


def used_vias(lines):
    names = set()
    for line in lines:
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[-2] == ")" and not words[-1].lstrip("-").isdigit():
            names.add(words[-1])
        elif len(words) >= 3 and words[-1] in ORIENTS and words[-3] == ")":
            names.add(words[-2])
    return names


def grow(box, other):
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def read_tech(paths):
    """Default wire width of each routing layer, the box of each via on each of its metals, and the shapes of
    each cell's pins, in microns."""
    widths, vias, pins = {}, {}, {}
    for path in paths:
        layer = via = macro = pin = None
        port_layer = via_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "WIDTH":
                widths.setdefault(layer, float(words[1]))
            elif layer and words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = {}
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and via_layer and via_layer.startswith("M") and words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                vias[via][via_layer] = grow(vias[via].get(via_layer, box), box)
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = via_layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {"size": (0.0, 0.0)}
            elif macro and words[0] == "SIZE":
                pins[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = []
            elif macro and pin and words[0] == "LAYER":
                port_layer = words[1]
            elif macro and pin and port_layer and words[0] == "RECT":
                pins[macro][pin].append((port_layer,) + tuple(float(word) for word in words[1:5]))
            elif macro and words[0] == "END" and words[1:2] == [pin]:
                pin = port_layer = None
            elif macro and words[0] == "OBS":
                pin = port_layer = None
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return widths, vias, pins


def def_vias(lines, dbu):
    """The box of each via of a DEF's VIAS section on each of its metals, in microns."""
    vias = {}
    for name, text in via_entries(lines).items():
        words = " ".join(text).replace(";", " ").split()
        boxes = {}
        for at, word in enumerate(words):
            if word == "RECT" and words[at + 1].startswith("M"):
                values = [int(value) / dbu for value in (words[at + 3], words[at + 4], words[at + 7], words[at + 8])]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                       max(values[1], values[3]))
                boxes[words[at + 1]] = grow(boxes.get(words[at + 1], box), box)
        if "LAYERS" in words:
            at = words.index("LAYERS")
            bottom, top = words[at + 1], words[at + 3]

            def number(key, count):
                return [int(value) / dbu for value in words[words.index(key) + 1:words.index(key) + 1 + count]] \
                    if key in words else [0.0] * count

            cut_x, cut_y = number("CUTSIZE", 2)
            space_x, space_y = number("CUTSPACING", 2)
            rows, columns = ([int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]]
                             if "ROWCOL" in words else (1, 1))
            enclosure = number("ENCLOSURE", 4)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            boxes[bottom] = (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])
            boxes[top] = (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])
        vias[name] = boxes
    return vias


def place_rect(rect, size, orient, x, y):
    width, height = size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                 "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}
        corners.append(flips[orient])
    return (min(corners[0][0], corners[1][0]) + x, min(corners[0][1], corners[1][1]) + y,
            max(corners[0][0], corners[1][0]) + x, max(corners[0][1], corners[1][1]) + y)


def elements(wiring, widths, vias, dbu):
    """Each wiring line as (boxes by layer in um, kind), kind being wire, via or patch."""
    found = []
    for line in wiring:
        words = line.replace("*", "* ").split()
        if words[0] == "+":
            words = words[1:]
        layer = words[1]
        points = []
        at = 2
        via = None
        rect = None
        while at < len(words):
            if words[at] == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                if rect is not None:
                    rect = [int(value) for value in values]
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                at = close + 1
            elif words[at] == "RECT":
                rect = []
                at += 1
            elif words[at] in ("TAPER", "VIRTUAL"):
                at += 1
            elif words[at] in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif words[at] in ORIENTS and via is not None:
                at += 1
            else:
                via = words[at]
                at += 1
        x, y = points[0][0] / dbu, points[0][1] / dbu
        if via is not None:
            if via not in vias:
                raise SpliceError(f"no definition of via {via}")
            found.append(({metal: (x + box[0], y + box[1], x + box[2], y + box[3])
                           for metal, box in vias[via].items()}, "via"))
        elif rect is not None:
            found.append(({layer: (x + rect[0] / dbu, y + rect[1] / dbu, x + rect[2] / dbu, y + rect[3] / dbu)},
                          "patch"))
        else:
            half = widths.get(layer, 0.0) / 2
            xs = [point[0] / dbu for point in points]
            ys = [point[1] / dbu for point in points]
            found.append(({layer: (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)}, "wire"))
    return found


def touches(a, b):
    return a[0] <= b[2] + 1e-6 and b[0] <= a[2] + 1e-6 and a[1] <= b[3] + 1e-6 and b[1] <= a[3] + 1e-6


def connected(first, second):
    return any(layer in second[0] and touches(box, second[0][layer]) for layer, box in first[0].items())


def trim(lines, pin_shapes, cut_shapes, held, widths, vias, dbu, keep_stubs=False):
    """Wiring lines that still serve the net's pins: the branches to the cut pins go, from each pin up to the
    first junction. A via goes once either of its metals leads nowhere, a wire once the wires and vias that it
    touches are joined without it, and a patch with the last of them. A dead branch goes on the held layers too,
    unless keep_stubs leaves its shapes on and beside the held layers as a dangling stub of the net; those shapes
    are counted apart."""
    header, wiring = header_and_wiring(lines)
    shapes = elements(wiring, widths, vias, dbu)
    count = len(shapes)
    near = [[other for other in range(count) if other != index and connected(shapes[index], shapes[other])]
            for index in range(count)]

    def at(pins, index):
        return [pin for pin, rects in pins.items()
                if any(layer in shapes[index][0] and touches(box, shapes[index][0][layer]) for layer, box in rects)]

    at_pin = [at(pin_shapes, index) for index in range(count)]
    at_cut = [at(cut_shapes, index) for index in range(count)]
    fixed = [bool(set(shapes[index][0]) & held) for index in range(count)]

    def dead(index, alive):
        others = [other for other in near[index] if other in alive]
        kind = shapes[index][1]
        if kind == "patch":
            return not any(shapes[other][1] != "patch" for other in others)
        if kind == "via":
            for layer, box in shapes[index][0].items():
                reached = any(shapes[other][1] != "patch" and layer in shapes[other][0]
                              and touches(box, shapes[other][0][layer]) for other in others)
                pinned = any(layer == pin_layer and touches(box, pin_box)
                             for pin in at_pin[index] for pin_layer, pin_box in pin_shapes[pin])
                if not reached and not pinned:
                    return True
            return False
        solid = [other for other in others if shapes[other][1] != "patch"]
        if len(solid) < 2:
            return True
        seen, stack = {solid[0]}, [solid[0]]
        while stack:
            for other in near[stack.pop()]:
                if other in alive and other != index and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return all(other in seen for other in solid)

    def prune(keep_held):
        alive = set(range(count))
        work = [index for index in range(count) if at_cut[index]]
        seeds = set(work)
        while work:
            index = work.pop()
            if index not in alive or (keep_held and (fixed[index] or any(fixed[other] for other in near[index]))):
                continue
            pinned = bool(at_pin[index])
            if (index in seeds and not pinned) or ((not pinned or shapes[index][1] == "via") and dead(index, alive)):
                alive.discard(index)
                work += [other for other in near[index] if other in alive]
        return alive

    cut_all = prune(False)
    stub = prune(True) - cut_all
    alive = cut_all | stub if keep_stubs else cut_all
    still = sorted({pin for index in alive for pin in at_cut[index]})
    if still:
        raise SpliceError(f"{' '.join(still[0])} stays on the net's wires, which also reach a pin that stays")

    # every pin that the wires reached still joined to the others
    pins = {pin for index in range(count) for pin in at_pin[index]}
    if pins:
        start = [index for index in alive if at_pin[index]]
        reached, stack = set(), start[:1]
        while stack:
            index = stack.pop()
            if index in reached:
                continue
            reached.add(index)
            stack += [other for other in near[index] if other in alive and other not in reached]
        joined = {pin for index in reached for pin in at_pin[index]}
        if joined != pins:
            raise SpliceError(f"{' '.join(sorted(pins - joined)[0])} would lose its wire")
    removed = [index for index in range(count) if index not in alive]
    return header, [wiring[index] for index in sorted(alive)], \
        [set(shapes[index][0]) for index in removed], [set(shapes[index][0]) for index in stub]


def trim_step(args):
    routed, kept, cut = read_nets(args.nets)
    widths, vias, cells = read_tech(args.lef)
    held = set(args.held)
    components = {}
    section = None
    with open(args.patched) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.startswith("    - "):
                words = line.split()
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        at = words.index(status)
                        components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
    dbu = 1000.0
    with open(args.patched) as text:
        for line in text:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
                break
    found, entries = sections(args.patched, ("VIAS",), set(kept))
    vias.update(def_vias(found["VIAS"], dbu))

    def shapes_of(pins, joining):
        placed = {}
        for inst, pin in pins:
            if inst == "PIN" or (inst, pin) in joining:
                continue
            master, x, y, orient = components[inst]
            cell = cells[master]
            placed[(inst, pin)] = [(rect[0], place_rect(rect[1:], cell["size"], orient, x / dbu, y / dbu))
                                   for rect in cell.get(pin, [])]
        return placed

    trimmed = {}
    lines = []
    for name in sorted(kept):
        if name not in entries:
            raise SpliceError(f"{args.patched} lacks net {name}")
        try:
            header, wiring, removed, stub = trim(entries[name], shapes_of(entry_pins(entries[name]), kept[name]),
                                                 shapes_of(cut[name], kept[name]), held, widths, vias, dbu,
                                                 args.keep_stubs)
        except SpliceError as error:
            raise SpliceError(f"net {name}: {error}")
        trimmed[name] = entry(header, wiring)
        layers = {}
        for names in removed:
            for layer in names:
                layers[layer] = layers.get(layer, 0) + 1
        removed_layers = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"
        lines.append(f"meco_splice: net {name} keeps {len(wiring)} wires and vias, {len(removed)} cut ({removed_layers}), "
                     f"{len(stub)} on or beside {'/'.join(sorted(held))} {'kept as a stub' if args.keep_stubs else 'among them'}, "
                     f"{len(cut[name])} pins cut off, {len(kept[name])} pins to join")

    with open(args.patched) as source, open(args.out, "w") as out:
        section = None
        skipping = False
        for line in source:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END NETS"):
                section = None
            if section == "NETS" and line.startswith("    - ") and line.split()[1] in trimmed:
                out.write(trimmed[line.split()[1]])
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    return lines + [f"meco_splice: {len(trimmed)} nets trimmed into {args.out}, {len(routed)} nets to route"]


def splice_step(args):
    routed, kept, _ = read_nets(args.nets)
    joining = {name for name, pins in kept.items() if pins}
    nets = set(routed) | joining
    held, _ = sections(args.scratch, ("SPECIALNETS",), set())
    scratch, new_entries = sections(args.routed, ("SPECIALNETS", "VIAS"), nets)
    patched, old_entries = sections(args.patched, ("VIAS",), nets)

    # held shapes as the router found them
    if held["SPECIALNETS"] != scratch["SPECIALNETS"]:
        changed = sum(a != b for a, b in zip(held["SPECIALNETS"], scratch["SPECIALNETS"]))
        raise SpliceError(f"the router changed the held special wiring ({changed} lines differ, "
                          f"{len(held['SPECIALNETS'])} before, {len(scratch['SPECIALNETS'])} after)")

    missing = sorted(nets - set(new_entries))
    if missing:
        raise SpliceError(f"{args.routed} lacks {len(missing)} changed nets, such as {missing[0]}")
    spliced = {}
    for name in sorted(nets):
        if name not in old_entries:
            raise SpliceError(f"{args.patched} lacks net {name}")
        header, old_wiring = header_and_wiring(old_entries[name])
        _, new_wiring = header_and_wiring(new_entries[name])
        if name in joining:
            if not set(entry_pins(new_entries[name])) <= set(entry_pins(old_entries[name])):
                raise SpliceError(f"net {name} has pins in {args.routed} that {args.patched} lacks")
        else:
            if sorted(entry_pins(new_entries[name])) != sorted(entry_pins(old_entries[name])):
                raise SpliceError(f"net {name} has other pins in {args.routed} than in {args.patched}")
            if old_wiring:
                raise SpliceError(f"net {name} still has wires in {args.patched}")
        spliced[name] = entry(header, old_wiring + new_wiring)

    # vias of the new wires that the patched layout does not define
    old_vias = via_entries(patched["VIAS"])
    new_vias = via_entries(scratch["VIAS"])
    added_vias = []
    for name in sorted(set().union(set(), *(used_vias(lines) for lines in new_entries.values()))):
        if name in old_vias:
            if name in new_vias and new_vias[name] != old_vias[name]:
                raise SpliceError(f"via {name} differs between the scratch design and the patched layout")
        elif name in new_vias:
            added_vias.append(name)

    with open(args.patched) as source, open(args.out, "w") as out:
        section = None
        skipping = False
        for line in source:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section is None:
                words = line.split()
                if words and words[0] == "VIAS":
                    section = "VIAS"
                    line = f"VIAS {int(words[1]) + len(added_vias)} ;\n"
                elif words and words[0] == "NETS":
                    section = "NETS"
                out.write(line)
                continue
            if line.startswith(f"END {section}"):
                if section == "VIAS":
                    for name in added_vias:
                        out.writelines(new_vias[name])
                section = None
                out.write(line)
                continue
            if section == "NETS" and line.startswith("    - ") and line.split()[1] in spliced:
                out.write(spliced[line.split()[1]])
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    return [f"meco_splice: {len(spliced)} nets spliced into {args.out} ({len(joining)} joined to kept wires), "
            f"{len(added_vias)} vias added, held special wiring unchanged by the router"]


def main():
    parser = argparse.ArgumentParser(description="trims kept wires before the scratch route, and splices its "
                                                 "wires into the patched DEF after it")
    parser.add_argument("step", choices=("trim", "splice"))
    parser.add_argument("--patched", required=True, help="the patched layout")
    parser.add_argument("--nets", required=True, help="the touched nets, as the layout session lists them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="trim: the LEFs, for vias and pins")
    parser.add_argument("--held", nargs="*", default=["M6", "M7"], help="trim: layers whose cut shapes are counted")
    parser.add_argument("--keep-stubs", action="store_true",
                        help="trim: leave a dead branch's shapes on and beside the held layers in place")
    parser.add_argument("--scratch", help="splice: the scratch design before routing")
    parser.add_argument("--routed", help="splice: the scratch design after routing")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        if args.step == "trim":
            if not args.lef:
                raise SpliceError("trim needs the LEFs")
            lines = trim_step(args)
        else:
            if not args.scratch or not args.routed:
                raise SpliceError("splice needs the scratch design before and after routing")
            lines = splice_step(args)
    except (OSError, ValueError, IndexError, KeyError, StopIteration, SpliceError) as error:
        print(f"meco_splice: {error}")
        sys.exit(1)
    for line in lines:
        print(line)
    print(f"meco_splice: {args.step} done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
