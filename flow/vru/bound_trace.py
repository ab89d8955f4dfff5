#!/usr/bin/env python3
"""Trace the hold misses of the crosstalk bound to the clock and the data path, class by class.

ends: picks the worst hold ends of each class from the bound's sessions and writes the list that flow/flat/ends.tcl
reads. table: compares each end's path in the bound with plain flat timing, from the sessions of ends.tcl, and writes
the trace table with the class counts. classes: writes the class counts alone, hold at SS and FF. Exit status 0, or 2
when an input is missing or can't be read.
"""
import argparse
import csv
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flat"))
from crosstalk_classes import classify, read_rules
from check_flat import InputError

SESSIONS = ["fast_func", "slow_func"]


def read_rows(path):
    if not path.is_file():
        raise InputError(f"no {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        try:
            row["slack"] = float(row["slack"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unreadable row {row}")
    return rows


def worst_ends(rules, bound, count):
    picked = []
    for session in SESSIONS:
        taken = {}
        for row in sorted(read_rows(bound / session / "failing_min.tsv"), key=lambda row: row["slack"]):
            found = classify(rules, "hold", row["end"], row["start"])
            key = found[0] if found else "unclassed"
            if taken.get(key, 0) < count:
                taken[key] = taken.get(key, 0) + 1
                picked.append((session, key, row["slack"], row["start"], row["end"]))
    return picked


def ends_list(picked):
    """Lines of ends.tcl: every end's hold path in both sessions and its setup path at SS."""
    lines = set()
    for _, _, _, _, end in picked:
        lines.update([f"fast_func min {{{end}}} full", f"slow_func min {{{end}}} full", f"slow_func max {{{end}}} full"])
    return sorted(lines)


def read_paths(folder, lines, session):
    """The json path of each (side, end) of one session, numbered as ends.tcl writes them."""
    paths = {}
    number = 0
    for line in lines:
        name, side, rest = line.split(" ", 2)
        end = rest[rest.index("{") + 1:rest.rindex("}")]
        if name != session:
            continue
        number += 1
        path = folder / f"path_{number}.json"
        if not path.is_file():
            raise InputError(f"no {path}")
        try:
            check = json.loads(path.read_text())["checks"][0]
        except (ValueError, KeyError, IndexError) as error:
            raise InputError(f"{path}: {error}")
        if check["endpoint"] != end:
            raise InputError(f"{path}: ends at {check['endpoint']}, not {end}")
        paths[(side, end)] = check
    return paths


def figures(check):
    """Launch, data, capture, common path credit and slack in ps, with the clock pins of launch and capture."""
    points = check["source_path"]
    source = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    launch = (source[-1] if source else points[0])["arrival"] * 1e12
    return {"launch": launch, "data": check["data_arrival_time"] * 1e12 - launch,
            "capture": target[-1]["arrival"] * 1e12 if target else 0.0, "crpr": abs(check["crpr"]) * 1e12,
            "slack": check["slack"] * 1e12, "start": check["startpoint"],
            "source": [point["pin"] for point in source], "target": [point["pin"] for point in target]}


def parting(bound):
    """The last clock pin that launch and capture share, and how many cells each takes after it."""
    source, target = bound["source"], bound["target"]
    if not source or not target:
        return "port", 0, 0
    common = 0
    while common < min(len(source), len(target)) and source[common] == target[common]:
        common += 1
    pin = source[common - 1] if common else "none"
    return pin, (len(source) - common) // 2, (len(target) - common) // 2


def setup_misses(bound):
    """The worst setup slack under the bound of each failing end and of each start of a failing path."""
    ends = {}
    starts = {}
    for row in read_rows(bound / "slow_func" / "failing_max.tsv"):
        ends[row["end"]] = min(row["slack"], ends.get(row["end"], 0.0))
        starts[row["start"]] = min(row["slack"], starts.get(row["start"], 0.0))
    return ends, starts


def class_counts(rules, bound):
    """Every failing hold end of each class, and those whose end or start also misses setup under the bound."""
    setup_ends, setup_starts = setup_misses(bound)
    lines = ["\t".join(["corner", "class", "hold_ends", "worst", "end_misses_setup", "start_misses_setup"])]
    for session in SESSIONS:
        classes = {}
        for row in read_rows(bound / session / "failing_min.tsv"):
            found = classify(rules, "hold", row["end"], row["start"])
            entry = classes.setdefault(found[0] if found else "unclassed", [0, 0.0, 0, 0])
            entry[0] += 1
            entry[1] = min(entry[1], row["slack"])
            entry[2] += row["end"] in setup_ends
            entry[3] += row["start"] in setup_starts
        for key, (ends, worst, end_misses, start_misses) in classes.items():
            lines.append("\t".join([session.split("_")[0], key, str(ends), f"{worst:.1f}", str(end_misses),
                                    str(start_misses)]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["ends", "table", "classes"])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--bound", required=True, help="a folder of the bound's sessions")
    parser.add_argument("--count", type=int, default=3, help="worst ends of each class and corner")
    parser.add_argument("--ends", help="the list of ends.tcl")
    parser.add_argument("--paths", help="folder of ends.tcl's sessions: bound_SESSION and plain_SESSION")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        rules = read_rules(Path(arguments.rules))
        bound = Path(arguments.bound)
        if arguments.command == "classes":
            if not arguments.report:
                raise InputError("classes needs --report")
            Path(arguments.report).write_text(class_counts(rules, bound))
            return 0
        if not arguments.ends:
            raise InputError(f"{arguments.command} needs --ends")
        picked = worst_ends(rules, bound, arguments.count)
        if arguments.command == "ends":
            Path(arguments.ends).write_text("\n".join(ends_list(picked)) + "\n")
            return 0

        if not arguments.paths or not arguments.report:
            raise InputError("table needs --paths and --report")
        lines = [line for line in Path(arguments.ends).read_text().splitlines() if line.strip()]
        if lines != ends_list(picked):
            raise InputError(f"{arguments.ends} is not the list of these sessions' worst ends")
        paths = {(run, session): read_paths(Path(arguments.paths) / f"{run}_{session}", lines, session)
                 for run in ["bound", "plain"] for session in SESSIONS}
        _, setup_starts = setup_misses(bound)

        header = ["corner", "class", "end", "bound", "plain", "launch", "data", "capture", "crpr", "parting",
                  "cells", "setup_end", "setup_start"]
        rows = []
        for session, key, _, start, end in picked:
            bound_path = figures(paths[("bound", session)][("min", end)])
            plain_path = figures(paths[("plain", session)][("min", end)])
            setup = paths[("bound", "slow_func")][("max", end)]
            pin, launch_cells, capture_cells = parting(bound_path)
            rows.append([session.split("_")[0], key, end, f"{bound_path['slack']:.1f}", f"{plain_path['slack']:.1f}",
                         f"{bound_path['launch'] - plain_path['launch']:+.1f}",
                         f"{bound_path['data'] - plain_path['data']:+.1f}",
                         f"{bound_path['capture'] - plain_path['capture']:+.1f}",
                         f"{bound_path['crpr'] - plain_path['crpr']:+.1f}", pin, f"{launch_cells}/{capture_cells}",
                         f"{setup['slack'] * 1e12:.1f}",
                         f"{setup_starts[start]:.1f}" if start in setup_starts else "met"])
        counts = class_counts(rules, bound)
        with open(arguments.report, "w") as stream:
            stream.write("\t".join(header) + "\n")
            for row in rows:
                stream.write("\t".join(row) + "\n")
            stream.write("\n" + counts)
    except InputError as error:
        print(f"bound trace: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
