#!/usr/bin/env python3
"""Timing view of the slice in which each budgeted port takes its budget instead of its own timing.

The top's flow reads this view in place of the slice's own, so that it keeps to its share of every boundary path;
sign-off and flat timing keep the real views. Times count from the slice's clock pin: its mean register latency L
plus the budget. At the slow corner an input must arrive by L + latest (setup T - L - latest) and an output arrives at
L + T - latest; at the fast corner an input may change from L + earliest (hold L + earliest) and an output changes at
L - earliest. The other corner's check on the same arc takes the same figure. Clock tree paths, slews, loads and the
ports without a budget keep the real view's figures.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from slice_budgets import fail, port_of, read_committed, read_latency  # noqa: E402

CONSTRAINTS = {"rise_constraint", "fall_constraint"}
DELAYS = {"cell_rise", "cell_fall"}


def figures(budgets, latency, period, corner):
    """{port: {timing_type: value}} for the view of one corner."""
    found = {}
    for (port, direction), (low, high) in budgets.items():
        if direction == "input":
            found[port] = {"setup_rising": period - latency - high, "hold_rising": latency + low}
        elif corner == "slow":
            found[port] = {"rising_edge": latency + period - high}
        else:
            found[port] = {"rising_edge": latency - low}
    return found


def rewrite(lines, values):
    """Replaces the numbers of every table of a budgeted pin's arcs by its figure."""
    number = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")
    out = []
    pin = timing_type = table = None
    changed = set()
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, timing_type = match.group(1), None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
        if match:
            table = match.group(1) if match.group(1) in CONSTRAINTS | DELAYS else None
        if table and pin and ("values(" in line or line.lstrip().startswith('"')):
            figure = values.get(port_of(pin), {}).get(timing_type)
            wanted = CONSTRAINTS if timing_type in ("setup_rising", "hold_rising") else DELAYS
            if figure is not None and table in wanted:
                line = re.sub(r'"[^"]*"', lambda quoted: number.sub(f"{figure:.2f}", quoted.group(0)), line)
                changed.add((pin, timing_type, table))
        if table and line.strip() == "}":
            table = None
        out.append(line)
    return out, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the slice's own timing view")
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--latency", required=True, help="the slice's mean latency at this corner")
    parser.add_argument("--sdc", required=True, help="the slice's SDC with its block of budgets")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    budgets = read_committed(args.sdc)
    values = figures(budgets, read_latency(args.latency), args.period, args.corner)
    lines = open(args.view).read().split("\n")
    out, changed = rewrite(lines, values)
    ports = {port_of(pin) for pin, _, _ in changed}
    missing = sorted(set(values) - ports)
    if missing:
        fail(f"{args.view}: no arcs rewritten for {', '.join(missing)}")
    open(args.output, "w").write("\n".join(out))
    print(f"budget view {args.output}: {len(changed)} arcs of {len(ports)} ports at their budgets")


if __name__ == "__main__":
    main()
