#!/usr/bin/env python3
"""Functional patch of a layout netlist towards a new synthesized netlist, for a metal-only ECO.

derive: finds the registers, outputs and macro inputs whose next values differ between the old layout netlist and the
new netlist, and a group of register bits of at most MAX_WIDTH whose values, passed through a new function into the
old cone of those endpoints, give the new values. It writes that function as a table for synthesis onto the spare
kinds, and the pins of the old netlist that take its outputs.

finish: reads the patch as synthesized, checks the old netlist with the patch against the new netlist by simulation,
and writes the patch as gates of spare kinds with their connections, the cut pins and the old gates that lose every
load.
"""
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

import numpy as np

WORDS = 8
SEED = 1
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
# a register bit is named like \u_ctrl.settings[82]$_DFF_P_, and its group is the name without the index
REGISTER = re.compile(r"^(.*)\[(\d+)\]\$_[A-Z_]+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
FULL = np.uint64(0xFFFFFFFFFFFFFFFF)


class PatchError(Exception):
    pass


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


class Library:
    """Pin directions and output functions of the cells from Liberty."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in self.cells:
                continue
            body = text[match.end():self.block_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():self.block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            bus = "bus (" in body
            self.cells[name] = {"pins": pins, "sequential": ("ff (" in body or "latch (" in body), "bus": bus}

    @staticmethod
    def block_end(text, start):
        depth = 1
        position = start
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                raise PatchError("a Liberty block is not closed")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        return position - 1

    def outputs(self, cell):
        return [pin for pin, (direction, _) in self.cells[cell]["pins"].items() if direction == "output"]


def compile_function(text):
    """A Liberty function as a Python expression over numpy words."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "ZERO", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONE", expression)
    return compile(expression.strip(), text, "eval")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        module = text.find("module ")
        header_end = text.find(";", module)
        for kind, msb, lsb, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.assigns = {}
        for target, source in re.findall(r"\n\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text):
            self.assigns[net_name(target)] = net_name(source)
        self.cells = {}
        body = text[header_end + 1:]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: net_list(nets) for pin, nets in PIN.findall(pins)}
            if not connections:
                continue
            if master not in library.cells and not master.startswith("fakeram"):
                raise PatchError(f"{path}: cell {master} of {name} is not in the libraries")
            self.cells[net_name(name)] = (master, connections)
        self.library = library
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net in CONSTANTS or net == "":
                        continue
                    if pin in outputs:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append(("=assign", target, 0))

    def output_pins(self, master):
        if master.startswith("fakeram"):
            return {"rd_out"}
        return set(self.library.outputs(master))

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("fakeram"):
            return "macro"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if FLOP.match(master):
            return "flop"
        if self.library.cells[master]["sequential"]:
            return "latch"
        return "gate"


