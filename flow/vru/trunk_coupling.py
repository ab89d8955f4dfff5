#!/usr/bin/env python3
"""Coupling of the clock trunk's nets, by the layer on which each neighbour runs beside, under, over or across them.

The SPEF gives each coupling capacitance between a trunk net and a neighbour net, and the routed DEF gives where the
neighbour's wires lie. A neighbour's coupling goes to the layers on which its wires come within reach of the trunk's
wires, shared by the area that they have within that reach over the count of layers between (one on the same layer).
"""
import argparse
import collections
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
COLUMNS = LAYERS[1:7] + ["none"]


def plain(name):
    return name.replace("\\", "")


def layer_widths(lef):
    widths = {}
    layer = None
    with open(lef) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if len(fields) == 2 and fields[0] == "LAYER":
                layer = fields[1]
            elif len(fields) == 3 and fields[0] == "WIDTH" and layer in LAYERS and layer not in widths:
                widths[layer] = float(fields[1])
            elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == layer:
                layer = None
    missing = [layer for layer in LAYERS[:7] if layer not in widths]
    if missing:
        raise ValueError(f"{lef}: no width for {' '.join(missing)}")
    return widths


def read_def(path, widths, rule):
    """Nets of the DEF with their wires as (layer, x1, y1, x2, y2) in um, the trunk nets, pins to nets and the clock
    nets."""
    units = None
    rules = {}
    nets = {}
    pins = {}
    trunk = set()
    clocks = set()
    section = None
    net = None
    current = None
    statement = []

    def finish(text):
        nonlocal net, current
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[:1] == ["-"]:
            net = plain(tokens[1])
            nets[net] = []
            current = dict(widths)
            position = 2
            while position < len(tokens) and tokens[position] == "(":
                pins[(plain(tokens[position + 1]), tokens[position + 2])] = net
                position += 4
            if "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK":
                clocks.add(net)
            if "NONDEFAULTRULE" in tokens:
                name = tokens[tokens.index("NONDEFAULTRULE") + 1]
                current.update(rules.get(name, {}))
                if name == rule:
                    trunk.add(net)
        if net is None:
            return
        wires = nets[net]
        position = 0
        layer = None
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[position + 1]
                position += 2
                taper = False
                if position < len(tokens) and tokens[position] == "TAPER":
                    taper = True
                    position += 1
                width = widths[layer] if taper or layer not in current else current[layer]
                points = []
                while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
                    if tokens[position] == "(":
                        end = tokens.index(")", position)
                        values = tokens[position + 1:end]
                        x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                        y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                        points.append((x, y))
                        position = end + 1
                    elif tokens[position] == "RECT":
                        dx1, dy1, dx2, dy2 = (int(value) / units for value in tokens[position + 2:position + 6])
                        x, y = points[-1]
                        wires.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                        position += 7
                    elif tokens[position].startswith("VIA") or re.match(r"^[A-Za-z_]*\d\d", tokens[position]):
                        cut = re.search(r"(\d)(\d)", tokens[position])
                        x, y = points[-1]
                        if cut:
                            for level in cut.groups():
                                wires.append((f"M{level}", x - 0.025, y - 0.025, x + 0.025, y + 0.025))
                        position += 1
                    else:
                        position += 1
                half = width / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    wires.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                  max(y1, y2) + half))
            else:
                position += 1

    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "NONDEFAULTRULES":
                section = "rules"
            elif fields[:2] == ["END", "NONDEFAULTRULES"]:
                section = None
            elif section == "rules" and fields[0] == "-":
                name = fields[1]
                rules[name] = {}
            elif section == "rules" and fields[:2] == ["+", "LAYER"] and "WIDTH" in fields:
                rules[name][fields[2]] = int(fields[fields.index("WIDTH") + 1]) / units
            elif fields[0] == "NETS":
                section = "nets"
            elif fields[:2] == ["END", "NETS"]:
                if statement:
                    finish(" ".join(statement))
                section = None
            elif section == "nets":
                if fields[0] == "-" and statement:
                    finish(" ".join(statement))
                    statement = []
                statement.append(line.strip())
                if fields[-1] == ";":
                    finish(" ".join(statement))
                    statement = []
    if units is None or not nets:
        raise ValueError(f"{path}: no UNITS or no NETS")
    if not trunk:
        raise ValueError(f"{path}: no net with the rule {rule}")
    return nets, trunk, pins, clocks


def m6_length(wires):
    """Length of M6 wire along x, as the keep-out's third pass measures it: each shape's width less its height."""
    return sum(max(x2 - x1 - (y2 - y1), 0.0) for layer, x1, y1, x2, y2 in wires if layer == "M6")


def read_spef(path, trunk):
    """Ground capacitance and couplings by neighbour node of every net named in trunk, in fF."""
    names = {}
    ground = collections.defaultdict(float)
    coupling = collections.defaultdict(lambda: collections.defaultdict(float))
    section = None
    net = None
    scale = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if net and section == "cap" and not fields[0].startswith("*") and len(fields) not in (3, 4):
                raise ValueError(f"{path}:{number}: unparsed line in *CAP of {net}: {line.strip()[:80]}")
            if fields[0] == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = plain(fields[1])
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], plain(fields[1]))
                net = name if name in trunk else None
                section = "net"
            elif net and fields[0] == "*CAP":
                section = "cap"
            elif net and section == "cap" and fields[0].startswith("*"):
                section = "net"
            elif net and section == "cap" and len(fields) == 3:
                ground[net] += capacitance(path, number, fields[2]) * scale
            elif net and section == "cap" and len(fields) == 4:
                other = fields[2]
                prefix, _, pin = other.partition(":")
                name = names.get(prefix, plain(prefix))
                coupling[net][(name, pin)] += capacitance(path, number, fields[3]) * scale
    if scale is None:
        raise ValueError(f"{path}: no C_UNIT")
    missing = sorted(trunk - set(ground))
    if missing:
        raise ValueError(f"{path}: no parasitics for {' '.join(missing)}")
    return ground, coupling


