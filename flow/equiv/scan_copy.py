#!/usr/bin/env python3
"""Copy a flat netlist with its scan paths tied to 0, or with one scan path made to carry data in func."""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]|\s+")


def fail(message):
    sys.exit(f"scan_copy: {message}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def module_body(text, top):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        fail(f"module {top} not found")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {top} has no end")
    ports = {name.strip() for name in match.group(1).split(",")}
    return match.end(), end, ports


def closing(text, start):
    # index of the bracket that closes the one before start
    depth = 1
    cursor = start
    while depth:
        char = text[cursor]
        if char == "\\":
            while not text[cursor].isspace():
                cursor += 1
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        cursor += 1
    return cursor - 1


class Netlist:
    def __init__(self, text, top):
        self.text = text
        self.top = top
        self.start, self.end, self.ports = module_body(text, top)
        if re.search(r"^\s*assign\b", text[self.start:self.end], re.M):
            fail(f"{top} holds assign statements, which this copy does not follow")
        self.instances = []
        for match in INSTANCE.finditer(text, self.start, self.end):
            if match.group(1) in ("input", "output", "inout", "wire", "module"):
                continue
            stop = closing(text, match.end())
            pins = {}
            for pin in re.finditer(r"\.\s*(\w+)\s*\(", text[match.end():stop]):
                first = match.end() + pin.end()
                pins[pin.group(1)] = (first, closing(text, first))
            self.instances.append((match.group(1), bare(match.group(2)), pins))
        if not self.instances:
            fail(f"{top} has no instances")
        self.edits = {}

    def connection(self, span):
        return self.text[span[0]:span[1]].strip()

    def pins(self, pattern, by_cell):
        target, _, pin = pattern.rpartition("/")
        if not target or not pin:
            fail(f"{pattern} is not NAME/PIN")
        found = []
        for cell, name, pins in self.instances:
            if fnmatch.fnmatchcase(cell if by_cell else name, target) and pin in pins:
                found.append((cell, name, pin, pins[pin]))
        if not found:
            fail(f"{pattern} matches no pin")
        return found

    def set(self, span, value):
        self.edits[span] = value

    def tie(self, span):
        signal = self.connection(span)
        width = len(split_concat(signal)) if signal.startswith("{") else 1
        self.set(span, f"{width}'b0")

    def tie_nets(self, nets, keep):
        # every connection that reads one of the nets, the driver's own pin aside
        tied = 0
        for _, _, pins in self.instances:
            for span in pins.values():
                if span in keep:
                    continue
                signal = self.edits.get(span, self.text[span[0]:span[1]])
                pieces = []
                changed = False
                for token in TOKEN.findall(signal):
                    if normal(token) in nets:
                        pieces.append("1'b0")
                        tied += 1
                        changed = True
                    else:
                        pieces.append(token)
                if "".join(TOKEN.findall(signal)) != signal:
                    fail(f"can't read the connection {signal.strip()}")
                if changed:
                    self.set(span, "".join(pieces))
        return tied

    def write(self, path):
        pieces = []
        position = 0
        for span in sorted(self.edits):
            pieces.append(self.text[position:span[0]])
            pieces.append(self.edits[span])
            position = span[1]
        pieces.append(self.text[position:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def normal(token):
    token = token.strip()
    return bare(token) if token.startswith("\\") else re.sub(r"\s+", "", token)


def split_concat(signal):
    return [piece for piece in signal.strip()[1:-1].split(",") if piece.strip()]


def tie(args, netlist):
    for pattern in args.tie_pin:
        found = netlist.pins(pattern, by_cell=True)
        for _, _, _, span in found:
            netlist.tie(span)
        print(f"tied {pattern} at {len(found)} instances")

    for pattern in args.tie_loads:
        found = netlist.pins(pattern, by_cell=False)
        nets = set()
        for _, name, pin, span in found:
            signal = netlist.connection(span)
            if not signal or signal.startswith("{") or "'" in signal:
                fail(f"{name}/{pin} drives no single net ({signal})")
            net = normal(signal)
            if net in netlist.ports or net.split("[")[0] in netlist.ports:
                fail(f"{name}/{pin} drives the port {net}, which can't be tied")
            nets.add(net)
        count = netlist.tie_nets(nets, {span for *_, span in found})
        print(f"tied {count} further loads of the {len(nets)} nets on {pattern}")

    for port in args.tie_input:
        if port not in netlist.ports:
            fail(f"{netlist.top} has no port {port}")
        declaration = re.search(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?" + re.escape(port) + r"\s*;",
                                netlist.text[netlist.start:netlist.end], re.M)
        if not declaration:
            fail(f"{port} is no input of {netlist.top}")
        if declaration.group(1):
            high, low = int(declaration.group(1)), int(declaration.group(2))
            nets = {f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            nets = {port}
        if nets != {port}:
            for _, name, pins in netlist.instances:
                for span in pins.values():
                    if port in {normal(token) for token in TOKEN.findall(netlist.text[span[0]:span[1]])}:
                        fail(f"{name} takes {port} as a whole bus, which this copy does not tie")
        count = netlist.tie_nets(nets, set())
        if not count:
            fail(f"the input {port} has no load")
        print(f"tied {count} loads of the input {port}")


def fault(args, netlist):
    # a spare flop has D, SI and SE tied and no load, so the fault goes to the first flop that is not a spare
    found = [entry for entry in netlist.pins(args.pin, by_cell=True) if not re.match(r"spare_g\d+_", entry[1])]
    if not found:
        fail(f"no pin {args.pin} outside the spares")
    cell, name, pin, span = found[0]
    if args.constant is not None:
        value = f"1'b{args.constant}"
    elif args.port:
        if args.port.split("[")[0] not in netlist.ports:
            fail(f"{netlist.top} has no port {args.port}")
        value = args.port
    else:
        _, source, source_pin, source_span = netlist.pins(args.net_of, by_cell=False)[0]
        value = netlist.connection(source_span)
        print(f"source: {source}/{source_pin} on net {value}")
    print(f"fault: {name}/{pin} ({cell}) was {netlist.connection(span)}, now {value}")
    netlist.set(span, value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("tie", help="tie the scan paths to 0; every pattern must match")
    copy.add_argument("--tie-pin", action="append", default=[], metavar="CELL/PIN",
                      help="the pin at every instance of a cell that the glob matches")
    copy.add_argument("--tie-loads", action="append", default=[], metavar="INSTANCE/PIN",
                      help="every load of the net on the pin of each instance that the glob matches")
    copy.add_argument("--tie-input", action="append", default=[], metavar="PORT",
                      help="every load of the input port")
    broken = commands.add_parser("fault", help="connect one pin elsewhere")
    broken.add_argument("--pin", required=True, metavar="CELL/PIN", help="the pin of the first instance that matches")
    source = broken.add_mutually_exclusive_group(required=True)
    source.add_argument("--constant", choices=["0", "1"])
    source.add_argument("--net-of", metavar="INSTANCE/PIN", help="the net on the first pin that matches")
    source.add_argument("--port", help="an input port or one of its bits")
    for command in (copy, broken):
        command.add_argument("--top", required=True)
        command.add_argument("netlist")
        command.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read(), args.top)
    if args.command == "tie":
        if not (args.tie_pin or args.tie_loads or args.tie_input):
            fail("nothing to tie")
        tie(args, netlist)
    else:
        fault(args, netlist)
    netlist.write(args.output)


if __name__ == "__main__":
    main()
