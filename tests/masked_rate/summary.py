#!/usr/bin/env python3
import argparse
import re
import sys

SLICES = 8


class LogError(Exception):
    pass


FIGURE = re.compile(r"\b\d+\.\d+ to \d+\.\d+|\b\d+\.\d+\b")


def read_pending(path, key):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LogError(f"can't read {path}: {error.strerror}")
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) == 2 else ""
    return None


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LogError(f"can't read {path}: {error.strerror}")
    if "BENCH PASS" not in text:
        raise LogError(f"{path}: no BENCH PASS")
    return text


def figure(text, path, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        raise LogError(f"{path}: prints no FIGURE {name}")
    try:
        return float(match[1])
    except ValueError:
        raise LogError(f"{path}: FIGURE {name} {match[1]} is no number")


def slice_clocks(text, path):
    rows = re.findall(r"^slice clocks: (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    if len(rows) != SLICES:
        raise LogError(f"{path}: {len(rows)} rows of slice clocks, {SLICES} expected")
    return {int(row[0]): [int(value) for value in row[1:]] for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("--seed", nargs=3, action="append", required=True, metavar=("SEED", "RANDOM_LOG", "TURN_LOG"))
    parser.add_argument("--pending", help="pending rows; a rate short of the goal is open under the row --key")
    parser.add_argument("--key", default="masked_rate_random")
    args = parser.parse_args()

    rows = []
    try:
        for seed, random_log, turn_log in args.seed:
            random_text = read_log(random_log)
            turn_text = read_log(turn_log)
            window = re.search(r"^masked random window: slice (\d+) left out, .*$", random_text, re.M)
            stalls = re.search(r"^masked random packets by slice .*:((?: \d+/\d+/\d+){8})$", random_text, re.M)
            if not window or not stalls:
                raise LogError(f"{random_log}: no window or stall line")
            rows.append((seed, figure(random_text, random_log, "depth_pixels_per_clock_masked_random"),
                         figure(turn_text, turn_log, "depth_pixels_per_clock_masked"), int(window[1]),
                         [tuple(int(value) for value in group.split("/")) for group in stalls[1].split()],
                         slice_clocks(random_text, random_log)))
        row = read_pending(args.pending, args.key) if args.pending else None
    except LogError as error:
        print(f"masked-rate: {error}", file=sys.stderr)
        return 2

    status = 0
    print(f"seed  random  in turn  goal {args.goal}")
    for seed, random_rate, turn_rate, masked, stalls, clocks in rows:
        verdict = "pass" if random_rate >= args.goal else "SHORT"
        if random_rate < args.goal:
            status = 1
        print(f"{seed:>4}  {random_rate:6.2f}  {turn_rate:7.2f}  {verdict}")
    print()
    print("slice clocks over the window, sum over the slices in the mask (shares of idle clocks below busy)")
    print("seed  busy    queued  no bin  link held  link elsewhere  stalls open/first  packets min/max")
    for seed, _, _, masked, stalls, clocks in rows:
        totals = [sum(clocks[s][column] for s in clocks if s != masked) for column in range(5)]
        idle = sum(totals[1:])
        everything = sum(totals)
        fed = [stalls[s][0] for s in range(SLICES) if s != masked]
        shares = "  ".join(f"{100 * value / idle:5.1f}%" for value in totals[1:]) if idle else "no idle clock"
        print(f"{seed:>4}  {100 * totals[0] / everything:5.1f}%  {shares}  "
              f"{sum(stalls[s][1] for s in range(SLICES))}/{sum(stalls[s][2] for s in range(SLICES))}  "
              f"{min(fed)}/{max(fed)}")

    # a short rate stays open only under its own pending row with a figure, and a met rate must drop the row
    worst = min(random_rate for _, random_rate, *_ in rows)
    print()
    if status and row is not None and FIGURE.search(row):
        print(f"OPEN  {args.key}: worst {worst:.2f} against {args.goal}, pending with {FIGURE.search(row).group(0)}")
        status = 0
    elif status and row is not None:
        print(f"FAIL  {args.key}: worst {worst:.2f} against {args.goal}, and its pending row gives no figure")
    elif status:
        print(f"FAIL  {args.key}: worst {worst:.2f} against {args.goal}"
              + (", and no pending row" if args.pending else ""))
    elif row is not None:
        print(f"FAIL  {args.key}: worst {worst:.2f} meets {args.goal}, but a pending row stands, which must go")
        status = 1
    else:
        print(f"PASS  {args.key}: worst {worst:.2f} meets {args.goal}")
    return status


if __name__ == "__main__":
    sys.exit(main())
