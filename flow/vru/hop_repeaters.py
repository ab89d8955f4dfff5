#!/usr/bin/env python3
"""Repeated wire of a spine station hop, from the SS Liberty and the platform's per-um wire RC."""

import argparse
import gzip
import math
import re
import sys


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    found = {}
    for cell in cells:
        start = text.find("cell (%s)" % cell)
        if start < 0:
            sys.exit("hop_repeaters: no cell %s in %s" % (cell, path))
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        area = float(re.search(r"area : ([0-9.]+)", body).group(1))
        pin_a = body[body.find("pin (A)"):]
        cap = float(re.search(r"\bcapacitance : ([0-9.]+)", pin_a).group(1))
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);",
                              body)
            if not match:
                sys.exit("hop_repeaters: no %s table for %s" % (kind, cell))
            slews = [float(v) for v in match.group(1).split(",")]
            loads = [float(v) for v in match.group(2).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            tables[kind] = (slews, loads, rows)
        found[cell] = {"area": area, "cap": cap, "tables": tables}
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    t = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - s) * (1 - t) * rows[i][j] + s * (1 - t) * rows[i + 1][j]
            + (1 - s) * t * rows[i][j + 1] + s * t * rows[i + 1][j + 1])


def read_rc(path, layer):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer %s -resistance (\S+) -capacitance (\S+)" % layer, line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit("hop_repeaters: no RC of %s in %s" % (layer, path))


def stage(cell, slew, wire_r, wire_c, load):
    """Driver delay at its whole load, then the distributed wire to the next input; rise and fall averaged."""
    tables = cell["tables"]
    total = wire_c + load
    delay = (lookup(tables["cell_rise"], slew, total) + lookup(tables["cell_fall"], slew, total)) / 2
    out_slew = (lookup(tables["rise_transition"], slew, total) + lookup(tables["fall_transition"], slew, total)) / 2
    wire = 0.38 * wire_r * wire_c + 0.69 * wire_r * load
    far_slew = math.hypot(out_slew, 2.2 * wire_r * (wire_c / 2 + load))
    return delay + wire, far_slew


def chain(cells, size, count, length, r_um, c_um, sink_cap, launch_slew):
    """count repeaters of one size, the first next to the launch register, the rest length / count apart."""
    cell = cells[size]
    segment = length / count
    slew = launch_slew
    total = 0
    for index in range(count):
        load = cell["cap"] if index < count - 1 else sink_cap
        delay, slew = stage(cell, slew, r_um * segment, c_um * segment, load)
        total += delay
    return total, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--wire", nargs=3, action="append", default=[], metavar=("NAME", "OHM_UM", "FF_UM"),
                        help="a wire of its own, such as an extracted hop's mean R and C at a factor of 1")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--lengths", nargs="+", type=float, default=[230])
    parser.add_argument("--coupling-share", type=float, default=0.4,
                        help="share of the wire capacitance that is coupling, at a factor of 1")
    parser.add_argument("--factors", nargs="+", type=float, default=[1, 2])
    parser.add_argument("--sink-cap", type=float, default=0.6, help="capture register's D pin, fF")
    parser.add_argument("--launch-slew", type=float, default=30, help="slew at the first repeater's input, ps")
    parser.add_argument("--max-count", type=int, default=7)
    parser.add_argument("--count", type=int, help="this many repeaters only, in place of the fastest count")
    args = parser.parse_args()

    cells = read_liberty(args.liberty, args.cells)
    print("cell\tinput_fF\tarea_um2\tdrive_ps_per_fF")
    for name in args.cells:
        tables = cells[name]["tables"]
        slope = sum(lookup(tables[kind], 40, 40) - lookup(tables[kind], 40, 20) for kind in ("cell_rise", "cell_fall")) / 40
        print("%s\t%.3f\t%.4f\t%.3f" % (name, cells[name]["cap"], cells[name]["area"], slope))

    print("\nlayer\tR_ohm_um\tC_fF_um")
    rc = {}
    for layer in args.layers:
        r_kohm, c_ff = read_rc(args.rc, layer)
        rc[layer] = (r_kohm, c_ff)
        print("%s\t%.2f\t%.4f" % (layer, r_kohm * 1000, c_ff))
    for name, ohm, c_ff in args.wire:
        rc[name] = (float(ohm) / 1000, float(c_ff))
        print("%s\t%.2f\t%.4f" % (name, float(ohm), float(c_ff)))

    print("\nlayer\tlength_um\tfactor\tcell\tcount\tspacing_um\tdelay_ps\tslew_ps\tarea_um2")
    for layer in rc:
        r_kohm, c_ff = rc[layer]
        for length in args.lengths:
            for factor in args.factors:
                c_um = c_ff * (1 - args.coupling_share + args.coupling_share * factor)
                for name in args.cells:
                    best = None
                    for count in ([args.count] if args.count else range(1, args.max_count + 1)):
                        delay, slew = chain(cells, name, count, length, r_kohm, c_um, args.sink_cap, args.launch_slew)
                        if best is None or delay < best[1]:
                            best = (count, delay, slew)
                    count, delay, slew = best
                    print("%s\t%.0f\t%.0f\t%s\t%d\t%.0f\t%.1f\t%.1f\t%.3f" % (
                        layer, length, factor, name, count, length / count, delay, slew, count * cells[name]["area"]))


if __name__ == "__main__":
    main()
