#!/usr/bin/env python3
"""Tracks of the spine channel that a routed DEF's routing obstructions close on its east-west layers, at given cuts."""
import argparse
import re
import sys

RECT = re.compile(r"^\s*- LAYER (\S+)(?:\s+\+\s+\S+)*\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*$")
PLACEMENT = re.compile(r"^\s*- PLACEMENT\b")
BOX = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def closed_tracks(path, channel, layers, cuts):
    """Tracks and closed tracks by cut and layer, {(cut, layer): (tracks, closed)}; raises ValueError on a bad DEF."""
    units = None
    die = None
    offsets = {}
    boxes = []
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if section:
                if fields[:2] == ["END", "BLOCKAGES"]:
                    break
                match = RECT.match(line)
                if match:
                    if match.group(1) in layers:
                        boxes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
                elif not PLACEMENT.match(line):
                    raise ValueError(f"{path}:{number}: unparsed line in BLOCKAGES: {line.strip()[:80]}")
            elif fields[:1] == ["UNITS"]:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                match = BOX.search(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed DIEAREA")
                die = tuple(int(value) for value in match.groups())
            elif fields[:2] == ["TRACKS", "Y"] and "LAYER" in fields and fields[fields.index("LAYER") + 1] in layers:
                offsets.setdefault(fields[fields.index("LAYER") + 1], int(fields[2]))
            elif fields[:1] == ["BLOCKAGES"]:
                section = True
    if units is None or die is None or set(offsets) != set(layers):
        raise ValueError(f"no UNITS, DIEAREA or horizontal TRACKS of {' '.join(layers)} in {path}")
    if not boxes:
        raise ValueError(f"no obstruction on {' '.join(layers)} in {path}")

    south, north = (round(value * units) for value in channel)
    if not die[1] <= south < north <= die[3]:
        raise ValueError(f"channel {channel[0]} to {channel[1]} um lies outside the die of {path}")
    counts = {}
    for name, x_um in cuts:
        x = round(x_um * units)
        if not die[0] < x < die[2]:
            raise ValueError(f"cut {name} at x = {x_um} um lies outside the channel of {path}")
        for layer, pitch in layers.items():
            step = round(pitch * units)
            first = offsets[layer] + -(-(south - offsets[layer]) // step) * step
            tracks = list(range(first, north + 1, step))
            spans = [(y1, y2) for box_layer, x1, y1, x2, y2 in boxes if box_layer == layer and x1 <= x <= x2]
            closed = {y for y in tracks for y1, y2 in spans if y1 <= y <= y2}
            counts[(name, layer)] = (len(tracks), len(closed))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--channel", nargs=2, type=float, required=True, help="south and north edge of the channel, um")
    parser.add_argument("--layer", nargs=2, action="append", required=True, metavar=("NAME", "PITCH_UM"))
    parser.add_argument("--cut", nargs=2, action="append", required=True, metavar=("NAME", "X_UM"))
    args = parser.parse_args()

    layers = {name: float(pitch) for name, pitch in args.layer}
    cuts = [(name, float(x)) for name, x in args.cut]
    try:
        counts = closed_tracks(args.def_file, args.channel, layers, cuts)
    except (OSError, ValueError) as error:
        print(f"keepout_tracks: {error}", file=sys.stderr)
        return 1

    print("cut\tx_um\tlayer\ttracks\tclosed")
    for name, x in cuts:
        for layer in layers:
            tracks, closed = counts[(name, layer)]
            print(f"{name}\t{x:.1f}\t{layer}\t{tracks}\t{closed}")
    for name, x in cuts:
        closed = sum(counts[(name, layer)][1] for layer in layers)
        print(f"closed at {name} (x = {x:.1f} um): {closed} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
