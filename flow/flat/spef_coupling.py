#!/usr/bin/env python3
"""Copy a SPEF with every coupling capacitance put to ground, and optionally a coupling added between two nets.

A coupling put to ground keeps its value on each net that lists it, so a session at any coupling factor times the copy
as plain timing times the original.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--couple", nargs=2, metavar="NET", help="two nets to couple, by their names")
    parser.add_argument("--capacitance", type=float, default=0.0, help="added coupling, in the file's C_UNIT")
    arguments = parser.parse_args()

    names = {}
    wanted = set(arguments.couple or [])
    added = {}
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        section = None
        net = None
        index = 0
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*") and fields[0] != "*CAP" and section == "cap" and \
                    not fields[0][1:].isdigit():
                if net in added:
                    other = added.pop(net)
                    target.write(f"{index + 1} {net}:1 {other}:1 {arguments.capacitance}\n")
                section = None
            if not fields:
                target.write(line)
                continue
            if section == "map" and len(fields) == 2 and fields[1] in wanted:
                names[fields[1]] = fields[0]
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                section = None
                net = fields[1]
                index = 0
                if len(names) == 2 and net in names.values():
                    first, second = (names[name] for name in arguments.couple)
                    added[net] = second if net == first else first
                    line = f"*D_NET {net} {float(fields[2]) + arguments.capacitance:g}\n"
            elif fields[0] == "*CAP":
                section = "cap"
            elif section == "cap" and len(fields) == 4:
                index = int(fields[0])
                line = f"{fields[0]} {fields[1]} {fields[3]}\n"
            elif section == "cap" and len(fields) == 3:
                index = int(fields[0])
            target.write(line)
    if arguments.couple and len(names) != 2:
        print(f"spef coupling: {', '.join(sorted(wanted - set(names)))} not in {arguments.source}", file=sys.stderr)
        return 1
    if added:
        print(f"spef coupling: no *CAP section closed for {', '.join(added)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
