#!/usr/bin/env python3
"""Judge the flat timing sessions of the top with its slices, and write their figures.

Exit status 0 when every limit is met, 1 on a miss, 2 when an input is missing or can't be read.
"""
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

SLICE = re.compile(r"^g_slice\[(\d+)\]\.u_slice/")
SUMMARY_KEYS = ["corner", "mode", "slices", "unannotated_drivers", "unannotated_loaded",
                "wns_max", "tns_max", "wns_min", "tns_min"]
SIDES = {"max": "setup", "min": "hold"}


class InputError(Exception):
    pass


def level(name):
    match = SLICE.match(name)
    if match:
        return "slice " + match.group(1)
    return "top" if "/" in name else "port"


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    try:
        for key in ["wns_max", "tns_max", "wns_min", "tns_min"]:
            values[key] = float(values[key])
        for key in ["slices", "unannotated_drivers", "unannotated_loaded"]:
            values[key] = int(values[key])
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    return values


def read_paths(path):
    """Paths of a json timing report as (slack in ps, startpoint, endpoint), worst first."""
    if not path.is_file():
        raise InputError(f"no {path}")
    try:
        checks = json.loads(path.read_text())["checks"]
        paths = [(check["slack"] * 1e12, check["startpoint"], check["endpoint"]) for check in checks]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: {error}")
    return sorted(paths)


def read_violations(path):
    """Endpoints of an end-format report of the failing paths."""
    if not path.is_file():
        raise InputError(f"no {path}")
    text = path.read_text()
    if "No paths found." in text:
        return []
    if "Endpoint" not in text:
        raise InputError(f"{path}: neither ends nor 'No paths found.'")
    return [line.split()[0] for line in text.splitlines() if line.rstrip().endswith("(VIOLATED)")]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def describe(path):
    slack, start, end = path
    return f"{slack:8.1f} ps  {start} ({level(start)}) -> {end} ({level(end)})"


def timing(arguments):
    report = []
    misses = []
    sessions = []
    for folder in map(Path, arguments.session):
        summary = read_summary(folder)
        session = {"folder": folder, "summary": summary, "name": f"{summary['corner']} {summary['mode']}"}
        if summary["slices"] != arguments.slices:
            raise InputError(f"{folder}: {summary['slices']} slices linked, {arguments.slices} expected")
        for side in SIDES:
            session[f"violations_{side}"] = read_violations(folder / f"violations_{side}.txt")
            for kind in ["all", "inputs", "outputs", "registers"]:
                session[f"{kind}_{side}"] = read_paths(folder / f"paths_{kind}_{side}.json")
            for index in range(arguments.slices):
                for direction in ["in", "out"]:
                    for kind in ["all", "station"]:
                        paths = read_paths(folder / f"cross_{index}_{direction}_{kind}_{side}.json")
                        if not paths:
                            raise InputError(f"{folder}: no path {direction} of slice {index} ({kind}, {side})")
                        session[f"cross_{index}_{direction}_{kind}_{side}"] = paths
        sessions.append(session)
    corners = {session["summary"]["corner"] for session in sessions}
    if not {"slow", "fast"} <= corners:
        raise InputError(f"sessions at {', '.join(sorted(corners))} only, both slow and fast needed")

    # judgement: hold everywhere, setup at the slow corner, parasitics on every loaded net
    for session in sessions:
        summary = session["summary"]
        if summary["wns_min"] < 0:
            misses.append(f"hold {session['name']}: WNS {summary['wns_min']:.2f} ps, "
                          f"{len(session['violations_min'])} ends")
        if summary["corner"] == "slow" and summary["wns_max"] < 0:
            misses.append(f"setup {session['name']}: WNS {summary['wns_max']:.2f} ps, "
                          f"{len(session['violations_max'])} ends")
        if summary["unannotated_loaded"]:
            misses.append(f"parasitics {session['name']}: {summary['unannotated_loaded']} loaded drivers unannotated")

    rows = []
    for session in sessions:
        summary = session["summary"]
        rows.append([session["name"], f"{summary['wns_max']:.2f}", f"{summary['tns_max']:.2f}",
                     len(session["violations_max"]), f"{summary['wns_min']:.2f}", f"{summary['tns_min']:.2f}",
                     len(session["violations_min"]), f"{summary['unannotated_loaded']}/{summary['unannotated_drivers']}"])
    report.append("Slack in ps")
    report += table(["session", "setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends",
                     "unannotated (loaded/all)"], rows)

    report.append("")
    report.append("Worst slack by kind of path, in ps")
    rows = []
    for session in sessions:
        row = [session["name"]]
        for side in SIDES:
            for kind in ["registers", "inputs", "outputs"]:
                paths = session[f"{kind}_{side}"]
                row.append(f"{paths[0][0]:.1f}" if paths else "none")
        rows.append(row)
    report += table(["session", "setup reg", "setup in", "setup out", "hold reg", "hold in", "hold out"], rows)

    report.append("")
    report.append("Paths between the levels, worst slack in ps (station: spine station to slice port register and back)")
    rows = []
    for session in sessions:
        for index in range(arguments.slices):
            row = [session["name"], index]
            for side in SIDES:
                for direction in ["in", "out"]:
                    for kind in ["station", "all"]:
                        row.append(f"{session[f'cross_{index}_{direction}_{kind}_{side}'][0][0]:.1f}")
            rows.append(row)
    report += table(["session", "slice", "setup in station", "setup in all", "setup out station", "setup out all",
                     "hold in station", "hold in all", "hold out station", "hold out all"], rows)
    for session in sessions:
        for side, check in SIDES.items():
            worst = min(session[f"cross_{index}_{direction}_{kind}_{side}"][0]
                        for index in range(arguments.slices) for direction in ["in", "out"] for kind in ["station", "all"])
            if worst[0] < 0:
                misses.append(f"{check} between the levels {session['name']}: {describe(worst)}")

    for session in sessions:
        report.append("")
        report.append(f"Worst paths, {session['name']}")
        for side, check in SIDES.items():
            for path in session[f"all_{side}"][:arguments.paths]:
                report.append(f"  {check} {describe(path)}")
        for side, check in SIDES.items():
            for end in session[f"violations_{side}"]:
                report.append(f"  {check} violated at {end} ({level(end)})")
        reference = session["summary"].get("budget_reference", "").split()
        if len(reference) == 3:
            report.append(f"  port budgets from {reference[0]}, clock arrival {float(reference[1]):.1f} "
                          f"to {float(reference[2]):.1f} ps")
    return report, misses


