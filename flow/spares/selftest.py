#!/usr/bin/env python3
"""Runs the spare reach check on damaged copies of a routed layout and expects each to fail with its own message."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import spares  # noqa: E402

WEST_STRIP = 100.0


def run_reach(arguments, def_file, report):
    command = [sys.executable, "-B", os.path.join(HERE, "spares.py"), "reach", "--def", def_file,
               "--classes", arguments.classes, "--mix", arguments.mix, "--level", arguments.level,
               "--report", report]
    for lef in arguments.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def lacking(output):
    counts = {}
    for match in re.finditer(r"^FAIL  class (\S+): (\d+) of \d+ registers lack", output, re.MULTILINE):
        counts[match.group(1)] = int(match.group(2))
    return counts


def doomed_groups(arguments, design):
    """Groups of spares taken out: near the west edge at the top, near the first control register at the slice."""
    macros = spares.read_lef(arguments.lef)
    spares.attach_masters(design, macros)
    unit = design["unit"]
    cells = [(match.group(1), spares.center(entry, entry["macro"], unit)) for entry in design["components"]
             for match in [spares.SPARE_NAME.fullmatch(entry["name"])] if match]
    if arguments.level == "vru":
        west = design["die"][0] / unit
        groups = {group for group, (x, _) in cells if x - west <= WEST_STRIP}
        return groups, f"within {WEST_STRIP:g} um of the west edge"
    classes = spares.read_classes(arguments.classes, arguments.level)
    control = [register for register in spares.registers(design, classes) if register["class"] == "control"]
    if not control:
        raise spares.Failure("no control register to take spares from")
    radius = next(entry["radius"] for entry in classes if entry["name"] == "control")
    x, y = control[0]["center"]
    return ({group for group, (cx, cy) in cells if abs(cx - x) + abs(cy - y) <= radius},
            f"within {radius:g} um of {control[0]['name']}")


def remove_groups(source, target, design, groups):
    doomed = {entry["name"] for entry in design["components"]
              if (match := spares.SPARE_NAME.fullmatch(entry["name"])) and match.group(1) in groups}
    tie_nets = {net["name"] for net in design["nets"]
                if any(name in doomed and spares.SPARE_NAME.fullmatch(name).group(2) in spares.TIE_KINDS
                       for name, _ in net["pins"])}
    connection = re.compile(r"\( (" + "|".join(re.escape(name) for name in sorted(doomed)) + r") \S+ \) ?")
    section = None
    skipping = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                removed = len(doomed) if section == "COMPONENTS" else len(tie_nets)
                line = f"{section} {int(words[1]) - removed} ;\n"
            elif words[:1] == ["END"]:
                section = None
            elif skipping or (words[:1] == ["-"] and len(words) > 1 and (
                    (section == "COMPONENTS" and words[1] in doomed) or (section == "NETS" and words[1] in tie_nets))):
                skipping = words[-1] != ";"
                continue
            elif section == "NETS" and "spare_" in line:
                line = connection.sub("", line)
            out.write(line)
    return len(doomed), len(tie_nets)


def cut_components(source, target):
    with open(source) as text:
        lines = text.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    middle = (start + end) // 2
    with open(target, "w") as out:
        out.writelines(lines[:middle])
        out.write(lines[middle][:len(lines[middle]) // 2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--level", required=True, choices=("vru", "vru_slice"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    prefix = os.path.join(arguments.out, arguments.level)
    failed = []

    def expect(case, def_file, pattern):
        code, output = run_reach(arguments, def_file, f"{prefix}_{case}.txt")
        seen = re.search(pattern, output, re.MULTILINE) is not None
        ending = re.search(r"^reach: FAIL$", output, re.MULTILINE) is not None
        passed = code != 0 and seen and ending
        print(f"{'PASS' if passed else 'FAIL'}  {arguments.level} {case}: exit {code}, "
              f"{'found' if seen else 'missing'} /{pattern}/")
        if not passed:
            failed.append(case)
            print("\n".join(output.splitlines()[-8:]))
        return output

    # baseline
    try:
        design = spares.read_def(arguments.def_file)
        groups, where = doomed_groups(arguments, design)
    except spares.Failure as error:
        print(f"FAIL  {arguments.level}: the layout to damage is unreadable: {error}")
        return 1
    code, output = run_reach(arguments, arguments.def_file, f"{prefix}_intact.txt")
    before = lacking(output)
    print(f"{arguments.level} intact: exit {code}, lacking registers by class "
          f"{' '.join(f'{name} {count}' for name, count in sorted(before.items())) or 'none'}")

    # groups of one region taken out
    if not groups:
        print(f"FAIL  {arguments.level} region: no spare group {where}")
        failed.append("region")
    else:
        damaged = f"{prefix}_region.def"
        cells, nets = remove_groups(arguments.def_file, damaged, design, groups)
        print(f"{arguments.level} region: {len(groups)} groups {where} taken out ({cells} cells, {nets} tie nets)")
        output = expect("region", damaged, r"^FAIL  class \S+: \d+ of \d+ registers lack")
        after = lacking(output)
        if not any(count > before.get(name, 0) for name, count in after.items()):
            print(f"FAIL  {arguments.level} region: no class lost reach")
            failed.append("region reach")

    # a layout cut off in its components
    cut = f"{prefix}_cut.def"
    cut_components(arguments.def_file, cut)
    expect("cut", cut, r"^FAIL  .*: no END COMPONENTS$")

    # a missing layout
    missing = f"{prefix}_missing.def"
    if os.path.exists(missing):
        os.remove(missing)
    expect("missing", missing, r"^FAIL  cannot read DEF .*missing\.def")

    print(f"spare reach self-test {arguments.level}: {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
