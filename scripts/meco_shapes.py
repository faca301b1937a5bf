#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from collections import Counter
from pathlib import Path

LAYER = re.compile(r"^(M|V)(\d+)$")
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")


def tech_vias(paths):
    """Layers of every via that a LEF defines."""
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["VIA"] and len(words) > 1:
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def entries(path, keep=None):
    """Per net of NETS and SPECIALNETS, a digest of its wiring and, for the nets in keep, the wiring itself;
    the placed components, the ports' lines and the layers of the vias of the VIAS section."""
    layout = {"digest": {}, "wiring": {}, "components": {}, "pins": [], "vias": {}}
    section = None
    net = None
    lines = []
    statement = []

    def close():
        if net is None:
            return
        layout["digest"][net] = hashlib.sha1("".join(lines).encode()).hexdigest()
        if keep is None or net in keep:
            layout["wiring"][net] = list(lines)

    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if words and words[0] in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS"):
                    section = words[0]
                    statement = []
                continue
            if line.startswith(f"END {section}"):
                if section in ("NETS", "SPECIALNETS"):
                    close()
                    net = None
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                if line.startswith("    - "):
                    close()
                    net = ("special " if section == "SPECIALNETS" else "") + line.split()[1]
                    lines = []
                    wired = False
                stripped = line.lstrip()
                if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "+ SHAPE", "NEW ", "+ RECT",
                                        "+ POLYGON", "+ VIA")):
                    wired = True
                if wired:
                    lines.append(stripped)
                continue
            if section == "PINS":
                layout["pins"].append(line)
                continue
            if section == "VIAS":
                words = line.split()
                if line.startswith("    - "):
                    via = words[1]
                    layout["vias"][via] = set()
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    layout["vias"][via].update(words[at + 1:at + 4])
                for at, word in enumerate(words[:-1]):
                    if word == "RECT":
                        layout["vias"][via].add(words[at + 1])
                continue
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                words, statement = statement, []
                place = ()
                for status in PLACEMENT:
                    if status in words:
                        at = words.index(status)
                        place = (words[at + 2], words[at + 3], words[at + 5]) if status != "UNPLACED" else ()
                        break
                layout["components"][words[1]] = (words[2], place)
    return layout


