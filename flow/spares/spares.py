#!/usr/bin/env python3
"""Plans the spare-cell groups of a level and checks their reach on the routed layout."""

import argparse
import bisect
import math
import re
import sys
import tomllib

REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL")
SPARE_NAME = re.compile(r"spare_g(\d{3,})_([a-z0-9]+)_(\d+)")
TIE_KINDS = {"tielo": "L", "tiehi": "H"}
TRUNK_RULE = "clock_trunk"
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"SOURCE", "REGION", "WEIGHT", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "NETEXPR",
               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA",
               "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINMAXCUTCAR"} | PLACEMENTS
BLOCKAGE_OPTIONS = {"SOFT", "PARTIAL", "COMPONENT", "PUSHDOWN", "FILLS", "EXCEPTPGNET", "SPACING",
                    "DESIGNRULEWIDTH", "MASK"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET",
               "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "SUBNET",
               "VPIN", "FIXEDBUMP", "SHAPE", "MASK"}
ROUTE_POINT = r"\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)"
ROUTE_RECT = r"\s+RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)"
ROUTE_LINE = re.compile(rf"(NEW\s+)?\S+(\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+|\s+MASK\s+\d+)*"
                        rf"({ROUTE_POINT}|{ROUTE_RECT}|\s+MASK\s+\d+|\s+[A-Za-z_][\w\[\]]*)*\s*;?")


class Failure(Exception):
    pass


# library

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        skipping = False
        with lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if skipping:
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = macros[words[1]] = {"name": words[1], "class": None, "size": None, "pins": {},
                                                "file": path}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                    macro = pin = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and pin is not None and len(words) == 2:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = [word for word in words[1:] if word != ";"]
                elif pin is None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure(f"{path}:{number}: unreadable SIZE of {macro['name']}")
                    macro["size"] = (float(words[1]), float(words[3]))
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            raise Failure(f"{macro['file']}: macro {name} has no CLASS or no SIZE")
    return macros


def read_mix(path):
    mix = []
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read mix {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].strip().isdigit() or int(fields[2]) < 1:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        mix.append((fields[0].strip(), fields[1].strip(), int(fields[2])))
    kinds = [kind for kind, _, _ in mix]
    if len(set(kinds)) != len(kinds) or "flop" not in kinds or not set(TIE_KINDS) <= set(kinds):
        raise Failure(f"{path}: the mix needs each kind once, with flop, tielo and tiehi among them")
    return mix


