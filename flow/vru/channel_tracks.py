#!/usr/bin/env python3
"""Tracks of the spine channel that a routed DEF uses on its east-west layers at given cuts along the spine, and the
tracks left free at each cut under the fill limit."""

import argparse
import math
import re
import sys

# the sibling script is imported without leaving a bytecode cache in the source tree
sys.dont_write_bytecode = True
import keepout_tracks  # noqa: E402

LAYER = re.compile(r"^(M\d+|Pad)$")
VIA_CUTS = {"VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}
LINE_STARTS = ("-", "+", "NEW", "(", ";")
BOX = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
NUMBER = re.compile(r"^-?\d+$")


def pieces(statement):
    """Layer, points and via of every piece of a net's routing."""
    for piece in re.split(r"(?<!\S)(?:ROUTED|NEW|FIXED|COVER)\s+", statement)[1:]:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or not LAYER.match(tokens[0]):
            raise ValueError(f"no layer in '{piece.strip()[:60]}'")
        layer = tokens[0]
        points = []
        via = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                if ")" not in tokens[position:]:
                    raise ValueError(f"unclosed point in '{piece.strip()[:60]}'")
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if tokens[position - 1] == "RECT":
                    valid = len(values) == 4 and all(NUMBER.match(value) for value in values)
                else:
                    valid = (len(values) in (2, 3) and all(NUMBER.match(value) for value in values[2:]) and
                             all(NUMBER.match(value) or value == "*" and points for value in values[:2]))
                    if valid:
                        points.append(tuple(points[-1][index] if values[index] == "*" else int(values[index])
                                            for index in (0, 1)))
                if not valid:
                    raise ValueError(f"bad point in '{piece.strip()[:60]}'")
                position = end + 1
                continue
            if token.upper().startswith("VIA") and via is None:
                via = token
            position += 1
        yield layer, points, via


def read_def(path, layers, clock_pattern):
    wires = []
    vias = []
    rules = []
    net_rules = {}
    units = None
    die = None
    section = None
    net = None
    start = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            head = line.strip()
            fields = head.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    match = BOX.search(head)
                    if not match:
                        raise ValueError(f"{path}:{number}: unparsed DIEAREA")
                    die = tuple(int(value) for value in match.groups())
                elif fields[0] in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if fields[0] == "-":
                    rules.append(fields[1])
                continue
            if fields[0] not in LINE_STARTS:
                raise ValueError(f"{path}:{number}: unparsed line in {section}: {head[:80]}")
            if fields[0] == "-":
                net = fields[1]
                start = number
                statement = [head]
            else:
                statement.append(head)
            if not head.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if rule:
                if rule.group(1) not in rules:
                    raise ValueError(f"{path}:{start}: net {net} has the rule {rule.group(1)}, which the DEF lacks")
                net_rules[net] = rule.group(1)
            kind = "supply" if section == "SPECIALNETS" else ("clock" if clock_pattern.search(net) else "signal")
            try:
                routing = list(pieces(text))
            except ValueError as error:
                raise ValueError(f"{path}:{start}: net {net}: {error}") from None
            for layer, points, via in routing:
                if via:
                    for name, pair in VIA_CUTS.items():
                        if via.upper().startswith(name) and points:
                            vias.append((pair, points[0], kind))
                if layer in layers and len(points) == 2 and points[0][1] == points[1][1]:
                    low, high = sorted((points[0][0], points[1][0]))
                    wires.append((layer, points[0][1], low, high, kind, net))
    if units is None or die is None:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    if not wires:
        raise ValueError(f"no wires on {' '.join(layers)} in {path}")
    return units, die, wires, vias, rules, net_rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--channel", nargs=2, type=float, required=True, help="south and north edge of the channel, um")
    parser.add_argument("--layer", nargs=2, action="append", required=True, metavar=("NAME", "PITCH_UM"))
    parser.add_argument("--cut", nargs=2, action="append", default=[], metavar=("NAME", "X_UM"))
    parser.add_argument("--sweep", nargs=3, type=float, metavar=("FROM_UM", "TO_UM", "STEP_UM"),
                        help="cuts at every step along the channel, named by their x")
    parser.add_argument("--window", type=float, default=2.0, help="via stacks are counted within this of a cut, um")
    parser.add_argument("--clock", default=r"^clk|clknet|clk_", help="pattern of clock net names")
    parser.add_argument("--ruled", nargs="+", default=[], metavar="RULE",
                        help="non-default rules whose wires take extra tracks in the budget")
    parser.add_argument("--ruled-tracks", type=int, default=2, help="extra tracks reckoned for each ruled wire")
    parser.add_argument("--via-length", type=float, default=0.1, help="length of a track that a via stack takes, um")
    parser.add_argument("--fill", type=float, default=0.85, help="share of the tracks that routing may fill")
    parser.add_argument("--keepout-def", help="DEF whose routing obstructions close tracks, e.g. the same DEF")
    args = parser.parse_args()

    layers = {name: float(pitch) for name, pitch in args.layer}
    cuts = [(name, float(x)) for name, x in args.cut]
    if args.sweep:
        start, stop, step = args.sweep
        count = int(math.floor((stop - start) / step + 1e-9)) + 1 if step > 0 else 0
        cuts += [(f"x{start + index * step:g}", start + index * step) for index in range(count)]
    if not cuts:
        parser.error("no cut: give --cut or --sweep")
    try:
        units, die, wires, vias, rules, net_rules = read_def(args.def_file, set(layers), re.compile(args.clock))
        missing = [rule for rule in args.ruled if rule not in rules]
        if missing:
            raise ValueError(f"no rule {' '.join(missing)} in {args.def_file}")
        south, north = (round(value * units) for value in args.channel)
        if not die[1] <= south < north <= die[3]:
            raise ValueError(f"channel {args.channel[0]} to {args.channel[1]} um lies outside the die")
        for name, x in cuts:
            if not die[0] < round(x * units) < die[2]:
                raise ValueError(f"cut {name} at x = {x} um lies outside the channel")
        closed = None
        if args.keepout_def:
            closed = keepout_tracks.closed_tracks(args.keepout_def, args.channel, layers, cuts)
    except (OSError, ValueError) as error:
        print(f"channel_tracks: {error}", file=sys.stderr)
        return 1

    # wires and via stacks of the channel, by layer
    window = round(args.window * units)
    in_channel = {layer: [wire for wire in wires if wire[0] == layer and south <= wire[1] <= north] for layer in layers}
    stacks_of = {layer: {point for pair, point, _ in vias if layer in pair and south <= point[1] <= north}
                 for layer in layers}

    budget = []
    header = ["cut", "x_um", "layer", "tracks", "signal", "clock", "supply", "via_stacks", "used_share"]
    print("\t".join(header + rules))
    for name, x_um in cuts:
        x = round(x_um * units)
        total = {"tracks": 0, "wires": 0, "stacks": 0, "ruled": 0, "closed": 0}
        ruled_by_name = dict.fromkeys(args.ruled, 0)
        for layer, pitch in layers.items():
            tracks = int((north - south) / (pitch * units))
            used = {"signal": set(), "clock": set(), "supply": set()}
            ruled = {rule: set() for rule in rules}
            for _, y, low, high, kind, net in in_channel[layer]:
                if low <= x <= high:
                    used[kind].add(y)
                    if net in net_rules:
                        ruled[net_rules[net]].add(y)
            stacks = sum(1 for via_x, _ in stacks_of[layer] if abs(via_x - x) <= window)
            count = sum(len(value) for value in used.values())
            print("\t".join([name, f"{x / units:.1f}", layer, str(tracks)] +
                            [str(len(used[kind])) for kind in ("signal", "clock", "supply")] +
                            [str(stacks), f"{count / tracks:.3f}"] + [str(len(ruled[rule])) for rule in rules]))
            total["tracks"] += tracks
            total["wires"] += count
            total["stacks"] += stacks
            for rule in args.ruled:
                ruled_by_name[rule] += len(ruled[rule])
                total["ruled"] += len(ruled[rule])
            if closed is not None:
                total["closed"] += closed[(name, layer)][1]
        if total["wires"] == 0:
            print(f"channel_tracks: no wire crosses the cut {name} at x = {x_um} um", file=sys.stderr)
            return 1
        budget.append((name, x_um, total, ruled_by_name))

    # budget of each cut, as the design specification reckons it
    print()
    header = ["cut", "x_um", "tracks", "fill_limit", "wires", "ruled_wires", "ruled_tracks", "keepout", "via_stacks",
              "via_tracks", "free", "used_share"]
    print("\t".join(header + args.ruled))
    least = None
    for name, x_um, total, ruled_by_name in budget:
        fill = math.floor(args.fill * total["tracks"])
        extra = args.ruled_tracks * total["ruled"]
        via_tracks = math.floor(total["stacks"] * args.via_length / (2 * args.window) + 0.5)
        taken = total["wires"] + extra + total["closed"] + via_tracks
        keepout = str(total["closed"]) if closed is not None else "not_counted"
        print(f"{name}\t{x_um:.1f}\t{total['tracks']}\t{fill}\t{total['wires']}\t{total['ruled']}\t{extra}\t{keepout}\t"
              f"{total['stacks']}\t{via_tracks}\t{fill - taken}\t{taken / total['tracks']:.3f}" +
              "".join(f"\t{count}" for count in ruled_by_name.values()))
        if least is None or fill - taken < least[2]:
            least = (name, x_um, fill - taken)
    print(f"\nleast free: {least[0]} at x = {least[1]:.1f} um, {least[2]} tracks")
    if closed is None:
        print("keep-out: not counted, no --keepout-def given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
