#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SRAM_PIN = re.compile(r"\.u_macro/")


def worst(path):
    """Worst slack in ps into SRAM inputs (setup, hold) and from SRAM outputs (setup), with its endpoint."""
    found = {"write setup": None, "input hold": None, "read setup": None}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: a slack line without its endpoint and startpoint: {line}")
        _, delay, check, _, value, endpoint, startpoint = fields[:7]
        rows += 1
        slack = float(value) * 1000
        kinds = []
        if SRAM_PIN.search(endpoint):
            kinds.append("write setup" if check == "setup" else "input hold")
        if SRAM_PIN.search(startpoint) and check == "setup":
            kinds.append("read setup")
        for kind in kinds:
            if found[kind] is None or slack < found[kind][0]:
                found[kind] = (slack, endpoint)
    if rows == 0:
        raise ValueError(f"{path} holds no slack lines")
    return found


def main():
    parser = argparse.ArgumentParser(description="worst SRAM slack of a sign-off run's timing")
    parser.add_argument("timing", type=Path, help="the run's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--run", required=True, help="the run and layout, for the table's caption")
    args = parser.parse_args()

    table = []
    try:
        for mode in ("func", "scan_shift"):
            for corner in ("SS", "TT", "FF"):
                table.append((mode, corner, worst(args.timing / mode / corner / "sta.tsv")))
    except (OSError, ValueError) as error:
        print(f"sram_slack: {error}")
        sys.exit(1)

    print(f".. list-table:: Worst SRAM slack (ps), {args.run}")
    print("   :header-rows: 1\n")
    print("   * - mode\n     - corner\n     - input hold\n     - write setup\n     - read setup")
    for mode, corner, found in table:
        print(f"   * - ``{mode}``\n     - {corner}")
        for kind in ("input hold", "write setup", "read setup"):
            if found[kind] is None:
                print(f"sram_slack: no {kind} path in {mode} at {corner}")
                sys.exit(1)
            slack, endpoint = found[kind]
            print(f"     - {slack:+.1f} (``{endpoint}``)")


if __name__ == "__main__":
    main()
