#!/usr/bin/env python3
import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


# signal pins of one macro of a LEF abstract, in the order written, with their direction
def read_pins(path, macro):
    pins = []
    inside = False
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    return [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]


# bits of one name become a bus of the full range; a gap or a second direction is refused
def group_ports(pins):
    ports = {}
    for pin in pins:
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            raise ValueError(f"pin {pin['name']} has direction {pin['direction']}")
        found = BIT.match(pin["name"])
        name, index = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        port = ports.setdefault(name, {"direction": direction, "bits": []})
        if port["direction"] != direction:
            raise ValueError(f"bus {name} mixes directions")
        if port["bits"] and (index is None or None in port["bits"]):
            raise ValueError(f"{name} is both a bus and a single pin")
        port["bits"].append(index)
    for name, port in ports.items():
        if port["bits"] != [None]:
            bits = sorted(port["bits"])
            if bits != list(range(bits[0], bits[0] + len(bits))):
                raise ValueError(f"bus {name} has gaps or repeats: {len(bits)} bits from {bits[0]} to {bits[-1]}")
            port["range"] = (bits[-1], bits[0])
    return ports


def write_top(ports, macro, module, out):
    names = list(ports)
    out.write(f"module {module} ({', '.join(names)});\n")
    for name in names:
        port = ports[name]
        width = f"[{port['range'][0]}:{port['range'][1]}] " if "range" in port else ""
        out.write(f"  {port['direction']} {width}{name};\n")
    out.write(f"\n  {macro} u_block (\n")
    out.write(",\n".join(f"    .{name}({name})" for name in names))
    out.write("\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef, args.macro)
    if not pins:
        print(f"chip top: {args.lef} has no signal pins of macro {args.macro}")
        return 1
    try:
        ports = group_ports(pins)
    except ValueError as error:
        print(f"chip top: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(f"// written by scripts/chip_top.py from the pins of {args.macro} in its LEF abstract\n")
        write_top(ports, args.macro, args.module, out)
    inputs = sum(len(port["bits"]) for port in ports.values() if port["direction"] == "input")
    print(f"chip top: {args.module} with one {args.macro}, {len(pins)} pins ({inputs} in, {len(pins) - inputs} out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
