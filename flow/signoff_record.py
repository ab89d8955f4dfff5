#!/usr/bin/env python3
# writes runs/signoff.csv, the figures that sign-off's record check holds each run to, from the runs' report.json
import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, one a level")
    args = parser.parse_args()

    with open(args.csv, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"signoff-record: {args.csv} has no header name,figure,value")

    figures = {}
    for run in args.runs:
        report = Path(run) / "report.json"
        if not report.is_file():
            sys.exit(f"signoff-record: no report {report}")
        data = json.loads(report.read_text())
        figures[data["name"]] = data["figures"]

    out = [rows[0]]
    for name, figure, value in rows[1:]:
        if name in figures:
            if figure not in figures[name]:
                sys.exit(f"signoff-record: the run of {name} has no figure {figure}")
            value = f"{figures[name][figure]:.6g}"
        out.append([name, figure, value])
    with open(args.csv, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(out)
    print(f"signoff-record: {len(out) - 1} figures of {', '.join(sorted(figures))} written to {args.csv}")


if __name__ == "__main__":
    main()
