#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
import time
from pathlib import Path

GROUP_PITCH = 25.785
REACH = 2 * GROUP_PITCH
ROUNDS = 3
SPARE = re.compile(r"^spare_(\d{3,})_(\w+)$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CONSTANTS = ("1'b0", "1'b1")


class PickError(Exception):
    pass


def read_group(path):
    members = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2:
            members[words[0]] = words[1]
    if "tie" not in members:
        raise PickError(f"{path} has no tie member")
    return members


def read_lef(paths):
    """Size of each cell, and each pin's direction and the box around its shapes."""
    cells = {}
    for path in paths:
        name = pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": None, "box": None}
            elif pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                old = cells[name]["pins"][pin]["box"]
                if old:
                    x0, y0, x1, y1 = min(x0, old[0]), min(y0, old[1]), max(x1, old[2]), max(y1, old[3])
                cells[name]["pins"][pin]["box"] = (x0, y0, x1, y1)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == name:
                    name = None
            elif words[0] == "END":
                in_port = False
    return cells


def read_def(path):
    """Placed components, port places, and the pins of every net; wiring is skipped."""
    layout = {"dbu": None, "components": {}, "ports": {}, "nets": {}, "net_of": {}}
    section = None
    statement = []
    net = None
    with open(path) as text:
        for line in text:
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    layout["nets"][net] = []
                    in_header = read_pins(layout, net, words, 2)
                elif line.startswith("END NETS"):
                    section = None
                elif net and in_header and stripped[:1] == "(":
                    in_header = read_pins(layout, net, stripped.split(), 0)
                elif stripped[:1] in ("+", ";"):
                    in_header = False
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    statement = []
                elif words[0] == "NETS":
                    section = "NETS"
                    in_header = False
                elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "GROUPS", "REGIONS",
                                  "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS"):
                    section = "SKIP"
                elif words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                continue
            if section == "SKIP":
                if words[0] == "END" and len(words) > 1:
                    section = None
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                    if section == "COMPONENTS":
                        layout["components"][words[1]] = (words[2],) + place
                    else:
                        layout["ports"][words[1]] = place
                    break
    if layout["dbu"] is None or not layout["components"]:
        raise PickError(f"{path} has no units or no placed components")
    return layout


def read_pins(layout, net, words, at):
    while at < len(words):
        if words[at] in ("+", ";"):
            return False
        if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
            pair = (words[at + 1], words[at + 2])
            layout["nets"][net].append(pair)
            layout["net_of"][pair] = net
            at += 4
            continue
        raise PickError(f"cannot read '{' '.join(words)}' in the pins of net {net}")
    return True


def transform(x, y, width, height, orient):
    flips = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    return flips[orient]