class Simulator:
    """Bit-parallel evaluation of a netlist's logic between registers, ports and macro outputs."""

    def __init__(self, netlist, held, ignored=()):
        self.netlist = netlist
        self.held = held
        self.ignored = ignored
        self.functions = {}
        self.order = None

    def sources(self):
        """Variables of the logic: register states, inputs and macro outputs, keyed alike in both netlists."""
        if getattr(self, "cached_sources", None) is not None:
            return self.cached_sources
        keyed = {}
        for name, (master, pins) in self.netlist.cells.items():
            kind = self.netlist.kind(name)
            if kind == "flop":
                for pin in ("Q", "QN"):
                    if pin in pins:
                        keyed.setdefault(("state", name), []).append((pins[pin][0], pin == "QN"))
            elif kind == "macro":
                for bit, net in enumerate(reversed(pins.get("rd_out", []))):
                    keyed.setdefault(("macro", name, bit), []).append((net, False))
        for port in self.netlist.inputs:
            keyed.setdefault(("port", port), []).append((port, False))
        self.cached_sources = keyed
        return keyed

    def endpoints(self):
        if getattr(self, "cached_endpoints", None) is not None:
            return self.cached_endpoints
        keyed = {}
        for name, (master, pins) in self.netlist.cells.items():
            kind = self.netlist.kind(name)
            if kind == "flop":
                keyed[("state", name)] = pins["D"][0]
            elif kind == "macro":
                for pin, nets in pins.items():
                    if pin in ("rd_out", "clk"):
                        continue
                    for bit, net in enumerate(reversed(nets)):
                        keyed[("macro", name, pin, bit)] = net
            elif kind == "clock_gate":
                keyed[("gate", name)] = pins["ENA"][0]
        for port in self.netlist.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in self.ignored):
                keyed[("port", port)] = port
        self.cached_endpoints = keyed
        return keyed

    def levelize(self):
        netlist = self.netlist
        gates = [name for name in netlist.cells if netlist.kind(name) == "gate"]
        pending = {}
        ready = []
        for name in gates:
            master, pins = netlist.cells[name]
            outputs = netlist.output_pins(master)
            count = 0
            for pin, nets in pins.items():
                if pin in outputs:
                    continue
                for net in nets:
                    driver = netlist.driver.get(net)
                    if driver and netlist.kind(driver[0]) == "gate":
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.cells[name]
            for pin in netlist.output_pins(master):
                for net in pins.get(pin, []):
                    for load, _, _ in netlist.loads.get(net, []):
                        if load in pending and netlist.kind(load) == "gate":
                            pending[load] -= 1
                            if pending[load] == 0:
                                ready.append(load)
        if len(order) != len(gates):
            raise PatchError(f"{netlist.path}: the logic has a loop through {len(gates) - len(order)} gates")
        self.order = order

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.netlist.library.cells[master]["pins"][pin][1]
            if text is None:
                raise PatchError(f"cell {master} pin {pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def run(self, values, subset=None, overrides=None):
        """values: net -> word array for every source net; returns net -> word array."""
        netlist = self.netlist
        nets = dict(values)
        ones = np.full(WORDS, FULL, dtype=np.uint64)
        zeros = np.zeros(WORDS, dtype=np.uint64)
        for constant, value in CONSTANTS.items():
            nets[constant] = ones if value else zeros
        for port, value in self.held.items():
            nets[port] = ones if value else zeros
        if subset is None:
            order = self.order
        else:
            key = id(subset)
            if getattr(self, "subset_key", None) != key:
                self.subset_key = key
                self.subset_order = [name for name in self.order if name in subset]
            order = self.subset_order
        for name in order:
            master, pins = netlist.cells[name]
            if TIE_HIGH.match(master):
                for pin in netlist.output_pins(master):
                    nets[pins[pin][0]] = ones
                continue
            if TIE_LOW.match(master):
                for pin in netlist.output_pins(master):
                    nets[pins[pin][0]] = zeros
                continue
            inputs = {}
            for pin, connected in pins.items():
                if pin in netlist.output_pins(master):
                    continue
                net = connected[0] if connected else ""
                if overrides and (name, pin) in overrides:
                    inputs[pin] = overrides[(name, pin)](nets)
                else:
                    inputs[pin] = nets.get(net, zeros)
            for pin in netlist.output_pins(master):
                if pin in pins and pins[pin] and pins[pin][0]:
                    nets[pins[pin][0]] = eval(self.function(master, pin), {"ZERO": zeros, "ONE": ones, "v": inputs})
        for target, source in netlist.assigns.items():
            nets[target] = nets.get(source, zeros)
        return nets


def random_sources(keys, generator):
    return {key: generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2)
            + generator.integers(0, 2, size=WORDS, dtype=np.uint64) for key in keys}


def source_nets(simulator, variables):
    """The nets of each source from its variable, the inverted pins complemented."""
    nets = {}
    for key, pins in simulator.sources().items():
        if key not in variables:
            continue
        for net, inverted in pins:
            nets[net] = ~variables[key] if inverted else variables[key]
    return nets


def fanin_cone(netlist, nets):
    """Gates in the fan-in of the nets, back to registers, ports and macros."""
    cone = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        if netlist.kind(name) != "gate" or name in cone:
            continue
        cone.add(name)
        master, pins = netlist.cells[name]
        outputs = netlist.output_pins(master)
        for pin, connected in pins.items():
            if pin not in outputs:
                stack.extend(connected)
    return cone


def compare(old, new, keys, generator, rounds):
    """Endpoints whose values differ between the netlists on random sources."""
    old_sim, new_sim = old["sim"], new["sim"]
    old_ends, new_ends = old_sim.endpoints(), new_sim.endpoints()
    shared = sorted(set(old_ends) & set(new_ends))
    differ = set()
    for _ in range(rounds):
        variables = random_sources(keys, generator)
        old_nets = old_sim.run(source_nets(old_sim, variables))
        new_nets = new_sim.run(source_nets(new_sim, variables))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        for key in shared:
            if not np.array_equal(old_nets.get(old_ends[key], zeros), new_nets.get(new_ends[key], zeros)):
                differ.add(key)
    return shared, sorted(differ), old_ends, new_ends


def group_of(key):
    if key[0] != "state":
        return None
    match = REGISTER.match(key[1])
    return (match.group(1), int(match.group(2))) if match else None


def load(arguments):
    library = Library(arguments.liberty)
    held = {port: 0 for port in arguments.hold}
    netlists = {}
    for role, path in (("old", arguments.old), ("new", arguments.new)):
        netlist = Netlist(path, library)
        simulator = Simulator(netlist, held, [pattern.replace("*", ".*") for pattern in arguments.ignore])
        simulator.levelize()
        netlists[role] = {"netlist": netlist, "sim": simulator}
        print(f"{role}: {path}, {len(netlist.cells)} cells, {len(simulator.order)} gates")
    return library, netlists


