#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from check_floorplan import NO_LOGIC, read_lef

DISTANCE_LIMIT = 30.0
HALO = 1.0
CLOCKS = ["clk", "axil_clk"]
SPARE = re.compile(r"^spare_(\d{3,})_(.+)$")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
ROTATED = ("E", "W", "FE", "FW")
# a site centre on a halo's edge, to rounding, lies outside it
EDGE = 1e-6
# lines printed for each kind of fault; the rest are counted
SHOWN = 20

faults = {}


def fault(kind, text):
    faults.setdefault(kind, []).append(text)
    if len(faults[kind]) <= SHOWN:
        print(f"FAIL {text}")


class LayoutError(Exception):
    pass


def read_group(path):
    members = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] in members:
            raise LayoutError(f"{path} line {number} is not a new member and its master")
        members[words[0]] = words[1]
    if "tie" not in members:
        raise LayoutError(f"{path} has no tie member")
    return members


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sites[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"]:
                name = None
    return sites


def pairs(words, at, found):
    """The ( instance pin ) pairs of a net's header from words[at]; False once the header ends."""
    while at < len(words):
        word = words[at]
        if word in ("+", ";"):
            return False
        if word == "(" and at + 3 < len(words) and words[at + 3] == ")":
            found.append((words[at + 1], words[at + 2]))
            at += 4
            continue
        raise LayoutError(f"cannot read '{' '.join(words)}' in a net's pin list")
    return True


def read_layout(path, cells):
    """Rows, components, ports and, for the nets, each net's driver and the nets of the pins that the checks follow."""
    layout = {"dbu": None, "rows": [], "components": {}, "ports": {}, "driver": {}, "net_of": {}, "loads": {}}
    components = layout["components"]
    section = None
    skipped = None
    statement = []
    header = None
    net = None
    found = []
    passes = {}

    def keep(inst):
        """Spares and cells that a clock passes through: buffers, inverters and clock gates."""
        return inst.startswith("spare_") or components[inst]["through"] is not None

    def connect(net, connections):
        for inst, pin in connections:
            if inst == "PIN":
                if layout["ports"].get(pin) == "INPUT":
                    layout["driver"][net] = ("PIN", pin)
                continue
            if inst not in components:
                raise LayoutError(f"net {net} names the unknown instance {inst}")
            direction = cells[components[inst]["master"]]["pins"].get(pin)
            if direction is None:
                raise LayoutError(f"net {net} names pin {pin}, which {components[inst]['master']} lacks")
            if direction == "OUTPUT":
                layout["driver"][net] = (inst, pin)
            elif direction == "INPUT":
                layout["loads"][net] = layout["loads"].get(net, 0) + 1
            if keep(inst):
                layout["net_of"][(inst, pin)] = net

    with open(path) as text:
        for line in text:
            if section == "NETS":
                first = line.lstrip()[:1]
                if first == "-":
                    words = line.split()
                    net = words[1]
                    found = []
                    header = pairs(words, 2, found)
                    if not header:
                        connect(net, found)
                elif line.startswith("END NETS"):
                    section = None
                elif header and first:
                    if first == "(":
                        header = pairs(line.split(), 0, found)
                    elif first in ("+", ";"):
                        header = False
                    else:
                        raise LayoutError(f"cannot read '{line.strip()}' in the pin list of net {net}")
                    if not header:
                        connect(net, found)
                continue
            if section == "SKIP":
                if line.startswith("END "):
                    section = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "NETS":
                    section = "NETS"
                elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "GROUPS", "REGIONS",
                                  "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS"):
                    section, skipped = "SKIP", words[0]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    statement = []
                elif words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if section == "COMPONENTS":
                master = words[2]
                if master not in cells:
                    raise LayoutError(f"no LEF for {master}")
                if master not in passes:
                    passes[master] = through_pin(master, cells[master])
                component = {"master": master, "placed": False, "through": passes[master]}
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        at = words.index(status)
                        component.update(placed=status in ("PLACED", "FIXED"), x=float(words[at + 2]),
                                         y=float(words[at + 3]), orient=words[at + 5])
                components[words[1]] = component
            else:
                if "DIRECTION" in words:
                    layout["ports"][words[1]] = words[words.index("DIRECTION") + 1]
    if section is not None:
        raise LayoutError(f"{path} ends inside its {skipped if section == 'SKIP' else section} section")
    if layout["dbu"] is None or not components:
        raise LayoutError(f"{path} has no units or no components")
    return layout


