#!/usr/bin/env python3
"""Runs each layout metric check on small made-up layouts, good and damaged, and expects it to pass or fail."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNIT = 1000

CELLS = {
    "INVx1_ASAP7_75t_L": "CORE", "INVx1_ASAP7_75t_SL": "CORE", "INVx1_ASAP7_75t_Q": "CORE",
    "HB1xp67_ASAP7_75t_L": "CORE", "BUFx2_ASAP7_75t_L": "CORE", "TIEHIx1_ASAP7_75t_L": "CORE TIEHIGH",
    "TAPCELL_ASAP7_75t_L": "CORE WELLTAP", "FILLER_ASAP7_75t_L": "CORE SPACER", "DECAPx1_ASAP7_75t_L": "CORE SPACER",
    "SDFHx4_ASAP7_75t_L": "CORE", "INVx2_ASAP7_75t_L": "CORE", "TIELOx1_ASAP7_75t_L": "CORE TIELOW",
}

SPARE_MIX = [("flop", "SDFHx4_ASAP7_75t_L", 1), ("inv", "INVx2_ASAP7_75t_L", 2), ("hold", "HB1xp67_ASAP7_75t_L", 1),
             ("tielo", "TIELOx1_ASAP7_75t_L", 1), ("tiehi", "TIEHIx1_ASAP7_75t_L", 1)]


def lef_text():
    lines = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  MACRO width INTEGER ;", "END PROPERTYDEFINITIONS"]
    macros = [(name, kind, 1.0, 0.5) for name, kind in CELLS.items()] + [("ram", "BLOCK", 2.0, 2.0),
                                                                          ("part", "BLOCK", 10.0, 5.0)]
    for name, kind, width, height in macros:
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
                  "  PIN A", "    DIRECTION INPUT ;", "    PORT", "      LAYER M1 ;", "        CLASS CORE ;",
                  "      RECT 0 0 0.1 0.1 ;", "    END", "  END A", f"END {name}"]
    return "\n".join(lines + ["END LIBRARY", ""])


def def_text(design, die, rows, components, declared=None, end=True):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNIT} ;",
             f"DIEAREA ( 0 0 ) ( {int(die[0] * UNIT)} {int(die[1] * UNIT)} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} core {int(x * UNIT)} {int(y * UNIT)} N DO {sites} BY 1 STEP 100 0 ;")
    lines.append(f"COMPONENTS {len(components) if declared is None else declared} ;")
    for name, master, x, y, orient, *extra in components:
        option = extra[0] if extra else ""
        lines.append(f"    - {name} {master}{option} + PLACED ( {int(x * UNIT)} {int(y * UNIT)} ) {orient} ;")
    if end:
        lines.append("END COMPONENTS")
    lines.append("NETS 0 ;\nEND NETS\nEND DESIGN\n")
    return "\n".join(lines)


def part_components(slvt=3, hold=1, stray=False):
    components = []
    for index in range(18):
        flavour = "SL" if index < slvt else "L"
        components.append((f"u_{index}", f"INVx1_ASAP7_75t_{flavour}", (index % 9) * 1.0, (index // 9) * 0.5, "N"))
    components.append(("u_tie", "TIEHIx1_ASAP7_75t_L", 0.0, 1.0, "N", " + SOURCE TIMING"))
    for index in range(hold):
        components.append((f"hold{index}", "INVx1_ASAP7_75t_L" if stray else "HB1xp67_ASAP7_75t_L",
                           (index % 9) * 1.0, 1.5 + (index // 9) * 0.5, "FS"))
    components.append(("input1", "HB1xp67_ASAP7_75t_L", 1.0, 1.0, "N"))
    components += [("TAP_0", "TAPCELL_ASAP7_75t_L", 0.0, 4.0, "N"), ("TAP_1", "TAPCELL_ASAP7_75t_L", 9.0, 4.0, "N")]
    components += [(f"FILLER_{index}", "FILLER_ASAP7_75t_L", 2.0 + index, 4.0, "N") for index in range(3)]
    components += [("FILLER_3", "DECAPx1_ASAP7_75t_L", 5.0, 4.0, "N"), ("u_ram", "ram", 7.0, 2.0, "N")]
    return components


PART_ROWS = [(0.0, 0.5 * row, 100) for row in range(10)]


def spare_components(groups, x=0.0, y=3.0):
    components = []
    for group in range(groups):
        for kind, cell, count in SPARE_MIX:
            for index in range(count):
                place = len(components)
                components.append((f"spare_g{group:03d}_{kind}_{index}", cell, x + place % 9, y + 0.5 * (place // 9),
                                   "N", " + SOURCE USER"))
    return components


def top_components(east=14.0, intruder=False, overlap=False, spare_intruder=False):
    components = [("u_part\\[0\\]", "part", 2.0, 0.0, "N"), ("u_part\\[1\\]", "part", 2.0, 10.0, "FS"),
                  ("u_part\\[2\\]", "part", 11.0 if overlap else east, 0.0, "N"),
                  ("u_part\\[3\\]", "part", east, 10.0, "FS")]
    components += [(f"u_spine_{index}", "INVx1_ASAP7_75t_L", 2.0 + index % 15, 6.0 + index // 15, "N")
                   for index in range(30)]
    components.append(("hold7", "BUFx2_ASAP7_75t_L", 8.0, 7.5, "N"))
    if intruder:
        components.append(("u_stray", "INVx1_ASAP7_75t_L", 12.5, 2.0, "N"))
    if spare_intruder:
        components.append(("spare_g000_inv_0", "INVx2_ASAP7_75t_L", 12.5, 2.0, "N"))
    return components


TOP_ROWS = [(0.0, 5.0 + 0.5 * row, 400) for row in range(10)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def write(name, text):
        path = os.path.join(args.out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    lef = write("cells.lef", lef_text())
    mix = write("mix.tsv", "# kind\tcell\tper group\n"
                + "".join(f"{kind}\t{cell}\t{count}\n" for kind, cell, count in SPARE_MIX))
    bad_mix = write("bad_mix.tsv", "flop SDFHx4_ASAP7_75t_L 1\n")
    part = write("part.def", def_text("part", (10, 5), PART_ROWS, part_components()))
    top = write("top.def", def_text("top", (40, 15), TOP_ROWS, top_components()))
    config = write("config.mk", "export CORE_AREA = 0 0 10 5\n")
    wrong_core = write("wrong_core.mk", "export CORE_AREA = 0 0 \\\n  10 6\n")
    many_slvt = write("many_slvt.def", def_text("part", (10, 5), PART_ROWS, part_components(slvt=15)))
    many_hold = write("many_hold.def", def_text("part", (10, 5), PART_ROWS, part_components(hold=9)))
    stray_hold = write("stray_hold.def", def_text("part", (10, 5), PART_ROWS, part_components(stray=True)))
    odd_flavour = write("odd_flavour.def", def_text("part", (10, 5), PART_ROWS,
                                                    part_components() + [("u_odd", "INVx1_ASAP7_75t_Q", 4.0, 3.0, "N")]))
    wide = write("wide.def", def_text("top", (40, 15), TOP_ROWS, top_components(east=23.0)))
    intruded = write("intruded.def", def_text("top", (40, 15), TOP_ROWS, top_components(intruder=True)))
    overlapped = write("overlapped.def", def_text("top", (40, 15), TOP_ROWS, top_components(overlap=True)))
    truncated = write("truncated.def", def_text("part", (10, 5), PART_ROWS, part_components(), end=False))
    miscounted = write("miscounted.def", def_text("part", (10, 5), PART_ROWS, part_components(), declared=40))
    garbled = write("garbled.def", def_text("part", (10, 5), PART_ROWS,
                                            part_components() + [("u_bad", "INVx1_ASAP7_75t_L", 1.0, 3.0, "N",
                                                                  " + SHAPE STRIPE")]))
    unknown = write("unknown.def", def_text("part", (10, 5), PART_ROWS,
                                            part_components() + [("u_new", "NAND9x1_ASAP7_75t_L", 1.0, 3.0, "N")]))
    unplaced = write("unplaced.def", def_text("part", (10, 5), PART_ROWS, part_components()).replace(
        "- u_3 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;", "- u_3 INVx1_ASAP7_75t_L + UNPLACED ;"))
    spared = write("spared.def", def_text("part", (10, 5), PART_ROWS, part_components() + spare_components(2)))
    spared_top = write("spared_top.def", def_text("top", (40, 15), TOP_ROWS,
                                                  top_components() + spare_components(1, x=2.0, y=8.0)))
    spared_slvt = write("spared_slvt.def", def_text("part", (10, 5), PART_ROWS,
                                                    part_components(slvt=15) + spare_components(5, y=2.0)))
    spared_channel = write("spared_channel.def", def_text("top", (40, 15), TOP_ROWS,
                                                          top_components(spare_intruder=True)))
    spare_master = write("spare_master.def", def_text("part", (10, 5), PART_ROWS, part_components() + [
        ("spare_g001_hold_0", "BUFx2_ASAP7_75t_L", 4.0, 3.0, "N")]))
    spare_group = write("spare_group.def", def_text("part", (10, 5), PART_ROWS, part_components() + [
        ("spare_g12_inv_0", "INVx2_ASAP7_75t_L", 4.0, 3.0, "N")]))
    spare_kind = write("spare_kind.def", def_text("part", (10, 5), PART_ROWS, part_components() + [
        ("spare_g001_nand3_0", "INVx2_ASAP7_75t_L", 4.0, 3.0, "N")]))
    missing = os.path.join(args.out, "absent.def")

    vt = ["vt_share.py", "--lef", lef, "--spares", mix]
    hold = ["hold_buffers.py", "--lef", lef, "--spares", mix]
    util = ["utilization.py", "--lef", lef, "--spares", mix, "--config", config]
    channels = ["channels.py", "--lef", lef, "--spares", mix, "--block", "part"]
    cases = [
        ("SLVT share of good levels", 0, vt + ["--def", part, "--def", top, "--assembled"]),
        ("SLVT share over a tightened limit", 1, vt + ["--def", part, "--def", top, "--max-percent", "10"]),
        ("SLVT share of a level with 15 SLVT inverters", 1, vt + ["--def", many_slvt]),
        ("SLVT share with the assembled block asked for and no part given", 1, vt + ["--def", top, "--assembled"]),
        ("SLVT share of a master with no flavour known", 1, vt + ["--def", odd_flavour]),
        ("hold buffers of good levels", 0, hold + ["--def", part, "--def", top]),
        ("hold buffers over a tightened limit", 1, hold + ["--def", part, "--max-percent", "4"]),
        ("hold buffers, nine of them", 1, hold + ["--def", many_hold]),
        ("hold buffer name on an inverter", 1, hold + ["--def", stray_hold]),
        ("utilization of a good level", 0, util + ["--def", part, "--min-percent", "30"]),
        ("utilization under the default 62% floor", 1, util + ["--def", part]),
        ("utilization over a ceiling", 1, util + ["--def", part, "--min-percent", "30", "--max-percent", "30"]),
        ("utilization with a core that the rows do not fill", 1,
         util[:5] + ["--config", wrong_core, "--def", part, "--min-percent", "30"]),
        ("channels of a good top", 0, channels + ["--def", top]),
        ("channels over a tightened limit", 1, channels + ["--def", top, "--max-channel", "1.5"]),
        ("channels with a part 11 um away", 1, channels + ["--def", wide]),
        ("channels with a cell in a plain channel", 1, channels + ["--def", intruded]),
        ("channels with overlapping parts", 1, channels + ["--def", overlapped]),
        ("channels with fewer parts than asked", 1, channels + ["--def", top, "--min-blocks", "5"]),
        ("missing DEF", 1, vt + ["--def", missing]),
        ("missing LEF", 1, ["hold_buffers.py", "--lef", missing, "--spares", mix, "--def", part]),
        ("DEF without END COMPONENTS", 1, hold + ["--def", truncated]),
        ("DEF with a wrong component count", 1, util + ["--def", miscounted, "--min-percent", "30"]),
        ("DEF with an unknown option", 1, channels + ["--def", garbled]),
        ("DEF with a master no LEF defines", 1, vt + ["--def", unknown]),
        ("DEF with an unplaced cell", 1, hold + ["--def", unplaced]),
        ("SLVT share of good levels with spare cells", 0,
         vt + ["--def", spared, "--def", spared_top, "--assembled"], "spare cells part: 12 in 2 groups"),
        ("SLVT share of a level without spare cells", 0, vt + ["--def", part], "spare cells part: none"),
        ("SLVT share of 15 SLVT inverters that 30 spare cells would dilute", 1, vt + ["--def", spared_slvt],
         "FAIL  SLVT share part: 15 of 21"),
        ("hold buffers of good levels with spare cells", 0, hold + ["--def", spared, "--def", spared_top],
         "hold buffers part: 1 cells, 0.5 of 10.5 um2"),
        ("utilization of a good level with spare cells", 0, util + ["--def", spared, "--min-percent", "30"],
         "with spares: 43.00%"),
        ("utilization under a 40% floor that only the spare cells reach", 1,
         util + ["--def", spared, "--min-percent", "40"], "FAIL  utilization part: 31.00% without spares"),
        ("channels with a spare cell in a plain channel", 1, channels + ["--def", spared_channel],
         "1 cells inside (1 of them spare cells)"),
        ("spare name on a master that is not its kind's", 1, hold + ["--def", spare_master],
         "spare_g001_hold_0 is a BUFx2_ASAP7_75t_L"),
        ("spare name with a group of two digits", 1, util + ["--def", spare_group, "--min-percent", "30"],
         "spare_g12_inv_0 is not named"),
        ("spare name of a kind that the mix lacks", 1, vt + ["--def", spare_kind], "of kind nand3"),
        ("missing spare mix", 1, ["channels.py", "--lef", lef, "--spares", missing, "--def", top, "--block", "part"],
         "FAIL  layout read"),
        ("spare mix with an unparsed line", 1, ["vt_share.py", "--lef", lef, "--spares", bad_mix, "--def", part],
         "unparsed spare kind"),
    ]

    passed = failed = 0
    # a case may also name a line that its report must hold
    for name, expected, command, *line in cases:
        run = subprocess.run([sys.executable, "-B", os.path.join(HERE, command[0])] + command[1:],
                             capture_output=True, text=True)
        status = 0 if run.returncode == 0 else 1
        last = (run.stdout.strip().splitlines() or [""])[-1]
        shown = all(text in run.stdout for text in line)
        if status == expected and (expected == 0 or "FAIL" in run.stdout) and shown and not run.stderr:
            passed += 1
            print(f"PASS  {name}: exit {run.returncode}, {last}")
        else:
            failed += 1
            print(f"FAIL  {name}: exit {run.returncode}, expected {'0' if expected == 0 else 'non-zero'}"
                  + (f" and the line '{line[0]}'" if line and not shown else ""))
            print(run.stdout + run.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
