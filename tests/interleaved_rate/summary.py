#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = "depth_pixels_per_clock_interleaved"


class LogError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise LogError(f"can't read {path}: {error.strerror}")


def read_pending(path, key):
    for line in read_text(path).splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) == 2 else ""
    return None


def read_run(path):
    text = read_text(path)
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise LogError(f"{path}: no BENCH PASS")
    match = re.search(rf"^FIGURE {FIGURE} (\S+)$", text, re.M)
    if not match:
        raise LogError(f"{path}: prints no FIGURE {FIGURE}")
    try:
        rate = float(match[1])
    except ValueError:
        raise LogError(f"{path}: FIGURE {FIGURE} {match[1]} is no number")
    window = re.search(r"^interleaved window: (\d+) cycles, (\d+) transfers, (\d+) pixel positions, "
                       r"FIFO contents at most ([\d.]+)% of them$", text, re.M)
    ready = re.search(r"^interleaved window: pri_ready high in ([\d.]+)% of cycles$", text, re.M)
    if not window or not ready:
        raise LogError(f"{path}: no interleaved window lines")
    return rate, [int(window[1]), int(window[2]), int(window[3])], float(window[4]), float(ready[1])


def holds_figure(row, figure):
    return re.search(rf"(?<![\d.]){re.escape(figure)}(?![\d])", row) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("--seed", nargs=2, action="append", required=True, metavar=("SEED", "LOG"))
    parser.add_argument("--pending", help="pending rows; a rate short of the goal is open under the row --key")
    parser.add_argument("--key", default="vru:goals:bench_depth_pixels_per_clock_interleaved")
    args = parser.parse_args()

    try:
        runs = [(seed, *read_run(log)) for seed, log in args.seed]
        row = read_pending(args.pending, args.key) if args.pending else None
    except LogError as error:
        print(f"interleaved-rate: {error}", file=sys.stderr)
        return 2

    print(f"seed  pixels/clock  cycles  transfers  positions  FIFO edge  pri_ready high  goal {args.goal}")
    for seed, rate, (cycles, transfers, positions), edge, ready in runs:
        verdict = "met" if rate >= args.goal else "SHORT"
        print(f"{seed:>4}  {rate:12.2f}  {cycles:6}  {transfers:9}  {positions:9}  {edge:8.2f}%  {ready:13.1f}%  {verdict}")

    # the row must carry this run's lowest figure, so that a row left from an older run fails
    rates = [run[1] for run in runs]
    lowest = f"{min(rates):.2f}"
    seeds = "1 seed" if len(runs) == 1 else f"{len(runs)} seeds"
    span = f"lowest {lowest}, highest {max(rates):.2f} over {seeds} against {args.goal}"
    if min(rates) >= args.goal and row is None:
        print(f"PASS  {args.key}: {span}")
        return 0
    if min(rates) >= args.goal:
        print(f"FAIL  {args.key}: {span}, met, but its pending row stands and must go")
    elif row is not None and holds_figure(row, lowest):
        print(f"OPEN  {args.key}: {span}, pending with {lowest}")
        return 0
    elif row is not None:
        print(f"FAIL  {args.key}: {span}, and its pending row does not give {lowest}")
    else:
        print(f"FAIL  {args.key}: {span}" + (", and no pending row" if args.pending else ""))
    return 1


if __name__ == "__main__":
    sys.exit(main())