def shared_sources(netlists):
    old_keys = set(netlists["old"]["sim"].sources())
    new_keys = set(netlists["new"]["sim"].sources())
    # registers without loads were removed in layout; they take random values, so any load that they had
    # in the new netlist would show as a changed endpoint
    missing = sorted(key for key in new_keys - old_keys if key[0] != "port")
    if missing:
        print(f"sources: {len(missing)} of the new netlist are not in the old, such as {' '.join(map(str, missing[0]))}")
    return sorted(old_keys | new_keys)


def derive(arguments):
    library, netlists = load(arguments)
    old, new = netlists["old"], netlists["new"]
    generator = np.random.default_rng(SEED)
    keys = shared_sources(netlists)
    shared, differ, old_ends, new_ends = compare(old, new, keys, generator, arguments.rounds)
    print(f"endpoints: {len(shared)} in both netlists, {len(differ)} differ")
    if not differ:
        raise PatchError("no endpoint differs, so there is nothing to patch")
    for key in differ:
        print(f"changed endpoint: {' '.join(map(str, key))}")

    # support of the changed endpoints in the old netlist, by register group
    netlist = old["netlist"]
    cone = fanin_cone(netlist, [old_ends[key] for key in differ])
    simulator = old["sim"]
    support = {}
    for key, pins in simulator.sources().items():
        for net, _ in pins:
            if any(load in cone for load, _, _ in netlist.loads.get(net, [])):
                group = group_of(key)
                if group:
                    support.setdefault(group[0], set()).add(group[1])
    print(f"cone: {len(cone)} gates, support in {len(support)} register groups")

    # a group whose values, mapped by some function, carry the new endpoint values through the old cone
    candidates = sorted((len(bits), name, sorted(bits)) for name, bits in support.items() if len(bits) <= arguments.max_width)
    for width, name, bits in candidates:
        table = remap_table(netlists, keys, differ, old_ends, new_ends, name, bits, generator, arguments.rounds)
        if table is None:
            print(f"group {name} {bits}: no remap")
            continue
        print(f"group {name} bits {bits}: remap found")
        write_derived(arguments, netlists, keys, differ, old_ends, new_ends, cone, name, bits, table)
        return
    raise PatchError("no register group of the cone's support, up to "
                     f"{arguments.max_width} bits, carries the change; the patch needs another cut")


def register_key(netlist, group, bit):
    for name in netlist.cells:
        match = REGISTER.match(name)
        if match and match.group(1) == group and int(match.group(2)) == bit:
            return ("state", name)
    raise PatchError(f"register {group}[{bit}] is missing")


def endpoint_words(netlists, role, keys, variables, ends, differ, subset=None):
    sim = netlists[role]["sim"]
    nets = sim.run(source_nets(sim, variables), subset=subset)
    zeros = np.zeros(WORDS, dtype=np.uint64)
    return np.concatenate([nets.get(ends[key], zeros) for key in differ])


def remap_table(netlists, keys, differ, old_ends, new_ends, group, bits, generator, rounds):
    """For each value v of the group, the values u that give the old cone the new cone's endpoints at v."""
    old_keys = [register_key(netlists["old"]["netlist"], group, bit) for bit in bits]
    width = len(bits)
    old_cone = fanin_cone(netlists["old"]["netlist"], [old_ends[key] for key in differ])
    new_cone = fanin_cone(netlists["new"]["netlist"], [new_ends[key] for key in differ])
    rows = {}
    for _ in range(rounds):
        variables = random_sources(keys, generator)
        for value in range(2 ** width):
            for position, key in enumerate(old_keys):
                variables[key] = np.full(WORDS, FULL if (value >> position) & 1 else 0, dtype=np.uint64)
            old_row = endpoint_words(netlists, "old", keys, variables, old_ends, differ, old_cone)
            new_row = endpoint_words(netlists, "new", keys, variables, new_ends, differ, new_cone)
            rows.setdefault(value, []).append((old_row.tobytes(), new_row.tobytes()))
    table = {}
    for value in range(2 ** width):
        wanted = [new for _, new in rows[value]]
        matches = [other for other in range(2 ** width) if [old for old, _ in rows[other]] == wanted]
        if not matches:
            return None
        table[value] = matches
    return table


def choices(table, width):
    """One value from each set of matches: the value itself where it matches, else the nearest in Hamming distance."""
    def nearest(value, matches):
        return min(matches, key=lambda other: (bin(other ^ value).count("1"), other))
    return {"nearest": {value: value if value in matches else nearest(value, matches) for value, matches in table.items()}}


