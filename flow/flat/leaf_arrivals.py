#!/usr/bin/env python3
"""Compare the clock arrivals of one leaf's registers in a session of the crosstalk bound with plain timing.

Exit status 0 when every register of the leaf has the same early and late arrival in both, to within the tolerance,
1 when one differs, 2 when a session lists no arrival or can't be read.
"""
import argparse
import sys
from pathlib import Path


def arrivals(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise ValueError(f"no {path}")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "leaf_clock":
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line '{line}'")
            found[fields[1]] = (float(fields[2]), float(fields[3]))
    if not found:
        raise ValueError(f"{path}: no leaf_clock")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plain", required=True, help="session read with one factor on every net")
    parser.add_argument("--bound", required=True, help="session of the bound")
    parser.add_argument("--tolerance", type=float, default=0.01, help="in ps")
    arguments = parser.parse_args()
    try:
        plain = arrivals(arguments.plain)
        bound = arrivals(arguments.bound)
    except ValueError as error:
        print(f"leaf arrivals: {error}", file=sys.stderr)
        return 2
    if set(plain) != set(bound):
        print("leaf arrivals: the sessions list other clock pins", file=sys.stderr)
        return 2
    worst = 0.0
    for pin in sorted(plain):
        early = bound[pin][0] - plain[pin][0]
        late = bound[pin][1] - plain[pin][1]
        worst = max(worst, abs(early), abs(late))
        print(f"{pin}  plain {plain[pin][0]:.3f} {plain[pin][1]:.3f}  bound {bound[pin][0]:.3f} {bound[pin][1]:.3f}"
              f"  early {early:+.3f} late {late:+.3f}")
    verdict = "equal" if worst <= arguments.tolerance else "differ"
    print(f"leaf arrivals {verdict}: {len(plain)} clock pins, largest difference {worst:.3f} ps")
    return 0 if verdict == "equal" else 1


if __name__ == "__main__":
    sys.exit(main())