def shapes(lines, vias):
    """Each shape of a net's wiring as (layers, key); a via stands on its cut layer and both metals."""
    found = []
    words = " ".join(lines).replace(";", " ").split()
    layer = None
    last = None
    width = ""
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("+", "NEW"):
            at += 1
            if at < len(words) and words[at] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at += 1
            if at < len(words) and words[at] == "SHAPE":
                at += 2
                continue
            if at < len(words) and words[at] in ("RECT", "POLYGON"):
                kind = words[at]
                layer = words[at + 1]
                end = at + 2
                while end < len(words) and words[end] not in ("+", "NEW"):
                    end += 1
                found.append(({layer}, f"{layer} {kind} {' '.join(words[at + 2:end])}"))
                at = end
                continue
            if at < len(words) and words[at] == "VIA":
                via = words[at + 1]
                end = at + 2
                while end < len(words) and words[end] not in ("+", "NEW"):
                    end += 1
                found.append((vias.get(via, {via}), f"{via} at {' '.join(words[at + 2:end])}"))
                at = end
                continue
            layer = words[at]
            at += 1
            width = ""
            last = None
            if at < len(words) and words[at].lstrip("-").isdigit():
                width = words[at]
                at += 1
            for option in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                while at < len(words) and words[at] == option:
                    at += 1 if option == "TAPER" else 2
            continue
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None and point != last:
                ends = sorted([last, point])
                found.append(({layer}, f"{layer} {width} {ends[0]} {ends[1]}"))
            last = point
            at = close + 1
            continue
        if word == "RECT":
            close = words.index(")", at)
            found.append(({layer}, f"{layer} {last} RECT {' '.join(words[at + 2:close])}"))
            at = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", at)
            values = words[at + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            at = close + 1
            continue
        if word == "MASK":
            at += 2
            continue
        found.append((vias.get(word, {word}), f"{word} at {last}"))
        layer = None
        for name in vias.get(word, ()):
            if name.startswith("M") and (layer is None or name > layer):
                layer = name
        at += 1
        if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            at += 1
    return found


def length(lines, vias, dbu):
    total = 0.0
    for _, key in shapes(lines, vias):
        found = re.match(r"^\S+ \S* \((-?\d+), (-?\d+)\) \((-?\d+), (-?\d+)\)$", key)
        if found:
            x0, y0, x1, y1 = (int(value) for value in found.groups())
            total += (abs(x1 - x0) + abs(y1 - y0)) / dbu
    return total


def layer_order(name):
    found = LAYER.match(name)
    return (int(found.group(2)), found.group(1) == "V") if found else (99, False)


def main():
    parser = argparse.ArgumentParser(description="shapes changed per layer between two DEFs of one design")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the technology LEF, for its vias")
    parser.add_argument("--allow", nargs="*", default=[], help="metal and via layers that may change")
    parser.add_argument("--nets", help="the nets that may change, one a line or as the layout session lists them; "
                                       "any other changed net fails")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        vias = tech_vias(args.lef)
        before = entries(args.before)
        vias.update(before["vias"])
        after = entries(args.after, keep=set())
        vias.update(after["vias"])
        changed = sorted(net for net in set(before["digest"]) | set(after["digest"])
                         if before["digest"].get(net) != after["digest"].get(net))
        after = entries(args.after, keep=set(changed))
        vias.update(after["vias"])
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"meco_shapes: cannot read the layouts: {error}")
        sys.exit(2)

    faults = []
    lines = []
    removed, added = Counter(), Counter()
    length_before = length_after = 0.0
    rerouted = []
    for net in changed:
        old = Counter(key for _, key in shapes(before["wiring"].get(net, []), vias))
        new = Counter(key for _, key in shapes(after["wiring"].get(net, []), vias))
        if old == new:
            continue
        rerouted.append(net)
        layers = {key: names for names, key in shapes(before["wiring"].get(net, []), vias)}
        layers.update({key: names for names, key in shapes(after["wiring"].get(net, []), vias)})
        for key, count in (old - new).items():
            for name in layers[key]:
                removed[name] += count
        for key, count in (new - old).items():
            for name in layers[key]:
                added[name] += count
        length_before += length(before["wiring"].get(net, []), vias, args.dbu)
        length_after += length(after["wiring"].get(net, []), vias, args.dbu)

    lines.append(f"{'layer':6} {'removed':>8} {'added':>8}")
    touched = sorted(set(removed) | set(added), key=layer_order)
    for name in sorted(set(touched) | {f"{kind}{number}" for kind in "MV" for number in range(10)
                                        if kind == "M" and number > 0 or kind == "V" and number < 9},
                       key=layer_order):
        lines.append(f"{name:6} {removed[name]:8d} {added[name]:8d}")
    lines.append(f"nets rerouted: {len(rerouted)}: {' '.join(rerouted)}")
    lines.append(f"wire length of the rerouted nets: {length_before:.1f} um before, {length_after:.1f} um after, "
                 f"{length_after - length_before:+.1f} um")

    if args.nets:
        allowed = set()
        for line in Path(args.nets).read_text().splitlines():
            words = line.split()
            if len(words) == 1 or words[:1] in (["route"], ["keep"]):
                allowed.add(words[-1])
        others = [net for net in rerouted if net not in allowed]
        if others:
            faults.append(f"{len(others)} nets changed that the patch does not touch, such as {others[0]}")
    outside = [name for name in touched if name not in args.allow]
    if outside:
        faults.append(f"shapes changed on {', '.join(outside)}, outside the allowed layers "
                      f"{' '.join(args.allow) or '(none)'}")

    moved = [name for name in set(before["components"]) | set(after["components"])
             if before["components"].get(name) != after["components"].get(name)]
    if moved:
        faults.append(f"{len(moved)} cells added, removed, moved or resized, such as {sorted(moved)[0]}")
    else:
        lines.append(f"cells: {len(before['components'])}, none added, removed, moved or resized")
    if before["pins"] != after["pins"]:
        faults.append("the ports differ")

    lines.append("changed layers: " + (" ".join(touched) or "none"))
    unchanged = [name for name in sorted({f"M{number}" for number in range(1, 10)} | {f"V{number}" for number in range(1, 9)},
                                         key=layer_order) if name not in touched]
    lines.append("unchanged layers: " + " ".join(unchanged))
    for text in faults:
        lines.append(f"FAIL {text}")
    lines.append(f"meco_shapes: {'FAIL' if faults else 'pass'}, read and compared in {time.monotonic() - started:.1f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