def tree_pins(netlist, net, inverted, cone):
    """Pins of cone gates fed from a source net, through buffers and inverters, with the polarity that each reads."""
    found = []
    for load, pin, _ in netlist.loads.get(net, []):
        if load == "=assign" or load not in netlist.cells:
            continue
        master = netlist.cells[load][0]
        if netlist.kind(load) == "gate" and re.match(r"^(BUF|HB|INV)", master):
            output = netlist.cells[load][1][netlist.output_pins(master).pop()][0]
            below = tree_pins(netlist, output, inverted ^ master.startswith("INV"), cone)
            if below and all(item[0] for item in below) and len(below) == len(netlist.loads.get(output, [])):
                # every load below is cut, so the cut moves up to this buffer's input
                found.append((True, load, pin, net, inverted))
            else:
                found.extend(below)
        elif load in cone:
            found.append((True, load, pin, net, inverted))
        else:
            found.append((False, load, pin, net, inverted))
    return found


def signal_name(signal):
    if signal[0] == "bit":
        return f"bit_{signal[1]}_{'n' if signal[2] else 'p'}"
    return f"clone_{signal[1]}_{signal[2]}"


def verilog_function(text, names):
    """A Liberty function as a Verilog expression over the given names of its pins."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], expression)


class Cut:
    """The cut pins and the cloned gates of a patch, placed gate by gate in the old netlist's order."""

    def __init__(self, netlists, keys, differ, old_ends, new_ends, cone, inputs, mapping, rounds):
        self.netlists = netlists
        self.netlist = netlists["old"]["netlist"]
        self.library = self.netlist.library
        self.keys = keys
        self.differ = set(differ)
        self.old_ends, self.new_ends = old_ends, new_ends
        self.cone = cone
        self.inputs = inputs
        self.mapping = mapping
        self.rounds = rounds
        self.pins = {}
        self.clones = {}
        self.cloned = {}
        self.functions = {}
        by_net = {}
        for key, net in old_ends.items():
            by_net.setdefault(net, []).append(key)
        self.by_net = by_net

    def value(self, signal, mapped, nets):
        if signal[0] == "bit":
            word = FULL if (mapped >> signal[1]) & 1 else np.uint64(0)
            return np.full(WORDS, ~word if signal[2] else word, dtype=np.uint64)
        clone = self.clones[signal[1]]
        inputs = {pin: self.value(source, mapped, nets) if source[0] != "net" else nets[source[1]]
                  for pin, source in clone["pins"].items()}
        key = (clone["master"], signal[2])
        if key not in self.functions:
            self.functions[key] = compile_function(self.library.cells[clone["master"]]["pins"][signal[2]][1])
        zeros = np.zeros(WORDS, dtype=np.uint64)
        return eval(self.functions[key], {"ZERO": zeros, "ONE": ~zeros, "v": inputs})

    def reach(self, gate):
        master, pins = self.netlist.cells[gate]
        nets = [pins[pin][0] for pin in self.netlist.output_pins(master) if pin in pins]
        return fanout_endpoints(self.netlist, self.old_ends, nets)

    def breaks(self, trial):
        """Endpoints outside the changed ones that differ from the new netlist with the cut pins of trial."""
        old, new = self.netlists["old"], self.netlists["new"]
        reached = set()
        for gate, _ in trial:
            reached |= self.reach(gate)
        watched = sorted(key for key in reached if key not in self.differ and key in self.new_ends)
        if not watched:
            return []
        old_cone = fanin_cone(old["netlist"], [self.old_ends[key] for key in watched])
        new_cone = fanin_cone(new["netlist"], [self.new_ends[key] for key in watched])
        generator = np.random.default_rng(SEED + 2)
        group_keys = [("state", item["register"]) for item in self.inputs]
        width = len(group_keys)
        state = {}
        overrides = {(gate, pin): (lambda signal: lambda nets: self.value(signal, state["mapped"], nets))(signal)
                     for (gate, pin), signal in trial.items()}
        broken = set()
        zeros = np.zeros(WORDS, dtype=np.uint64)
        for _ in range(self.rounds):
            variables = random_sources(self.keys, generator)
            for value in range(2 ** width):
                for position, key in enumerate(group_keys):
                    variables[key] = np.full(WORDS, FULL if (value >> position) & 1 else 0, dtype=np.uint64)
                state["mapped"] = self.mapping[value]
                old_nets = old["sim"].run(source_nets(old["sim"], variables), subset=old_cone, overrides=overrides)
                new_nets = new["sim"].run(source_nets(new["sim"], variables), subset=new_cone)
                for key in watched:
                    if not np.array_equal(old_nets.get(self.old_ends[key], zeros), new_nets.get(self.new_ends[key], zeros)):
                        broken.add(key)
        return sorted(broken)

    def place(self, first):
        """first: (gate, pin) -> signal for the pins that read the group. All of them are cut at once; a gate
        whose fan-out reaches an endpoint outside the changed ones that then differs is cloned, and its loads in
        the cone take the clone's output, until no such endpoint differs."""
        frontier = dict(first)
        while True:
            broken = set(self.breaks(frontier))
            if not broken:
                self.pins = frontier
                return
            # drivers before their loads, so that a clone takes the clones of its inputs
            order = self.order()
            culprits = sorted({gate for gate, _ in frontier if gate in self.netlist.cells
                               and self.netlist.kind(gate) == "gate" and self.reach(gate) & broken},
                              key=lambda gate: order[gate])
            if not culprits:
                raise PatchError(f"{len(broken)} endpoints outside the changed ones differ, such as "
                                 f"{' '.join(map(str, sorted(broken)[0]))}, and no cut gate reaches them")
            for gate in culprits:
                signals = {pin: signal for (name, pin), signal in frontier.items() if name == gate}
                for pin in signals:
                    del frontier[(gate, pin)]
                master, pins = self.netlist.cells[gate]
                outputs = self.netlist.output_pins(master)
                name = f"{len(self.clones)}"
                self.clones[name] = {"of": gate, "master": master, "outputs": sorted(outputs),
                                     "pins": {pin: signals.get(pin, ("net", nets[0])) for pin, nets in pins.items()
                                              if pin not in outputs}}
                shared = sorted(self.reach(gate) & broken)
                print(f"clone {name}: {gate} ({master}) reaches {len(shared)} other endpoints that would change, "
                      f"such as {' '.join(map(str, shared[0]))}")
                self.cloned[gate] = name
                for output in outputs:
                    for load, pin, _ in self.netlist.loads.get(pins[output][0], []):
                        if load == "=assign":
                            raise PatchError(f"clone of {gate} would drive an output port")
                        if load in self.cloned:
                            self.clones[self.cloned[load]]["pins"][pin] = ("clone", name, output)
                        elif load in self.cone or (self.netlist.kind(load) != "gate" and self.feeds_changed(load, pin)):
                            frontier[(load, pin)] = ("clone", name, output)

    def order(self):
        if getattr(self, "positions", None) is None:
            self.positions = {name: index for index, name in enumerate(self.netlists["old"]["sim"].order)}
        return self.positions

    def feeds_changed(self, load, pin):
        master, pins = self.netlist.cells[load]
        return self.old_ends.get(("state", load)) == pins[pin][0] and ("state", load) in self.differ


