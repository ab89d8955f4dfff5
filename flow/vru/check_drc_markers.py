#!/usr/bin/env python3
"""Holds the top's markers of one deck rule to the memories inside the slices.

The slices' memories have no layout of their own. The slice's run draws their LEF shapes into its deck's input, the
top's run does not, so the slice grid's vias onto the memories' supply pins stand alone there. Every marker of the rule
must lie over a memory of a slice, and the slice's own run must have none.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL drc markers: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in " + " ".join(paths))
    return sizes


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    found = []
    pattern = r"- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text):
        if match.group(2) in masters:
            found.append((match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                          match.group(5)))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return found, (width, height)


def outline(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def to_local(px, py, slice_x, slice_y, size, orient):
    width, height = size
    lx, ly = px - slice_x, py - slice_y
    if orient in ("S", "FN"):
        lx = width - lx
    if orient in ("S", "FS"):
        ly = height - ly
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"slice orientation {orient} is not handled")
    return lx, ly


def read_markers(path, rule):
    markers = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[0] == rule:
            x0, y0, x1, y1 = map(float, words[1:])
            markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", required=True)
    parser.add_argument("--markers", required=True, help="the top run's marker list")
    parser.add_argument("--slice-markers", required=True, help="the slice run's marker list")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice", default="vru_slice")
    parser.add_argument("--memory-lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=0.3, help="um beyond a memory's outline that a marker may lie")
    args = parser.parse_args()

    sizes = read_sizes(args.memory_lef)
    memories, slice_size = read_def(args.slice_def, set(sizes))
    if not memories:
        fail(f"no memories in {args.slice_def}")
    boxes = [outline(x, y, sizes[master], orient) for _, master, x, y, orient in memories]
    slices, _ = read_def(args.top_def, {args.slice})
    if not slices:
        fail(f"no {args.slice} in {args.top_def}")

    own = read_markers(args.slice_markers, args.rule)
    if own:
        fail(f"the slice's own run has {len(own)} markers of {args.rule}")

    markers = read_markers(args.markers, args.rule)
    stray = []
    for px, py in markers:
        inside = False
        for _, _, sx, sy, orient in slices:
            box = outline(sx, sy, slice_size, orient)
            if not (box[0] <= px <= box[2] and box[1] <= py <= box[3]):
                continue
            lx, ly = to_local(px, py, sx, sy, slice_size, orient)
            inside = any(b[0] - args.reach <= lx <= b[2] + args.reach and b[1] - args.reach <= ly <= b[3] + args.reach
                         for b in boxes)
        if not inside:
            stray.append((px, py))
    if stray:
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in stray[:5])
        fail(f"{len(stray)} of {len(markers)} markers of {args.rule} lie outside the slices' memories: {shown}")
    print(f"PASS drc markers: {len(markers)} markers of {args.rule} all lie over the {len(memories)} memories of "
          f"{len(slices)} slices, and the slice's own run has none")


if __name__ == "__main__":
    main()
