#!/usr/bin/env python3
"""Judge the sessions of the crosstalk bound: setup at SS and hold at SS and FF in both modes, class by class.

Every failing end is put into its class, and a class that misses is OPEN when its row stands in the pending file with
a best figure. Exit status 0 when every miss is OPEN, 1 on any FAIL (a class that misses without a row, an end in no
class, a row for a class that no longer misses, parasitics left out), 2 when a session is missing, can't be read or was
not timed as the bound asks (split parasitics, the port budgets' reference from plain timing, couplings to a supply
grounded, no annotated delay but the self-test's).
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_flat import InputError, level, read_paths, table
from crosstalk_classes import checks_of, classify, failing, read_rules

SESSIONS = ["slow func", "slow shift", "fast func", "fast shift"]
JUDGED = {"slow": ["max", "min"], "fast": ["min"]}
SIDES = {"max": "setup", "min": "hold"}
KINDS = ["flop", "latch", "clock_gate", "memory", "input", "output"]
FUNC_FALSE = {("max", "latch")}
VIOLATION = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$")
TOLERANCE = 0.01
PENDING_PREFIX = "crosstalk_"
FIGURE = re.compile(r"[-+]?\d+(\.\d+)?\s*ps\b")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    values = {}
    checks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("check_max", "check_min"):
            if len(fields) not in (4, 6):
                raise InputError(f"{path}: unparsed line '{line}'")
            slack = None if fields[3] == "none" else number(fields[3], path)
            checks[(fields[0][6:], fields[1])] = (int(fields[2]), slack, fields[4:])
        else:
            values[fields[0]] = fields[1:]
    needed = ["corner", "mode", "slices", "unannotated_loaded", "wns_max", "tns_max", "wns_min", "tns_min",
              "coupling_late", "coupling_early", "spef_reads", "budget_reference", "budget_reference_bound",
              "reference_ports", "reference_credit", "reference_deviation", "flop_max", "launch_clock",
              "capture_clock", "annotated_delay"]
    missing = [key for key in needed if key not in values]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    for key in ["budget_reference", "budget_reference_bound", "launch_clock", "capture_clock"]:
        if len(values[key]) != 3:
            raise InputError(f"{path}: {key} is not a pin with its early and late arrival")
    missing = [f"{side} {kind}" for side in SIDES for kind in KINDS if (side, kind) not in checks]
    if missing:
        raise InputError(f"{path}: no check figure for {', '.join(missing)}")
    if int(values["reference_ports"][0]) == 0:
        raise InputError(f"{path}: no port path counts from the reference")
    if number(values["reference_deviation"][0], path) > TOLERANCE:
        raise InputError(f"{path}: port paths with the reference pinned differ from plain timing by "
                         f"{values['reference_deviation'][0]} ps")
    return {"values": values, "checks": checks, "path": path}


def read_violations(path):
    """Ends of an end-format report of the failing paths, as (pin, cell, slack in ps)."""
    if not path.is_file():
        raise InputError(f"no {path}")
    text = path.read_text()
    if "No paths found." in text:
        return []
    if "Endpoint" not in text:
        raise InputError(f"{path}: neither ends nor 'No paths found.'")
    ends = []
    for line in text.splitlines():
        if line.rstrip().endswith("(VIOLATED)"):
            match = VIOLATION.match(line.strip())
            if not match:
                raise InputError(f"{path}: unparsed line '{line}'")
            ends.append((match.group(1), match.group(2), float(match.group(5))))
    return ends


def kind_of(cell, patterns):
    if cell in ("output", "input"):
        return "output"
    for kind, names in patterns.items():
        if any(fnmatch.fnmatchcase(cell, name) for name in names):
            return kind
    return "other"


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def judge(arguments):
    patterns = {"flop": arguments.flops.split(), "latch": arguments.latches.split(),
                "clock_gate": arguments.gates.split(), "memory": arguments.macros.split()}
    report = []
    misses = []
    sessions = {}
    for folder in map(Path, arguments.session):
        summary = read_summary(folder)
        values = summary["values"]
        name = f"{values['corner'][0]} {values['mode'][0]}"
        if name in sessions:
            raise InputError(f"{folder}: a second {name} session")
        if int(values["slices"][0]) != arguments.slices:
            raise InputError(f"{folder}: {values['slices'][0]} slices linked, {arguments.slices} expected")
        read = (number(values["coupling_late"][0], folder), number(values["coupling_early"][0], folder))
        if read != (arguments.late, arguments.early):
            raise InputError(f"{folder}: coupling read x{read[0]:g} late and x{read[1]:g} early, "
                             f"x{arguments.late:g} and x{arguments.early:g} expected")
        if int(values["spef_reads"][0]) != arguments.slices + 1:
            raise InputError(f"{folder}: {values['spef_reads'][0]} SPEF reads, {arguments.slices + 1} expected")
        annotation = " ".join(values["annotated_delay"])
        if annotation != arguments.annotation:
            raise InputError(f"{folder}: annotated delay {annotation}, {arguments.annotation} expected"
                             + ("" if arguments.annotation != "none" else "; only the self-test may annotate"))
        summary["folder"] = folder
        for side in SIDES:
            summary[f"violations_{side}"] = read_violations(folder / f"violations_{side}.txt")
            summary[f"all_{side}"] = read_paths(folder / f"paths_all_{side}.json")
            worst = number(values[f"wns_{side}"][0], folder)
            if (worst < 0) != bool(summary[f"violations_{side}"]):
                raise InputError(f"{folder}: {side} WNS {worst:.2f} ps and {len(summary[f'violations_{side}'])} "
                                 f"failing ends do not agree")
        sessions[name] = summary
    missing = [name for name in SESSIONS if name not in sessions]
    if missing:
        raise InputError(f"no session of {', '.join(missing)}")

    # every kind of check must be timed in the functional mode, but for the latches' setup, which the constraints
    # set false in func (scan_en is held low there) and which must then be timed in shift
    for corner in ["slow", "fast"]:
        for side in SIDES:
            for kind in KINDS:
                name = f"{corner} shift" if (side, kind) in FUNC_FALSE else f"{corner} func"
                pins, slack, _ = sessions[name]["checks"][(side, kind)]
                if slack is None:
                    raise InputError(f"{name}: no {SIDES[side]} path to a {kind} check ({pins} pins)")

    # the split: launch late and capture early, each as a session read on that side alone would time it
    late = read_summary_probe(Path(arguments.probe_late), "launch_clock")
    early = read_summary_probe(Path(arguments.probe_early), "capture_clock")
    bound = sessions["slow func"]["values"]
    launch = (bound["launch_clock"][0], number(bound["launch_clock"][2], "launch"))
    capture = (bound["capture_clock"][0], number(bound["capture_clock"][1], "capture"))
    report.append("Clock arrival on the worst setup path to a flop at SS, func, in ps")
    report += table(["pin", "bound", f"coupling x{arguments.late:g} alone", f"coupling x{arguments.early:g} alone"],
                    [[f"launch {launch[0]}", f"{launch[1]:.3f} late", f"{late[1][1]:.3f} late", ""],
                     [f"capture {capture[0]}", f"{capture[1]:.3f} early", "", f"{early[1][0]:.3f} early"]])
    if late[0] != launch[0] or early[0] != capture[0]:
        raise InputError("the sessions read on one side alone probed other clock pins")
    if abs(late[1][1] - launch[1]) > TOLERANCE or abs(early[1][0] - capture[1]) > TOLERANCE:
        raise InputError("the timer did not hold the late and early parasitics apart: the clock arrivals of the bound "
                         "differ from those read on one side alone")

    # the port budgets' reference, from plain timing
    report.append("")
    report.append("Reference of the port budgets, clock arrival early and late in ps")
    rows = []
    for name in SESSIONS:
        values = sessions[name]["values"]
        pin, early_time, late_time = values["budget_reference"]
        moved = values["budget_reference_bound"]
        row = [name, pin, f"{float(early_time):.2f}", f"{float(late_time):.2f}",
               f"{float(moved[1]):.2f}", f"{float(moved[2]):.2f}", values["reference_ports"][0],
               f"{float(values['reference_credit'][0]):.2f}"]
        if arguments.plain:
            plain = read_plain_reference(Path(arguments.plain) / name.replace(" ", "_"))
            row.append(f"{plain[0]} {plain[1]:.2f} {plain[2]:.2f}")
            if plain[0] != pin or abs(plain[1] - float(early_time)) > TOLERANCE \
                    or abs(plain[2] - float(late_time)) > TOLERANCE:
                raise InputError(f"{name}: the reference {pin} {early_time} {late_time} is not plain flat timing's")
        rows.append(row)
    report += table(["session", "pin", "early", "late", "early, bound wires", "late, bound wires", "port paths",
                     "credit"]
                    + (["plain flat timing"] if arguments.plain else []), rows)

    # slack by session
    report.append("")
    report.append(f"Slack in ps, coupling x{arguments.late:g} late and x{arguments.early:g} early "
                  "(setup judged at SS, hold at SS and FF)")
    rows = []
    for name in SESSIONS:
        summary = sessions[name]
        values = summary["values"]
        row = [name]
        for side in SIDES:
            judged = side in JUDGED[values["corner"][0]]
            row += [f"{float(values[f'wns_{side}'][0]):.2f}", f"{float(values[f'tns_{side}'][0]):.2f}",
                    len(summary[f"violations_{side}"]) if judged else "not judged"]
        row.append(values["unannotated_loaded"][0])
        rows.append(row)
    report += table(["session", "setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends",
                     "unannotated loaded"], rows)

    # worst slack of each kind of check
    report.append("")
    report.append("Worst slack by kind of check, in ps (pins with the check)")
    rows = []
    for kind in KINDS:
        row = [kind, sessions["slow func"]["checks"][("max", kind)][0]]
        for name, side in [("slow func", "max"), ("slow shift", "max"), ("slow func", "min"), ("slow shift", "min"),
                           ("fast func", "min"), ("fast shift", "min")]:
            row.append(figure(sessions[name]["checks"][(side, kind)][1]))
        rows.append(row)
    report += table(["kind", "pins", "setup SS func", "setup SS shift", "hold SS func", "hold SS shift",
                     "hold FF func", "hold FF shift"], rows)

    # failing ends, by level and kind
    report.append("")
    report.append("Failing ends by level and kind of check")
    rows = []
    for name, side in [(name, side) for name in SESSIONS for side in JUDGED[sessions[name]["values"]["corner"][0]]]:
        summary = sessions[name]
        ends = summary[f"violations_{side}"]
        if not ends:
            continue
        levels = {}
        kinds = {}
        for pin, cell, _ in ends:
            where = "top" if level(pin) in ("top", "port") else "slices"
            levels[where] = levels.get(where, 0) + 1
            kind = kind_of(cell, patterns)
            kinds[kind] = kinds.get(kind, 0) + 1
        rows.append([name, SIDES[side], len(ends), levels.get("top", 0), levels.get("slices", 0),
                     " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))])
        worst = min(ends, key=lambda end: end[2])
        misses.append(f"{SIDES[side]} {name}: WNS {worst[2]:.2f} ps at {worst[0]}, {len(ends)} ends "
                      f"({levels.get('top', 0)} in the top, {levels.get('slices', 0)} in the slices)")
    report += table(["session", "check", "ends", "top", "slices", "kinds"], rows) if rows else ["none"]

    parasitics = []
    for name in SESSIONS:
        if int(sessions[name]["values"]["unannotated_loaded"][0]):
            parasitics.append(f"{name}: {sessions[name]['values']['unannotated_loaded'][0]} loaded drivers "
                              "unannotated")

    for name, side in [(name, side) for name in SESSIONS for side in JUDGED[sessions[name]["values"]["corner"][0]]]:
        report.append("")
        report.append(f"Worst {SIDES[side]} paths, {name}")
        for slack, start, end in sessions[name][f"all_{side}"][:arguments.paths]:
            report.append(f"  {SIDES[side]} {slack:8.1f} ps  {start} ({level(start)}) -> {end} ({level(end)})")
    return report, misses, parasitics, {name: sessions[name]["folder"] for name in SESSIONS}


def read_pending(path):
    """Reasons of the pending rows of the bound, by key."""
    if not path.is_file():
        raise InputError(f"no {path}")
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if fields[0].startswith(PENDING_PREFIX):
            rows[fields[0]] = fields[1] if len(fields) == 2 else ""
    return rows


def verdicts(rules, pending, folders, parasitics):
    """Lines of the verdict, each starting PASS, OPEN or FAIL, and the failing ends with their class."""
    classes = {}
    unclassed = {}
    ends = []
    for name, folder in folders.items():
        for end, start, slack, check in [(*row, check) for _, _, check, rows in failing(folder) for row in rows]:
            taken = classify(rules, check, end, start)
            key = f"{PENDING_PREFIX}{taken[0]}_{check}" if taken else "none"
            entry = classes.setdefault(key, {}) if taken else unclassed.setdefault(check, {})
            entry.setdefault("sessions", {}).setdefault(name, 0)
            entry["sessions"][name] += 1
            entry.setdefault("ends", set()).add(end)
            if "worst" not in entry or slack < entry["worst"][0]:
                entry["worst"] = (slack, end, name)
            ends.append([name, check, key, f"{slack:.2f}", end, start])

    def detail(entry):
        slack, end, _ = entry["worst"]
        counts = ", ".join(f"{name} {count}" for name, count in entry["sessions"].items())
        count = len(entry["ends"])
        return f"{count} end{'' if count == 1 else 's'}, worst {slack:.2f} ps at {end} ({counts})"

    lines = []
    known = set()
    for key, name, check in checks_of(rules):
        pending_key = f"{PENDING_PREFIX}{key}_{check}"
        known.add(pending_key)
        entry = classes.get(pending_key)
        if entry is None and pending_key in pending:
            lines.append(f"FAIL  {check:5}  {pending_key}: no failing end, but a pending row, which must go ({name})")
        elif entry is None:
            lines.append(f"PASS  {check:5}  {pending_key}: no failing end ({name})")
        elif pending_key not in pending:
            lines.append(f"FAIL  {check:5}  {pending_key}: {detail(entry)}, and no pending row ({name})")
        else:
            best = FIGURE.search(pending[pending_key])
            if best:
                lines.append(f"OPEN  {check:5}  {pending_key}: {detail(entry)}, pending with {best.group(0)} ({name})")
            else:
                lines.append(f"FAIL  {check:5}  {pending_key}: {detail(entry)}, and its pending row gives no best "
                             f"figure in ps ({name})")
    for key in sorted(set(pending) - known):
        lines.append(f"FAIL  -      {key}: a pending row for no class of the bound, which must go")
    for check, entry in unclassed.items():
        lines.append(f"FAIL  {check:5}  no class: {detail(entry)}")
    for miss in parasitics:
        lines.append(f"FAIL  -      parasitics {miss}")
    return lines, ends


def read_summary_probe(folder, key):
    path = folder / "summary.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == f"probe_{key}" and len(fields) == 4:
            return fields[1], (number(fields[2], path), number(fields[3], path))
    raise InputError(f"{path}: no probe_{key}")


def read_grounded(paths):
    """Rows of the SPEFs' grounded copies: source, nets, couplings and those to a supply put to ground."""
    if not paths:
        raise InputError("no count of the couplings to a supply that were put to ground")
    rows = []
    for path in map(Path, paths):
        if not path.is_file():
            raise InputError(f"no {path}")
        values = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)
        missing = [key for key in ["source", "nets", "couplings", "supply_couplings", "supplies"] if key not in values]
        if missing:
            raise InputError(f"{path}: no {', '.join(missing)}")
        rows.append([values["source"], number(values["nets"], path), number(values["couplings"], path),
                     number(values["supply_couplings"], path), values["supplies"]])
    return rows