def write_derived(arguments, netlists, keys, differ, old_ends, new_ends, cone, group, bits, table):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = netlists["old"]["netlist"]
    width = len(bits)
    picks = choices(table, width)
    nearest = picks["nearest"]

    # the pins of the old cone that read bits that the mapping changes
    sim = netlists["old"]["sim"]
    sources = sim.sources()
    changed_bits = {position for value, other in nearest.items() for position in range(width) if ((value ^ other) >> position) & 1}
    inputs = []
    first = {}
    for position, bit in enumerate(bits):
        key = register_key(netlist, group, bit)
        net, inverted = sources[key][0]
        inputs.append({"bit": bit, "register": key[1], "net": net, "inverted": inverted})
        if position not in changed_bits:
            continue
        for in_cone, load, pin, read_net, polarity in tree_pins(netlist, net, inverted, cone):
            if in_cone:
                first[(load, pin)] = ("bit", position, polarity)
    if not first:
        raise PatchError("the mapping changes no bit that the cone reads")

    # cut where only changed endpoints follow, clone the gates that other endpoints share
    cut_plan = Cut(netlists, keys, differ, old_ends, new_ends, cone, inputs, nearest, arguments.rounds)
    cut_plan.place(first)
    cut = []
    for (instance, pin), signal in sorted(cut_plan.pins.items()):
        master, pins = netlist.cells[instance]
        cut.append({"instance": instance, "pin": pin, "net": pins[pin][0], "signal": signal_name(signal)})
    extra = sorted({source[1] for clone in cut_plan.clones.values() for source in clone["pins"].values()
                    if source[0] == "net"})

    # the function for synthesis, one module a rule; its inputs are the nets as the registers drive them
    outputs = sorted({item["signal"] for item in cut})
    for rule, mapping in picks.items():
        ports = ([f"input in_{position}" for position in range(width)] +
                 [f"input extra_{index}" for index in range(len(extra))] + [f"output out_{name}" for name in outputs])
        lines = ["module meco_patch (", "  " + ", ".join(ports), ");",
                 f"  wire [{width - 1}:0] value = {{" + ", ".join(
                     f"{'~' if inputs[position]['inverted'] else ''}in_{position}" for position in reversed(range(width))) + "};",
                 f"  reg [{width - 1}:0] mapped;", "  always @* begin", "    case (value)"]
        for value in range(2 ** width):
            lines.append(f"      {width}'d{value}: mapped = {width}'d{mapping[value]};")
        lines += ["      default: mapped = value;", "    endcase", "  end"]
        for position in range(width):
            lines.append(f"  wire bit_{position}_p = mapped[{position}];")
            lines.append(f"  wire bit_{position}_n = ~mapped[{position}];")
        for name, clone in cut_plan.clones.items():
            names = {pin: signal_name(source) if source[0] != "net" else f"extra_{extra.index(source[1])}"
                     for pin, source in clone["pins"].items()}
            for output in clone["outputs"]:
                function = netlist.library.cells[clone["master"]]["pins"][output][1]
                lines.append(f"  wire clone_{name}_{output} = {verilog_function(function, names)};")
        for name in outputs:
            lines.append(f"  assign out_{name} = {name};")
        lines.append("endmodule")
        (out / f"function_{rule}.v").write_text("\n".join(lines) + "\n")

    derived = {"old": arguments.old, "new": arguments.new, "group": group, "bits": bits, "inputs": inputs,
               "changed_endpoints": [list(key) for key in differ], "cone_gates": len(cone),
               "matches": {str(value): matches for value, matches in table.items()},
               "rules": {rule: {str(value): other for value, other in mapping.items()} for rule, mapping in picks.items()},
               "cut": cut, "outputs": outputs, "extra": extra,
               "clones": {name: {"of": clone["of"], "master": clone["master"]} for name, clone in cut_plan.clones.items()}}
    (out / "derived.json").write_text(json.dumps(derived, indent=1) + "\n")
    print(f"cut: {len(cut)} pins on {len({item['instance'] for item in cut})} cells, {len(cut_plan.clones)} gates cloned")
    for item in cut:
        print(f"cut pin: {item['instance']} {item['pin']} reads {item['net']}, takes {item['signal']}")


