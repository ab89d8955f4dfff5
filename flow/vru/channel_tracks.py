#!/usr/bin/env python3
"""Tracks of the spine channel that a routed DEF uses on its east-west layers, at given cuts along the spine."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_CUTS = {"VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}


def pieces(statement):
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", statement)[1:]:
        tokens = piece.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for x, y in POINT.findall(piece):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        rest = POINT.sub(" ", piece).split()
        via = next((token for token in rest[1:] if token.upper().startswith("VIA")), None)
        yield layer, points, via


def read_def(path, layers, clock_pattern):
    wires = []
    vias = []
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            head = line.strip()
            if head.startswith("NETS ") or head.startswith("SPECIALNETS "):
                section = head.split()[0]
                continue
            if head.startswith("END NETS") or head.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if head.startswith("- "):
                net = head.split()[1]
                statement = [head]
            else:
                statement.append(head)
            if not head.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            kind = "supply" if section == "SPECIALNETS" else ("clock" if clock_pattern.search(net) else "signal")
            for layer, points, via in pieces(text):
                if via:
                    for name, pair in VIA_CUTS.items():
                        if via.upper().startswith(name) and points:
                            vias.append((pair, points[0], kind))
                if layer in layers and len(points) == 2 and points[0][1] == points[1][1]:
                    low, high = sorted((points[0][0], points[1][0]))
                    wires.append((layer, points[0][1], low, high, kind, net))
    if not wires:
        sys.exit("channel_tracks: no wires on %s in %s" % (" ".join(layers), path))
    return wires, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--channel", nargs=2, type=float, required=True, help="south and north edge of the channel, um")
    parser.add_argument("--layer", nargs=2, action="append", required=True, metavar=("NAME", "PITCH_UM"))
    parser.add_argument("--cut", nargs=2, action="append", required=True, metavar=("NAME", "X_UM"))
    parser.add_argument("--window", type=float, default=2.0, help="via stacks are counted within this of a cut, um")
    parser.add_argument("--clock", default=r"^clk|clknet|clk_", help="pattern of clock net names")
    args = parser.parse_args()

    units = 1000
    south, north = (int(value * units) for value in args.channel)
    layers = {name: float(pitch) for name, pitch in args.layer}
    wires, vias = read_def(args.def_file, set(layers), re.compile(args.clock))

    print("cut\tx_um\tlayer\ttracks\tsignal\tclock\tsupply\tvia_stacks\tused_share")
    for name, x_text in args.cut:
        x = int(float(x_text) * units)
        window = int(args.window * units)
        for layer, pitch in layers.items():
            tracks = int((north - south) / (pitch * units))
            used = {"signal": set(), "clock": set(), "supply": set()}
            for wire_layer, y, low, high, kind, _ in wires:
                if wire_layer == layer and south <= y <= north and low <= x <= high:
                    used[kind].add(y)
            stacks = set()
            for pair, (via_x, via_y), kind in vias:
                if layer in pair and south <= via_y <= north and abs(via_x - x) <= window:
                    stacks.add((via_x, via_y))
            total = sum(len(value) for value in used.values())
            print("%s\t%.1f\t%s\t%d\t%d\t%d\t%d\t%d\t%.3f" % (
                name, x / units, layer, tracks, len(used["signal"]), len(used["clock"]), len(used["supply"]),
                len(stacks), total / tracks))


if __name__ == "__main__":
    main()
