#!/usr/bin/env python3
"""Holds a placed DEF of a block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = words[1]
    return macros


def sections(path):
    """Yields (section, statement tokens) of a DEF, one statement at a time."""
    section = None
    statement = []
    for line in open(path):
        for token in line.replace("\\", "").split():
            if section is None:
                if token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS"):
                    section = token
                    statement = []
                    continue
                statement.append(token)
                if token == ";":
                    yield "HEADER", statement
                    statement = []
                continue
            if token == "END" and not statement:
                section = "CLOSE"
                continue
            if section == "CLOSE":
                section = None
                continue
            statement.append(token)
            if token == ";":
                yield section, statement
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "blockages": [], "rows": [],
              "groups": {}, "regions": {}}
    for section, words in sections(path):
        if section == "HEADER":
            if words[0] == "UNITS":
                design["unit"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            entry = {"master": words[2], "status": None,
                     "region": words[words.index("REGION") + 1] if "REGION" in words else None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["x"] = float(words[index + 2])
                    entry["y"] = float(words[index + 3])
                    entry["orient"] = words[index + 5]
            design["components"][words[1]] = entry
        elif section == "PINS" and words[0] == "-":
            entry = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layers": []}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    entry["x"] = float(words[index + 2])
                    entry["y"] = float(words[index + 3])
            design["pins"][words[1]] = entry
        elif section == "NETS" and words[0] == "-":
            terms = []
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words):
                    terms.append((words[index + 1], words[index + 2]))
            design["nets"][words[1]] = terms
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["special_layers"].add(("signal", words[index + 1]))
        elif section == "SPECIALNETS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(("supply", words[index + 1]))
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["blockages"].append({"soft": "+ SOFT" in " ".join(words) or "SOFT" in words,
                                        "rect": tuple(numbers[-4:])})
        elif section == "REGIONS" and words[0] == "-":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["regions"][words[1]] = tuple(numbers[:4])
        elif section == "GROUPS" and words[0] == "-":
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word in ("+", ";"):
                    break
                members.append(word)
            if "REGION" in words:
                region = words[words.index("REGION") + 1]
            design["groups"][words[1]] = {"members": members, "region": region}
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", nargs=2, type=float, default=(55.0, 64.0), metavar=("MIN", "MAX"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--port-distance", type=float, default=10.0)
    parser.add_argument("--chain-spread", type=float, default=1.05)
    parser.add_argument("--enable-fanout", type=int, default=100)
    parser.add_argument("--gate-distance", type=float, default=8.0, help="um from a memory gate to its macro's pin edge")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unit = design["unit"]
    report = Report()
    components = design["components"]

    # every instance is placed on a master that the views know
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    unplaced = [name for name, entry in components.items() if entry["status"] is None]
    report.check("views", not unknown, f"{len(components)} instances, masters without a view: {unknown[:5]}")
    report.check("placed", not unplaced, f"{len(unplaced)} instances without a place {unplaced[:3]}")
    if unknown or unplaced:
        return 1

    def box(name):
        entry = components[name]
        width, height = masters[entry["master"]]["size"]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (entry["x"] / unit, entry["y"] / unit, entry["x"] / unit + width, entry["y"] / unit + height)

    # core and die
    die = tuple(value / unit for value in design["die"])
    row_height = max((masters.get(settings.get("PLACE_SITE", ""), {"size": (0, 0.27)})["size"][1], 0.27))
    core_west = min(row[1] for row in design["rows"]) / unit
    core_south = min(row[2] for row in design["rows"]) / unit
    core_east = max(row[1] / unit + row[3] * row[4] / unit for row in design["rows"])
    core_north = max(row[2] for row in design["rows"]) / unit + row_height
    if "CORE_AREA" in settings:
        core_west, core_south, core_east, core_north = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core_east - core_west) * (core_north - core_south)
    size = (die[2] - die[0], die[3] - die[1])
    report.check("outline", all(abs(a - b) <= 0.01 for a, b in zip(size, args.die)),
                 f"{size[0]:.3f} x {size[1]:.3f} um (planned {args.die[0]:g} x {args.die[1]:g})")

    # utilization: cells, taps and macros over the core
    macros = [name for name, entry in components.items() if masters[entry["master"]]["class"] == "BLOCK"]
    fill = re.compile(r"^(FILLER|DECAP)")
    area = 0.0
    for name, entry in components.items():
        if fill.match(entry["master"]):
            continue
        width, height = masters[entry["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    low, high = args.utilization
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of a {core_east - core_west:.2f} x {core_north - core_south:.2f} um core "
                 f"(allowed {low:g} to {high:g})")

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    allowed = {f"M{index}" for index in range(1, int(top_layer[1:]) + 1)} if top_layer.startswith("M") else set()
    report.check("routing layer setting", top_layer == "M6", f"MAX_ROUTING_LAYER = {top_layer or 'unset'}")
    over = sorted({layer for kind, layer in design["special_layers"] if layer not in allowed})
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    report.check("layers in use", not over and pin_layers <= allowed,
                 f"wires on {sorted(layer for kind, layer in design['special_layers'])}, pins on {sorted(pin_layers)}")
    supply_pins = [name for name, pin in design["pins"].items() if name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS")]
    supply_layers = {layer for name in supply_pins for layer in design["pins"][name]["layers"]}
    report.check("supply pins", supply_pins and supply_layers == {"M6"},
                 f"{len(supply_pins)} supply pins on {sorted(supply_layers)}")

    # pin sides: every signal pin on the north edge, the clock in the middle, scan pins by eighth
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in supply_pins}
    off_edge = [name for name, pin in signal_pins.items() if abs(pin["y"] / unit - die[3]) > 1.0]
    report.check("pin side", not off_edge, f"{len(signal_pins)} signal pins, {len(off_edge)} off the north edge {off_edge[:3]}")
    width = die[2] - die[0]
    clock_x = signal_pins["clk"]["x"] / unit if "clk" in signal_pins else -1
    report.check("clock pin", abs(clock_x - (die[0] + die[2]) / 2) <= 0.02 * width,
                 f"clk at x = {clock_x:.2f} um of a {width:.2f} um edge")
    chains = sorted(int(re.search(r"\d+", name).group()) for name in signal_pins if name.startswith("scan_in["))
    misplaced = []
    for chain in chains:
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            eighth = int((signal_pins[name]["x"] / unit - die[0]) * len(chains) / width)
            if eighth != chain:
                misplaced.append(name)
    report.check("scan pins", chains and not misplaced, f"{len(chains)} chains, pins outside their share {misplaced[:4]}")

    # macro orientation
    tile_pattern = re.compile(settings["TILE_PATTERN"].replace("\\\\?", "").replace("\\\\", "\\"))
    list_pattern = re.compile(settings["LIST_PATTERN"].replace("\\\\?", "").replace("\\\\", "\\"))
    tiles = {}
    lists = {}
    for name in macros:
        master = components[name]["master"]
        if master == settings["TILE_MACRO"]:
            match = tile_pattern.search(name)
            tiles[(int(match.group(2)), int(match.group(1)))] = name
        elif master == settings["LIST_MACRO"]:
            lists[int(list_pattern.search(name).group(1))] = name
    wrong = []
    for (lane, slot), name in tiles.items():
        expected = "FN" if slot == 0 else "N"
        if components[name]["orient"] != expected:
            wrong.append(f"{name} {ORIENT_NAMES[components[name]['orient']]}")
        if abs(box(name)[1] - core_south) > 0.1:
            wrong.append(f"{name} off the south edge")
    for lane in range(len(tiles) // 2):
        west_edge, east_edge = box(tiles[(lane, 0)])[2], box(tiles[(lane, 1)])[0]
        if not west_edge < east_edge:
            wrong.append(f"lane {lane} pins do not face each other")
    for slot, name in lists.items():
        expected = "FN" if slot == 0 else "N"
        if components[name]["orient"] != expected:
            wrong.append(f"{name} {ORIENT_NAMES[components[name]['orient']]}")
    report.check("macros", len(tiles) == 16 and len(lists) == 2 and not wrong,
                 f"{len(tiles)} tile-buffer and {len(lists)} list macros, faults {wrong[:4]}")

    # keep-outs: macro halos and pin-mouth blockages
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    keepouts = [(box(name)[0] - halo_x, box(name)[1] - halo_y, box(name)[2] + halo_x, box(name)[3] + halo_y)
                for name in macros]
    inside = []
    for name, entry in components.items():
        if name in macros or masters[entry["master"]]["class"] == "BLOCK":
            continue
        west, south, east, north = box(name)
        for keepout in keepouts:
            if west < keepout[2] - 1e-3 and east > keepout[0] + 1e-3 and south < keepout[3] - 1e-3 and north > keepout[1] + 1e-3:
                inside.append(name)
                break
    report.check("macro halos", not inside, f"{len(inside)} cells inside a macro or its halo {inside[:3]}")
    mouths = 0
    for name in macros:
        west, south, east, north = box(name)
        pin_x = east if components[name]["orient"] == "FN" else west
        for blockage in design["blockages"]:
            rect = tuple(value / unit for value in blockage["rect"])
            if blockage["soft"] and min(abs(rect[0] - pin_x), abs(rect[2] - pin_x)) < 0.01 and rect[1] <= south + 0.01:
                mouths += 1
                break
    report.check("pin mouths", mouths == len(macros), f"{mouths} of {len(macros)} macros have a soft blockage at their pins")

    # memory clock gates: each beside the macro whose clock pin it drives
    gate_loads = {}
    for net, terms in design["nets"].items():
        gates = [term[0] for term in terms if term[1] == "GCLK" and term[0] in components]
        memories = [term[0] for term in terms if term[0] in macros]
        if len(gates) == 1 and memories:
            gate_loads[gates[0]] = memories
    far = []
    for gate, memories in gate_loads.items():
        west, south, east, north = box(gate)
        for memory in memories:
            pin_x = box(memory)[2] if components[memory]["orient"] == "FN" else box(memory)[0]
            if min(abs(west - pin_x), abs(east - pin_x)) > args.gate_distance or len(memories) != 1:
                far.append(gate)
    expected = int(settings.get("MEMORY_GATE_COUNT", -1))
    report.check("memory gates", len(gate_loads) == expected and not far,
                 f"{len(gate_loads)} gates drive a memory clock pin ({expected} expected), {len(far)} over "
                 f"{args.gate_distance:g} um from its pin edge or with more than one memory {far[:3]}")

    # port registers: the flops bound to the band at the pin edge
    members = [name for name, entry in components.items()
               if entry["region"] == "port_registers" and entry["master"].startswith("SDFH")]
    far = [name for name in members if die[3] - box(name)[3] > args.port_distance]
    report.check("port registers", members and not far,
                 f"{len(members)} registers, {len(far)} over {args.port_distance:g} um from the pin edge {far[:3]}")

    # scan chains
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    pin_net = {name: net for net, terms in design["nets"].items() for (kind, name) in terms if kind == "PIN"}
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    repeater = re.compile(r"^(BUF|HB|INV|CKINV)")
    seen = set()
    lengths = []
    faults = []
    for chain in chains:
        net = pin_net.get(f"scan_in[{chain}]")
        count = 0
        end = pin_net.get(f"scan_out[{chain}]")
        while net is not None and net != end:
            following = None
            frontier = [net]
            visited = set(frontier)
            for depth in range(24):
                if end in frontier:
                    net = end
                    break
                following = next(((inst, "QN") for candidate in frontier for inst, pin in design["nets"][candidate]
                                  if pin == "SI" and inst in scan_flops and inst not in seen), None)
                if following:
                    break
                frontier = [net_of[(inst, "Y")] for candidate in frontier for inst, pin in design["nets"][candidate]
                            if inst != "PIN" and pin == "A" and repeater.match(components[inst]["master"])
                            and net_of.get((inst, "Y")) not in visited and (inst, "Y") in net_of]
                visited.update(frontier)
            if following is None:
                break
            seen.add(following[0])
            count += 1
            net = net_of.get(following)
        if net != end:
            faults.append(f"chain {chain} broken after {count} flops")
        lengths.append(count)
    missing = len(scan_flops - seen)
    spread = max(lengths) / max(1, min(lengths)) if lengths else 0
    report.check("scan chains", chains and not faults and missing == 0 and spread <= args.chain_spread,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{missing} scan flops on no chain, faults {faults[:3]}")

    # scan enable: the port reaches every SE pin through buffers, none of which drives too many
    net = pin_net.get("scan_en")
    reached = 0
    widest = 0
    depth = 0
    frontier = [net] if net else []
    while frontier and depth < 24:
        following = []
        for candidate in frontier:
            loads = [(inst, pin) for inst, pin in design["nets"][candidate] if inst != "PIN"
                     and pin not in ("Y", "QN", "GCLK")]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                if pin == "SE":
                    reached += 1
                elif pin == "A" and repeater.match(components[inst]["master"]) and (inst, "Y") in net_of:
                    following.append(net_of[(inst, "Y")])
        frontier = following
        depth += 1
    gates = sum(1 for entry in components.values() if entry["master"].startswith("ICG"))
    report.check("scan enable tree", reached == len(scan_flops) + gates and widest <= args.enable_fanout,
                 f"{reached} of {len(scan_flops) + gates} SE pins reached in {depth} levels, widest net {widest} loads "
                 f"(at most {args.enable_fanout})")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
