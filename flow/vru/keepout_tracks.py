#!/usr/bin/env python3
"""Tracks of the spine channel that a routed DEF's routing obstructions close on its east-west layers, at given cuts."""
import argparse
import re
import sys

RECT = re.compile(r"^\s*- LAYER (\S+)(?:\s+\+\s+\S+)*\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--channel", nargs=2, type=float, required=True, help="south and north edge of the channel, um")
    parser.add_argument("--layer", nargs=2, action="append", required=True, metavar=("NAME", "PITCH_UM"))
    parser.add_argument("--cut", nargs=2, action="append", required=True, metavar=("NAME", "X_UM"))
    args = parser.parse_args()

    layers = {name: float(pitch) for name, pitch in args.layer}
    units = None
    offsets = {}
    boxes = []
    section = False
    with open(args.def_file) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["UNITS"]:
                units = int(fields[3])
            elif fields[:2] == ["TRACKS", "Y"] and "LAYER" in fields and fields[fields.index("LAYER") + 1] in layers:
                offsets.setdefault(fields[fields.index("LAYER") + 1], int(fields[2]))
            elif fields[:1] == ["BLOCKAGES"]:
                section = True
            elif fields[:2] == ["END", "BLOCKAGES"]:
                break
            elif section:
                match = RECT.match(line)
                if match and match.group(1) in layers:
                    boxes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
    if units is None or set(offsets) != set(layers):
        sys.exit(f"keepout_tracks: no UNITS or no horizontal TRACKS of {' '.join(layers)} in {args.def_file}")
    if not boxes:
        sys.exit(f"keepout_tracks: no obstruction on {' '.join(layers)} in {args.def_file}")

    south, north = (round(value * units) for value in args.channel)
    print("cut\tx_um\tlayer\ttracks\tclosed")
    for name, x_text in args.cut:
        x = round(float(x_text) * units)
        for layer, pitch in layers.items():
            step = round(pitch * units)
            first = offsets[layer] + -(-(south - offsets[layer]) // step) * step
            tracks = list(range(first, north + 1, step))
            closed = {y for y in tracks for box_layer, x1, y1, x2, y2 in boxes
                      if box_layer == layer and x1 <= x <= x2 and y1 <= y <= y2}
            print(f"{name}\t{x / units:.1f}\t{layer}\t{len(tracks)}\t{len(closed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
