#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def stage_names(report):
    names = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit():
            names[(int(fields[0]), int(fields[1]))] = fields[4]
    return names


class Netlist:
    def __init__(self, text):
        self.text = text

    def span(self, name):
        pattern = re.compile(r"^[ \t]*(\w+)[ \t]+" + re.escape(name) + r"\s+\(.*?\);", re.M | re.S)
        match = pattern.search(self.text)
        if not match:
            sys.exit(f"break_chain: no instance {name}")
        if not match.group(1).startswith("SDF"):
            sys.exit(f"break_chain: {name} is a {match.group(1)}, not a scan flop")
        return match.start(), match.end()

    def pin(self, name, pin):
        start, end = self.span(name)
        match = re.search(r"\." + pin + r"\(([^()]*)\)", self.text[start:end])
        if not match:
            sys.exit(f"break_chain: {name} has no pin {pin}")
        return match.group(1)

    def connect(self, name, pin, net):
        start, end = self.span(name)
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", self.text[start:end])
        if count != 1:
            sys.exit(f"break_chain: {name} has no pin {pin}")
        self.text = self.text[:start] + body + self.text[end:]

    def rename(self, name, new_name):
        start, end = self.span(name)
        header = re.compile(r"[ \t]" + re.escape(name) + r"(?=\s+\()")
        body, count = header.subn(" " + new_name, self.text[start:end], count=1)
        if count != 1:
            sys.exit(f"break_chain: no instance header of {name}")
        self.text = self.text[:start] + body + self.text[end:]

    # a scan flop with D, SI and SE on a low tie cell of its own, clocked like the given flop, before the last endmodule
    def add_flop(self, name, clocked_like):
        clock = self.pin(clocked_like, "CLK")
        tie = f"{name}_tielo"
        cells = (f" wire {tie};\n TIELOx1_ASAP7_75t_L {tie}_0 (.L({tie}));\n"
                 f" SDFHx4_ASAP7_75t_L {name} (.CLK({clock}),\n    .D({tie}),\n    .SE({tie}),\n    .SI({tie}));\n")
        end = self.text.rfind("endmodule")
        if end < 0:
            sys.exit("break_chain: no endmodule")
        self.text = self.text[:end] + cells + self.text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="stage list of the intact netlist, from chains.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--cut", metavar="STAGE", help="leave the stage's scan input open")
    faults.add_argument("--stuck", metavar="STAGE", help="tie the stage's scan input high")
    faults.add_argument("--capture", metavar="STAGE", help="tie the stage's scan enable low")
    faults.add_argument("--skip", metavar="STAGE", help="feed the next stage from the stage's own input")
    faults.add_argument("--reorder", metavar="STAGE", help="exchange the stage with the next one")
    faults.add_argument("--swap", nargs=2, metavar="STAGE", help="exchange the scan inputs of two stages")
    faults.add_argument("--add-flop", metavar="NAME", help="add a flop with D, SI and SE tied low, on no chain")
    faults.add_argument("--rename", nargs=2, metavar=("STAGE", "NAME"), help="give the stage's flop another name")
    args = parser.parse_args()

    names = stage_names(args.report)

    # CHAIN:STAGE as counted from scan_in in the report, a flop of the netlist's own module
    def stage(text, offset=0):
        chain, index = (int(field) for field in text.split(":"))
        key = (chain, index + offset)
        if key not in names:
            sys.exit(f"break_chain: no stage {key[0]}:{key[1]} in {args.report}")
        if "/" in names[key]:
            sys.exit(f"break_chain: {names[key]} lies inside a block")
        return names[key]

    netlist = Netlist(Path(args.netlist).read_text())
    if args.cut:
        netlist.connect(stage(args.cut), "SI", "")
    elif args.stuck:
        netlist.connect(stage(args.stuck), "SI", "1'b1")
    elif args.capture:
        netlist.connect(stage(args.capture), "SE", "1'b0")
    elif args.skip:
        netlist.connect(stage(args.skip, 1), "SI", netlist.pin(stage(args.skip), "SI"))
    elif args.reorder:
        first, second, third = (stage(args.reorder, offset) for offset in range(3))
        nets = [netlist.pin(name, "SI") for name in (first, second, third)]
        netlist.connect(second, "SI", nets[0])
        netlist.connect(first, "SI", nets[2])
        netlist.connect(third, "SI", nets[1])
    elif args.add_flop:
        netlist.add_flop(args.add_flop, stage("0:0"))
    elif args.rename:
        netlist.rename(stage(args.rename[0]), args.rename[1])
    else:
        first, second = (stage(text) for text in args.swap)
        nets = [netlist.pin(name, "SI") for name in (first, second)]
        netlist.connect(first, "SI", nets[1])
        netlist.connect(second, "SI", nets[0])

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(netlist.text)


if __name__ == "__main__":
    main()
