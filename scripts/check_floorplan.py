#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# targets
MAX_UTILIZATION = 0.62
OUTLINE_TOLERANCE = 0.02
ASPECT = 2.0
EDGE_CLEAR = 14.0
HOLD_ROOM_DENSITY = 0.6
ORIENTATIONS = {"N": "R0", "FN": "MY"}
ROUTING_LAYERS = ("M2", "M7")
# half the widest M7 wire or via enclosure, taken around each centre line
SHAPE_HALF_WIDTH = 0.04
# core outline frozen with the RTL
FROZEN_CORE = (412.56, 206.28)
# layers of each via, from the LEFs and the DEF's own via definitions
VIA_LAYERS = {}
# cells that are not logic: fill, decap and well taps
NO_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# a macro flush with a core edge may stand off by up to one M4 pitch to put its pins on the tracks
TRACK_SNAP = 0.048
SUPPLY_PIN_LAYER = "M9"
# the grid that a frozen floorplan keeps, M5 straps and above
GRID_LAYERS = ("M5", "M6", "M7", "M8", "M9")
BAND_OFFSET = 10.24
BAND_WIDTH = 10.24
BAND_PITCH = 30.72
CORE_CHAINS = 15
CORE_CLOCK = "clk"
AXIL_CLOCK = "axil_clk"
# spare flops stay off the chains by plan
SPARE = re.compile(r"^spare_\d{3,}_")

# interfaces and their edges
PIN_SIDES = [
    ("s_axis_*", "west"),
    ("coef_*", "east"),
    ("side_*", "east"),
    ("s_axil_*", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("axil_clk", "south"),
    ("axil_rst_n", "south"),
]

# SRAM groups and where their pin edges face
SRAM_GROUPS = [
    ("u_in.*u_macro", "fakeram7_64x256", 3, {"MY"}),
    ("u_linebuf.*u_macro", "fakeram_256x64", 9, {"R0", "MY"}),
    ("u_out.*u_macro", "fakeram7_64x256", 4, {"R0", "MY"}),
    ("u_bits.*u_macro", "fakeram7_128x64", 3, {"R0", "MY"}),
    ("u_ctrl.*u_macro", "fakeram_256x128", 1, {"R0", "MY"}),
]

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def tokens(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            yield from words

            # END lines carry no semicolon
            if words[0] == "END":
                yield ";"


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def point(words, at):
    """The numbers of '( x y )' at words[at]; '*' repeats the last."""
    return words[at + 1], words[at + 2]


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "wires": [], "rows": []}
    section = None
    for words in statements(tokens(path)):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                design["die"] = [float(v) for v in (words[2], words[3], words[6], words[7])]
            elif head == "ROW":
                design["rows"].append(words)
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "VIAS":
            layers = set()
            for at, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[at + 1:at + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[at + 1])
            VIA_LAYERS[words[1]] = layers
        elif section == "COMPONENTS":
            component = {"master": words[2], "status": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    component["status"] = status
                    component["x"] = float(words[at + 2])
                    component["y"] = float(words[at + 3])
                    component["orient"] = words[at + 5]
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None}
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1]
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["layer"] = words[at + 1]
                pin["shape"] = tuple(words[at + 3:at + 5] + words[at + 7:at + 9])
            for status in ("PLACED", "FIXED", "FIRM"):
                if status in words:
                    at = words.index(status)
                    pin["x"] = float(words[at + 2])
                    pin["y"] = float(words[at + 3])
            design["pins"][words[1]] = pin
        elif section == "BLOCKAGES":
            kind = words[1]
            layer = words[2] if kind == "LAYER" else None
            for at, word in enumerate(words):
                if word == "RECT":
                    box = [float(words[at + k]) for k in (2, 3, 6, 7)]
                    design["blockages"].append((kind, layer, box, words))
        elif section == "SPECIALNETS":
            read_special(words, design["special"])
        elif section == "NETS":
            pins = []
            at = 2
            while at < len(words) and words[at] == "(":
                pins.append((words[at + 1], words[at + 2]))
                at += 4 if words[at + 3] == ")" else 5
            design["nets"][words[1]] = pins
            read_routing(words[1], words[at:], design["wires"])
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"check_floorplan: no {key} in {path}")
    return design