def read_plain_reference(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "budget_reference" and len(fields) == 4:
            return fields[1], number(fields[2], path), number(fields[3], path)
    raise InputError(f"{path}: no budget_reference")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--inputs", required=True, help="checksums of the netlists, parasitics and libraries")
    parser.add_argument("--session", action="append", default=[])
    parser.add_argument("--probe-late", required=True, help="slow func session read with the late factor alone")
    parser.add_argument("--probe-early", required=True, help="slow func session read with the early factor alone")
    parser.add_argument("--plain", help="plain flat timing of the same layouts, whose reference the bound must keep")
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--latches", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--rules", required=True, help="classes of the failing ends")
    parser.add_argument("--pending", required=True, help="pending rows; a class that misses is OPEN under its own")
    parser.add_argument("--grounded", action="append", default=[],
                        help="count of the couplings to a supply that a SPEF's grounded copy puts to ground")
    parser.add_argument("--annotation", default="none",
                        help="driver, end and delay of the self-test's annotated net arc, which every session carries")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)

    try:
        report, misses, parasitics, folders = judge(arguments)
        lines, ends = verdicts(read_rules(Path(arguments.rules)), read_pending(Path(arguments.pending)), folders,
                               parasitics)
        inputs = Path(arguments.inputs)
        if not inputs.is_file():
            raise InputError(f"no {inputs}")
        grounded = read_grounded(arguments.grounded)
    except InputError as error:
        print(f"crosstalk bound: can't judge: {error}", file=sys.stderr)
        Path(arguments.report).write_text(f"can't judge: {error}\n")
        return 2
    report.append("")
    report.append("Inputs")
    report += ["  " + line for line in inputs.read_text().splitlines()]
    report.append("")
    report.append("Couplings to a supply, put to ground before both reads of each SPEF")
    report += table(["SPEF", "nets", "couplings", "to a supply, grounded", "supply nets"],
                    [[source, f"{nets:.0f}", f"{couplings:.0f}", f"{supply:.0f}", names]
                     for source, nets, couplings, supply, names in grounded])
    report.append("")
    report += [f"MISS {miss}" for miss in misses]
    report.append("")
    report.append(f"Verdict by class of the failing ends, setup at SS and hold at SS and FF (pending rows of "
                  f"{arguments.pending})")
    report += lines
    report += [f"  {check} {session} {slack} ps, {start} -> {end}" for session, check, key, slack, end, start in ends
               if key == "none"]
    report.append("")
    failed = sum(line.startswith("FAIL") for line in lines)
    opened = sum(line.startswith("OPEN") for line in lines)
    if failed:
        report.append(f"crosstalk bound failed: {failed} FAIL, {opened} OPEN")
    elif opened:
        report.append(f"crosstalk bound open: {opened} classes miss, each with its pending row")
    else:
        report.append("crosstalk bound met")
    text = "\n".join(report) + "\n"
    Path(arguments.report).write_text(text)
    table_path = Path(arguments.report).with_name("failing_ends.tsv")
    table_path.write_text("\n".join("\t".join(row) for row in
                                    [["session", "check", "pending_key", "slack", "end", "start"]] + ends) + "\n")
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