class Layout:
    def __init__(self, layout, cells):
        self.dbu = layout["dbu"]
        self.components = layout["components"]
        self.ports = layout["ports"]
        self.nets = layout["nets"]
        self.net_of = layout["net_of"]
        self.cells = cells

    def name(self, name, table):
        """The DEF spelling of a netlist name, whose brackets DEF escapes."""
        if name in table:
            return name
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        return escaped if escaped in table else None

    def master(self, inst):
        return self.cells[self.components[inst][0]]

    def pin_point(self, inst, pin):
        if inst == "PIN":
            x, y, _ = self.ports[pin]
            return (x / self.dbu, y / self.dbu)
        master, x, y, orient = self.components[inst]
        cell = self.cells[master]
        box = cell["pins"][pin]["box"] or (0.0, 0.0) + cell["size"]
        px, py = transform((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, *cell["size"], orient)
        return (x / self.dbu + px, y / self.dbu + py)

    def centre(self, inst):
        master, x, y, orient = self.components[inst]
        width, height = self.cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu + width / 2, y / self.dbu + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def free_spares(layout, members):
    """Free spares by member, each with its group, its tie net and its centre."""
    groups = {}
    for inst in layout.components:
        found = SPARE.match(inst)
        if found and found.group(2) in members:
            groups.setdefault(found.group(1), {})[found.group(2)] = inst
    free = {}
    for group, present in sorted(groups.items()):
        tie = present.get("tie")
        if tie is None:
            continue
        outputs = [pin for pin, data in layout.master(tie)["pins"].items() if data["direction"] == "OUTPUT"]
        tie_net = layout.net_of.get((tie, outputs[0])) if outputs else None
        if tie_net is None:
            continue
        for member, inst in present.items():
            if member == "tie" or layout.components[inst][0] != members[member]:
                continue
            pins = layout.master(inst)["pins"]
            tied = all(layout.net_of.get((inst, pin)) == tie_net for pin, data in pins.items()
                       if data["direction"] == "INPUT")
            open_output = all((inst, pin) not in layout.net_of for pin, data in pins.items()
                              if data["direction"] == "OUTPUT")
            if tied and open_output:
                free.setdefault(member, []).append({"inst": inst, "group": group, "member": member,
                                                    "tie": tie_net, "at": layout.centre(inst)})
    return free


def read_patch(path, layout, members):
    patch = json.loads(Path(path).read_text())
    gates = patch.get("gates", [])
    if not gates:
        raise PickError(f"{path} has no gates")
    driven = {}
    for gate in gates:
        for member in gate["kinds"]:
            if members.get(member) != gate["cell"]:
                raise PickError(f"gate {gate['name']}: {member} is no spare member of cell {gate['cell']}")
        for pin in gate["outputs"]:
            net = gate["pins"].get(pin)
            if net in driven:
                raise PickError(f"net {net} is driven by {driven[net]} and {gate['name']}")
            if net:
                driven[net] = gate["name"]
    existing = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net == "1'b1":
                raise PickError(f"gate {gate['name']} pin {pin} is tied to 1'b1, which no spare input can take "
                                f"from its tie net")
            if pin in gate["outputs"] or net in CONSTANTS or net in driven:
                continue
            found = layout.name(net, layout.nets)
            if found is None:
                raise PickError(f"gate {gate['name']} pin {pin} reads net {net}, which the layout lacks and no "
                                f"gate drives")
            existing[net] = found
    cuts = []
    for cut in patch.get("cut", []):
        inst = layout.name(cut["instance"], layout.components)
        old = layout.name(cut["net"], layout.nets)
        if inst is None or old is None:
            raise PickError(f"cut pin {cut['instance']} {cut['pin']}: no such instance or net {cut['net']} in the layout")
        if layout.net_of.get((inst, cut["pin"])) != old:
            raise PickError(f"cut pin {cut['instance']} {cut['pin']} is not on net {cut['net']}")
        if cut["new_net"] not in driven:
            raise PickError(f"cut pin {cut['instance']} {cut['pin']} moves to {cut['new_net']}, which no gate drives")
        cuts.append(dict(cut, inst=inst, old=old))
    return patch, gates, driven, existing, cuts


def buffer_inputs(layout, gates, driven, existing, members, member):
    """One spare buffer for each old net that the patch reads, so that the net's driver sees one added pin near
    its own wire instead of the patch's long wires; the patch gates then read the buffer's output."""
    cell = members.get(member)
    if cell is None:
        raise PickError(f"{member} is no member of the spare group")
    pins = layout.cells[cell]["pins"]
    inputs = [name for name, data in pins.items() if data["direction"] == "INPUT"]
    outputs = [name for name, data in pins.items() if data["direction"] == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise PickError(f"{cell} of {member} is not a buffer")
    added = []
    for index, net in enumerate(sorted(existing)):
        name, new_net = f"meco_in_{index}", f"meco_in_{index}"
        if new_net in driven:
            raise PickError(f"net {new_net} of the input buffers is in the patch already")
        for gate in gates:
            for pin, read in gate["pins"].items():
                if pin not in gate["outputs"] and read == net:
                    gate["pins"][pin] = new_net
        added.append({"name": name, "cell": cell, "kinds": [member], "pins": {inputs[0]: net, outputs[0]: new_net},
                      "outputs": [outputs[0]], "anchor": True})
        driven[new_net] = name
    return added + gates


def topological(gates, driven):
    by_name = {gate["name"]: gate for gate in gates}
    order, done = [], set()

    def visit(gate, trail):
        if gate["name"] in done:
            return
        if gate["name"] in trail:
            raise PickError(f"the patch has a loop through {gate['name']}")
        for pin, net in gate["pins"].items():
            if pin not in gate["outputs"] and net in driven:
                visit(by_name[driven[net]], trail | {gate["name"]})
        done.add(gate["name"])
        order.append(gate)

    for gate in gates:
        visit(gate, set())
    return order


def taps(layout, net):
    """Nets that carry a net's signal with its polarity, through the buffers and inverters that it feeds."""
    polarity = {net: False}
    stack = [net]
    while stack:
        current = stack.pop()
        for inst, pin in layout.nets[current]:
            if inst == "PIN" or inst.startswith("spare_"):
                continue
            master = layout.components[inst][0]
            pins = layout.cells[master]["pins"]
            if not REPEATER.match(master) or pins.get(pin, {}).get("direction") != "INPUT":
                continue
            outputs = [name for name, data in pins.items() if data["direction"] == "OUTPUT"]
            below = layout.net_of.get((inst, outputs[0])) if outputs else None
            if below and below not in polarity:
                polarity[below] = polarity[current] ^ master.startswith("INV")
                stack.append(below)
    return sorted(name for name, inverted in polarity.items() if not inverted)


def pick(layout, gates, driven, existing, cuts, free, rounds, reach, tapped):
    cut_pins = {}
    for cut in cuts:
        cut_pins.setdefault(cut["new_net"], []).append(layout.pin_point(cut["inst"], cut["pin"]))
    leaving = {(cut["inst"], cut["pin"]) for cut in cuts}
    net_points = {}
    for net, found in existing.items():
        sources = tapped.get(net, [found])
        net_points[net] = [(layout.pin_point(*pair), source) for source in sources for pair in layout.nets[source]
                           if pair not in leaving]
    loads = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin not in gate["outputs"] and net in driven:
                loads.setdefault(net, []).append(gate["name"])

    def fixed_points(gate, near):
        points = []
        for pin, net in gate["pins"].items():
            if pin in gate["outputs"]:
                points += cut_pins.get(net, [])
            elif net in net_points and net_points[net]:
                points.append(min(net_points[net], key=lambda item: distance(item[0], near))[0])
        return points

    # a gate without a place yet starts from the middle of the cut pins, or of the inputs' drivers
    anchors = [point for points in cut_pins.values() for point in points] or \
        [net_points[net][0][0] for net in net_points if net_points[net]]
    middle = (statistics.mean(x for x, _ in anchors), statistics.mean(y for _, y in anchors))
    order = topological(gates, driven)
    place, chosen, targets = {}, {}, {}
    for _ in range(rounds):
        taken = set()
        for gate in order:
            if gate.get("anchor"):
                placed = [place[name] for net in gate["pins"].values() for name in loads.get(net, []) if name in place]
                near = (statistics.median(x for x, _ in placed), statistics.median(y for _, y in placed)) \
                    if placed else middle
                points = fixed_points(gate, near)
            else:
                points = fixed_points(gate, place.get(gate["name"], middle))
            for pin, net in gate["pins"].items():
                if gate.get("anchor"):
                    break
                neighbours = loads.get(net, []) if pin in gate["outputs"] else [driven.get(net)]
                points += [place[name] for name in neighbours if name in place]
            if not points:
                points = [middle]
            target = (statistics.median(x for x, _ in points), statistics.median(y for _, y in points))
            candidates = [spare for member in gate["kinds"] for spare in free.get(member, [])
                          if spare["inst"] not in taken]
            if not candidates:
                chosen[gate["name"]] = None
                targets[gate["name"]] = target
                continue
            best = min(candidates, key=lambda spare: (distance(spare["at"], target), spare["inst"]))
            taken.add(best["inst"])
            chosen[gate["name"]] = best
            targets[gate["name"]] = target
            place[gate["name"]] = best["at"]

    # each input on the tap of its signal nearest the spare's pin
    reads = {}
    for gate in order:
        spare = chosen[gate["name"]]
        for pin, net in gate["pins"].items():
            if spare and pin not in gate["outputs"] and net in net_points and net_points[net]:
                point = layout.pin_point(spare["inst"], pin)
                reads[(gate["name"], pin)] = min(net_points[net], key=lambda item: distance(item[0], point))[1]

    faults = []
    for gate in order:
        spare, target = chosen[gate["name"]], targets[gate["name"]]
        where = f"({target[0]:.3f}, {target[1]:.3f}) um"
        if spare is None:
            faults.append(f"gate {gate['name']} ({gate['cell']}, {'/'.join(gate['kinds'])}) has no free spare "
                          f"left anywhere, so none within {reach:.3f} um of its target {where}")
        elif distance(spare["at"], target) > reach + 1e-9:
            faults.append(f"gate {gate['name']} ({gate['cell']}, {'/'.join(gate['kinds'])}) has no free spare "
                          f"within {reach:.3f} um of its target {where}: the nearest free one, {spare['inst']}, "
                          f"is {distance(spare['at'], target):.3f} um away")
    return order, chosen, targets, reads, faults


def long_wires(layout, gates, chosen, reads, cuts, limit):
    """Nets of the patch whose span exceeds the limit, where a spare buffer or inverter pair would go."""
    points = {}
    leaving = {(cut["inst"], cut["pin"]) for cut in cuts}
    found = []
    for gate in gates:
        spare = chosen[gate["name"]]
        for pin, net in gate["pins"].items():
            if net in CONSTANTS:
                continue
            point = layout.pin_point(spare["inst"], pin)
            if (gate["name"], pin) in reads:
                source = reads[(gate["name"], pin)]
                old = [(f"{inst} {name}", layout.pin_point(inst, name)) for inst, name in layout.nets[source]
                       if (inst, name) not in leaving]
                near = min(old, key=lambda item: distance(item[1], point))
                if distance(near[1], point) > limit:
                    found.append((source, distance(near[1], point), near[0], f"{spare['inst']} {pin}"))
                continue
            points.setdefault(net, []).append((f"{spare['inst']} {pin}", point))
    for cut in cuts:
        points.setdefault(cut["new_net"], []).append((f"{cut['inst']} {cut['pin']}",
                                                      layout.pin_point(cut["inst"], cut["pin"])))
    for net, ends in sorted(points.items()):
        xs = [point[0] for _, point in ends]
        ys = [point[1] for _, point in ends]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        if span > limit:
            first = min(ends, key=lambda item: item[1])
            last = max(ends, key=lambda item: item[1])
            found.append((net, span, first[0], last[0]))
    return found


def write_edits(path, gates, chosen, reads, cuts, driven):
    lines = [f"net {net}" for net in sorted(driven)]
    for gate in gates:
        spare = chosen[gate["name"]]
        for pin, net in sorted(gate["pins"].items()):
            if net == "1'b0":
                continue
            old = "-" if pin in gate["outputs"] else spare["tie"]
            lines.append(f"connect {spare['inst']} {pin} {reads.get((gate['name'], pin), net)} {old}")
    for cut in cuts:
        lines.append(f"cut {cut['inst']} {cut['pin']} {cut['old']} {cut['new_net']}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="free spare cells for the gates of a metal-only patch")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout before the patch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True, help="members of one spare group and their cells")
    parser.add_argument("--patch", required=True, help="gates and cut pins of the patch (JSON)")
    parser.add_argument("--reach", type=float, default=REACH,
                        help="greatest Manhattan distance in um from a gate's target point to its spare")
    parser.add_argument("--long", type=float, default=REACH,
                        help="span in um above which a patch wire is reported as long")
    parser.add_argument("--rounds", type=int, default=ROUNDS)
    parser.add_argument("--taps", action="store_true",
                        help="an input may read any net that its register net drives through buffers and "
                             "inverters with the same polarity, the one nearest the gate")
    parser.add_argument("--buffer", metavar="MEMBER",
                        help="a spare of this member buffers each old net that the patch reads, near that net")
    parser.add_argument("--edits", help="connection changes for the layout session")
    parser.add_argument("--report", help="the choice as a table")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        members = read_group(args.group)
        cells = read_lef(args.lef)
        layout = Layout(read_def(args.def_file), cells)
        missing = sorted(inst for inst, place in layout.components.items() if place[0] not in cells)
        if missing:
            raise PickError(f"no LEF for {layout.components[missing[0]][0]} of {missing[0]}")
        free = free_spares(layout, members)
        patch, gates, driven, existing, cuts = read_patch(args.patch, layout, members)
        if args.buffer:
            gates = buffer_inputs(layout, gates, driven, existing, members, args.buffer)
        tapped = {net: taps(layout, found) for net, found in existing.items()} if args.taps else {}
        order, chosen, targets, reads, faults = pick(layout, gates, driven, existing, cuts, free, args.rounds,
                                                     args.reach, tapped)
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError, PickError) as error:
        print(f"meco_pick: cannot pick spares: {error}")
        sys.exit(2)

    if faults:
        for text in faults:
            print(f"FAIL {text}")
        print(f"meco_pick: {len(faults)} of {len(gates)} gates have no free spare within reach, so the patch "
              f"cannot be made on this layout")
        sys.exit(1)

    lines = [f"patch {args.patch}: {len(gates)} gates, {len(cuts)} cut pins; reach {args.reach:.3f} um, "
             f"{args.rounds} rounds", "",
             f"{'gate':10} {'cell':22} {'spare':18} {'group':>5} {'kind':6} {'target (um)':>20} {'distance (um)':>13}"]
    for gate in order:
        spare, target = chosen[gate["name"]], targets[gate["name"]]
        lines.append(f"{gate['name']:10} {gate['cell']:22} {spare['inst']:18} {spare['group']:>5} "
                     f"{spare['member']:6} {f'({target[0]:.3f}, {target[1]:.3f})':>20} "
                     f"{distance(spare['at'], target):13.3f}")
    by_cell = {}
    for gate in gates:
        by_cell[gate["cell"]] = by_cell.get(gate["cell"], 0) + 1
    by_group = {}
    for spare in chosen.values():
        by_group[spare["group"]] = by_group.get(spare["group"], 0) + 1
    worst = max(distance(chosen[gate["name"]]["at"], targets[gate["name"]]) for gate in gates)
    lines += ["", "gates by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())),
              "groups taken: " + ", ".join(f"{group} ({count})" for group, count in sorted(by_group.items())),
              f"distance: greatest {worst:.3f} um, limit {args.reach:.3f} um"]
    for (name, pin), source in sorted(reads.items()):
        net = next(gate["pins"][pin] for gate in gates if gate["name"] == name)
        if layout.name(net, layout.nets) != source:
            lines.append(f"tap: {name} {pin} reads {source}, which carries {net} through buffers")
    wires = long_wires(layout, gates, chosen, reads, cuts, args.long)
    for net, span, first, last in wires:
        lines.append(f"long wire: net {net} spans {span:.1f} um from {first} to {last}, over {args.long:.3f} um; "
                     f"a spare buffer or inverter pair would split it")
    if not wires:
        lines.append(f"long wires: none over {args.long:.3f} um")
    lines.append(f"meco_pick: {len(gates)} gates on free spares within reach in {time.monotonic() - started:.1f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.edits:
        write_edits(args.edits, gates, chosen, reads, cuts, driven)


if __name__ == "__main__":
    main()
