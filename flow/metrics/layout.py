"""Strict readers of LEF macros and of the placed instances of a DEF, shared by the layout metric checks."""

import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
COMPONENT_OPTIONS = {"SOURCE", "REGION", "WEIGHT", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}

# physical-only kinds of standard cell, by LEF class, which the cell counts leave out
PHYSICAL_CLASSES = {("CORE", "SPACER"): "fillers and decaps", ("CORE", "WELLTAP"): "taps",
                    ("CORE", "ANTENNACELL"): "antenna diodes", ("ENDCAP", None): "end caps"}
LOGIC_CLASSES = {("CORE", None), ("CORE", "TIEHIGH"), ("CORE", "TIELOW")}

# spare cells for metal-only changes are logic cells outside the function, and the prefix is theirs alone
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d{3,})_([a-z0-9]+)_(\d+)")


class LayoutError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        header = False
        definitions = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    header = True
                    macros[name] = {"class": None, "size": None, "file": path}
                elif name is None or not header:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    header = False
                elif words[0] == "CLASS":
                    kind = [word for word in words[1:] if word != ";"]
                    macros[name]["class"] = (kind[0], kind[1] if len(kind) > 1 else None)
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise LayoutError(f"{path}:{number}: unreadable SIZE of {name}")
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            raise LayoutError(f"{macro['file']}: macro {name} has no CLASS or no SIZE")
    if not macros:
        raise LayoutError(f"no macro in {' '.join(paths)}")
    return macros


def read_def(path):
    """Reads the header and the COMPONENTS section; every component must be placed and parse in full."""
    design = {"path": path, "name": None, "unit": None, "die": None, "rows": [], "components": []}
    declared = None
    statement = []
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["unit"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise LayoutError(f"{path}:{number}: unreadable DIEAREA")
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["ROW"]:
                    design["rows"].append(read_row(path, number, words))
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise LayoutError(f"{path}:{number}: unreadable COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise LayoutError(f"{path}:{start}: component statement without its ';'")
                break
            for word in words:
                if not statement:
                    start = number
                statement.append(word)
                if word == ";":
                    design["components"].append(read_component(path, start, statement))
                    statement = []
        else:
            raise LayoutError(f"{path}: no END COMPONENTS" if declared is not None else f"{path}: no COMPONENTS section")
    for key in ("name", "unit", "die"):
        if design[key] is None:
            raise LayoutError(f"{path}: no {key} in the header")
    if len(design["components"]) != declared:
        raise LayoutError(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def read_row(path, number, words):
    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
        raise LayoutError(f"{path}:{number}: unreadable ROW")
    x, y, count, lines, step = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
    if lines != 1:
        raise LayoutError(f"{path}:{number}: a ROW of {lines} lines")
    return (x, y, x + count * step)


def read_component(path, number, words):
    if len(words) < 4 or words[0] != "-":
        raise LayoutError(f"{path}:{number}: unreadable component '{' '.join(words[:6])}'")
    entry = {"name": words[1], "master": words[2], "status": None}
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise LayoutError(f"{path}:{number}: unexpected '{words[index]}' in component {words[1]}")
        option = words[index + 1]
        if option in PLACEMENTS:
            place = words[index + 2:index + 7]
            if (len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                raise LayoutError(f"{path}:{number}: unreadable placement of {words[1]}")
            entry.update(status=option, x=int(place[1]), y=int(place[2]), orient=place[4])
            index += 7
        elif option in COMPONENT_OPTIONS:
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise LayoutError(f"{path}:{number}: unexpected option '{option}' in component {words[1]}")
    if entry["status"] is None:
        raise LayoutError(f"{path}:{number}: component {words[1]} is not placed")
    return entry


def kind_of(macro):
    """Sorts a LEF macro into logic cell, physical-only cell or block."""
    kind = macro["class"]
    if kind in LOGIC_CLASSES:
        return "logic"
    if kind in PHYSICAL_CLASSES or (kind[0], None) in PHYSICAL_CLASSES:
        return "physical"
    if kind[0] == "BLOCK":
        return "block"
    raise LayoutError(f"{macro['file']}: a macro of class {' '.join(word for word in kind if word)}, "
                      f"which no metric sorts")


def masters_of(design, macros):
    """Pairs each component with its LEF macro, failing on a master that no LEF given defines."""
    unknown = sorted({entry["master"] for entry in design["components"] if entry["master"] not in macros})
    if unknown:
        raise LayoutError(f"{design['path']}: masters without a LEF: {', '.join(unknown[:5])}"
                          + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""))
    return [(entry, macros[entry["master"]]) for entry in design["components"]]


def outline(entry, macro, unit):
    width, height = macro["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    west, south = entry["x"] / unit, entry["y"] / unit
    return (west, south, west + width, south + height)


def area(macro):
    return macro["size"][0] * macro["size"][1]


def read_spare_mix(path):
    """Kinds of spare cell and the master of each, from the spare mix (kind, cell and count a group, tab-separated)."""
    cells = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if (len(fields) != 3 or not re.fullmatch(r"[a-z0-9]+", fields[0]) or not fields[1]
                    or not fields[2].isdigit() or int(fields[2]) < 1 or fields[0] in cells):
                raise LayoutError(f"{path}:{number}: unparsed spare kind '{line.strip()}'")
            cells[fields[0]] = fields[1]
    if not cells:
        raise LayoutError(f"{path}: no spare kind")
    return cells


def spare_kind(entry, macro, mix, path):
    """Kind of a spare cell, or None for any other instance; a spare name that does not fit its master fails."""
    name = entry["name"].replace("\\", "")
    if not name.startswith(SPARE_PREFIX):
        return None
    match = SPARE_NAME.fullmatch(name)
    if not match:
        raise LayoutError(f"{path}: {name} is not named spare_g<group>_<kind>_<index>")
    kind = match.group(2)
    if kind not in mix:
        raise LayoutError(f"{path}: {name} is of kind {kind}, which the spare mix lacks")
    if entry["master"] != mix[kind]:
        raise LayoutError(f"{path}: {name} is a {entry['master']}, not the spare mix's {mix[kind]}")
    if kind_of(macro) != "logic":
        raise LayoutError(f"{path}: spare {name} is on {entry['master']}, which is no logic cell")
    return kind


def logic_and_spares(design, placed, mix):
    """Logic cells of a level without the spares, and the spares, each as (entry, macro)."""
    logic = []
    spares = []
    for entry, macro in placed:
        if spare_kind(entry, macro, mix, design["path"]):
            spares.append((entry, macro))
        elif kind_of(macro) == "logic":
            logic.append((entry, macro))
    return logic, spares


def spare_groups(spares):
    return len({SPARE_NAME.fullmatch(entry["name"].replace("\\", "")).group(1) for entry, macro in spares})
