#!/usr/bin/env python3
"""Channels between neighbouring hardened blocks of the routed top, measured between their LEF outlines."""

import argparse
import sys

from layout import (LayoutError, Report, kind_of, masters_of, outline, read_def, read_lef, read_spare_mix,
                    spare_kind)


def inside(box, channel):
    return box[0] < channel[2] and box[2] > channel[0] and box[1] < channel[3] and box[3] > channel[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare mix, which names the master of each kind of spare")
    parser.add_argument("--block", default="vru_slice", help="master of the blocks whose channels are measured")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest plain channel, in um")
    parser.add_argument("--min-blocks", type=int, default=2)
    args = parser.parse_args()
    report = Report()

    try:
        macros = read_lef(args.lef)
        mix = read_spare_mix(args.spares)
        design = read_def(args.def_file)
        placed = masters_of(design, macros)
        cells = [(outline(entry, macro, design["unit"]), bool(spare_kind(entry, macro, mix, design["path"])))
                 for entry, macro in placed if kind_of(macro) != "block"]
    except (LayoutError, OSError, ValueError) as error:
        report.check("layout read", False, str(error))
        return report.close()

    boxes = {entry["name"].replace("\\", ""): outline(entry, macro, design["unit"]) for entry, macro in placed
             if entry["master"] == args.block}
    report.check("blocks", len(boxes) >= args.min_blocks, f"{len(boxes)} instances of {args.block}")
    if len(boxes) < args.min_blocks:
        return report.close()

    # neighbours face each other across a gap with no other block in it
    east_west = []
    north_south = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            if a[1] < b[3] and b[1] < a[3]:
                west, east = (a, b) if a[0] <= b[0] else (b, a)
                channel = (west[2], max(a[1], b[1]), east[0], min(a[3], b[3]))
                between = [name for name, box in boxes.items() if name not in (first, second) and inside(box, channel)]
                if not between:
                    east_west.append((first, second, east[0] - west[2], channel))
            elif a[0] < b[2] and b[0] < a[2]:
                south, north = (a, b) if a[1] <= b[1] else (b, a)
                channel = (max(a[0], b[0]), south[3], min(a[2], b[2]), north[1])
                between = [name for name, box in boxes.items() if name not in (first, second) and inside(box, channel)]
                if not between:
                    north_south.append((first, second, north[1] - south[3], channel))

    def occupants(channel, width):
        found = [spare for box, spare in cells if inside(box, channel)] if width > 0 else []
        return len(found), sum(found)

    # the channels between slices of a row are plain, and the floorplan drops their rows, so a spare cell counts too
    for first, second, width, channel in sorted(east_west, key=lambda gap: (gap[3][1], gap[3][0])):
        count, spares = occupants(channel, width)
        report.check(f"plain channel {first} | {second}",
                     0 <= width <= args.max_channel and count == 0,
                     f"{width:.3f} um, {count} cells inside ({spares} of them spare cells), "
                     f"limit {args.max_channel:g} um")
    if not east_west:
        report.check("plain channels", False, "no two blocks side by side")

    # the spine channel between the rows holds the stations, so it is no plain channel and takes no limit
    for first, second, width, channel in sorted(north_south, key=lambda gap: gap[3][0]):
        count, spares = occupants(channel, width)
        report.check(f"spine channel {first} | {second}", width >= 0,
                     f"{width:.3f} um, {count} cells inside ({spares} of them spare cells), not a plain channel")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
