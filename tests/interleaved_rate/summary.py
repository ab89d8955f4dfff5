#!/usr/bin/env python3
"""Summary of the workload run's interleaved rate over seeds, judged against the goal and the stated figures.

The stated figures are the lowest, median and highest rate over the seeds run. A rate short of the goal is
open only while the goal's pending row and every document named with --state give all three and the seeds.
"""
import argparse
import re
import statistics
import sys
from decimal import ROUND_HALF_UP, Decimal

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
        rate = Decimal(match[1])
    except ArithmeticError:
        raise LogError(f"{path}: FIGURE {FIGURE} {match[1]} is no number")
    if not rate.is_finite():
        raise LogError(f"{path}: FIGURE {FIGURE} {match[1]} is no number")
    window = re.search(r"^interleaved window: (\d+) cycles, (\d+) transfers, (\d+) pixel positions, "
                       r"FIFO contents at most ([\d.]+)% of them$", text, re.M)
    ready = re.search(r"^interleaved window: pri_ready high in ([\d.]+)% of cycles$", text, re.M)
    if not window or not ready:
        raise LogError(f"{path}: no interleaved window lines")
    return rate, [int(window[1]), int(window[2]), int(window[3])], float(window[4]), float(ready[1])


def two_places(value):
    return value.quantize(Decimal("0.01"), rounding=ROUND_HALF_UP)


def seed_span(seeds):
    """'seeds 1 to 256' for a run of consecutive seeds, else the seeds listed"""
    try:
        numbers = [int(seed) for seed in seeds]
    except ValueError:
        numbers = None
    if numbers and len(numbers) > 1 and numbers == list(range(numbers[0], numbers[0] + len(numbers))):
        return f"seeds {numbers[0]} to {numbers[-1]}"
    return ("seed " if len(seeds) == 1 else "seeds ") + ", ".join(seeds)


def gives(text, phrase):
    """the phrase with no digit or point run on at either end, whatever the spacing and line breaks"""
    pattern = r"\s+".join(re.escape(word) for word in phrase.split())
    return re.search(rf"(?<![\d.]){pattern}(?![\d])", text) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=Decimal, required=True)
    parser.add_argument("--seed", nargs=2, action="append", required=True, metavar=("SEED", "LOG"))
    parser.add_argument("--pending", help="pending rows; a rate short of the goal is open under the row --key")
    parser.add_argument("--key", default="vru:goals:bench_depth_pixels_per_clock_interleaved")
    parser.add_argument("--state", action="append", default=[], metavar="FILE",
                        help="a document that must state the figures while the rate is short")
    args = parser.parse_args()

    try:
        runs = [(seed, *read_run(log)) for seed, log in args.seed]
        row = read_pending(args.pending, args.key) if args.pending else None
        documents = [(path, read_text(path)) for path in args.state]
    except LogError as error:
        print(f"interleaved-rate: {error}", file=sys.stderr)
        return 2

    print("# written by tests/interleaved_rate/summary.py (make interleaved-rate)")
    print(f"seed  pixels/clock  cycles  transfers  positions  FIFO edge  pri_ready high  goal {args.goal}")
    for seed, rate, (cycles, transfers, positions), edge, ready in runs:
        verdict = "met" if rate >= args.goal else "SHORT"
        print(f"{seed:>4}  {rate:12.2f}  {cycles:6}  {transfers:9}  {positions:9}  {edge:8.2f}%  {ready:13.1f}%  {verdict}")

    rates = sorted(run[1] for run in runs)
    lowest, highest = two_places(rates[0]), two_places(rates[-1])
    median = two_places(statistics.median(rates))
    seeds = seed_span([run[0] for run in runs])
    short = sum(rate < args.goal for rate in rates)
    phrases = [f"{lowest} to {highest}", f"median {median}", seeds]
    print("")
    print("from   below  seeds")
    start = (rates[0] * 2).to_integral_value(rounding="ROUND_FLOOR") / 2
    while start <= rates[-1]:
        count = sum(start <= rate < start + Decimal("0.5") for rate in rates)
        print(f"{start:5.1f}  {start + Decimal('0.5'):5.1f}  {count:5}")
        start += Decimal("0.5")
    print(f"STATED  {lowest} to {highest}, median {median}, over {seeds}; {short} of {len(rates)} below {args.goal}")

    span = f"{lowest} to {highest}, median {median}, over {seeds} against {args.goal}"
    if short == 0 and row is None:
        print(f"PASS  {args.key}: {span}")
        return 0
    if short == 0:
        print(f"FAIL  {args.key}: {span}, met, but its pending row stands and must go")
        return 1
    if row is None:
        print(f"FAIL  {args.key}: {span}" + (", and no pending row" if args.pending else ""))
        return 1
    missing = [phrase for phrase in phrases if not gives(row, phrase)]
    if missing:
        print(f"FAIL  {args.key}: {span}, and its pending row does not give " + "; ".join(missing))
        return 1
    stale = [(path, [phrase for phrase in phrases if not gives(text, phrase)]) for path, text in documents]
    stale = [(path, missing) for path, missing in stale if missing]
    if stale:
        print(f"FAIL  {args.key}: {span}, and "
              + "; ".join(f"{path} does not state " + ", ".join(missing) for path, missing in stale))
        return 1
    stated = f", stated in {len(documents)} document" + ("s" if len(documents) > 1 else "") if documents else ""
    print(f"OPEN  {args.key}: {span}, pending with these figures{stated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
