#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of each routed level and of the block assembled from them."""

import argparse
import re
import sys
from collections import Counter

from layout import (PHYSICAL_CLASSES, LayoutError, Report, area, kind_of, logic_and_spares, masters_of, read_def,
                    read_lef, read_spare_mix, spare_groups)

FLAVOUR = re.compile(r"_75t_(R|L|SL)$")


def count_level(design, macros, mix):
    flavours = Counter()
    blocks = Counter()
    placed = masters_of(design, macros)
    for entry, macro in placed:
        if kind_of(macro) == "block":
            blocks[entry["master"]] += 1
    logic, spares = logic_and_spares(design, placed, mix)
    for entry, macro in logic:
        match = FLAVOUR.search(entry["master"])
        if not match:
            raise LayoutError(f"{design['path']}: no threshold flavour in the name of {entry['master']}")
        flavours[match.group(1)] += 1
    tally = {"cells": len(logic), "area": sum(area(macro) for entry, macro in logic), "spares": len(spares),
             "spare_area": sum(area(macro) for entry, macro in spares), "groups": spare_groups(spares)}
    return flavours, blocks, tally


def share(flavours, slvt):
    cells = sum(flavours.values())
    return cells, flavours[slvt], 100.0 * flavours[slvt] / cells if cells else 0.0


def spare_line(name, tally):
    cells = tally["cells"] + tally["spares"]
    cell_area = tally["area"] + tally["spare_area"]
    if not tally["spares"]:
        return (f"      spare cells {name}: none, a share of 0 of {cells} logic cells and of {cell_area:.1f} um2 "
                f"of logic cell area")
    groups = f" in {tally['groups']} group{'s' if tally['groups'] > 1 else ''}" if tally["groups"] else ""
    return (f"      spare cells {name}: {tally['spares']}{groups}, {100.0 * tally['spares'] / cells:.2f}% of "
            f"{cells} logic cells with spares, {tally['spare_area']:.1f} of {cell_area:.1f} um2, "
            f"{100.0 * tally['spare_area'] / cell_area:.2f}% of their area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="routed DEF of a level; a level whose design another level places is counted into it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare mix, which names the master of each kind of spare")
    parser.add_argument("--max-percent", type=float, default=32.0)
    parser.add_argument("--slvt", default="SL", help="flavour suffix of the SLVT masters")
    parser.add_argument("--assembled", action="store_true", help="fail unless some level places another")
    args = parser.parse_args()
    report = Report()

    try:
        macros = read_lef(args.lef)
        mix = read_spare_mix(args.spares)
        levels = {}
        for path in args.defs:
            design = read_def(path)
            levels[design["name"]] = (path, *count_level(design, macros, mix))
    except (LayoutError, OSError, ValueError) as error:
        report.check("layout read", False, str(error))
        return report.close()

    excluded = sorted({text for text in PHYSICAL_CLASSES.values()})
    print(f"logic cells are the placed cells of LEF class CORE, CORE TIEHIGH and CORE TIELOW; left out are "
          f"{', '.join(excluded)} and blocks; spare cells (spare_g<group>_<kind>_<index>) are counted apart and "
          f"the SLVT share is taken without them")
    for name, (path, flavours, blocks, tally) in levels.items():
        cells, slvt, percent = share(flavours, args.slvt)
        mix_text = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
        report.check(f"SLVT share {name}", cells > 0 and percent <= args.max_percent,
                     f"{slvt} of {cells} logic cells without spares, {percent:.2f}% ({mix_text}), "
                     f"limit {args.max_percent:g}% ({path})")
        print(spare_line(name, tally))

    assembled = 0
    for name, (path, flavours, blocks, tally) in levels.items():
        parts = {part: count for part, count in blocks.items() if part in levels}
        if not parts:
            continue
        assembled += 1
        total = Counter(flavours)
        whole = dict(tally)
        for part, count in parts.items():
            for flavour, cells in levels[part][1].items():
                total[flavour] += count * cells
            for key in ("cells", "area", "spares", "spare_area"):
                whole[key] += count * levels[part][3][key]
        whole["groups"] = 0
        cells, slvt, percent = share(total, args.slvt)
        makeup = " and ".join(f"{count} {part}" for part, count in sorted(parts.items()))
        report.check(f"SLVT share {name} assembled", percent <= args.max_percent,
                     f"{slvt} of {cells} logic cells without spares, {percent:.2f}% (top and {makeup}), "
                     f"limit {args.max_percent:g}%")
        print(spare_line(f"{name} assembled", whole))
    if args.assembled and not assembled:
        report.check("assembled block", False, "no level places another level given")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
