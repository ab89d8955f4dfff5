#!/usr/bin/env python3
# sign-off counts each memory as its placeholder Liberty power plus the specification's estimate (macro_mw), so the
# placeholder share is taken out again here, from the slice run's power table
import argparse
import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"memory-estimate: {message}", file=sys.stderr)
    sys.exit(2)


def read_figures(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return figures


def memory_power(table, cells):
    path = Path(table)
    if not path.is_file():
        fail(f"no power table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} does not start with its header")
    header = lines[0].split("\t")
    total_column = header.index("total_w")
    internal_column = header.index("internal_w")
    found = {cell: [] for cell in cells}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        if fields[1] in found:
            try:
                found[fields[1]].append((fields[0], float(fields[internal_column]), float(fields[total_column])))
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.slice_limits).read_text())
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates:
        fail(f"{args.slice_limits} has no [power] macro_mw table")

    slice_figures = read_figures(args.slice_run)
    top_figures = read_figures(args.top_run)
    memories = memory_power(Path(args.slice_run) / "power" / "instances.tsv", estimates)

    rows = []
    placeholder_mw = 0.0
    estimate_mw = 0.0
    for cell, instances in memories.items():
        if not instances:
            fail(f"no instance of {cell} in the slice's power table")
        internal = sum(item[1] for item in instances) * 1e3
        total = sum(item[2] for item in instances) * 1e3
        placeholder_mw += total
        estimate_mw += estimates[cell] * len(instances)
        rows.append(f"{cell:<20} {len(instances):>3} memories  placeholder {total:8.2f} mW (internal {internal:8.2f} mW)"
                    f"  estimate {estimates[cell] * len(instances):6.2f} mW")

    slice_signoff = slice_figures["power_mw"]
    slice_estimate = slice_signoff - placeholder_mw
    top_signoff = top_figures["power_mw"]
    top_cells = top_signoff - args.slices * slice_signoff
    block_estimate = top_signoff - args.slices * placeholder_mw

    lines = rows + [
        f"slice, as sign-off measures it      {slice_signoff:9.2f} mW",
        f"slice, memories at the estimate     {slice_estimate:9.2f} mW (estimate)",
        f"top cells                           {top_cells:9.2f} mW",
        f"block, as sign-off measures it      {top_signoff:9.2f} mW",
        f"block, memories at the estimate     {block_estimate:9.2f} mW (estimate)",
    ]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