def capacitance(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}:{number}: unparsed capacitance {text}") from None


def overlap(first, second, reach):
    x1 = max(first[1] - reach, second[1])
    y1 = max(first[2] - reach, second[2])
    x2 = min(first[3] + reach, second[3])
    y2 = min(first[4] + reach, second[4])
    if x2 <= x1 or y2 <= y1:
        return 0.0
    return (x2 - x1) * (y2 - y1)


def shares(trunk_wires, wires, reach):
    weights = collections.defaultdict(float)
    for wire in wires:
        for own in trunk_wires:
            area = overlap(own, wire, reach)
            if area:
                levels = max(1, abs(LAYERS.index(own[0]) - LAYERS.index(wire[0])))
                weights[wire[0]] += area / levels
    return weights


def layer_rows(group, nets, pins, ground, coupling, reach):
    """Length of M6, ground, coupling and coupling by the layer of the neighbour's wire of every net in group."""
    rows = []
    for net in sorted(group):
        own = nets[net]
        length = sum(wire[3] - wire[1] for wire in own if wire[0] == "M6" and wire[3] - wire[1] > wire[4] - wire[2])
        by_layer = collections.defaultdict(float)
        by_neighbour = collections.defaultdict(float)
        for (name, pin), value in coupling[net].items():
            neighbour = name if not pin or pin.isdigit() else pins.get((name, pin))
            if neighbour is None or neighbour not in nets:
                by_layer["none"] += value
                continue
            by_neighbour[neighbour] += value
        for neighbour, value in by_neighbour.items():
            weights = shares(own, nets[neighbour], reach)
            total = sum(weights.values())
            if not total:
                by_layer["none"] += value
                continue
            for layer, weight in weights.items():
                by_layer[layer if layer in COLUMNS else "none"] += value * weight / total
        rows.append((net, length, ground[net], by_layer))
    return rows


def table(rows):
    lines = ["\t".join(["net", "m6_um", "ground_ff", "coupling_ff"] + [f"{column}_ff" for column in COLUMNS])]
    totals = collections.defaultdict(float)
    for net, length, ground_value, by_layer in rows:
        coupled = sum(by_layer.values())
        lines.append("\t".join([net, f"{length:.1f}", f"{ground_value:.2f}", f"{coupled:.2f}"] +
                               [f"{by_layer.get(column, 0.0):.2f}" for column in COLUMNS]))
        totals["m6"] += length
        totals["ground"] += ground_value
        totals["coupling"] += coupled
        for column in COLUMNS:
            totals[column] += by_layer.get(column, 0.0)
    lines.append("\t".join(["all", f"{totals['m6']:.1f}", f"{totals['ground']:.2f}", f"{totals['coupling']:.2f}"] +
                           [f"{totals[column]:.2f}" for column in COLUMNS]))
    return "\n".join(lines) + "\n", totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' default widths")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule that marks the trunk's nets")
    parser.add_argument("--reach", type=float, default=0.3, help="reach of a coupling beyond a trunk wire, in um")
    parser.add_argument("--report", help="table of the nets and layers, tab-separated")
    parser.add_argument("--tree-length", type=float,
                        help="also the clock nets outside the trunk with at least this many um of M6, in um")
    parser.add_argument("--tree-report", help="table of the tree's nets and layers, tab-separated")
    arguments = parser.parse_args()

    try:
        widths = layer_widths(arguments.lef)
        nets, trunk, pins, clocks = read_def(arguments.def_file, widths, arguments.rule)
        tree = set()
        if arguments.tree_length is not None:
            if arguments.tree_length <= 0:
                raise ValueError(f"--tree-length {arguments.tree_length} selects every clock net")
            tree = {net for net in clocks - trunk if m6_length(nets[net]) >= arguments.tree_length - 1e-6}
            if not tree:
                raise ValueError(f"{arguments.def_file}: no clock net outside the trunk has "
                                 f"{arguments.tree_length:g} um of M6")
        ground, coupling = read_spef(arguments.spef, trunk | tree)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"trunk coupling: {error}", file=sys.stderr)
        return 2

    text, totals = table(layer_rows(trunk, nets, pins, ground, coupling, arguments.reach))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text, end="")
    length = totals["m6"]
    if length:
        print(f"per um of M6: ground {totals['ground'] / length:.4f} fF, coupling {totals['coupling'] / length:.4f} fF, "
              + ", ".join(f"{column} {totals[column] / length:.4f}" for column in COLUMNS))

    if tree:
        text, totals = table(layer_rows(tree, nets, pins, ground, coupling, arguments.reach))
        if arguments.tree_report:
            with open(arguments.tree_report, "w") as report:
                report.write(text)
        print()
        print(text, end="")
        print(f"tree nets with {arguments.tree_length:g} um or more of M6: {len(tree)} nets, "
              f"{totals['ground']:.2f} fF to ground, {totals['coupling']:.2f} fF of coupling, "
              f"{totals['M6']:.2f} fF of it to M6")
    return 0


if __name__ == "__main__":
    sys.exit(main())
