#!/usr/bin/env python3
"""Sort every failing end of the crosstalk bound into a class with a cause, and compare it with plain flat timing.

Exit status 0 when every failing end has a class, 1 when some have none (each is printed), 2 when an input is missing
or can't be read.
"""
import argparse
import json
import re
import sys
from pathlib import Path

from check_flat import InputError, table

JUDGED = {"slow": [("max", "setup"), ("min", "hold")], "fast": [("min", "hold")]}
KEY = re.compile(r"^[a-z0-9_]+$")


def read_rules(path):
    """Classes as (key, name, check, end pattern, start pattern, cause), first match wins."""
    if not path.is_file():
        raise InputError(f"no {path}")
    rules = []
    keys = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("setup", "hold", "any") or not KEY.match(fields[0]):
            raise InputError(f"{path}:{number}: not key, class, setup|hold|any, end, start and cause by tabs")
        if keys.setdefault(fields[0], fields[1]) != fields[1] or \
                any(name == fields[1] and key != fields[0] for key, name in keys.items()):
            raise InputError(f"{path}:{number}: class '{fields[1]}' and key {fields[0]} do not pair one to one")
        try:
            rules.append((fields[0], fields[1], fields[2], re.compile(fields[3]), re.compile(fields[4]), fields[5]))
        except re.error as error:
            raise InputError(f"{path}:{number}: {error}")
    if not rules:
        raise InputError(f"{path}: no class")
    return rules


def checks_of(rules):
    """Every class and check that the rules can give, as (key, name, check), in the rules' order."""
    found = []
    for key, name, kind, _, _, _ in rules:
        for check in (["setup", "hold"] if kind == "any" else [kind]):
            if (key, name, check) not in found:
                found.append((key, name, check))
    return found


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    values = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)
    for key in ["corner", "mode"]:
        if key not in values:
            raise InputError(f"{path}: no {key}")
    return values


def read_violated(path):
    if not path.is_file():
        raise InputError(f"no {path}")
    text = path.read_text()
    if "No paths found." in text:
        return []
    if "Endpoint" not in text:
        raise InputError(f"{path}: neither ends nor 'No paths found.'")
    return [line.split()[0] for line in text.splitlines() if line.rstrip().endswith("(VIOLATED)")]


def read_tsv(path, columns):
    if not path.is_file():
        raise InputError(f"no {path}")
    text = path.read_text()
    if not text.endswith("\n"):
        raise InputError(f"{path}: last line cut short")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(fields)
    return rows


def failing(folder):
    """Failing ends of each judged side, each with the start of its worst path and its slack in ps."""
    summary = read_summary(folder)
    judged = []
    for side, check in JUDGED[summary["corner"]]:
        ends = read_violated(folder / f"violations_{side}.txt")
        starts = {row[0]: (row[1], float(row[2])) for row in
                  read_tsv(folder / f"failing_{side}.tsv", ["end", "start", "slack", "arrival", "required"])}
        rows = []
        for end in ends:
            if end not in starts:
                raise InputError(f"{folder}: {end} fails but has no row in failing_{side}.tsv")
            rows.append((end, starts[end][0], starts[end][1]))
        judged.append((f"{summary['corner']}_{summary['mode']}", side, check, rows))
    return judged


def classify(rules, check, end, start):
    """Key and name of the first class that takes the end, or None."""
    for key, name, kind, end_pattern, start_pattern, _ in rules:
        if kind in (check, "any") and end_pattern.search(end) and start_pattern.search(start):
            return key, name
    return None


def read_path(path):
    """Launch clock, data, capture clock and slack of a json path report, in ps, with the data path's points."""
    if not path.is_file():
        raise InputError(f"no {path}")
    try:
        check = json.loads(path.read_text())["checks"][0]
        points = [(point["pin"], point["arrival"] * 1e12) for point in check["source_path"]]
        # a port launches at its input delay, whose reference the bound holds at plain timing's
        if "/" in check["startpoint"]:
            launch = check["source_clock_path"][-1]["arrival"] * 1e12
        else:
            launch = points[0][1]
        capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0
        return {"start": check["startpoint"], "launch": launch, "data": check["data_arrival_time"] * 1e12 - launch,
                "capture": capture, "crpr": abs(check["crpr"]) * 1e12, "margin": check["margin"] * 1e12, "slack": check["slack"] * 1e12, "points": points}
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise InputError(f"{path}: {error}")


def stages(points):
    return {pin: time - previous for (pin, time), (_, previous) in zip(points[1:], points)}


