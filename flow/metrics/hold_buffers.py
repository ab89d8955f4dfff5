#!/usr/bin/env python3
"""Area of the hold repair's buffers against the logic cell area of each routed level."""

import argparse
import re
import sys

from layout import LayoutError, Report, area, logic_and_spares, masters_of, read_def, read_lef, read_spare_mix

# the hold repair names each buffer it inserts hold<N>, and later repairs may resize it to a plain buffer
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(HB\d|BUFx)")
DELAY_MASTER = re.compile(r"^HB\d")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="routed DEF of a level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare mix, which names the master of each kind of spare")
    parser.add_argument("--max-percent", type=float, default=7.0)
    parser.add_argument("--target-percent", type=float, default=5.0)
    args = parser.parse_args()
    report = Report()

    try:
        macros = read_lef(args.lef)
        mix = read_spare_mix(args.spares)
        designs = [read_def(path) for path in args.defs]
        levels = [logic_and_spares(design, masters_of(design, macros), mix) for design in designs]
    except (LayoutError, OSError, ValueError) as error:
        report.check("layout read", False, str(error))
        return report.close()

    # spare cells are left out of both the buffers and the area, their delay cells included
    for design, (logic, spares) in zip(designs, levels):
        total = sum(area(macro) for entry, macro in logic)
        hold = [(entry, macro) for entry, macro in logic if HOLD_NAME.match(entry["name"])]
        strays = sorted({entry["master"] for entry, macro in hold if not BUFFER_MASTER.match(entry["master"])})
        if strays:
            report.check(f"hold buffers {design['name']}", False,
                         f"cells named as hold buffers on {', '.join(strays[:4])}, so the names do not tell the "
                         f"hold repair's buffers apart ({design['path']})")
            continue
        hold_area = sum(area(macro) for entry, macro in hold)
        percent = 100.0 * hold_area / total if total else 100.0
        delay = [(entry, macro) for entry, macro in logic
                 if DELAY_MASTER.match(entry["master"]) and not HOLD_NAME.match(entry["name"])]
        delay_area = sum(area(macro) for entry, macro in delay)
        target = "under" if percent < args.target_percent else "over"
        report.check(f"hold buffers {design['name']}", total > 0 and percent < args.max_percent,
                     f"{len(hold)} cells, {hold_area:.1f} of {total:.1f} um2, {percent:.2f}% of the logic cell area "
                     f"without spares, {target} the {args.target_percent:g}% design target, "
                     f"limit under {args.max_percent:g}% ({design['path']})")
        print(f"      other cells on delay-cell masters: {len(delay)}, {delay_area:.1f} um2, "
              f"{100.0 * (hold_area + delay_area) / total:.2f}% with the hold buffers")
        spare_delay = [(entry, macro) for entry, macro in spares if DELAY_MASTER.match(entry["master"])]
        if spares:
            print(f"      spare cells, left out of both figures: {len(spares)}, "
                  f"{sum(area(macro) for entry, macro in spares):.1f} um2, {len(spare_delay)} of them on delay-cell "
                  f"masters ({sum(area(macro) for entry, macro in spare_delay):.1f} um2)")
        else:
            print("      spare cells: none in this layout")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
