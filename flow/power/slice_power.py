#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys


class RunError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise RunError(f"can't read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise RunError(f"{path}: not JSON ({error.msg}, line {error.lineno})")


def figure(report, path, name):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise RunError(f"{path}: no figures")
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise RunError(f"{path}: figure {name} is {'missing' if value is None else repr(value)}")
    return float(value)


def power_check(report, path):
    check = report.get("checks", {}).get("power") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict):
        raise RunError(f"{path}: no power check, so the run did not measure power")
    if check.get("status") != "pass":
        raise RunError(f"{path}: the power check ended {check.get('status')!r}")
    return check


# sign-off gives the window of the activity only in a note of its power check; workload_ns holds its length
def power_window(report, check, path):
    for note in check.get("notes", []):
        match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", str(note))
        if match:
            start, end = float(match[1]), float(match[2])
            length = figure(report, path, "workload_ns")
            if abs(end - start - length) > 0.01:
                raise RunError(f"{path}: activity from {start} to {end} ns, but workload_ns {length}")
            return start, end
    raise RunError(f"{path}: the power check counts the whole run, not a window")


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--macro", default="vru_slice")
    parser.add_argument("--from-ns", default="depth_window_from_ns")
    parser.add_argument("--to-ns", default="depth_window_to_ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    path = os.path.join(args.run, "report.json")
    try:
        report = read_report(path)
        check = power_check(report, path)
        power = figure(report, path, "power_mw")
        if power <= 0:
            raise RunError(f"{path}: power_mw is {power}")

        # a whole run also records the bench's window, which must be the one counted; the note rounds to 10 ps
        start, end = power_window(report, check, path)
        figures = report.get("figures", {})
        for name, value in ((args.from_ns, start), (args.to_ns, end)):
            if f"bench_{name}" in figures and abs(figure(report, path, f"bench_{name}") - value) > 0.01:
                raise RunError(f"{path}: power counted from {start} to {end} ns, not the window of {name}")
    except RunError as error:
        print(f"slice-power: {error}", file=sys.stderr)
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"# power_mw of {args.macro} over {start} to {end} ns from {path} ({report.get('verdict')}), "
                  f"written at commit {commit()}\n")
        out.write(f"[power]\nmacro_mw.{args.macro} = {power:.3f}\n")
    print(f"slice-power: {args.macro} {power:.3f} mW over {start:.3f} to {end:.3f} ns, from {path}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