def read_special(words, shapes):
    """Wire segments of a special net as (layer, width, box); vias as points with their name."""
    layer = None
    width = 0.0
    last = None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 2 < len(words):
            layer = words[at + 1]
            width = float(words[at + 2])
            last = None
            at += 3
            continue
        if word == "(" and layer:
            x, y = words[at + 1], words[at + 2]
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                shapes.append(("wire", layer, width, (last[0], last[1], x, y)))
            last = (x, y)
            at += 4 if words[at + 3] == ")" else 5
            if at < len(words) and words[at] not in ("(", "NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                shapes.append(("via", words[at], 0.0, (x, y, x, y)))
                at += 1
            continue
        at += 1


def read_routing(net, words, shapes):
    """Wire segments and vias of a signal net as (net, kind, layer, box); patches as boxes around their point."""
    layer = None
    last = None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and at + 1 < len(words):
            layer = words[at + 1]
            last = None
            at += 2
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
            continue
        if word == "RECT" and layer and last is not None:
            dx1, dy1, dx2, dy2 = (float(words[at + k]) for k in (2, 3, 4, 5))
            shapes.append((net, "wire", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            at += 7
            continue
        if word == "VIRTUAL":
            last = (float(words[at + 2]), float(words[at + 3]))
            at += 5
            continue
        if word == "(" and layer:
            x, y = words[at + 1], words[at + 2]
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                shapes.append((net, "wire", layer, (last[0], last[1], x, y)))
            last = (x, y)
            at += 4 if words[at + 3] == ")" else 5
            if at < len(words) and words[at] not in ("(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"):
                shapes.append((net, "via", words[at], (x, y, x, y)))
                at += 1
            continue
        at += 1


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = words[1]
                VIA_LAYERS[via] = set()
            elif via and words[0] == "LAYER":
                VIA_LAYERS[via].add(words[1])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = None
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin = None
    return cells


def read_make(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def check_outline(outline, core, die):
    text = open(outline).read()
    found = re.search(r"standard cells ([\d.]+) um2, macros ([\d.]+) um2", text)
    if not found:
        miss(f"outline: no synthesized areas in {outline}")
        return
    standard, macro = float(found.group(1)), float(found.group(2))
    planned = (macro + standard * 1.08) / 0.54
    width, height = core[2] - core[0], core[3] - core[1]
    if width * height < planned * (1 - OUTLINE_TOLERANCE):
        miss(f"outline: core {width * height:.0f} um2, the synthesized area asks {planned:.0f}")
    if abs(width - FROZEN_CORE[0]) > 0.01 or abs(height - FROZEN_CORE[1]) > 0.01:
        miss(f"outline: core {width:.2f} x {height:.2f} um, not the frozen {FROZEN_CORE[0]} x {FROZEN_CORE[1]}")
    if abs(width / height - ASPECT) > 0.02:
        miss(f"outline: core {width:.2f} x {height:.2f} um is not 2:1")
    print(f"outline: core {width:.2f} x {height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


def macro_box(component, lef, dbu):
    width, height = lef["size"]
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def check_macros(design, cells, core):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell and cell["class"] == "BLOCK":
            if component["status"] not in ("FIXED", "FIRM"):
                miss(f"macro {name} is not fixed")
            boxes[name] = macro_box(component, cell, dbu)
    for pattern, master, count, orients in SRAM_GROUPS:
        names = [n for n in boxes if re.match(pattern, n.replace("\\", ""))]
        if len(names) != count or any(design["components"][n]["master"] != master for n in names):
            miss(f"macros: {len(names)} instances of {master} match {pattern}, {count} expected")
        for name in names:
            orient = ORIENTATIONS.get(design["components"][name]["orient"])
            if orient not in orients:
                miss(f"macro {name} is placed {design['components'][name]['orient']}")
    for name, box in boxes.items():
        component = design["components"][name]
        orient = ORIENTATIONS.get(component["orient"])
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            miss(f"macro {name} leaves the core")
        for gap, edge in ((box[0] - core[0], "west"), (core[2] - box[2], "east"),
                          (box[1] - core[1], "south"), (core[3] - box[3], "north")):
            if TRACK_SNAP + 1e-3 < gap < EDGE_CLEAR - 1e-3:
                miss(f"macro {name} stands {gap:.2f} um from the core's {edge} edge")
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                miss(f"macros {name} and {other} overlap")

        # its pin edge faces logic, not another macro
        inputs = sum(1 for d in cells[component["master"]]["pins"].values() if d == "INPUT")
        depth = inputs * 5 * 0.0875 / ((box[3] - box[1]) * 0.5)
        if orient == "R0":
            room = (box[0] - depth, box[1], box[0], box[3])
        else:
            room = (box[2], box[1], box[2] + depth, box[3])
        if room[0] < core[0] - 1e-3 or room[2] > core[2] + 1e-3:
            miss(f"macro {name} faces the core edge")
        for other, other_box in boxes.items():
            if other != name and overlap(room, other_box):
                miss(f"macro {name} faces macro {other} within {depth:.1f} um")
        yield name, box, room


def check_cells(design, cells, core, rooms, macro_area):
    dbu = design["dbu"]
    standard = 0.0
    unplaced = 0
    placed = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            miss(f"no LEF for {component['master']}")
            continue
        if cell["class"] == "BLOCK" or NO_LOGIC.match(component["master"]):
            continue
        if component["status"] is None:
            unplaced += 1
            continue
        width, height = cell["size"]
        x, y = component["x"] / dbu, component["y"] / dbu
        placed.append((x, y, x + width, y + height))
        standard += width * height
    if unplaced:
        miss(f"{unplaced} cells are not placed")
    utilization = (standard + macro_area) / area(core)
    print(f"utilization: {utilization:.3f} (cells {standard:.0f} um2, macros {macro_area:.0f} um2)")
    if utilization > MAX_UTILIZATION:
        miss(f"utilization {utilization:.3f} is over {MAX_UTILIZATION}")

    # room for hold buffers in front of each pin edge
    for name, box, room in rooms:
        used = sum(intersection(room, cell) for cell in placed)
        if area(room) and used / area(room) > HOLD_ROOM_DENSITY:
            miss(f"the room in front of {name} is {100 * used / area(room):.0f}% full")


def check_pins(design, die):
    dbu = design["dbu"]
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            if pin.get("layer") != SUPPLY_PIN_LAYER:
                miss(f"supply pin {name} is on {pin.get('layer')}")
            continue
        if "x" not in pin:
            miss(f"pin {name} is not placed")
            continue
        base = name.split("[")[0]
        sides = [side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(base, pattern)]
        if not sides:
            miss(f"pin {name} has no side")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        if side != sides[0]:
            miss(f"pin {name} is on the {side} edge, not the {sides[0]}")
        layer = pin.get("layer")
        if layer not in ("M4", "M5"):
            miss(f"pin {name} is on {layer}")


def bands(die):
    x = die[0] + BAND_OFFSET
    while x < die[2]:
        yield (x, die[1], min(x + BAND_WIDTH, die[2]), die[3])
        x += BAND_PITCH


def touches_m7(via):
    if via not in VIA_LAYERS:
        miss(f"via {via} has no definition")
        return True
    return bool(VIA_LAYERS[via] & {"M7", "V6", "V7"})


def check_bands(design, die):
    dbu = design["dbu"]
    blocked = [box for kind, layer, box, _ in design["blockages"] if kind == "LAYER" and layer == "M7"]
    blocked = [[v / dbu for v in box] for box in blocked]
    routed = any(kind == "wire" for _, kind, _, _ in design["wires"])
    count = 0
    for band in bands(die):
        count += 1
        # the final database drops routing obstructions, so a routed design is judged by its wires alone
        if not routed and not any(b[0] <= band[0] + 1e-3 and b[2] >= band[2] - 1e-3 and b[1] <= band[1] + 1e-3
                                  and b[3] >= band[3] - 1e-3 for b in blocked):
            miss(f"M7 band at x {band[0]:.2f} has no routing blockage")
        for kind, layer, width, shape in design["special"]:
            x1, y1, x2, y2 = (v / dbu for v in shape)
            half = width / dbu / 2
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            if kind == "wire" and layer == "M7" and overlap(box, band):
                miss(f"M7 band at x {band[0]:.2f} holds a supply wire")
                break
            if kind == "via" and overlap(box, band) and touches_m7(layer):
                miss(f"M7 band at x {band[0]:.2f} holds a supply via {layer}")
                break
        for net, kind, layer, shape in design["wires"]:
            x1, y1, x2, y2 = (v / dbu for v in shape)
            box = (min(x1, x2) - SHAPE_HALF_WIDTH, min(y1, y2) - SHAPE_HALF_WIDTH,
                   max(x1, x2) + SHAPE_HALF_WIDTH, max(y1, y2) + SHAPE_HALF_WIDTH)
            if not overlap(box, band):
                continue
            if kind == "wire" and layer == "M7":
                miss(f"M7 band at x {band[0]:.2f} holds a wire of net {net}")
                break
            if kind == "via" and touches_m7(layer):
                miss(f"M7 band at x {band[0]:.2f} holds via {layer} of net {net}")
                break
    print(f"bands: {count} on M7, {len(design['wires'])} signal shapes read")


def check_routing(design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ROUTING_LAYERS:
        miss(f"signal layers {low} to {high}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    if settings.get("CORNERS") != "slow fast":
        miss("the flow does not time the slow and fast corners")


def drivers(design, cells):
    """The driver of each net, and the inputs that each net reaches."""
    driver = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"][inst]["master"]
            direction = cells[master]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads


def check_chains(design, cells):
    driver, loads = drivers(design, cells)
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def through(net):
        """Loads of a net, passing buffers and inverters."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append((inst, pin))
                    continue
                master = design["components"][inst]["master"]
                directions = cells[master]["pins"]
                inputs = [p for p, d in directions.items() if d == "INPUT"]
                outputs = [p for p, d in directions.items() if d == "OUTPUT"]
                if len(inputs) == 1 and len(outputs) == 1 and not master.startswith(("SDF", "DFF")):
                    out = net_of.get((inst, outputs[0]))
                    if out:
                        todo.append(out)
                else:
                    found.append((inst, pin))
        return found

    def clock_source(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = design["components"][source]["master"]
            directions = cells[master]["pins"]
            follow = "CLK" if "CLK" in directions else next((p for p, d in directions.items() if d == "INPUT"), None)
            net = net_of.get((source, follow))
        return None

    scan = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    spares = {name for name in scan if SPARE.match(name)}
    scan -= spares
    chained = set()
    lengths = {}
    for chain in range(CORE_CHAINS + 1):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None:
            miss(f"chain {chain}: no net on {port}")
            continue
        length = 0
        clocks = set()
        while True:
            following = [(i, p) for i, p in through(net) if p == "SI" or (i == "PIN" and p.startswith("scan_out"))]
            ends = [p for i, p in following if i == "PIN"]
            flops = [i for i, p in following if p == "SI"]
            if ends == [f"scan_out[{chain}]"] and not flops:
                break
            if len(flops) != 1 or ends:
                miss(f"chain {chain}: breaks after {length} flops")
                length = None
                break
            flop = flops[0]
            if flop in spares:
                miss(f"chain {chain}: spare flop {flop} is stitched in")
            if flop in chained:
                miss(f"chain {chain}: {flop} is on two chains")
                length = None
                break
            chained.add(flop)
            clocks.add(clock_source(flop))
            length += 1
            net = net_of.get((flop, "QN"))
        if length is None:
            continue
        lengths[chain] = length
        clock = AXIL_CLOCK if chain == CORE_CHAINS else CORE_CLOCK
        if clocks != {clock}:
            miss(f"chain {chain}: flops on {' '.join(sorted(str(c) for c in clocks))}, not {clock}")
    core = [lengths[c] for c in range(CORE_CHAINS) if c in lengths]
    if core and max(core) - min(core) > 1:
        miss(f"chains 0 to {CORE_CHAINS - 1} hold {min(core)} to {max(core)} flops")
    if scan - chained:
        miss(f"{len(scan - chained)} scan flops are on no chain, such as {min(scan - chained)}")
    print("chains: " + " ".join(f"{c}:{n}" for c, n in sorted(lengths.items())))
    print(f"chains: {len(spares - chained)} spare flops skipped, as they are on no chain by plan")


def check_frozen(design, reference):
    """Outline, macros, pins and the grid above M4 as the frozen floorplan has them."""
    dbu = design["dbu"]
    if design["die"] != reference["die"]:
        miss(f"frozen: die {design['die']} differs from {reference['die']}")
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("fakeram")}
    frozen = {name: c for name, c in reference["components"].items() if c["master"].startswith("fakeram")}
    for name in sorted(set(frozen) - set(macros)):
        miss(f"frozen: macro {name} is missing")
    for name in sorted(set(macros) - set(frozen)):
        miss(f"frozen: macro {name} is new")
    for name in sorted(set(macros) & set(frozen)):
        now = [macros[name].get(k) for k in ("master", "x", "y", "orient")]
        was = [frozen[name].get(k) for k in ("master", "x", "y", "orient")]
        if now != was:
            miss(f"frozen: macro {name} moved from ({was[1] / dbu}, {was[2] / dbu}) {was[3]} "
                 f"to ({now[1] / dbu}, {now[2] / dbu}) {now[3]}")
    for name in sorted(set(reference["pins"]) - set(design["pins"])):
        miss(f"frozen: pin {name} is missing")
    for name in sorted(set(design["pins"]) - set(reference["pins"])):
        miss(f"frozen: pin {name} is new")
    for name in sorted(set(design["pins"]) & set(reference["pins"])):
        now = [design["pins"][name].get(k) for k in ("layer", "shape", "x", "y")]
        was = [reference["pins"][name].get(k) for k in ("layer", "shape", "x", "y")]
        if now != was:
            miss(f"frozen: pin {name} changed from {was} to {now}")
    grid = {shape for shape in design["special"] if shape[1] in GRID_LAYERS}
    frozen_grid = {shape for shape in reference["special"] if shape[1] in GRID_LAYERS}
    for layer in GRID_LAYERS:
        added = sum(1 for shape in grid - frozen_grid if shape[1] == layer)
        lost = sum(1 for shape in frozen_grid - grid if shape[1] == layer)
        if added or lost:
            miss(f"frozen: grid on {layer} has {added} shapes more and {lost} fewer")
    print(f"frozen: {len(frozen)} macros, {len(reference['pins'])} pins and {len(frozen_grid)} grid shapes compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", action="store_true", help="the chains are stitched")
    parser.add_argument("--frozen", help="DEF of the frozen floorplan that macros, pins and grid must match")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_make(args.config)
        outline = read_make(args.outline)
        die = [v / design["dbu"] for v in design["die"]]
        core = [float(v) for v in outline["CORE_AREA"].split()]
        check_outline(args.outline, core, die)
        rooms = list(check_macros(design, cells, core))
        macro_area = sum(area(box) for _, box, _ in rooms)
        check_cells(design, cells, core, rooms, macro_area)
        check_pins(design, die)
        check_bands(design, die)
        check_routing(design, settings)
        if args.chains:
            check_chains(design, cells)
        if args.frozen:
            check_frozen(design, read_def(args.frozen))
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the design: {error!r}")
        sys.exit(2)
    if misses:
        print(f"check_floorplan: {len(misses)} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