def read_classes(path, level):
    try:
        with open(path, "rb") as toml:
            classes = tomllib.load(toml).get(level, {}).get("class", [])
    except OSError as error:
        raise Failure(f"cannot read classes {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    if not classes:
        raise Failure(f"{path}: no class for level {level}")
    for entry in classes:
        missing = {"name", "radius", "flops", "gates", "include", "exclude"} - set(entry)
        if missing:
            raise Failure(f"{path}: class {entry.get('name', '?')} of {level} lacks {', '.join(sorted(missing))}")
        entry["include_patterns"] = [re.compile(pattern) for pattern in entry["include"]]
        entry["exclude_patterns"] = [re.compile(pattern) for pattern in entry["exclude"]]
    return classes


def class_of(name, classes):
    plain = name.replace("\\", "")
    for entry in classes:
        if (any(pattern.search(plain) for pattern in entry["include_patterns"])
                and not any(pattern.search(plain) for pattern in entry["exclude_patterns"])):
            return entry["name"]
    return None


# layout

def unit_rect(words, path, number):
    numbers = [word for word in words if word not in ("(", ")")]
    if len(numbers) != 4 or not all(re.fullmatch(r"-?\d+", word) for word in numbers):
        raise Failure(f"{path}:{number}: unparsed rectangle '{' '.join(words)}'")
    x0, y0, x1, y1 = map(int, numbers)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def statements(lines, path):
    statement = []
    start = 0
    for number, line in lines:
        for word in line.split():
            if not statement:
                start = number
            statement.append(word)
            if word == ";":
                yield start, statement
                statement = []
    if statement:
        raise Failure(f"{path}:{start}: statement without its ';'")


def parse_component(path, number, words):
    if len(words) < 4 or words[0] != "-":
        raise Failure(f"{path}:{number}: unparsed component '{' '.join(words[:6])}'")
    entry = {"name": words[1], "master": words[2], "status": None}
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise Failure(f"{path}:{number}: unparsed '{words[index]}' in component {words[1]}")
        option = words[index + 1]
        if option in PLACEMENTS:
            place = words[index + 2:index + 7]
            if (len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                raise Failure(f"{path}:{number}: unparsed placement of {words[1]}")
            entry.update(status=option, x=int(place[1]), y=int(place[2]), orient=place[4])
            index += 7
        elif option in COMPONENT_OPTIONS:
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise Failure(f"{path}:{number}: unparsed option '{option}' in component {words[1]}")
    if entry["status"] is None:
        raise Failure(f"{path}:{number}: component {words[1]} is not placed")
    return entry


def parse_pin(path, number, words):
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{path}:{number}: unparsed pin '{' '.join(words[:6])}'")
    points = []
    use = None
    for index, word in enumerate(words[2:], 2):
        if word == "+":
            if index + 1 >= len(words) or words[index + 1] not in PIN_OPTIONS:
                raise Failure(f"{path}:{number}: unparsed option in pin {words[1]}")
            if words[index + 1] in PLACEMENTS:
                place = words[index + 2:index + 6]
                if len(place) < 4 or place[0] != "(" or place[3] != ")":
                    raise Failure(f"{path}:{number}: unparsed placement of pin {words[1]}")
                points.append((int(place[1]), int(place[2])))
            elif words[index + 1] == "USE" and index + 2 < len(words):
                use = words[index + 2]
    return {"name": words[1], "points": points, "use": use}


def parse_blockage(path, number, words):
    if len(words) < 3 or words[0] != "-" or words[1] not in ("LAYER", "PLACEMENT"):
        raise Failure(f"{path}:{number}: unparsed blockage '{' '.join(words[:8])}'")
    entry = {"kind": words[1], "layer": words[2] if words[1] == "LAYER" else None, "soft": False,
             "partial": False, "rects": []}
    index = 3 if words[1] == "LAYER" else 2
    while words[index] != ";":
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in BLOCKAGE_OPTIONS:
            option = words[index + 1]
            entry["soft"] |= option == "SOFT"
            entry["partial"] |= option == "PARTIAL"
            index += 2
            if option in ("COMPONENT", "PARTIAL", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 1
        elif word == "RECT":
            entry["rects"].append(unit_rect(words[index + 1:index + 9], path, number))
            index += 9
        elif word == "POLYGON":
            end = words.index(";", index) if "+" not in words[index:] else index + words[index:].index("+")
            coordinates = [int(value) for value in words[index + 1:end] if re.fullmatch(r"-?\d+", value)]
            if len(coordinates) < 6 or len(coordinates) % 2:
                raise Failure(f"{path}:{number}: unparsed blockage polygon")
            entry["rects"].append((min(coordinates[0::2]), min(coordinates[1::2]),
                                   max(coordinates[0::2]), max(coordinates[1::2])))
            index = end
        else:
            raise Failure(f"{path}:{number}: unparsed '{word}' in blockage")
    if not entry["rects"]:
        raise Failure(f"{path}:{number}: blockage without a shape")
    return entry


def parse_net_head(path, number, words, net):
    """Reads connections and options of one line of a net; returns whether the connections are over."""
    index = 0
    while index < len(words):
        word = words[index]
        if net["options"]:
            if word == "+":
                if index + 1 >= len(words) or words[index + 1] not in NET_OPTIONS:
                    raise Failure(f"{path}:{number}: unparsed option in net {net['name']}")
                option = words[index + 1]
                if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    route = " ".join(words[index + 2:])
                    if route and ROUTE_LINE.fullmatch(route) is None:
                        raise Failure(f"{path}:{number}: unparsed route of net {net['name']}: '{route[:60]}'")
                    net["routing"] = True
                    net["done"] = words[-1] == ";"
                    return
                if index + 2 >= len(words):
                    raise Failure(f"{path}:{number}: option {option} without a value in net {net['name']}")
                if option == "USE":
                    net["use"] = words[index + 2]
                elif option == "NONDEFAULTRULE":
                    net["rule"] = words[index + 2]
                index += 3
            elif word == ";":
                net["done"] = True
                return
            else:
                raise Failure(f"{path}:{number}: unparsed '{word}' in net {net['name']}")
        elif word == "(":
            end = index + 3
            if end >= len(words):
                raise Failure(f"{path}:{number}: unparsed connection in net {net['name']}")
            if words[end] == "+" and end + 2 < len(words) and words[end + 1] == "SYNTHESIZED":
                end += 2
            if words[end] != ")":
                raise Failure(f"{path}:{number}: unparsed connection in net {net['name']}")
            net["pins"].append((words[index + 1], words[index + 2]))
            index = end + 1
        elif word == "+":
            net["options"] = True
        elif word == ";":
            net["done"] = True
            return
        else:
            raise Failure(f"{path}:{number}: unparsed '{word}' in net {net['name']}")


def read_nets(path, lines):
    nets = []
    net = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if net is None or net["done"]:
            if words[0] != "-" or len(words) < 2:
                raise Failure(f"{path}:{number}: unparsed net line '{line.strip()[:60]}'")
            net = {"name": words[1], "pins": [], "use": None, "rule": None, "options": False, "routing": False,
                   "done": False}
            nets.append(net)
            parse_net_head(path, number, words[2:], net)
        elif net["routing"]:
            if words[0] == "+":
                net["routing"] = False
                parse_net_head(path, number, words, net)
            elif ROUTE_LINE.fullmatch(line.strip()) is None:
                raise Failure(f"{path}:{number}: unparsed route of net {net['name']}: '{line.strip()[:60]}'")
            elif words[-1] == ";":
                net["done"] = True
        else:
            parse_net_head(path, number, words, net)
    if net is not None and not net["done"]:
        raise Failure(f"{path}: net {net['name']} without its ';'")
    return nets


SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS"}


def read_def(path):
    design = {"path": path, "name": None, "unit": None, "die": None, "rows": [], "components": [], "pins": [],
              "blockages": [], "nets": []}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")
    seen = set()
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["unit"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Failure(f"{path}:{number}: unparsed DIEAREA")
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
                    raise Failure(f"{path}:{number}: unparsed ROW")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in SECTIONS and len(words) == 3 and words[1].isdigit():
                section = words[0]
                body = section_lines(lines, section, path)
                if section == "NETS":
                    design["nets"] = read_nets(path, body)
                    read = design["nets"]
                else:
                    parser = {"COMPONENTS": parse_component, "PINS": parse_pin, "BLOCKAGES": parse_blockage}[section]
                    key = section.lower()
                    design[key] = [parser(path, start, statement) for start, statement in statements(body, path)]
                    read = design[key]
                if len(read) != int(words[1]):
                    raise Failure(f"{path}: {len(read)} {section.lower()} read, {words[1]} declared")
                seen.add(section)
            elif words[0] in SECTIONS:
                raise Failure(f"{path}:{number}: unparsed {words[0]} line")
    for key in ("name", "unit", "die"):
        if design[key] is None:
            raise Failure(f"{path}: no {key} in the header")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise Failure(f"{path}: no {section} section")
    if not design["rows"]:
        raise Failure(f"{path}: no ROW")
    return design


def section_lines(lines, section, path):
    body = []
    for number, line in lines:
        if line.split()[:2] == ["END", section]:
            return body
        body.append((number, line))
    raise Failure(f"{path}: no END {section}")


def center(entry, macro, unit):
    width, height = macro["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"] / unit + width / 2, entry["y"] / unit + height / 2)


def outline(entry, macro, unit):
    width, height = macro["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"] / unit, entry["y"] / unit, entry["x"] / unit + width, entry["y"] / unit + height)


def attach_masters(design, macros):
    unknown = sorted({entry["master"] for entry in design["components"] if entry["master"] not in macros})
    if unknown:
        raise Failure(f"{design['path']}: masters without a LEF: {', '.join(unknown[:5])}"
                      + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""))
    for entry in design["components"]:
        entry["macro"] = macros[entry["master"]]


def registers(design, classes):
    unit = design["unit"]
    found = []
    for entry in design["components"]:
        if entry["master"].startswith(REGISTER_PREFIXES) and not entry["name"].startswith("spare_"):
            found.append({"name": entry["name"], "class": class_of(entry["name"], classes),
                          "center": center(entry, entry["macro"], unit)})
    return found


def register_summary(found, classes):
    counts = {entry["name"]: 0 for entry in classes}
    unclassed = 0
    for register in found:
        if register["class"] is None:
            unclassed += 1
        else:
            counts[register["class"]] += 1
    return counts, unclassed


def gates_per_group(mix):
    return sum(count for kind, _, count in mix if kind != "flop" and kind not in TIE_KINDS)


def needs(entry, mix):
    """Free spares of each kind that every register of a class must reach."""
    per_group = gates_per_group(mix)
    need = {"flop": entry["flops"]}
    for kind, _, count in mix:
        if kind != "flop" and kind not in TIE_KINDS:
            need[kind] = math.ceil(entry["gates"] * count / per_group)
    return need


# plan

def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def plan(arguments):
    macros = read_lef(arguments.lef)
    mix = read_mix(arguments.mix)
    classes = read_classes(arguments.classes, arguments.level)
    for kind, cell, _ in mix:
        if cell not in macros:
            raise Failure(f"{arguments.mix}: cell {cell} of kind {kind} is in no LEF given")
    design = read_def(arguments.def_file)
    attach_masters(design, macros)
    unit = design["unit"]
    die = tuple(value / unit for value in design["die"])

    group_width = sum(macros[cell]["size"][0] * count for _, cell, count in mix)
    group_area = sum(macros[cell]["size"][0] * macros[cell]["size"][1] * count for _, cell, count in mix)
    group_cells = sum(count for _, _, count in mix)

    # rows and the rows of the clock trunk
    row_ys = sorted({y for _, y, _ in design["rows"]})
    row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0) / unit
    if row_height <= 0:
        raise Failure(f"{design['path']}: fewer than two row heights")
    rows = [(x0 / unit, y / unit, x1 / unit) for x0, y, x1 in design["rows"]]
    trunk_cells = {name for net in design["nets"] if net["rule"] == TRUNK_RULE for name, _ in net["pins"]
                   if name != "PIN"}
    by_name = {entry["name"]: entry for entry in design["components"]}
    trunk_rows = set()
    for name in trunk_cells:
        entry = by_name.get(name)
        if entry is None:
            raise Failure(f"{design['path']}: trunk cell {name} is not a component")
        x, y = entry["x"] / unit, entry["y"] / unit
        for row in rows:
            if abs(row[1] - y) < 1e-6 and row[0] <= x < row[2]:
                trunk_rows.add(row)
    usable_rows = [row for row in rows if row not in trunk_rows]

    # keep-outs, barred as the stage bars them
    keepouts = []
    for blockage in design["blockages"]:
        margin = arguments.obstruction_margin if blockage["kind"] == "LAYER" else 0.0
        keepouts += [grow(tuple(value / unit for value in rect), margin) for rect in blockage["rects"]]
    blocks = [outline(entry, entry["macro"], unit) for entry in design["components"]
              if entry["macro"]["class"][0] == "BLOCK"]
    keepouts += [grow(block, arguments.halo) for block in blocks]
    channels = 0
    for first in blocks:
        for second in blocks:
            gap = second[0] - first[2]
            if 0 < gap <= arguments.channel and min(first[3], second[3]) > max(first[1], second[1]):
                keepouts.append((first[2], max(first[1], second[1]), second[0], min(first[3], second[3])))
                channels += 1
            gap = second[1] - first[3]
            if 0 < gap <= arguments.channel and min(first[2], second[2]) > max(first[0], second[0]):
                keepouts.append((max(first[0], second[0]), first[3], min(first[2], second[2]), second[1]))
                channels += 1
    edges = set()
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x, y in pin["points"]:
            x, y = x / unit, y / unit
            for edge, distance in (("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]),
                                   ("north", die[3] - y)):
                if distance <= 1.0:
                    edges.add(edge)
    margin = arguments.pin_margin
    strips = {"west": (die[0], die[1], die[0] + margin, die[3]), "east": (die[2] - margin, die[1], die[2], die[3]),
              "south": (die[0], die[1], die[2], die[1] + margin), "north": (die[0], die[3] - margin, die[2], die[3])}
    strips = [strips[edge] for edge in sorted(edges)]

    # occupied and barred sites, by row height; fillers and decaps are free
    occupied = {}

    def bar(west, south, east, north):
        for y in row_ys[max(0, bisect.bisect_left(row_ys, round((south - row_height) * unit)) - 1):]:
            if y / unit >= north - 1e-6:
                break
            if y / unit + row_height > south + 1e-6:
                occupied.setdefault(y, []).append((west, east))

    for entry in design["components"]:
        if not entry["master"].startswith(("FILLER", "DECAP")):
            bar(*outline(entry, entry["macro"], unit))
    for rect in keepouts + strips:
        bar(*rect)
    for y, spans in occupied.items():
        spans.sort()
        merged = [list(spans[0])]
        for west, east in spans[1:]:
            if west <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], east)
            else:
                merged.append([west, east])
        occupied[y] = ([span[0] for span in merged], [span[1] for span in merged])
    segments = {}
    for row in usable_rows:
        segments.setdefault(round(row[1] * unit), []).append((row[0], row[2]))

    def free_width(y, west, east):
        total = sum(max(0.0, min(east, x1) - max(west, x0)) for x0, x1 in segments.get(y, []))
        if total <= 0 or y not in occupied:
            return total
        starts, ends = occupied[y]
        index = max(0, bisect.bisect_right(starts, west) - 1)
        while index < len(starts) and starts[index] < east:
            total -= max(0.0, min(east, ends[index]) - max(west, starts[index]))
            index += 1
        return total

    # candidates
    pitch = arguments.pitch
    candidates = []
    dropped = {"keep-out": 0, "pin edge": 0, "room": 0}
    for row in sorted(usable_rows, key=lambda row: (row[1], row[0])):
        j_first = math.ceil(row[1] / pitch - 1e-9)
        if j_first * pitch >= row[1] + row_height - 1e-9:
            continue
        y = j_first * pitch
        for i in range(math.ceil(row[0] / pitch - 1e-9), math.ceil(row[2] / pitch - 1e-9)):
            x = i * pitch
            if any(inside((x, y), rect) for rect in strips):
                dropped["pin edge"] += 1
                continue
            if any(inside((x, y), rect) for rect in keepouts):
                dropped["keep-out"] += 1
                continue
            index = row_ys.index(round(row[1] * unit))
            window = row_ys[max(0, index - 2):index + 3]
            room = sum(free_width(line, x - 3.0, x + 3.0) for line in window)
            if room < 2 * group_width:
                dropped["room"] += 1
                continue
            candidates.append({"x": x, "y": y, "room": room, "window": (x - 3.0, x + 3.0, window[0], window[-1])})
    candidates.sort(key=lambda point: (point["x"], point["y"]))
    if not candidates:
        raise Failure(f"{design['path']}: no candidate point")

    # demand
    found = registers(design, classes)
    class_entries = {entry["name"]: entry for entry in classes}
    demand = []
    reach = []
    for register in found:
        if register["class"] is None:
            demand.append(0)
            reach.append(0.0)
            continue
        entry = class_entries[register["class"]]
        demand.append(max(entry["flops"], math.ceil(entry["gates"] / gates_per_group(mix))))
        reach.append(entry["radius"] - arguments.margin)
    size = max(reach) if reach else 1.0
    buckets = {}
    for index, register in enumerate(found):
        if demand[index]:
            key = (int(register["center"][0] // size), int(register["center"][1] // size))
            buckets.setdefault(key, []).append(index)
    covers = []
    covered_by = [[] for _ in found]
    for number, point in enumerate(candidates):
        column, line = int(point["x"] // size), int(point["y"] // size)
        members = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, line + dy), []):
                    cx, cy = found[index]["center"]
                    if abs(cx - point["x"]) + abs(cy - point["y"]) <= reach[index]:
                        members.append(index)
                        covered_by[index].append(number)
        covers.append(members)

    # greedy cover
    unmet = list(demand)
    score = [sum(1 for index in members if unmet[index]) for members in covers]
    taken = []
    taken_numbers = []
    alive = [True] * len(candidates)
    room = [point["room"] for point in candidates]
    windows = sorted(range(len(candidates)), key=lambda number: candidates[number]["x"])
    xs = [candidates[number]["x"] for number in windows]
    order = [entry["name"] for entry in classes]
    while True:
        best = None
        for number, value in enumerate(score):
            if alive[number] and value > 0 and (best is None or value > score[best]):
                best = number
        if best is None:
            break
        point = candidates[best]
        drawn = {}
        for index in covers[best]:
            if unmet[index]:
                drawn[found[index]["class"]] = drawn.get(found[index]["class"], 0) + 1
                unmet[index] -= 1
                if not unmet[index]:
                    for other in covered_by[index]:
                        score[other] -= 1
        taken.append((point["x"], point["y"], max(order, key=lambda name: (drawn.get(name, 0), -order.index(name)))))
        taken_numbers.append(best)
        alive[best] = False

        # a taken group uses room in every window that overlaps its own
        west, east, low, high = point["window"]
        for position in range(bisect.bisect_left(xs, west - 6.0), bisect.bisect_right(xs, east + 6.0)):
            number = windows[position]
            other = candidates[number]["window"]
            if alive[number] and other[0] < east and west < other[1] and other[2] <= high and low <= other[3]:
                room[number] -= group_width
                if room[number] < 2 * group_width:
                    alive[number] = False

    # a group that later groups made redundant comes out again, the last taken first
    have = [0] * len(found)
    for number in taken_numbers:
        for index in covers[number]:
            have[index] += 1
    redundant = set()
    for position in reversed(range(len(taken_numbers))):
        members = covers[taken_numbers[position]]
        if all(have[index] > demand[index] for index in members):
            for index in members:
                have[index] -= 1
            redundant.add(position)
    taken = [entry for position, entry in enumerate(taken) if position not in redundant]

    short = [found[index]["name"] for index in range(len(found)) if unmet[index]]
    taken.sort()
    if not short:
        write_plan(arguments, taken)

    # summary
    counts, unclassed = register_summary(found, classes)
    drawn_by = {name: sum(1 for _, _, drawn in taken if drawn == name) for name in order}
    print(f"plan {arguments.level}: {design['path']}")
    print(f"candidates: {len(candidates)} at a pitch of {pitch:g} um; dropped {dropped['keep-out']} in keep-outs, "
          f"{dropped['pin edge']} near pin edges ({', '.join(sorted(edges)) or 'none'}), {dropped['room']} "
          f"without room; {len(trunk_rows)} trunk rows of {len(rows)}, {channels} block channels")
    print("class       registers  radius  groups drawn")
    for name in order:
        print(f"{name:<11} {counts[name]:>9}  {class_entries[name]['radius']:>6g}  {drawn_by[name]:>12}")
    print(f"unclassed   {unclassed:>9}")
    print(f"groups: {len(taken)}")
    print(f"spare cells: {len(taken) * group_cells} ({group_cells} a group)")
    print(f"spare cell area: {len(taken) * group_area:.2f} um2 ({group_area:.4f} um2 a group)")
    if short:
        print(f"FAIL  demand not met for {len(short)} registers, so no points were written: {' '.join(short[:20])}"
              + (" ..." if len(short) > 20 else ""))
        return 1
    print(f"points: {arguments.out}")
    return 0


def write_plan(arguments, taken):
    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/spares/spares.py {' '.join(sys.argv[1:])}\n")
        out.write("group\tx_um\ty_um\tclass\n")
        for group, (x, y, name) in enumerate(taken):
            out.write(f"{group}\t{x:.3f}\t{y:.3f}\t{name}\n")


# reach

def reach(arguments):
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    failures = []
    try:
        macros = read_lef(arguments.lef)
        mix = read_mix(arguments.mix)
        classes = read_classes(arguments.classes, arguments.level)
        design = read_def(arguments.def_file)
        attach_masters(design, macros)
    except Failure as error:
        say(f"FAIL  {error}")
        say("reach: FAIL")
        write_report(arguments.report, lines)
        return 1
    unit = design["unit"]
    say(f"reach {arguments.level}: {design['path']}")

    # spares and their pins
    cells = {kind: cell for kind, cell, _ in mix}
    per_group = {kind: count for kind, _, count in mix}
    spares = {}
    for entry in design["components"]:
        if not entry["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(entry["name"])
        if match is None:
            failures.append(f"spare name {entry['name']} is not spare_g<group>_<kind>_<index>")
            continue
        group, kind, index = match.groups()
        if kind not in cells:
            failures.append(f"spare {entry['name']} is of kind {kind}, which the mix lacks")
            continue
        if entry["master"] != cells[kind]:
            failures.append(f"spare {entry['name']} is a {entry['master']}, not the mix's {cells[kind]}")
            continue
        spares[entry["name"]] = {"group": group, "kind": kind, "index": int(index), "entry": entry,
                                 "center": center(entry, entry["macro"], unit), "pins": {}}
    if not spares:
        failures.append("no spare cell in the layout")
    net_use = {}
    for net in design["nets"]:
        for name, pin in net["pins"]:
            if name in spares:
                spares[name]["pins"][pin] = net["name"]
                net_use[net["name"]] = net["use"]
    ties = {}
    for name, spare in spares.items():
        if spare["kind"] in TIE_KINDS:
            net = spare["pins"].get(TIE_KINDS[spare["kind"]])
            if net is not None:
                ties.setdefault(spare["group"], set()).add(net)

    # free and used
    kinds = [kind for kind, _, _ in mix]
    tally = {kind: {"free": 0, "used": 0} for kind in kinds}
    unclocked = []
    misfed = []
    free = []
    for name, spare in sorted(spares.items()):
        if spare["kind"] in TIE_KINDS:
            continue
        macro = spare["entry"]["macro"]
        outputs = [pin for pin, info in macro["pins"].items()
                   if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND")]
        inputs = [pin for pin, info in macro["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if spare["kind"] == "flop" and spare["pins"].get("CLK") is None:
            unclocked.append(name)
        if any(spare["pins"].get(pin) for pin in outputs):
            tally[spare["kind"]]["used"] += 1
            continue
        tally[spare["kind"]]["free"] += 1
        own = ties.get(spare["group"], set())
        for pin in inputs:
            if spare["kind"] == "flop" and pin == "CLK":
                continue
            if spare["pins"].get(pin) not in own:
                misfed.append(f"{name}/{pin}")
        free.append(spare)
    for name in unclocked:
        failures.append(f"spare flop {name} has its CLK on no net")
    clocks = {spare["pins"].get("CLK") for spare in spares.values() if spare["kind"] == "flop"} - {None}
    unclocked_use = sorted(net for net in clocks if net_use.get(net) != "CLOCK")
    if misfed:
        failures.append(f"{len(misfed)} input pins of free spares are not on their group's tie net: "
                        + " ".join(misfed[:10]) + (" ..." if len(misfed) > 10 else ""))

    # reach of every register
    found = registers(design, classes)
    counts, unclassed = register_summary(found, classes)
    largest = max(entry["radius"] for entry in classes)
    buckets = {}
    for spare in free:
        key = (int(spare["center"][0] // largest), int(spare["center"][1] // largest))
        buckets.setdefault(key, []).append(spare)
    say("class       registers  radius  worst register and its free spares within the radius")
    for entry in classes:
        need = needs(entry, mix)
        members = [register for register in found if register["class"] == entry["name"]]
        if not members:
            failures.append(f"class {entry['name']} has no register")
            say(f"{entry['name']:<11} {0:>9}  {entry['radius']:>6g}  FAIL no register")
            continue
        least = {kind: None for kind in need}
        worst = None
        lacking = 0
        for register in members:
            x, y = register["center"]
            column, line = int(x // largest), int(y // largest)
            have = {kind: 0 for kind in need}
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for spare in buckets.get((column + dx, line + dy), []):
                        if abs(spare["center"][0] - x) + abs(spare["center"][1] - y) <= entry["radius"]:
                            have[spare["kind"]] += 1
            for kind in need:
                if least[kind] is None or have[kind] < least[kind]:
                    least[kind] = have[kind]
            ratio = min(have[kind] / need[kind] for kind in need if need[kind])
            if any(have[kind] < need[kind] for kind in need):
                lacking += 1
            if worst is None or ratio < worst[0]:
                worst = (ratio, register, have)
        verdict = "PASS" if not lacking else "FAIL"
        _, register, have = worst
        say(f"{entry['name']:<11} {len(members):>9}  {entry['radius']:>6g}  {verdict} {register['name']}: "
            + " ".join(f"{kind} {have[kind]}/{need[kind]}" for kind in need))
        say(f"{'':<11} least over the class: " + " ".join(f"{kind} {least[kind]}" for kind in need))
        if lacking:
            failures.append(f"class {entry['name']}: {lacking} of {len(members)} registers lack a kind of spare "
                            f"within {entry['radius']:g} um")
    say(f"unclassed   {unclassed:>9}  (not held to a reach)")

    # spares
    groups = {spare["group"] for spare in spares.values()}
    area = sum(spare["entry"]["macro"]["size"][0] * spare["entry"]["macro"]["size"][1] for spare in spares.values())
    short_groups = sorted(group for group in groups
                          if sorted(spare["kind"] for spare in spares.values() if spare["group"] == group)
                          != sorted(kind for kind in kinds for _ in range(per_group[kind])))
    say(f"spare groups: {len(groups)}, spare cells: {len(spares)}, spare cell area: {area:.2f} um2")
    if short_groups:
        say(f"groups whose cells differ from the mix: {len(short_groups)} ({' '.join(short_groups[:10])})")
    say("kind    free  used")
    for kind in kinds:
        if kind in TIE_KINDS:
            members = [spare for spare in spares.values() if spare["kind"] == kind]
            driving = sum(1 for spare in members if spare["pins"].get(TIE_KINDS[kind]))
            say(f"{kind:<6} {len(members):>5}     -  ({driving} driving a net)")
        else:
            say(f"{kind:<6} {tally[kind]['free']:>5} {tally[kind]['used']:>5}")
    if unclocked_use:
        say(f"note: spare flops clocked by nets not marked USE CLOCK: {' '.join(unclocked_use[:5])}")
    for failure in failures:
        say(f"FAIL  {failure}")
    say(f"reach: {'FAIL' if failures else 'PASS'}")
    write_report(arguments.report, lines)
    return 1 if failures else 0


def write_report(path, lines):
    if path:
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "reach"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--classes", required=True)
        command.add_argument("--mix", required=True)
        command.add_argument("--level", required=True, choices=("vru", "vru_slice"))
        if name == "plan":
            command.add_argument("--out", required=True)
            command.add_argument("--pitch", type=float, default=4.0)
            command.add_argument("--margin", type=float, default=3.0)
            command.add_argument("--halo", type=float, default=2.0)
            command.add_argument("--channel", type=float, default=10.0)
            command.add_argument("--obstruction-margin", type=float, default=1.0)
            command.add_argument("--pin-margin", type=float, default=5.0)
        else:
            command.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return plan(arguments) if arguments.command == "plan" else reach(arguments)
    except Failure as error:
        print(f"FAIL  {error}")
        if arguments.command == "reach":
            print("reach: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