def read_mapped(path, library, spares):
    """The synthesized patch: gates of spare kinds only, with their connections."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    gates = []
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in spares:
            raise PatchError(f"{path}: {name} is a {master}, which is no spare kind")
        gates.append((net_name(name), master, {pin: net_list(nets)[0] if net_list(nets) else "" for pin, nets in PIN.findall(pins)}))
    assigns = {net_name(target): net_name(source) for target, source in
               re.findall(r"\n\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text)}
    return gates, assigns


def spare_kinds(path):
    kinds = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].split()
        if len(line) == 2:
            kinds.setdefault(line[1], []).append(line[0])
    return kinds


def finish(arguments):
    library, netlists = load(arguments)
    derived = json.loads(Path(arguments.derived).read_text())
    kinds = spare_kinds(arguments.spares)
    best = None
    for mapped in arguments.mapped:
        gates, assigns = read_mapped(mapped, library, kinds)
        print(f"mapped: {mapped}, {len(gates)} gates")
        if best is None or len(gates) < len(best[1]):
            best = (mapped, gates, assigns)
    mapped, gates, assigns = best
    print(f"chosen: {mapped}")
    rule = re.search(r"(?:function|mapped)_(\w+)\.v$", Path(mapped).name)
    old = netlists["old"]["netlist"]

    # patch nets: inputs are the group's register nets and the nets that clones read, outputs feed the cut pins
    rename = {}
    for position, item in enumerate(derived["inputs"]):
        rename[f"in_{position}"] = item["net"]
    for index, net in enumerate(derived["extra"]):
        rename[f"extra_{index}"] = net

    def patch_net(net):
        net = assigns.get(net, net)
        if net in rename:
            return rename[net]
        if net in CONSTANTS:
            return net
        return f"meco_{net.strip('_').replace('[', '_').replace(']', '')}"

    patch = []
    for name, master, pins in gates:
        connections = {pin: patch_net(net) for pin, net in pins.items()}
        patch.append({"name": f"meco_{len(patch)}", "cell": master, "kinds": kinds[master], "pins": connections,
                      "outputs": sorted(library.outputs(master))})
    driven = {gate["pins"][pin] for gate in patch for pin in gate["outputs"] if pin in gate["pins"]}
    cut = []
    for item in derived["cut"]:
        net = patch_net(f"out_{item['signal']}")
        if net not in driven and net not in rename.values():
            raise PatchError(f"patch output {item['signal']} on {net} has no driver in {mapped}")
        cut.append(dict(item, new_net=net))
    used = {item["new_net"] for item in cut}
    patch = prune(patch, used)

    # check: the old netlist with the patch equals the new one at every shared endpoint
    check_patch(arguments, netlists, patch, cut, derived)

    # old gates that lose every load once the cut pins are moved
    dead = dead_gates(old, cut)
    clones = derived.get("clones", {})
    result = {"rule": rule.group(1) if rule else mapped, "group": derived["group"], "bits": derived["bits"],
              "inputs": derived["inputs"], "extra": derived["extra"], "clones": clones, "gates": patch, "cut": cut, "dead": dead,
              "changed_endpoints": derived["changed_endpoints"]}
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    counts = {}
    for gate in patch:
        counts[gate["cell"]] = counts.get(gate["cell"], 0) + 1
    print(f"patch: {len(patch)} gates, " + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))
    print(f"patch: {len(cut)} cut pins, {len(dead)} old gates lose every load")
    for name in dead:
        print(f"dead gate: {name} {old.cells[name][0]}")


def prune(patch, used):
    """Gates whose outputs reach no cut pin are left out."""
    needed = set(used)
    kept = []
    for gate in reversed(topological(patch)):
        if any(gate["pins"].get(pin) in needed for pin in gate["outputs"]):
            kept.append(gate)
            needed |= {net for pin, net in gate["pins"].items() if pin not in gate["outputs"]}
    names = {gate["name"] for gate in kept}
    return [gate for gate in patch if gate["name"] in names]


def check_patch(arguments, netlists, patch, cut, derived):
    old, new = netlists["old"], netlists["new"]
    library = old["netlist"].library
    generator = np.random.default_rng(SEED + 1)
    keys = shared_sources(netlists)
    old_ends, new_ends = old["sim"].endpoints(), new["sim"].endpoints()
    width = len(derived["bits"])

    # only endpoints that the group reaches can change, in either netlist
    group_nets = {"old": [], "new": []}
    for role in ("old", "new"):
        sources = netlists[role]["sim"].sources()
        for item in derived["inputs"]:
            group_nets[role] += [net for net, _ in sources.get(("state", item["register"]), [])]
    reached = fanout_endpoints(old["netlist"], old_ends, group_nets["old"]) | \
        fanout_endpoints(new["netlist"], new_ends, group_nets["new"])
    shared = sorted(reached & set(old_ends) & set(new_ends))
    old_cone = fanin_cone(old["netlist"], [old_ends[key] for key in shared])
    new_cone = fanin_cone(new["netlist"], [new_ends[key] for key in shared])
    print(f"check: {len(shared)} endpoints reached from the group, cones of {len(old_cone)} and {len(new_cone)} gates")
    group_keys = [("state", item["register"]) for item in derived["inputs"]]
    functions = {}
    driver = {gate["pins"][pin]: (gate, pin) for gate in patch for pin in gate["outputs"] if pin in gate["pins"]}

    # the patch is evaluated inside the old netlist's run, net by net from what it reads there
    cache = {}

    def patched(net, nets):
        if cache.get("nets") is not nets:
            cache["nets"] = nets
            cache["values"] = {}
        values = cache["values"]
        if net in values:
            return values[net]
        zeros = np.zeros(WORDS, dtype=np.uint64)
        if net in CONSTANTS:
            return ~zeros if CONSTANTS[net] else zeros
        if net not in driver:
            if net not in nets:
                raise PatchError(f"the patch reads {net}, which the old netlist has not computed before it")
            return nets[net]
        gate, output = driver[net]
        inputs = {pin: patched(source, nets) for pin, source in gate["pins"].items() if pin not in gate["outputs"]}
        key = (gate["cell"], output)
        if key not in functions:
            functions[key] = compile_function(library.cells[gate["cell"]]["pins"][output][1])
        values[net] = eval(functions[key], {"ZERO": zeros, "ONE": ~zeros, "v": inputs})
        return values[net]

    overrides = {}
    for item in cut:
        overrides[(item["instance"], item["pin"])] = (lambda net: (lambda nets: patched(net, nets)))(item["new_net"])
    failures = 0
    for round_index in range(arguments.rounds):
        variables = random_sources(keys, generator)
        # every value of the group in turn, so that each mapping is tried on random surroundings
        for value in range(2 ** width):
            if round_index and value % 4:
                continue
            for position, key in enumerate(group_keys):
                variables[key] = np.full(WORDS, FULL if (value >> position) & 1 else 0, dtype=np.uint64)
            old_sources = source_nets(old["sim"], variables)
            old_nets = old["sim"].run(old_sources, subset=old_cone, overrides=overrides)
            new_nets = new["sim"].run(source_nets(new["sim"], variables), subset=new_cone)
            zeros = np.zeros(WORDS, dtype=np.uint64)
            for key in shared:
                if not np.array_equal(old_nets.get(old_ends[key], zeros), new_nets.get(new_ends[key], zeros)):
                    failures += 1
                    if failures <= 10:
                        print(f"check: endpoint {' '.join(map(str, key))} differs with the group at {value}")
    if failures:
        raise PatchError(f"the patched netlist differs from the new one at {failures} endpoint samples")
    print(f"check: the patched netlist equals the new one at {len(shared)} endpoints over {arguments.rounds} rounds "
          f"of {WORDS * 64} random patterns, every value of the group")


def fanout_endpoints(netlist, ends, nets):
    """Endpoints whose nets lie in the fan-out of the given nets, through gates."""
    by_net = {}
    for key, net in ends.items():
        by_net.setdefault(net, []).append(key)
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found.update(by_net.get(net, []))
        for load, pin, _ in netlist.loads.get(net, []):
            if load == "=assign":
                stack.append(pin)
                continue
            if netlist.kind(load) != "gate":
                continue
            master, pins = netlist.cells[load]
            for output in netlist.output_pins(master):
                stack.extend(pins.get(output, []))
    return found


def topological(patch):
    driven = {}
    for gate in patch:
        for pin in gate["outputs"]:
            if pin in gate["pins"]:
                driven[gate["pins"][pin]] = gate["name"]
    by_name = {gate["name"]: gate for gate in patch}
    order, done = [], set()

    def visit(gate, trail):
        if gate["name"] in done:
            return
        if gate["name"] in trail:
            raise PatchError("the patch has a loop")
        for pin, net in gate["pins"].items():
            if pin not in gate["outputs"] and net in driven:
                visit(by_name[driven[net]], trail | {gate["name"]})
        done.add(gate["name"])
        order.append(gate)

    for gate in patch:
        visit(gate, set())
    return order


def dead_gates(netlist, cut):
    removed = {}
    for item in cut:
        removed.setdefault(item["net"], set()).add((item["instance"], item["pin"]))
    dead = []
    stack = list(removed)
    while stack:
        net = stack.pop()
        loads = [(load, pin) for load, pin, _ in netlist.loads.get(net, []) if (load, pin) not in removed.get(net, set())]
        if loads or net in netlist.outputs:
            continue
        driver = netlist.driver.get(net)
        if driver is None or netlist.kind(driver[0]) != "gate" or driver[0] in dead:
            continue
        name = driver[0]
        master, pins = netlist.cells[name]
        outputs = netlist.output_pins(master)
        if any(netlist.loads.get(pins[pin][0]) and pins[pin][0] != net for pin in outputs if pin in pins):
            continue
        dead.append(name)
        for pin, nets in pins.items():
            if pin in outputs:
                continue
            for input_net in nets:
                removed.setdefault(input_net, set()).add((name, pin))
                stack.append(input_net)
    return sorted(dead)


def size(arguments):
    """Cells by kind in the fan-in cones of the changed endpoints, in two synthesized netlists."""
    library = Library(arguments.liberty)
    derived = json.loads(Path(arguments.derived).read_text())
    changed = [tuple(key) for key in derived["changed_endpoints"]]
    tables = {}
    for role, path in (("old", arguments.old), ("new", arguments.new)):
        netlist = Netlist(path, library)
        simulator = Simulator(netlist, {}, [pattern.replace("*", ".*") for pattern in arguments.ignore])
        ends = simulator.endpoints()
        missing = [key for key in changed if key not in ends]
        if missing:
            raise PatchError(f"{path} lacks the changed endpoint {' '.join(map(str, missing[0]))}")
        counts = {}
        for name in fanin_cone(netlist, [ends[key] for key in changed]):
            counts[netlist.cells[name][0]] = counts.get(netlist.cells[name][0], 0) + 1
        tables[role] = counts
    print(f"cells in the fan-in cones of the {len(changed)} changed endpoints")
    print(f"{'cell':28} {'old':>5} {'new':>5}")
    for cell in sorted(set(tables["old"]) | set(tables["new"])):
        print(f"{cell:28} {tables['old'].get(cell, 0):5d} {tables['new'].get(cell, 0):5d}")
    print(f"{'total':28} {sum(tables['old'].values()):5d} {sum(tables['new'].values()):5d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("derive", "finish", "size"))
    parser.add_argument("--old", required=True, help="the layout netlist before the fix")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"],
                        help="outputs that only the layout netlist drives, left out of the comparison")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--max-width", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--derived", help="finish: the derive step's derived.json")
    parser.add_argument("--mapped", nargs="*", default=[], help="finish: the synthesized patch functions")
    parser.add_argument("--spares", default="flow/spare_group.txt")
    arguments = parser.parse_args()
    try:
        {"derive": derive, "finish": finish, "size": size}[arguments.step](arguments)
    except PatchError as error:
        print(f"meco patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
