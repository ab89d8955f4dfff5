#!/usr/bin/env python3
"""Static IR drop of the routed top, with each slice's power spread over its own supply straps by its power map."""
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

import numpy

RAILS = ("VDD", "VSS")
# a bump feeds a 1.6 um square centred 0.8 um left of its point, as the bump generator places the points
BUMP_SIZE = 1.6
BUMP_SHIFT = 0.8
TAP_SIZE = 0.288


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"no {path}")
    return path


def read_toml(path):
    try:
        with open(need(path), "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


def read_powers(folder):
    path = need(os.path.join(folder, "instances.tsv"))
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                powers[fields[0]] = (fields[1], float(fields[-1]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


# sign-off states the window of the activity only in a note of its power check; a run without one counts the whole run
def power_window(path):
    report = json.load(open(need(path)))
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise InputError(f"{path}: no power check")
    for note in check.get("notes", []):
        match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's \S+", str(note))
        if match:
            return float(match[1]), float(match[2])
    return None


def window_text(window):
    return "the whole run" if window is None else f"{window[0]} to {window[1]} ns"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_straps(path, macro, rail):
    """M6 rectangles of one supply pin of the slice's abstract, and the abstract's size."""
    text = open(need(path)).read()
    block = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not block:
        raise InputError(f"{path}: no macro {macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", block.group(1), re.M)
    pin = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", block.group(1), re.M | re.S)
    if not size or not pin:
        raise InputError(f"{path}: no size or no pin {rail} in {macro}")
    straps = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M6":
            straps.append(tuple(float(value) for value in words[1:5]))
    if not straps:
        raise InputError(f"{path}: pin {rail} of {macro} has no M6 rectangle")
    return sorted(straps, key=lambda box: box[1]), (float(size.group(1)), float(size.group(2)))


def def_places(path):
    places = {}
    scale = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    places[name.replace("\\", "")] = (cell, int(x) / scale, int(y) / scale, orient)
    if scale is None or not places:
        raise InputError(f"{path}: no units or no placed components")
    return places


def slice_map(args, rail, sizes, places, powers, macro_mw):
    """Pieces of the slice's straps of one rail, in microns of the slice, with the watts each takes."""
    straps, (width, height) = lef_straps(args.slice_lef, args.slice, rail)

    # each strap draws from the band halfway to its neighbours, and its length is cut into pieces
    centres = [(box[1] + box[3]) / 2 for box in straps]
    band_edges = numpy.array([0.0] + [(a + b) / 2 for a, b in zip(centres, centres[1:])] + [height])
    x0 = min(box[0] for box in straps)
    x1 = max(box[2] for box in straps)
    count = max(1, round((x1 - x0) / args.piece))
    piece_edges = numpy.linspace(x0, x1, count + 1)
    piece_edges[0] = 0.0
    piece_edges[-1] = width
    grid = numpy.zeros((len(straps), count))

    unplaced = 0.0
    for name, (cell, watts) in powers.items():
        watts += macro_mw.get(cell, 0.0) / 1000
        if watts <= 0:
            continue
        if name not in places:
            unplaced += watts
            continue
        cell, x, y, orient = places[name]
        if cell not in sizes:
            raise InputError(f"no LEF size for {cell}")
        w, h = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        cover_x = numpy.clip(numpy.minimum(x + w, piece_edges[1:]) - numpy.maximum(x, piece_edges[:-1]), 0, None)
        cover_y = numpy.clip(numpy.minimum(y + h, band_edges[1:]) - numpy.maximum(y, band_edges[:-1]), 0, None)
        area = cover_y.sum() * cover_x.sum()
        if area <= 0:
            raise InputError(f"{name} lies outside the slice")
        grid += watts * numpy.outer(cover_y, cover_x) / area

    total = grid.sum() + unplaced
    if unplaced > 0.001 * total:
        raise InputError(f"{unplaced * 1e3:.2f} mW of the slice's power table has no place in its layout")
    signed = json.load(open(need(args.slice_report))).get("figures", {}).get("power_mw")
    if signed is None:
        raise InputError(f"{args.slice_report}: no power_mw")
    if abs(total * 1e3 - signed) > 0.01 * signed:
        raise InputError(f"the slice's map holds {total * 1e3:.1f} mW, its sign-off run {signed:.1f} mW")
    grid *= total / grid.sum()

    pieces = []
    for row, box in enumerate(straps):
        edges = numpy.linspace(box[0], box[2], count + 1)
        for column in range(count):
            pieces.append((rail, (edges[column] + edges[column + 1]) / 2, centres[row], grid[row, column]))
    return pieces, total, len(straps), count


def bumps(path, rail, volts):
    sources = read_toml(path).get("power", {}).get("sources", {}).get(rail)
    if not sources:
        raise InputError(f"{path}: no sources.{rail}")
    lines = []
    for source in sources:
        if len(source) != 3 or source[0] != "M9":
            raise InputError(f"{path}: {rail} source {source} is no M9 point")
        lines.append(f"{source[1] - BUMP_SHIFT:.4f}, {source[2]:.4f}, {BUMP_SIZE}, {volts}\n")
    return lines


def worst_place(path, rail, volts):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle, skipinitialspace=True):
            row = {key.strip().lower(): value for key, value in row.items() if key}
            voltage = float(row["voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row.get("instance", "?"), float(row["x location"]), float(row["y location"]))
    if worst is None:
        raise InputError(f"{path}: no voltages")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice", default="vru_slice")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--piece", type=float, default=1.35)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "top_ir.tcl"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        need(args.top)
        for path in args.lef:
            need(path)
        limit = read_toml(args.limits).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise InputError(f"{args.limits}: no ir_drop_pct")
        os.makedirs(args.out, exist_ok=True)
        for stale in ("summary.txt", "VDD.voltage.csv", "VSS.voltage.csv"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))

        # the slice's map must count the clocks that the top's power counts
        slice_window = power_window(args.slice_report)
        top_window = power_window(args.top_report)
        if slice_window is None or top_window is None or max(abs(a - b) for a, b in zip(slice_window, top_window)) > 0.001:
            raise InputError(f"the slice's map counts {window_text(slice_window)}, the top's power {window_text(top_window)}")
        print(f"power window: {window_text(slice_window)} at both levels")

        # slice map and taps
        sizes = lef_sizes(args.cell_lef)
        places = def_places(args.slice_def)
        powers = read_powers(args.slice_power)
        macro_mw = read_toml(args.slice_limits).get("power", {}).get("macro_mw", {})
        pieces = []
        for rail in RAILS:
            rail_pieces, slice_watts, straps, count = slice_map(args, rail, sizes, places, powers, macro_mw)
            pieces += rail_pieces
            print(f"slice {rail}: {slice_watts * 1e3:.1f} mW on {straps} straps of {count} pieces")
        with open(os.path.join(args.out, "slice_map.tsv"), "w") as out:
            for rail, x, y, watts in pieces:
                out.write(f"{rail}\t{x:.4f}\t{y:.4f}\t{watts:.6e}\n")
        with open(os.path.join(args.out, "taps.lef"), "w") as out:
            out.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
            for rail in RAILS:
                use = "POWER" if rail == "VDD" else "GROUND"
                out.write(f"MACRO top_ir_tap_{rail}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                          f"  SIZE {TAP_SIZE} BY {TAP_SIZE} ;\n  PIN {rail}\n    DIRECTION INOUT ;\n"
                          f"    USE {use} ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 {TAP_SIZE} {TAP_SIZE} ;\n"
                          f"    END\n  END {rail}\nEND top_ir_tap_{rail}\n\n")
            out.write("END LIBRARY\n")

        # top cells, the slices' own rows left out
        top = read_powers(args.top_power)
        top_watts = 0.0
        with open(os.path.join(args.out, "top_power.tsv"), "w") as out:
            for name, (cell, watts) in top.items():
                if cell != args.slice and watts > 0:
                    out.write(f"{name}\t{watts:.6e}\n")
                    top_watts += watts
        print(f"top cells: {top_watts * 1e3:.1f} mW")

        for rail in RAILS:
            with open(os.path.join(args.out, f"{rail}.vsrc"), "w") as out:
                out.writelines(bumps(args.bumps, rail, args.volts if rail == "VDD" else 0.0))
    except (InputError, OSError, ValueError) as error:
        print(f"top-ir-spread: cannot run: {error}", file=sys.stderr)
        return 2

    # one session a rail
    sessions = {}
    for rail in RAILS:
        env = dict(os.environ, IR_RAIL=rail, IR_OUT=os.path.abspath(args.out), IR_TOP=os.path.abspath(args.top),
                   IR_LEFS=" ".join(os.path.abspath(path) for path in args.lef), IR_VOLTS=str(args.volts),
                   IR_SLICE=args.slice, IR_TOP_POWER=os.path.abspath(os.path.join(args.out, "top_power.tsv")),
                   IR_TAP_LEF=os.path.abspath(os.path.join(args.out, "taps.lef")),
                   IR_SLICE_MAP=os.path.abspath(os.path.join(args.out, "slice_map.tsv")),
                   IR_BUMPS=os.path.abspath(os.path.join(args.out, f"{rail}.vsrc")))
        command = shlex.split(args.layout_run) + ["-threads", str(args.threads), os.path.abspath(args.script)]
        log = open(os.path.join(args.out, f"{rail}.log"), "w")
        sessions[rail] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log)

    codes = {}
    for rail, (process, log) in sessions.items():
        codes[rail] = process.wait()
        log.close()

    status = 0
    lines = []
    for rail in RAILS:
        code = codes[rail]
        text = open(os.path.join(args.out, f"{rail}.log")).read()
        if code != 0 or "top ir done" not in text:
            lines.append(f"{rail}: the IR session did not finish (exit {code}), see {args.out}/{rail}.log")
            status = 2
            continue
        cells = re.search(r"^top cells: (\d+) with power, (\d+) of the table not in the layout \((\S+) W\)", text, re.M)
        if not cells or float(cells.group(3)) > 0.1 * top_watts:
            lines.append(f"{rail}: the top's power table does not fit the layout, see {args.out}/{rail}.log")
            status = 2
            continue
        drop, instance, x, y = worst_place(os.path.join(args.out, f"{rail}.voltage.csv"), rail, args.volts)
        group = re.match(r"top_ir_tap_(\d+)_", instance)
        if group:
            slices = dict(re.findall(r"^tap group (\d+): (\S+)", text, re.M))
            instance = f"strap of {slices.get(group.group(1), '?')}"
        instance = instance.replace("\\", "")
        figure = 100 * drop / args.volts
        verdict = "pass" if figure <= limit else "MISS"
        if figure > limit:
            status = max(status, 1)
        lines.append(f"{rail} worst {figure:.2f} % of {args.volts} V, {drop * 1e3:.1f} mV at ({x:.1f}, {y:.1f}) "
                     f"on {instance}; limit {limit} %: {verdict}")
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.writelines(line + "\n" for line in lines)
    for line in lines:
        print(line)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"top-ir-spread: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
