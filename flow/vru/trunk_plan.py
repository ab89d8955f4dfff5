#!/usr/bin/env python3
"""Delay of the clock trunk from its pin to the farthest tap, for a given wire, from the SS Liberty and the platform's RC."""
import argparse
import csv
import math
import re
import sys

from hop_repeaters import lookup, read_liberty, read_rc


def read_rules(path, layer, plane):
    """Coupling and fringe per um of a least-width wire on the layer over the plane layer, by distance to its neighbour."""
    rows = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^Metal %d OVER %d\nDIST count \d+ width \S+\n(.*?)END DIST" % (layer, plane), text, re.S | re.M)
    if not match:
        sys.exit(f"trunk plan: no table of Metal {layer} OVER {plane} in {path}")
    for line in match.group(1).strip().splitlines():
        distance, coupling, fringe, _ = (float(value) for value in line.split())
        rows.append((distance, coupling * 1000, fringe * 1000))
    return rows


def at(rows, distance):
    if distance >= rows[-1][0]:
        return rows[-1][1:]
    for (d1, c1, f1), (d2, c2, f2) in zip(rows, rows[1:]):
        if distance <= d2:
            t = max(0.0, (distance - d1) / (d2 - d1))
            return c1 + t * (c2 - c1), f1 + t * (f2 - f1)