def through_pin(master, cell):
    """The input that a clock passes through in a buffer, an inverter or a clock gate, or None."""
    if CLOCK_GATE.match(master):
        return "CLK"
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "INPUT"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1 and cell["class"] != "BLOCK":
        return inputs[0]
    return None


def box(component, cell, dbu):
    width, height = cell["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def check_groups(layout, cells, members, group_file):
    """Complete groups by number, with the centre of each; every fault of the names and masters on the way."""
    spares = {name: c for name, c in layout["components"].items() if name.startswith("spare_")}
    if not spares:
        fault("none", "no spare cells: no instance is named spare_<group>_<member>")
        return spares, {}, {}
    groups = {}
    for name in sorted(spares):
        found = SPARE.match(name)
        if not found or found.group(2) not in members:
            fault("outside", f"{name} is outside any group: not spare_<group>_<member> with a member of {group_file}")
            continue
        groups.setdefault(found.group(1), {})[found.group(2)] = name

    complete = {}
    for group, present in sorted(groups.items()):
        problems = []
        for member, master in members.items():
            name = present.get(member)
            if name is None:
                problems.append(f"no {member} ({master})")
            elif spares[name]["master"] != master:
                problems.append(f"{name} is {spares[name]['master']}, not {master}")
            elif not spares[name]["placed"]:
                problems.append(f"{name} is not placed")
        if problems:
            fault("incomplete", f"group {group} is incomplete, so its {len(present)} spares are outside any complete "
                                f"group: {', '.join(problems)}")
            continue
        outlines = [box(spares[name], cells[spares[name]["master"]], layout["dbu"]) for name in present.values()]
        x = (min(b[0] for b in outlines) + max(b[2] for b in outlines)) / 2
        y = (min(b[1] for b in outlines) + max(b[3] for b in outlines)) / 2
        complete[group] = (x, y)
    return spares, groups, complete


def clock_root(layout, net):
    """The port that drives a net through buffers, inverters and clock gates, or what stops the walk."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = layout["driver"].get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        inst, pin = driver
        if inst == "PIN":
            return pin, None
        component = layout["components"][inst]
        follow = component["through"]
        if follow is None:
            return None, f"net {net} is driven by {inst} ({component['master']})"
        net = layout["net_of"].get((inst, follow))
        if net is None:
            return None, f"{inst} {follow} is unconnected"
    return None, f"net {net} is on a loop"


def group_tie_net(layout, cells, present):
    tie = present.get("tie")
    if tie is None:
        return None
    pins = [p for p, d in cells[layout["components"][tie]["master"]]["pins"].items() if d == "OUTPUT"]
    return layout["net_of"].get((tie, pins[0])) if pins else None


def spare_use(layout, cells, groups):
    """Spares that a fix has taken, with an input off the group's tie net or a connected output, and the rest."""
    net_of = layout["net_of"]
    used, free = {}, {}
    for group, present in sorted(groups.items()):
        tie_net = group_tie_net(layout, cells, present)
        for member, name in sorted(present.items()):
            if member == "tie":
                continue
            pins = cells[layout["components"][name]["master"]]["pins"]
            moved = [pin for pin, direction in pins.items() if direction == "INPUT" and pin != "CLK"
                     and net_of.get((name, pin)) != tie_net]
            driving = [pin for pin, direction in pins.items() if direction == "OUTPUT" and net_of.get((name, pin))]
            (used if moved or driving else free)[name] = (group, member, layout["components"][name]["master"])
            if not (moved or driving):
                continue

            # a taken spare must be connected whole
            for pin, direction in sorted(pins.items()):
                if direction == "INPUT" and net_of.get((name, pin)) is None:
                    fault("taken", f"{name} is taken but its input {pin} is unconnected")
            for pin in driving:
                if not layout["loads"].get(net_of[(name, pin)]):
                    fault("taken", f"{name} is taken but its output {pin} drives no input")
            if [pin for pin, direction in pins.items() if direction == "OUTPUT"] and not driving:
                fault("taken", f"{name} is taken but its output drives no net")
    return used, free


def check_connections(layout, cells, groups, clocks, used=()):
    net_of = layout["net_of"]
    tie_nets = {net for net, (inst, _) in layout["driver"].items()
                if inst != "PIN" and TIE.match(layout["components"][inst]["master"])}
    clocked = {}
    for group, present in sorted(groups.items()):
        tie = present.get("tie")
        tie_net = None
        if tie is not None:
            pins = [p for p, d in cells[layout["components"][tie]["master"]]["pins"].items() if d == "OUTPUT"]
            tie_net = net_of.get((tie, pins[0])) if pins else None
            if tie_net is None:
                fault("tie", f"{tie} drives no net")
        for member, name in sorted(present.items()):
            if member == "tie":
                continue
            pins = cells[layout["components"][name]["master"]]["pins"]
            for pin, direction in sorted(pins.items()):
                if direction != "INPUT":
                    continue
                net = net_of.get((name, pin))
                if pin == "CLK":
                    if net is None:
                        fault("clock", f"{name} CLK is unconnected")
                    elif net in tie_nets:
                        fault("clock", f"{name} CLK is on the tie net {net}")
                    else:
                        root, stop = clock_root(layout, net)
                        if root not in clocks:
                            fault("clock", f"{name} CLK is off the trees of {' and '.join(clocks)}: "
                                  f"{stop or f'it reaches port {root}'}")
                        else:
                            clocked[root] = clocked.get(root, 0) + 1
                    continue
                if name in used:
                    continue
                if net is None or net != tie_net:
                    where = "unconnected" if net is None else f"on net {net}"
                    tied = f"not on its group's tie net {tie_net}" if tie_net else "and its group's tie drives no net"
                    fault("untied", f"{name} pin {pin} is {where}, {tied}")
    print("spare registers by clock: " + (" ".join(f"{clock} {count}" for clock, count in sorted(clocked.items())) or "none"))


def row_sites(row, sites, dbu):
    """Each line of sites of a ROW as (row name, y of its centres, x of the first centre, x step, count), in um."""
    name, site, x, y, orient = row[1], row[2], float(row[3]), float(row[4]), row[5]
    across, down, step_x, step_y = 1, 1, 0.0, 0.0
    if "DO" in row:
        at = row.index("DO")
        across, down = int(row[at + 1]), int(row[at + 3])
        if "STEP" in row:
            step_x, step_y = float(row[row.index("STEP") + 1]), float(row[row.index("STEP") + 2])
    if site not in sites:
        raise LayoutError(f"row {name} is of site {site}, which no LEF defines")
    width, height = sites[site]
    if orient in ROTATED:
        width, height = height, width
    for line in range(down):
        yield (name, (y + line * step_y) / dbu + height / 2, x / dbu + width / 2, step_x / dbu, across)


def free_ranges(first, step, count, blocked):
    """Index ranges of a line of sites whose centres lie outside every blocked x interval (open at both ends)."""
    ranges = [(0, count - 1)]
    for low, high in blocked:
        low, high = low + EDGE, high - EDGE
        kept = []
        for start, end in ranges:
            if step == 0:
                inside = low < first < high
                kept += [] if inside else [(start, end)]
                continue
            # first and last index strictly inside the interval
            inner = max(start, int((low - first) // step) + 1)
            outer = min(end, -int((first - high) // step) - 1)
            if inner > outer:
                kept.append((start, end))
                continue
            if inner > start:
                kept.append((start, inner - 1))
            if outer < end:
                kept.append((outer + 1, end))
        ranges = kept
    return ranges


def worst_site(layout, cells, sites, centres, halo_x, halo_y):
    """The site farthest from its nearest complete group, by a sweep each way along every line of sites."""
    dbu = layout["dbu"]
    macros = [box(c, cells[c["master"]], dbu) for c in layout["components"].values()
              if cells[c["master"]]["class"] == "BLOCK" and "x" in c]
    macros = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in macros]
    order = sorted(centres.items(), key=lambda item: item[1][0])
    names = [group for group, _ in order]
    xs = [x for _, (x, _) in order]
    worst = (-1.0, None, None, None, None)
    counted = 0
    left_out = 0
    lines = 0
    for row in layout["rows"]:
        for name, y, first, step, count in row_sites(row, sites, dbu):
            lines += 1
            costs = [abs(y - cy) for _, (_, cy) in order]
            blocked = [(b[0], b[2]) for b in macros if b[1] + EDGE < y < b[3] - EDGE]
            ranges = free_ranges(first, step, count, blocked)
            left_out += count - sum(end - start + 1 for start, end in ranges)
            for start, end in ranges:
                counted += end - start + 1
                size = end - start + 1
                left = [0.0] * size
                left_group = [0] * size

                # nearest group at or west of each site, then at or east of it
                best, best_group, k = float("inf"), -1, 0
                for i in range(size):
                    x = first + (start + i) * step
                    while k < len(xs) and xs[k] <= x:
                        if costs[k] - xs[k] < best:
                            best, best_group = costs[k] - xs[k], k
                        k += 1
                    left[i] = best + x
                    left_group[i] = best_group
                best, best_group, k = float("inf"), -1, len(xs) - 1
                for i in range(size - 1, -1, -1):
                    x = first + (start + i) * step
                    while k >= 0 and xs[k] >= x:
                        if costs[k] + xs[k] < best:
                            best, best_group = costs[k] + xs[k], k
                        k -= 1
                    distance, group = (best - x, best_group) if best - x < left[i] else (left[i], left_group[i])
                    if distance > worst[0]:
                        worst = (distance, x, y, name, names[group])
    return worst, counted, left_out, lines


def standard_area(layout, cells):
    total = 0.0
    for component in layout["components"].values():
        cell = cells[component["master"]]
        if cell["class"] != "BLOCK" and not NO_LOGIC.match(component["master"]):
            total += cell["size"][0] * cell["size"][1]
    return total


def report_use(layout, cells, sites, used, free, halo_x, halo_y):
    """Spares taken by kind and group, spares left by kind, and the farthest site from a free spare of each kind."""
    taken = {}
    for name, (group, member, master) in sorted(used.items()):
        taken.setdefault(master, []).append(f"{group}.{member}")
    print(f"spares taken: {len(used)}")
    for master, names in sorted(taken.items()):
        print(f"  {master:28} {len(names):4d}  {' '.join(names)}")
    left = {}
    for name, (group, member, master) in free.items():
        left.setdefault(master, {})[name] = layout["components"][name]
    print(f"spares left: {len(free)}")
    for master in sorted(left):
        width, height = cells[master]["size"]
        centres = {}
        for name, component in left[master].items():
            low_x, low_y, high_x, high_y = box(component, cells[master], layout["dbu"])
            centres[name] = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        (distance, x, y, row, nearest), _, _, _ = worst_site(layout, cells, sites, centres, halo_x, halo_y)
        print(f"  {master:28} {len(centres):4d}  farthest site ({x:.3f}, {y:.3f}) um is {distance:.3f} um from {nearest}")


def draw(path, layout, cells, centres, farthest):
    from PIL import Image, ImageDraw

    dbu = layout["dbu"]
    macros = [box(c, cells[c["master"]], dbu) for c in layout["components"].values()
              if cells[c["master"]]["class"] == "BLOCK"]
    width = max(max(b[2] for b in macros), max(x for x, _ in centres.values()) + 10)
    height = max(max(b[3] for b in macros), max(y for _, y in centres.values()) + 10)
    scale = 1200 / width
    image = Image.new("RGB", (1200, int(height * scale) + 1), "white")
    pen = ImageDraw.Draw(image)
    flip = lambda x, y: (x * scale, (height - y) * scale)
    for low_x, low_y, high_x, high_y in macros:
        pen.rectangle([flip(low_x, high_y), flip(high_x, low_y)], fill=(170, 170, 170))
    pen.rectangle([0, 0, image.width - 1, image.height - 1], outline=(0, 0, 0))
    for x, y in centres.values():
        pen.ellipse([flip(x - 1.5, y + 1.5), flip(x + 1.5, y - 1.5)], fill=(200, 30, 30))
    x, y = farthest
    pen.line([flip(x - 4, y), flip(x + 4, y)], fill=(0, 0, 0), width=2)
    pen.line([flip(x, y - 4), flip(x, y + 4)], fill=(0, 0, 0), width=2)
    image.save(path)


def main():
    parser = argparse.ArgumentParser(description="spare-cell groups of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True, help="members of one group and their masters")
    parser.add_argument("--distance", type=float, default=DISTANCE_LIMIT,
                        help="greatest Manhattan distance in um from a site to the centre of the nearest complete group")
    parser.add_argument("--halo-x", type=float, default=HALO, help="um around each macro without sites")
    parser.add_argument("--halo-y", type=float, default=HALO)
    parser.add_argument("--clock", nargs="+", default=CLOCKS, help="ports whose trees may clock the spare flops")
    parser.add_argument("--picture", help="PNG of the macros (grey), the groups' centres (red) and the farthest site (cross)")
    parser.add_argument("--eco", action="store_true",
                        help="a layout after a fix: report the spares taken and the reach of the free ones, not fail on them")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        members = read_group(args.group)
        cells = read_lef(args.lef)
        sites = read_sites(args.lef)
        missing = sorted(master for master in set(members.values()) if master not in cells)
        if missing:
            raise LayoutError(f"no LEF for {' '.join(missing)}")
        layout = read_layout(args.def_file, cells)
        read = time.monotonic() - started

        spares, groups, complete = check_groups(layout, cells, members, args.group)
        kinds = {}
        for component in spares.values():
            kinds.setdefault(component["master"], 0)
            kinds[component["master"]] += 1
        print(f"{'spares by kind':28} {'count':>6} {'area (um2)':>11}")
        total = 0.0
        for master, count in sorted(kinds.items()):
            width, height = cells[master]["size"]
            total += count * width * height
            print(f"{master:28} {count:6d} {count * width * height:11.3f}")
        print(f"{'total':28} {len(spares):6d} {total:11.3f}")
        standard = standard_area(layout, cells)
        share = 100 * total / standard if standard else 0.0
        print(f"standard-cell area {standard:.1f} um2 (logic, clock, repair and tie cells without fill, decap and taps, "
              f"spares counted): spares {share:.2f}%")
        print(f"groups: {len(complete)} complete of {len(groups)}, {len(members)} members each in {args.group}")

        used, free = spare_use(layout, cells, groups) if args.eco else ({}, {})
        check_connections(layout, cells, groups, args.clock, used)
        if args.eco:
            report_use(layout, cells, sites, used, free, args.halo_x, args.halo_y)

        if args.eco:
            # a taken spare leaves its group incomplete for a fix, so the groups' reach is only reported
            complete = {group: centre for group, centre in complete.items()
                        if not any(name in used for name in groups[group].values())}
        if not layout["rows"]:
            fault("distance", "the layout has no rows")
        elif complete:
            (distance, x, y, row, group), counted, left_out, lines = worst_site(
                layout, cells, sites, complete, args.halo_x, args.halo_y)
            print(f"sites: {counted} in {lines} lines of {len(layout['rows'])} rows, {left_out} inside the macros' "
                  f"halos ({args.halo_x:g} x {args.halo_y:g} um) left out")
            if counted == 0:
                fault("distance", "no site lies outside the macros' halos")
            else:
                print(f"distance: greatest {distance:.3f} um, at the site centred ({x:.3f}, {y:.3f}) um in row {row}, "
                      f"to the centre of group {group}; limit {args.distance:g} um")
                if args.picture:
                    draw(args.picture, layout, cells, complete, (x, y))
                if distance > args.distance + 1e-9 and args.eco:
                    print(f"distance: over {args.distance:g} um to a group without a taken spare, reported only "
                          f"on a layout after a fix")
                elif distance > args.distance + 1e-9:
                    fault("distance", f"the site at ({x:.3f}, {y:.3f}) um in row {row} is {distance:.3f} um from the "
                                      f"nearest complete group, over {args.distance:g} um")
        else:
            fault("distance", "no complete group, so no distance")
    except (OSError, KeyError, ValueError, IndexError, LayoutError) as error:
        print(f"check_spares: cannot read the layout: {error}")
        sys.exit(2)

    for kind, texts in faults.items():
        if len(texts) > SHOWN:
            print(f"FAIL and {len(texts) - SHOWN} more like: {texts[0]}")
    print(f"check_spares: read in {read:.1f} s, checked in {time.monotonic() - started - read:.1f} s")
    if faults:
        print(f"check_spares: {sum(len(t) for t in faults.values())} faults")
        sys.exit(1)
    if args.eco:
        print("check_spares: every group complete, every free spare tied and every taken one connected, every spare "
              "register clocked; the distances are reported, not judged, after a fix")
    else:
        print("check_spares: every group complete, tied and clocked, every site within reach")


if __name__ == "__main__":
    main()
