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
        # figures that the record check found measured but not recorded, which it names in its listed item
        for item in data.get("checks", {}).get("record", {}).get("items", []):
            if item.get("name") == "listed" and item.get("status") == "fail":
                names = item["text"].split(":", 1)[1] if ":" in item["text"] else ""
                for figure in (part.strip() for part in names.split(",")):
                    if figure not in data["figures"]:
                        sys.exit(f"signoff-record: the run of {data['name']} names {figure!r} but has no such figure")
                    rows.append([data["name"], figure, ""])

    out = [rows[0]]
    rows[1:] = sorted(rows[1:], key=lambda row: (row[0], row[1]))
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
