#!/usr/bin/env python3
import argparse
import re
import sys

# port classes in the order of the interface chapter
CLASSES = (
    ("clocks", r"^(clk|axil_clk)$"),
    ("resets", r"^(rst_n|axil_rst_n)$"),
    ("macroblock input", r"^s_axis_"),
    ("coefficient stream", r"^coef_"),
    ("side information", r"^side_"),
    ("AXI4-Lite", r"^s_axil_"),
    ("scan", r"^scan_"),
)
CLOCKS = ("clk", "axil_clk")
CHECKS = ("setup", "hold")
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?|INF|-INF)"
LINES = {
    "port": re.compile(r"^chip_read port (\S+) (\w+) setup " + NUMBER + " hold " + NUMBER + r"$"),
    "clock": re.compile(r"^chip_read clock (\S+) (?:mean " + NUMBER + "|tree " + NUMBER + " " + NUMBER
                        + " insertion " + NUMBER + r")$"),
    "missing": re.compile(r"^chip_read missing (\S+)$"),
    "end": re.compile(r"^chip_read end (\d+)$"),
}

problems = []


def fail(text):
    problems.append(text)
    print(f"chip read: {text}")


def class_of(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return None


def expand(names):
    bits = set()
    for name in names:
        found = RANGE.match(name)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            bits.update(f"{found.group(1)}[{index}]" for index in range(min(low, high), max(low, high) + 1))
        else:
            bits.add(name)
    return bits


def value(text):
    return None if text in ("INF", "-INF") else float(text)


# the report's own lines start with chip_read; the tool's messages around them are passed over
def read_report(path):
    report = {"ports": {}, "clocks": {}, "missing": [], "end": None}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} does not read: {error.strerror}")
        return None
    for number, line in enumerate(text, 1):
        if not line.startswith("chip_read "):
            continue
        kind = line.split()[1]
        found = LINES[kind].match(line) if kind in LINES else None
        if not found:
            fail(f"{path} line {number} does not parse: {line}")
            continue
        if kind == "port":
            report["ports"][found.group(1)] = (found.group(2), value(found.group(3)), value(found.group(4)))
        elif kind == "clock":
            mean, early, late, insertion = found.group(2, 3, 4, 5)
            report["clocks"][found.group(1)] = value(mean) if mean else (value(early), value(late), value(insertion))
        elif kind == "missing":
            report["missing"].append(found.group(1))
        else:
            report["end"] = int(found.group(1))
    if report["end"] is None:
        fail(f"{path} ends before its last line, so the session stopped early")
        return None
    if report["end"] != len(report["ports"]):
        fail(f"{path} lists {len(report['ports'])} ports of {report['end']}")
    return report