def floorplan(def_path, slice_lef, clock):
    """Taps (the middle of each pair's even slice) and the clock pin's x, in um, from the DEF and the slice's LEF."""
    with open(slice_lef) as handle:
        width = float(re.search(r"^\s*SIZE ([0-9.]+) BY", handle.read(), re.M).group(1))
    taps = {}
    pin_x = None
    units = None
    pin = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            match = re.match(r"\s*- g_slice\\?\[(\d+)\\?\]\S* vru_slice \+ \w+ \( (\d+) ", line)
            if match and int(match.group(1)) % 2 == 0:
                taps[int(match.group(1)) // 2] = int(match.group(2)) / units + width / 2
            fields = line.split()
            if fields[:2] == ["-", clock] and "NET" in fields:
                pin = True
            elif pin and "PLACED" in fields:
                pin_x = int(fields[fields.index("PLACED") + 2]) / units
                pin = None
            if line.startswith("NETS"):
                break
    if not taps or pin_x is None:
        sys.exit(f"trunk plan: no slices or no pin {clock} in {def_path}")
    return [taps[pair] for pair in sorted(taps)], pin_x


def path(taps, pin_x, segment):
    """Lengths of the wires from the pin to the farthest tap, each with the count of branches that its driver feeds,
    built as the clock tree script builds the trunk and its split."""
    stages = []

    def repeat(start, end):
        count = int(math.ceil(abs(end - start) / segment)) - 1
        points = [start + (end - start) * step / (count + 1.0) for step in range(count + 2)]
        return [(abs(b - a), 1) for a, b in zip(points, points[1:])]

    centre = (taps[0] + taps[-1]) / 2
    stages += repeat(pin_x, centre)
    first, last = 0, len(taps) - 1
    x = centre
    while first != last:
        half = (first + last + 1) // 2
        child = (taps[half] + taps[last]) / 2
        wires = repeat(x, child)
        wires[0] = (wires[0][0], 2)
        stages += wires
        first, x = half, child
    return stages


def delay(cell, stages, r_um, c_um, launch_slew):
    """Driver delay at its whole load (every branch that it feeds) and the distributed wire to the next input."""
    tables = cell["tables"]
    slew = launch_slew
    total = 0.0
    for length, branches in stages:
        wire_r = r_um * length
        wire_c = c_um * length
        load = branches * (wire_c + cell["cap"])
        total += sum(lookup(tables[kind], slew, load) for kind in ("cell_rise", "cell_fall")) / 2
        out_slew = sum(lookup(tables[kind], slew, load) for kind in ("rise_transition", "fall_transition")) / 2
        total += 0.38 * wire_r * wire_c + 0.69 * wire_r * cell["cap"]
        slew = math.hypot(out_slew, 2.2 * wire_r * (wire_c / 2 + cell["cap"]))
    return total, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rules", required=True, help="the platform's extraction rules")
    parser.add_argument("--coupling", required=True, help="the trunk's coupling by layer (trunk_coupling.py)")
    parser.add_argument("--def", dest="def_file", required=True, help="a placed or routed top, for the taps and the pin")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--segments", nargs="+", type=float, required=True)
    parser.add_argument("--neighbour", type=float, default=0.096, help="spacing of the M6 neighbours that a keep-out removes, um")
    parser.add_argument("--reach", type=float, default=0.288, help="distance beyond which the rules give no coupling, um")
    parser.add_argument("--shield", type=float, default=0.192, help="spacing of M6 supply shields, um")
    parser.add_argument("--detour", type=float, default=1.0, help="routed length over planned length")
    parser.add_argument("--launch-slew", type=float, default=30)
    arguments = parser.parse_args()

    with open(arguments.coupling) as handle:
        rows = {row["net"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if "all" not in rows:
        sys.exit(f"trunk plan: no total in {arguments.coupling}")
    whole = rows["all"]
    length = float(whole["m6_um"])
    ground = float(whole["ground_ff"]) / length
    coupled = {layer: float(whole[f"{layer}_ff"]) / length for layer in ("M2", "M3", "M4", "M5", "M6", "M7", "none")}
    coupling = sum(coupled.values())

    # M6 over M3 once M4 is kept clear under the trunk
    table = read_rules(arguments.rules, 6, 3)
    near_c, near_f = at(table, arguments.neighbour)
    _, far_f = at(table, arguments.reach)
    shield_c, shield_f = at(table, arguments.shield)
    sides = coupled["M6"] / near_c
    keepout_ground = ground + sides * (far_f - near_f)
    keepout_coupling = coupling - coupled["M6"]
    shield_ground = keepout_ground + 2 * (shield_c + shield_f - far_f)
    wires = [
        ("as extracted", ground, coupling),
        ("keep-out", keepout_ground, keepout_coupling),
        ("M6 shields", shield_ground, keepout_coupling),
    ]
    print(f"M6 over M3 per um of one side: neighbour at {arguments.neighbour} um {near_c:.4f} fF coupling and "
          f"{near_f:.4f} fF fringe; none within {arguments.reach} um {far_f:.4f} fF fringe; "
          f"shield at {arguments.shield} um {shield_c + shield_f:.4f} fF")
    print(f"M6 neighbours of the extracted trunk: {sides:.2f} sides of each um at {arguments.neighbour} um")
    print("\nwire\tground_fF_um\tcoupling_fF_um\tcoupling_M4_M6_fF_um")
    for name, wire_ground, wire_coupling in wires:
        print(f"{name}\t{wire_ground:.4f}\t{wire_coupling:.4f}\t"
              f"{(coupled['M4'] + coupled['M6']) if name == 'as extracted' else coupled['M4']:.4f}")

    # the clock tree script starts the trunk 2 um from the pin
    taps, pin_x = floorplan(arguments.def_file, arguments.slice_lef, arguments.clock)
    pin_x += 2
    print(f"\ntaps at {' '.join(f'{tap:.3f}' for tap in taps)} um, trunk from x = {pin_x:.3f} um")
    r_kohm, _ = read_rc(arguments.rc, "M6")
    cells = read_liberty(arguments.liberty, arguments.cells)
    print("\nwire\tcell\tsegment_um\tstages\troute_um\tdelay_ps\tlate_ps\tearly_ps\tlate_less_early_ps\tslew_ps")
    for name, wire_ground, wire_coupling in wires:
        for cell_name in arguments.cells:
            for segment in arguments.segments:
                stages = [(wire * arguments.detour, branches)
                          for wire, branches in path(taps, pin_x, segment)]
                route = sum(wire for wire, _ in stages)
                figures = [delay(cells[cell_name], stages, r_kohm, wire_ground + factor * wire_coupling,
                                 arguments.launch_slew) for factor in (1, 2, 0)]
                print(f"{name}\t{cell_name}\t{segment:.0f}\t{len(stages)}\t{route:.0f}\t{figures[0][0]:.1f}\t"
                      f"{figures[1][0]:.1f}\t{figures[2][0]:.1f}\t{figures[1][0] - figures[2][0]:.1f}\t"
                      f"{figures[0][1]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