def read_table(path, columns):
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
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_arrivals(folder):
    arrivals = {}
    path = folder / "arrivals.tsv"
    for number, (pin, cell, early, late) in enumerate(read_table(path, ["pin", "cell", "early", "late"]), 2):
        try:
            arrivals[pin] = (cell, float(early), float(late))
        except ValueError:
            raise InputError(f"{path}:{number}: no clock arrival at {pin}")
    return arrivals


def stats(values):
    return f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}"


def clocks(arguments):
    report = []
    misses = []
    macros = set(arguments.macros.split())
    stations = re.compile(arguments.stations)
    corners = {"SS": Path(arguments.slow), "FF": Path(arguments.fast)}
    arrivals = {corner: read_arrivals(folder) for corner, folder in corners.items()}
    if set(arrivals["SS"]) != set(arrivals["FF"]):
        raise InputError("the two corners hold different clock pins")
    port_rows = read_table(corners["SS"] / "port_registers.tsv",
                           ["slice", "port", "direction", "register", "partners"])

    # clock pins of each instance, and the groups
    pins_of = {}
    for pin in arrivals["SS"]:
        pins_of.setdefault(instance(pin), []).append(pin)
    port_registers = {row[3] for row in port_rows}
    for register in port_registers:
        if register not in pins_of:
            raise InputError(f"no clock arrival at port register {register}")
    groups = {}
    for pin, (cell, _, _) in arrivals["SS"].items():
        match = SLICE.match(pin)
        if match:
            order, kind = (1, "macro clock pins") if cell in macros else \
                (0, "port registers") if instance(pin) in port_registers else (2, "other registers")
            group = (0, int(match.group(1)), order, f"slice {match.group(1)} {kind}")
        else:
            station = stations.match(pin)
            group = (1, int(station.group(1)), 0, f"pair {station.group(1)} stations") if station else \
                (2, 0, 0, "other top registers")
        groups.setdefault(group, []).append(pin)
    for index in range(arguments.slices):
        count = len(groups.get((0, index, 1, f"slice {index} macro clock pins"), []))
        if count != arguments.macro_pins:
            raise InputError(f"slice {index}: {count} macro clock pins, {arguments.macro_pins} expected")
        if not groups.get((0, index, 0, f"slice {index} port registers")):
            raise InputError(f"slice {index}: no port register found")
    if len({group[1] for group in groups if group[0] == 0}) != arguments.slices:
        raise InputError(f"clock pins of {len({g[1] for g in groups if g[0] == 0})} slices, "
                         f"{arguments.slices} expected")

    def middle(corner, pin):
        _, early, late = arrivals[corner][pin]
        return (early + late) / 2

    report.append("Clock arrival from the clk port, midway between early and late, in ps")
    rows = []
    for group in sorted(groups):
        pins = groups[group]
        rows.append([group[3], len(pins)] + [value for corner in corners
                                             for value in stats([middle(corner, pin) for pin in pins])])
    report += table(["group", "pins", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max"], rows)

    # insertion, on the late arrival
    report.append("")
    for corner in corners:
        latest = max(arrivals[corner], key=lambda pin: arrivals[corner][pin][2])
        late = arrivals[corner][latest][2]
        report.append(f"Latest clock arrival at {corner}: {late:.1f} ps (late), at {latest}")
        if corner == "SS" and late > arguments.insertion:
            misses.append(f"insertion at SS: {late:.1f} ps at {latest}, limit {arguments.insertion} ps")

    # skew within each slice, over all its flops and macros
    report.append("")
    report.append(f"Skew within each slice, every flop and macro clock pin, in ps (limit {arguments.slice_skew})")
    rows = []
    for index in range(arguments.slices):
        pins = [pin for group, members in groups.items() if group[:2] == (0, index) for pin in members]
        row = [index]
        for corner in corners:
            earliest = min(pins, key=lambda pin: middle(corner, pin))
            latest = max(pins, key=lambda pin: middle(corner, pin))
            skew = middle(corner, latest) - middle(corner, earliest)
            row.append(f"{skew:.1f}")
            if skew > arguments.slice_skew:
                misses.append(f"skew in slice {index} at {corner}: {skew:.1f} ps, from {earliest} to {latest}")
        rows.append(row)
    report += table(["slice", "SS", "FF"], rows)

    # skew across the levels: port register against each top register that it talks to
    pairs = []
    unclocked = set()
    for slice_name, port, direction, register, partners in port_rows:
        for partner in partners.split():
            if level(partner) == "port":
                continue
            partner_pins = pins_of.get(instance(partner))
            if not partner_pins:
                unclocked.add(instance(partner))
                continue
            pairs.append((register, pins_of[register][0], partner_pins[0], "in" if direction == "input" else "out"))
    if not pairs:
        raise InputError("no register pairs across the levels")
    report.append("")
    report.append(f"Port register less the top register across the boundary, in ps (limit {arguments.cross_skew}, "
                  f"target {arguments.station_target} for stations)")
    rows = []
    for corner in corners:
        for kind in ["stations", "other top registers"]:
            for direction, name in [("in", "into the slice"), ("out", "out of the slice")]:
                chosen = [pair for pair in pairs if pair[3] == direction
                          and bool(stations.match(pair[2])) == (kind == "stations")]
                if not chosen:
                    continue
                differences = [(middle(corner, pair[1]) - middle(corner, pair[2]), pair) for pair in chosen]
                low = min(differences)
                high = max(differences)
                beyond = sum(1 for difference, _ in differences if abs(difference) > arguments.station_target)
                rows.append([corner, kind, name, len(chosen), f"{low[0]:.1f}", f"{high[0]:.1f}",
                             beyond if kind == "stations" else ""])
                for difference, pair in [low, high]:
                    if abs(difference) > arguments.cross_skew:
                        misses.append(f"skew across the levels at {corner}: {difference:.1f} ps, {pair[1]} "
                                      f"against {pair[2]}")
    report += table(["corner", "top side", "direction", "pairs", "least", "most",
                     f"stations beyond {arguments.station_target}"], rows)
    if unclocked:
        report.append(f"{len(unclocked)} top cells across the boundary are no register and are left out, "
                      f"such as {sorted(unclocked)[0]}")

    # each slice's port registers against its own pair's stations
    report.append("")
    report.append("Mean arrival of each slice's port registers and of the stations they talk to, in ps")
    rows = []
    for index in range(arguments.slices):
        chosen = [pair for pair in pairs if SLICE.match(pair[1]).group(1) == str(index) and stations.match(pair[2])]
        if not chosen:
            raise InputError(f"slice {index}: no port register talks to a station")
        row = [index]
        for corner in corners:
            ports = statistics.fmean(middle(corner, pin) for pin in {pair[1] for pair in chosen})
            tops = statistics.fmean(middle(corner, pin) for pin in {pair[2] for pair in chosen})
            row += [f"{ports:.1f}", f"{tops:.1f}", f"{ports - tops:+.1f}"]
        rows.append(row)
    report += table(["slice", "SS ports", "SS stations", "SS difference", "FF ports", "FF stations",
                     "FF difference"], rows)
    return report, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--inputs", required=True, help="checksums of the netlists, parasitics and libraries")
    commands = parser.add_subparsers(dest="command", required=True)
    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("--session", action="append", default=[])
    timing_parser.add_argument("--paths", type=int, default=5)
    clocks_parser = commands.add_parser("clocks")
    clocks_parser.add_argument("--slow", required=True)
    clocks_parser.add_argument("--fast", required=True)
    clocks_parser.add_argument("--insertion", type=float, required=True)
    clocks_parser.add_argument("--slice-skew", type=float, required=True)
    clocks_parser.add_argument("--cross-skew", type=float, required=True)
    clocks_parser.add_argument("--station-target", type=float, required=True)
    clocks_parser.add_argument("--macro-pins", type=int, required=True)
    clocks_parser.add_argument("--macros", required=True)
    clocks_parser.add_argument("--stations", required=True)
    for command in [timing_parser, clocks_parser]:
        command.add_argument("--slices", type=int, required=True)
        command.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        report, misses = (timing if arguments.command == "timing" else clocks)(arguments)
    except InputError as error:
        print(f"{arguments.command}: can't judge: {error}", file=sys.stderr)
        Path(arguments.report).write_text(f"can't judge: {error}\n")
        return 2
    report.append("")
    report.append("Inputs")
    inputs = Path(arguments.inputs)
    if not inputs.is_file():
        print(f"{arguments.command}: can't judge: no {inputs}", file=sys.stderr)
        return 2
    report += ["  " + line for line in inputs.read_text().splitlines()]
    report.append("")
    report += [f"MISS {miss}" for miss in misses] or ["every limit met"]
    text = "\n".join(report) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