def compare(mode, corner, block, chip, untimed, tolerance, share, worst):
    for name in chip["missing"]:
        fail(f"{mode} {corner}: the timing view has no pin {name} of the abstract")

    # clock ports carry no setup or hold figure: the chip's reference arrival, midway between the view's clock
    # tree paths, stands against the block's mean clock arrival, from which its budgets count
    latest = 0.0
    for clock in CLOCKS:
        tree = chip["clocks"].get(clock)
        mean = block["clocks"].get(clock)
        if tree is None or mean is None or None in tree:
            fail(f"{mode} {corner}: no insertion of {clock} at the chip or no mean arrival in the block")
            continue
        latest = max(latest, tree[1])
        difference = tree[2] - mean
        print(f"chip read: {mode} {corner} {clock} insertion {tree[2]:.1f} ps from the view's tree "
              f"{tree[0]:.1f} to {tree[1]:.1f}, block mean {mean:.1f}, difference {difference:+.1f}")
        for check in CHECKS:
            worst_of(worst, "clocks", mode, corner, check, difference, clock)
        if abs(difference) > tolerance:
            fail(f"{mode} {corner}: {clock} insertion differs from the block's mean arrival by {difference:+.1f} ps")

    # the view cannot hold the clock path that an output's register shares with the budget's reference
    # register, so an output may read up to that share of the tree slower
    low = {"input": -tolerance, "output": -(tolerance + share * latest)}
    for name in sorted(untimed - set(block["ports"])):
        fail(f"{mode} {corner}: {name} is listed as untimed, but the block has no such port")
    for name in sorted(set(chip["ports"]) - set(block["ports"])):
        fail(f"{mode} {corner}: the chip has a port {name} that the block lacks")
    compared = 0
    for name, (direction, *block_slack) in sorted(block["ports"].items()):
        if direction not in ("input", "output") or name in CLOCKS:
            continue
        label = class_of(name)
        if label is None:
            fail(f"{mode} {corner}: {name} belongs to no port class")
            continue
        if name not in chip["ports"]:
            fail(f"{mode} {corner}: {name} is not a port of the chip")
            continue
        chip_slack = chip["ports"][name][1:]
        if name in untimed:
            if block_slack != [None, None]:
                fail(f"{mode} {corner}: {name} is listed as untimed, but the block times it")
            if chip_slack != (None, None):
                fail(f"{mode} {corner}: {name} is untimed in the block, but the view gives it an arc")
            continue
        for check, in_block, at_chip in zip(CHECKS, block_slack, chip_slack):
            if in_block is None:
                fail(f"{mode} {corner}: the block leaves {name} without {check} timing, and it is not listed as untimed")
            elif at_chip is None:
                fail(f"{mode} {corner}: {name} has no {check} slack at the chip, so the view has no arc for it")
            else:
                difference = at_chip - in_block
                compared += 1
                worst_of(worst, label, mode, corner, check, difference, name)
                if not low[direction] <= difference <= tolerance:
                    fail(f"{mode} {corner}: {name} {check} slack {at_chip:.1f} ps at the chip against {in_block:.1f} in "
                         f"the block, {difference:+.1f} outside {low[direction]:.1f} to +{tolerance:.1f}")
    print(f"chip read: {mode} {corner}: {compared} figures compared, outputs down to {low['output']:.1f} ps")
    if not compared:
        fail(f"{mode} {corner}: no port was compared")


def worst_of(worst, label, mode, corner, check, difference, name):
    key = (label, mode, corner, check)
    if key not in worst or abs(difference) > abs(worst[key][0]):
        worst[key] = (difference, name)


def table(worst, modes, corners, run):
    columns = [(mode, corner) for mode in modes for corner in corners]
    lines = [f".. list-table:: Largest difference of chip from block slack, setup / hold (ps), {run}",
             "   :header-rows: 1", "", "   * - ports"]
    lines += [f"     - ``{mode}`` {corner}" for mode, corner in columns]
    for label, _ in CLASSES:
        lines.append(f"   * - {label}")
        for mode, corner in columns:
            figures = [worst.get((label, mode, corner, check)) for check in CHECKS]
            lines.append("     - " + " / ".join(f"{found[0]:+.1f}" if found else "none" for found in figures))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "BLOCK", "CHIP"))
    parser.add_argument("--untimed", nargs="+", action="append", default=[], metavar="MODE PORT")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    untimed = {}
    for mode, *names in args.untimed:
        untimed[mode] = expand(names)
    worst = {}
    modes, corners = [], []
    for mode, corner, block_path, chip_path in args.pair:
        modes += [mode] if mode not in modes else []
        corners += [corner] if corner not in corners else []
        block = read_report(block_path)
        chip = read_report(chip_path)
        if block and chip:
            compare(mode, corner, block, chip, untimed.get(mode, set()), args.tolerance, args.share, worst)

    for (label, mode, corner, check), (difference, name) in sorted(worst.items()):
        print(f"chip read: largest {mode} {corner} {check} {label}: {difference:+.1f} ps at {name}")
    if args.table:
        with open(args.table, "w") as out:
            out.write(table(worst, modes, corners, args.run))
    if problems:
        print(f"chip read: FAIL, {len(problems)} problems")
        return 1
    print("chip read: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
