#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import bands

LAYER = "M7"
PIN_DEPTH = 0.128
DBU = 1000


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        sys.exit(f"band_top: no MACRO or SIZE in {path}")
    return macro.group(1), float(size.group(1)), float(size.group(2))


def read_layer(path, name):
    text = open(path).read()
    found = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"band_top: no layer {name} in {path}")
    body = found.group(1)
    values = {}
    for key in ("DIRECTION", "PITCH", "WIDTH"):
        value = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
        if not value:
            sys.exit(f"band_top: layer {name} of {path} has no {key}")
        values[key] = value.group(1)
    return values["DIRECTION"], float(values["PITCH"]), float(values["WIDTH"])


def read_track_offset(path, name, pitch):
    for line in open(path):
        words = line.split()
        if words[:2] == ["make_tracks", name] and "-x_offset" in words:
            offset = float(words[words.index("-x_offset") + 1])
            step = float(words[words.index("-x_pitch") + 1])
            if abs(step - pitch) > 1e-6:
                sys.exit(f"band_top: {path} gives {name} a pitch of {step}, the LEF {pitch}")
            return offset
    sys.exit(f"band_top: no x tracks for {name} in {path}")


def dbu(value):
    return int(round(value * DBU))


# tracks of a band whose wires lie wholly inside it, in block coordinates
def band_tracks(band, offset, pitch, width):
    first = -(-(band[0] + width / 2 - offset - 1e-9) // pitch)
    tracks = []
    index = int(first)
    while offset + index * pitch + width / 2 <= band[2] + 1e-9:
        tracks.append(offset + index * pitch)
        index += 1
    return tracks


def spread(tracks, count):
    if count == 1:
        return [tracks[len(tracks) // 2]]
    return [tracks[round(slot * (len(tracks) - 1) / (count - 1))] for slot in range(count)]


def write_top(args):
    macro, width, height = read_abstract(args.lef)
    direction, pitch, wire = read_layer(args.tech, LAYER)
    if direction != "VERTICAL":
        sys.exit(f"band_top: {LAYER} runs {direction}, the bus needs vertical tracks")
    offset = read_track_offset(args.tracks, LAYER, pitch)

    # the block's tracks must fall on the top's
    margin = args.margin
    if abs(margin / pitch - round(margin / pitch)) > 1e-6:
        sys.exit(f"band_top: margin {margin} is no multiple of the {LAYER} pitch {pitch}")
    die = (width + 2 * margin, height + 2 * margin)

    # nets shared among the bands by their tracks, in order from the west, each band's spread over its tracks
    all_bands = list(bands((0.0, 0.0, width, height)))
    tracks = [band_tracks(band, offset, pitch, wire) for band in all_bands]
    total = sum(len(band) for band in tracks)
    if args.every_track:
        args.nets = total
    if args.nets > total:
        sys.exit(f"band_top: {args.nets} nets for {total} tracks")
    shares = [args.nets * len(band) / total for band in tracks]
    counts = [int(share) for share in shares]
    for index in sorted(range(len(shares)), key=lambda index: counts[index] - shares[index])[:args.nets - sum(counts)]:
        counts[index] += 1
    pins = [margin + x for band, count in zip(tracks, counts) if count for x in spread(band, count)]
    print(f"band_top: {macro} {width} x {height} um at ({margin}, {margin}) in a die of {die[0]:.2f} x {die[1]:.2f} um")
    print(f"band_top: {len(all_bands)} bands with {total} {LAYER} tracks, {args.nets} nets")

    half = dbu(wire / 2)
    depth = dbu(PIN_DEPTH)
    with open(args.def_out, "w") as out:
        out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {args.top} ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;\n")
        out.write(f"COMPONENTS 1 ;\n    - {args.instance} {macro} + FIXED ( {dbu(margin)} {dbu(margin)} ) N ;\nEND COMPONENTS\n")
        out.write(f"PINS {2 * args.nets} ;\n")
        for net in range(args.nets):
            x = dbu(pins[net])
            out.write(f"    - bus_north[{net}] + NET bus[{net}] + DIRECTION INPUT + USE SIGNAL\n"
                      f"      + LAYER {LAYER} ( {-half} {-depth} ) ( {half} 0 ) + FIXED ( {x} {dbu(die[1])} ) N ;\n")
            out.write(f"    - bus_south[{net}] + NET bus[{net}] + DIRECTION OUTPUT + USE SIGNAL\n"
                      f"      + LAYER {LAYER} ( {-half} 0 ) ( {half} {depth} ) + FIXED ( {x} 0 ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {args.nets} ;\n")
        for net in range(args.nets):
            out.write(f"    - bus[{net}] ( PIN bus_north[{net}] ) ( PIN bus_south[{net}] ) + USE SIGNAL")
            if args.drawn:
                out.write(f"\n      + ROUTED {LAYER} ( {dbu(pins[net])} {half} ) ( * {dbu(die[1]) - half} )")
            out.write(" ;\n")
        out.write("END NETS\nEND DESIGN\n")

    with open(args.verilog_out, "w") as out:
        out.write(f"module {args.top} (bus_north, bus_south);\n")
        out.write(f"  input [{args.nets - 1}:0] bus_north;\n  output [{args.nets - 1}:0] bus_south;\n\n")
        out.write(f"  {macro} {args.instance} ();\n\n")
        out.write("  assign bus_south = bus_north;\nendmodule\n")


# a copy of the abstract with one band obstructed on M7 over the block's full height
def obstruct(args):
    text = open(args.lef).read()
    _, width, height = read_abstract(args.lef)
    all_bands = list(bands((0.0, 0.0, width, height)))
    if not 1 <= args.band <= len(all_bands):
        sys.exit(f"band_top: the abstract has bands 1 to {len(all_bands)}")
    band = all_bands[args.band - 1]
    found = re.search(r"^\s*OBS\s*$", text, re.M)
    rect = f"\n    LAYER {LAYER} ;\n      RECT {band[0]:.3f} 0 {band[2]:.3f} {height:.3f} ;"
    if found:
        text = text[:found.end()] + rect + text[found.end():]
    else:
        end = re.search(r"^END\s+\S+\s*$", text, re.M)
        if not end:
            sys.exit(f"band_top: no END of the macro in {args.lef}")
        text = text[:end.start()] + f"  OBS{rect}\n  END\n" + text[end.start():]
    open(args.out, "w").write(text)
    print(f"band_top: band {args.band} at x {band[0]:.2f} to {band[2]:.2f} obstructed on {LAYER}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--lef", required=True)
    top.add_argument("--tech", required=True)
    top.add_argument("--tracks", required=True)
    top.add_argument("--nets", type=int, default=128)
    top.add_argument("--every-track", action="store_true", help="one net on each track of the bands")
    top.add_argument("--drawn", action="store_true", help="each net drawn straight from pin to pin")
    top.add_argument("--margin", type=float, default=11.52)
    top.add_argument("--top", default="dvina_band_top")
    top.add_argument("--instance", default="u_block")
    top.add_argument("--def", dest="def_out", required=True)
    top.add_argument("--verilog", dest="verilog_out", required=True)
    bad = commands.add_parser("obstruct")
    bad.add_argument("--lef", required=True)
    bad.add_argument("--band", type=int, required=True)
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "top":
        write_top(args)
    else:
        obstruct(args)


if __name__ == "__main__":
    main()
