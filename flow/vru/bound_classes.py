#!/usr/bin/env python3
"""Missed setup ends of a timing session, grouped by the logic that captures them."""

import argparse
import re
import sys

CLASSES = [
    ("scan inputs", r"/SI$"),
    ("broadcast stations", r"^u_spine\.g_pair\[\d\]\.u_bcast_station\."),
    ("survivor stations", r"^u_spine\.g_pair\[\d\]\.u_sur_station\."),
    ("pass-two stations", r"^u_spine\.g_pair\[\d\]\.u_p2_station\."),
    ("pass-two and survivor east end", r"^u_spine\.(p2_|u_sur_buffer|sur_)"),
    ("link decoder", r"^u_spine\.u_link_decode\."),
    ("other spine", r"^u_spine\."),
    ("slices", r"^g_slice\[\d\]\.u_slice/"),
    ("other", r"."),
]
SPINE = {"broadcast stations", "survivor stations", "pass-two stations", "pass-two and survivor east end"}
END = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("violations", help="violations_max.txt of a session")
    args = parser.parse_args()

    counts = {name: [0, 0.0, 0.0] for name, _ in CLASSES}
    ends = 0
    with open(args.violations) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("Endpoint") for line in lines):
        sys.exit("bound_classes: no end table in %s" % args.violations)
    for line in lines:
        match = END.match(line)
        if not match or match.group(5) != "VIOLATED":
            continue
        pin, slack = match.group(1), float(match.group(4))
        for name, pattern in CLASSES:
            if re.search(pattern, pin):
                entry = counts[name]
                entry[0] += 1
                entry[1] = min(entry[1], slack)
                entry[2] += slack
                break
        ends += 1

    print("class\tends\tworst_ps\ttotal_ps")
    for name, _ in CLASSES:
        count, worst, total = counts[name]
        print("%s\t%d\t%.1f\t%.1f" % (name, count, worst, total))
    spine = [counts[name] for name in SPINE]
    print("spine classes\t%d\t%.1f\t%.1f" % (sum(e[0] for e in spine), min(e[1] for e in spine), sum(e[2] for e in spine)))
    print("all\t%d\t%.1f\t%.1f" % (ends, min(e[1] for e in counts.values()), sum(e[2] for e in counts.values())))


if __name__ == "__main__":
    main()
