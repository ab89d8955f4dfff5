#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of each routed level and of the block assembled from them."""

import argparse
import re
import sys
from collections import Counter

from layout import PHYSICAL_CLASSES, LayoutError, Report, kind_of, masters_of, read_def, read_lef

FLAVOUR = re.compile(r"_75t_(R|L|SL)$")


def count_level(design, macros):
    flavours = Counter()
    blocks = Counter()
    for entry, macro in masters_of(design, macros):
        kind = kind_of(macro)
        if kind == "block":
            blocks[entry["master"]] += 1
        elif kind == "logic":
            match = FLAVOUR.search(entry["master"])
            if not match:
                raise LayoutError(f"{design['path']}: no threshold flavour in the name of {entry['master']}")
            flavours[match.group(1)] += 1
    return flavours, blocks


def share(flavours, slvt):
    cells = sum(flavours.values())
    return cells, flavours[slvt], 100.0 * flavours[slvt] / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="routed DEF of a level; a level whose design another level places is counted into it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-percent", type=float, default=32.0)
    parser.add_argument("--slvt", default="SL", help="flavour suffix of the SLVT masters")
    parser.add_argument("--assembled", action="store_true", help="fail unless some level places another")
    args = parser.parse_args()
    report = Report()

    try:
        macros = read_lef(args.lef)
        levels = {}
        for path in args.defs:
            design = read_def(path)
            levels[design["name"]] = (path, *count_level(design, macros))
    except (LayoutError, OSError, ValueError) as error:
        report.check("layout read", False, str(error))
        return report.close()

    excluded = sorted({text for text in PHYSICAL_CLASSES.values()})
    print(f"logic cells are the placed cells of LEF class CORE, CORE TIEHIGH and CORE TIELOW; left out are "
          f"{', '.join(excluded)} and blocks")
    for name, (path, flavours, blocks) in levels.items():
        cells, slvt, percent = share(flavours, args.slvt)
        mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
        report.check(f"SLVT share {name}", cells > 0 and percent <= args.max_percent,
                     f"{slvt} of {cells} logic cells, {percent:.2f}% ({mix}), limit {args.max_percent:g}% ({path})")

    assembled = 0
    for name, (path, flavours, blocks) in levels.items():
        parts = {part: count for part, count in blocks.items() if part in levels}
        if not parts:
            continue
        assembled += 1
        total = Counter(flavours)
        for part, count in parts.items():
            for flavour, cells in levels[part][1].items():
                total[flavour] += count * cells
        cells, slvt, percent = share(total, args.slvt)
        makeup = " and ".join(f"{count} {part}" for part, count in sorted(parts.items()))
        report.check(f"SLVT share {name} assembled", percent <= args.max_percent,
                     f"{slvt} of {cells} logic cells, {percent:.2f}% (top and {makeup}), limit {args.max_percent:g}%")
    if args.assembled and not assembled:
        report.check("assembled block", False, "no level places another level given")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