def growth(bound, plain, check):
    """The two stages of the data path that move most against the check from plain timing to the bound."""
    before = stages(plain["points"])
    steps = sorted(((delay - before[pin], pin) for pin, delay in stages(bound["points"]).items() if pin in before),
                   reverse=check == "setup")
    return ", ".join(f"{pin} {delta:+.0f}" for delta, pin in steps[:2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--session", action="append", default=[], help="a session folder of the bound")
    parser.add_argument("--ends", help="writes the ends whose paths the comparison needs")
    parser.add_argument("--paths", help="folder of the ends' reports: bound_SESSION and plain_SESSION")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)

    try:
        rules = read_rules(Path(arguments.rules))
        sessions = [judged for folder in arguments.session for judged in failing(Path(folder))]
        if not sessions:
            raise InputError("no session")
        classes = {}
        unclassed = []
        for session, side, check, rows in sessions:
            for end, start, slack in rows:
                taken = classify(rules, check, end, start)
                if taken is None:
                    unclassed.append(f"{session} {check} {slack:.1f} ps {start} -> {end}")
                    continue
                name = taken[1]
                entry = classes.setdefault((name, check), {"count": {}, "worst": None})
                entry["count"][session] = entry["count"].get(session, 0) + 1
                if entry["worst"] is None or slack < entry["worst"][0]:
                    entry["worst"] = (slack, session, side, end, start)
                entry.setdefault("ends", []).append((session, side, end))

        if arguments.ends:
            lines = []
            for (name, check), entry in classes.items():
                _, session, side, worst, _ = entry["worst"]
                for ends_session, ends_side, end in entry["ends"]:
                    report = "full" if end == worst and ends_session == session else "slack"
                    lines.append(f"{ends_session} {ends_side} {{{end}}} {report}")
            Path(arguments.ends).write_text("\n".join(sorted(set(lines))) + "\n")

        compared = {}
        if arguments.paths:
            for session, side, _, _ in sessions:
                for run in ["bound", "plain"]:
                    folder = Path(arguments.paths) / f"{run}_{session}"
                    slacks = {row[1]: float(row[2]) for row in
                              read_tsv(folder / "ends.tsv", ["side", "end", "slack"]) if row[0] == side}
                    compared[(run, session, side)] = (folder, slacks)

        rows = []
        causes = {}
        for _, name, kind, _, _, cause in rules:
            for check in (["setup", "hold"] if kind == "any" else [kind]):
                causes.setdefault((name, check), cause)
        order = {name: index for index, (_, name, _, _, _, _) in enumerate(rules)}
        session_names = list(dict.fromkeys(session for session, _, _, _ in sessions))
        for (name, check), entry in sorted(classes.items(), key=lambda item: (item[0][1] != "setup",
                                                                             order[item[0][0]])):
            slack, session, side, end, start = entry["worst"]
            row = [name, check] + [entry["count"].get(session_name, "") for session_name in session_names] \
                + [f"{slack:.1f}"]
            if compared:
                plain_folder, plain_slacks = compared[("plain", session, side)]
                bound_folder, _ = compared[("bound", session, side)]
                ends = [end_name for end_session, end_side, end_name in entry["ends"]
                        if end_session == session and end_side == side]
                missing = [end_name for end_name in ends if end_name not in plain_slacks]
                if missing:
                    raise InputError(f"{plain_folder}: no slack of {missing[0]}")
                row.append(f"{min(plain_slacks[end_name] for end_name in ends):.1f}")
                listed = [line.split() for line in Path(arguments.ends).read_text().splitlines()
                          if line.split()[0] == session and line.split()[-1] == "full"]
                index = [(fields[1], fields[2].strip("{}")) for fields in listed].index((side, end)) + 1
                bound = read_path(bound_folder / f"path_{index}.json")
                plain = read_path(plain_folder / f"path_{index}.json")
                row += [f"{bound['launch'] - plain['launch']:+.1f}", f"{bound['data'] - plain['data']:+.1f}"]
                # an output's capture side is the reference, which the bound holds at plain timing's
                if "/" in end:
                    row += [f"{bound[key] - plain[key]:+.1f}" for key in ["capture", "crpr", "margin"]]
                else:
                    row += ["held"] * 3
                row.append(growth(bound, plain, check))
            rows.append(row + [f"{start} -> {end}", causes[(name, check)]])
        header = ["class", "check"] + session_names + ["bound worst"]
        if compared:
            header += ["plain worst", "launch clock", "data", "capture clock", "CRPR", "check time",
                       "data stages that move most"]
        report = ["Failing ends of the crosstalk bound by class; slack in ps, and on the worst end of each class the "
                  "change from plain flat timing, in ps"]
        report += table(header + ["worst path", "cause"], rows)
        total = sum(sum(entry["count"].values()) for entry in classes.values())
        report.append("")
        report.append(f"{total} failing ends in {len(classes)} classes, {len(unclassed)} without a class")
        report += [f"UNCLASSED {line}" for line in unclassed]
    except InputError as error:
        print(f"crosstalk classes: can't class: {error}", file=sys.stderr)
        Path(arguments.report).write_text(f"can't class: {error}\n")
        return 2
    text = "\n".join(report) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if unclassed else 0


if __name__ == "__main__":
    sys.exit(main())
