#!/usr/bin/env python3
"""Delay and output slew of spare cells into the wire of their reach, from the SS Liberty and the platform's wire RC."""

import argparse
import gzip
import math
import re
import sys

TOKEN = re.compile(r'\s*(?:(\{)|(\})|("(?:[^"\\]|\\.)*")|([^\s{}();:,"]+)|([();:,]))', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def fail(message):
    sys.exit("sizes: " + message)


def cell_text(texts, name):
    for path, text in texts:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not match:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    body = re.sub(r"/\*.*?\*/", " ", text[match.end():index], flags=re.S)
                    return body.replace("\\\n", " ")
        fail("cell %s in %s does not close" % (name, path))
    fail("no cell %s in the Liberty files" % name)


def parse_group(text):
    """A group body as a list of (name, arguments, value or child list)."""
    tokens = [match for match in TOKEN.finditer(text)]
    position = 0

    def body():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token.group(2):
                position += 1
                return items
            if not token.group(4):
                fail("unexpected %r in a Liberty group" % token.group(0).strip())
            name = token.group(4)
            position += 1
            arguments = []
            if position < len(tokens) and tokens[position].group(5) == "(":
                position += 1
                while tokens[position].group(5) != ")":
                    word = tokens[position].group(3) or tokens[position].group(4)
                    if word:
                        arguments.append(word.strip('"'))
                    position += 1
                position += 1
            if position < len(tokens) and tokens[position].group(5) == ":":
                position += 1
                value = (tokens[position].group(3) or tokens[position].group(4) or "").strip('"')
                position += 1
                items.append((name, arguments, value))
            elif position < len(tokens) and tokens[position].group(1):
                position += 1
                items.append((name, arguments, body()))
            else:
                items.append((name, arguments, None))
            if position < len(tokens) and tokens[position].group(5) == ";":
                position += 1
        return items

    return body()


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


def table(items):
    fields = {name: arguments for name, arguments, _ in items}
    if "index_1" not in fields or "index_2" not in fields or "values" not in fields:
        return None
    return (numbers(fields["index_1"][0]), numbers(fields["index_2"][0]),
            [numbers(row) for row in fields["values"]])


def read_cell(texts, name):
    items = parse_group(cell_text(texts, name))
    area = next((float(value) for key, _, value in items if key == "area"), None)
    inputs = {}
    arcs = []
    for key, arguments, value in items:
        if key != "pin" or not isinstance(value, list):
            continue
        attributes = {k: v for k, _, v in value if not isinstance(v, list)}
        if attributes.get("direction") == "input" and "capacitance" in attributes:
            inputs[arguments[0]] = float(attributes["capacitance"])
        if attributes.get("direction") != "output":
            continue
        for group, _, timing in value:
            if group != "timing" or not isinstance(timing, list):
                continue
            found = {kind: table(child) for kind, _, child in timing if kind in TABLES and isinstance(child, list)}
            if all(found.get(kind) for kind in TABLES):
                related = next(v for k, _, v in timing if k == "related_pin")
                arcs.append((arguments[0], related, found))
    if area is None or not inputs or not arcs:
        fail("cell %s lacks an area, input pins or delay arcs" % name)
    return {"area": area, "inputs": inputs, "arcs": arcs}


def lookup(grid, slew, load):
    slews, loads, rows = grid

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


def drive(cell, slew, load):
    """Worst delay and output slew over every arc and edge."""
    delay = max(max(lookup(arc["cell_rise"], slew, load), lookup(arc["cell_fall"], slew, load))
                for _, _, arc in cell["arcs"])
    out = max(max(lookup(arc["rise_transition"], slew, load), lookup(arc["fall_transition"], slew, load))
              for _, _, arc in cell["arcs"])
    return delay, out


def read_rc(path, layer):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer %s -resistance (\S+) -capacitance (\S+)" % layer, line)
            if match:
                return float(match.group(1)) * 1000, float(match.group(2))
    fail("no RC of %s in %s" % (layer, path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3"], help="signal layers, averaged")
    parser.add_argument("--coupling-share", type=float, default=0.4, help="coupling share of the wire capacitance")
    parser.add_argument("--extracted", type=float, nargs=2, metavar=("FF_UM", "SHARE"),
                        help="an extracted wire capacitance and its coupling share, as a second wire")
    parser.add_argument("--lengths", type=float, nargs="+", default=[30, 50])
    parser.add_argument("--receiver", type=float, default=0.6, help="input capacitance at the far end, fF")
    parser.add_argument("--slew", type=float, default=40, help="input slew, ps")
    parser.add_argument("--cells", nargs="+", required=True)
    args = parser.parse_args()

    texts = []
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            texts.append((path, handle.read()))

    layers = [read_rc(args.rc, layer) for layer in args.layers]
    r_um = sum(r for r, _ in layers) / len(layers)
    c_um = sum(c for _, c in layers) / len(layers)
    wires = [("/".join(args.layers), c_um, args.coupling_share)]
    if args.extracted:
        wires.append(("extracted", args.extracted[0], args.extracted[1]))

    print("wire\tlength_um\tR_ohm\tC_once_fF\tC_twice_fF")
    cases = []
    for name, c, share in wires:
        for length in args.lengths:
            once = c * length
            twice = once * (1 + share)
            print("%s\t%g\t%.0f\t%.2f\t%.2f" % (name, length, r_um * length, once, twice))
            cases.append(("%s %g um" % (name, length), r_um * length, twice))

    print("\ncell\tinput_fF\tarea_um2\t" + "\t".join("%s: delay_ps\tslew_ps" % case for case, _, _ in cases))
    for name in args.cells:
        cell = read_cell(texts, name)
        fields = [name.split("_ASAP7")[0], "%.2f" % max(cell["inputs"].values()), "%.4f" % cell["area"]]
        for _, resistance, capacitance in cases:
            load = capacitance + args.receiver
            delay, out = drive(cell, args.slew, load)
            wire = 0.38 * resistance * capacitance * 1e-3 + 0.69 * resistance * args.receiver * 1e-3
            fields += ["%.1f" % (delay + wire), "%.1f" % out]
        print("\t".join(fields))
    print("\ndelay: the cell's worst arc at %g ps of input slew into the whole load, plus 0.38 RC of the wire and 0.69 "
          "of its R into %g fF; slew at the cell's pin; coupling counted twice" % (args.slew, args.receiver))


if __name__ == "__main__":
    main()
