#!/usr/bin/env python3
"""Copy a SPEF with its couplings to supply nets, or all its couplings, put to ground, and optionally a coupling added.

A coupling put to ground keeps its value on the net that lists it, so the timer counts it once at any coupling factor.
A supply is quiet, so its couplings are grounded in every read of the crosstalk bound. The copy is refused when the
source is cut short or holds a line of a net's capacitance that can't be read.
"""
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD", "VSS"}
DEF_NET = re.compile(r"^\s*-\s+(\S+)")


class SpefError(Exception):
    pass


def def_supplies(path):
    """Nets that a DEF marks USE POWER or USE GROUND, in its pins, nets and special nets."""
    if not path.is_file():
        raise SpefError(f"no {path}")
    found = set()
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section is None:
                continue
            match = DEF_NET.match(line)
            if match:
                net = match.group(1)
            if section == "PINS" and "NET" in fields:
                net = fields[fields.index("NET") + 1]
            if "USE" in fields:
                use = fields[fields.index("USE") + 1] if fields.index("USE") + 1 < len(fields) else ""
                if use in ("POWER", "GROUND") and net:
                    found.add(net)
    if not found:
        raise SpefError(f"{path}: no net marked USE POWER or USE GROUND")
    return found


def is_supply(node, names, supplies):
    """A node on a supply net, or a supply pin of an instance."""
    if node.startswith("*"):
        head, _, tail = node.partition(":")
        node = names.get(head, head) + (f":{tail}" if tail else "")
    net, _, pin = node.rpartition(":")
    return node in supplies or net in supplies or pin in supplies


def copy(arguments):
    supplies = set(SUPPLIES)
    for path in arguments.definition or []:
        supplies |= def_supplies(Path(path))

    source_path = Path(arguments.source)
    if not source_path.is_file():
        raise SpefError(f"no {source_path}")
    names = {}
    wanted = set(arguments.couple or [])
    mapped = {}
    added = {}
    grounded = 0
    couplings = 0
    nets = 0
    with open(source_path) as source, open(arguments.target, "w") as target:
        section = None
        net = None
        index = 0
        first = source.readline()
        if not first.startswith("*SPEF"):
            raise SpefError(f"{source_path}: no *SPEF header")
        target.write(first)
        for number, line in enumerate(source, 2):
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            if fields[0] in ("*POWER_NETS", "*GROUND_NETS"):
                supplies.update(fields[1:])
            if fields[0].startswith("*") and section in ("cap", "res", "conn") and not fields[0][1:].isdigit():
                if section == "cap" and net in added:
                    other = added.pop(net)
                    target.write(f"{index + 1} {net}:1 {other}{'' if other in supplies else ':1'} {arguments.capacitance}\n")
            if section == "map" and len(fields) == 2:
                names[fields[0]] = fields[1]
                if fields[1] in wanted:
                    mapped[fields[1]] = fields[0]
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*PORTS":
                section = None
            elif fields[0] == "*D_NET":
                if net is not None:
                    raise SpefError(f"{source_path}:{number}: *D_NET before the *END of {net}")
                section = "net"
                net = fields[1]
                nets += 1
                index = 0
                partner = [name for name in arguments.couple or [] if mapped.get(name) != net]
                if len(partner) == 1 and all(name in mapped or name in supplies for name in wanted):
                    added[net] = mapped.get(partner[0], partner[0])
                    line = f"*D_NET {net} {float(fields[2]) + arguments.capacitance:g}\n"
            elif fields[0] == "*CONN":
                section = "conn"
            elif fields[0] == "*CAP":
                section = "cap"
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0] == "*END":
                if net is None:
                    raise SpefError(f"{source_path}:{number}: *END outside a net")
                net = None
                section = None
            elif section == "cap":
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    raise SpefError(f"{source_path}:{number}: unparsed line '{line.strip()}'")
                try:
                    float(fields[-1])
                except ValueError:
                    raise SpefError(f"{source_path}:{number}: unparsed line '{line.strip()}'")
                index = int(fields[0])
                if len(fields) == 4:
                    couplings += 1
                    first_supply = is_supply(fields[1], names, supplies)
                    second_supply = is_supply(fields[2], names, supplies)
                    if arguments.ground == "all" or first_supply or second_supply:
                        grounded += first_supply or second_supply
                        kept = fields[2] if first_supply and not second_supply else fields[1]
                        line = f"{fields[0]} {kept} {fields[3]}\n"
            target.write(line)
        if net is not None:
            raise SpefError(f"{source_path}: cut short in {net}")
    if nets == 0:
        raise SpefError(f"{source_path}: no *D_NET")
    if arguments.couple:
        lost = [name for name in arguments.couple if name not in mapped and name not in supplies]
        if lost:
            raise SpefError(f"{', '.join(lost)} not in {source_path}")
    if added:
        raise SpefError(f"no *CAP section closed for {', '.join(added)}")
    return {"nets": nets, "couplings": couplings, "grounded": grounded, "supplies": sorted(supplies)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--ground", choices=["supply", "all"], default="all",
                        help="which couplings go to ground: those that name a supply net, or every one")
    parser.add_argument("--def", dest="definition", action="append",
                        help="a DEF whose power and ground nets count as supplies")
    parser.add_argument("--couple", nargs=2, metavar="NET",
                        help="two nets to couple, by their names; a supply is coupled on the other net alone")
    parser.add_argument("--capacitance", type=float, default=0.0, help="added coupling, in the file's C_UNIT")
    parser.add_argument("--count", help="writes the nets, the couplings and those to a supply")
    arguments = parser.parse_args()
    try:
        counts = copy(arguments)
    except (SpefError, OSError, ValueError, IndexError) as error:
        print(f"spef coupling: {error}", file=sys.stderr)
        Path(arguments.target).unlink(missing_ok=True)
        return 1
    text = (f"source {arguments.source}\nnets {counts['nets']}\ncouplings {counts['couplings']}\n"
            f"supply_couplings {counts['grounded']}\nsupplies {' '.join(counts['supplies'])}\n")
    if arguments.count:
        Path(arguments.count).write_text(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
