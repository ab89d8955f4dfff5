#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;=:\[\]]")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
TIE_LOW = re.compile(r"^TIELO")
SPARE_FLOP = re.compile(r"spare_g\d{3,}_flop_\d+")
SPARE_TIED_PINS = ("D", "SI", "SE")
CHECKS_PER_FUNCTION = 2000


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.assigns = defaultdict(list)

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


# bits of a connection, most significant first
def expression(module, tokens):
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            raise TraceError(f"{module.name}: constant {token} in a connection is not traced")
        bits.extend(module.bits(token))
    return bits


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        for statement in statements(Path(path).read_text()):
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                statement = statement[statement.index(")") + 1:] if ")" in statement else []
                if not statement:
                    continue
                head = statement[0]
            if head == "endmodule":
                module = None
                continue
            if module is None:
                continue
            if head in ("input", "output", "inout", "wire"):
                names = statement[1:]
                bus = None
                if names and names[0] == "[":
                    bus = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if bus:
                        module.buses[name] = bus
                    if head != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = head
            elif head == "assign":
                equals = statement.index("=")
                left = expression(module, statement[1:equals])
                right = expression(module, statement[equals + 1:])
                for target, source in zip(left, right):
                    module.assigns[source].append(target)
            else:
                cell, name = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        end = index + 2
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = expression(module, statement[index + 3:end])
                        index = end + 1
                    else:
                        index += 1
                module.instances[name] = (cell, pins)
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    module.loads[bit].append((name, pin, position, len(bits)))
    return modules


def port_pin(pins, pin, bit_index):
    bits = pins.get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - bit_index]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    # scan pins that a net reaches through buffers and inverters, with the inversions on the way
    def successors(self, module, net, parity):
        found = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if module.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for target in module.assigns.get(net, []):
                stack.append((target, parity))
            for name, pin, position, width in module.loads.get(net, []):
                cell, pins = module.instances[name]
                if cell in self.modules:
                    if pin == "scan_in":
                        found.append(("block", name, width - 1 - position, parity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = pins.get("Y", [None])[0]
                    if output is not None:
                        stack.append((output, parity ^ bool(INVERTER.match(cell))))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, parity))
                elif pin == "D" and LATCH.match(cell):
                    found.append(("latch", name, parity))
        return found

    # stages of one chain as (path, kind, lag, parity), its flop count, and the scan_out bit and parity at its end
    # the lag of a stage is the number of shifts that its bit trails scan_in by
    def chain(self, module_name, chain):
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        start = f"scan_in[{chain}]"
        if module.ports.get(start) != "input":
            raise TraceError(f"{module_name}: no input port {start}")
        stages = []
        flops = 0
        net, parity = start, 0
        while True:
            found = self.successors(module, net, parity)
            if not found:
                raise TraceError(f"{module_name} chain {chain}: net {net} after {len(stages)} stages reaches "
                                 "no scan pin and no scan output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise TraceError(f"{module_name} chain {chain}: net {net} forks to {names}")
            kind, name, *rest = found[0]
            if kind == "port":
                end = re.fullmatch(r"scan_out\[(\d+)\]", name)
                if not end:
                    raise TraceError(f"{module_name} chain {chain}: ends at port {name}")
                result = (stages, flops, int(end.group(1)), rest[0])
                self.cache[key] = result
                return result
            cell, pins = module.instances[name]
            if kind == "flop":
                parity = rest[0]
                stages.append(([name], "flop", flops, parity))
                flops += 1
                net, parity = pins["QN"][0], parity ^ 1
            elif kind == "latch":
                if flops == 0:
                    raise TraceError(f"{module_name} chain {chain}: latch {name} ahead of every flop")
                parity = rest[0]
                stages.append(([name], "latch", flops - 1, parity))
                net = pins["Q"][0]
            else:
                inner, parity = rest
                child_stages, child_flops, child_end, child_parity = self.chain(cell, inner)
                for path, child_kind, lag, stage_parity in child_stages:
                    stages.append(([name] + path, child_kind, flops + lag, parity ^ stage_parity))
                flops += child_flops
                net = port_pin(pins, "scan_out", child_end)
                if net is None:
                    raise TraceError(f"{module_name}: {name} leaves scan_out[{child_end}] open")
                parity ^= child_parity

    # every flop of the module and of its blocks on exactly one chain, the spare flops aside, which are on none
    def check_cover(self, module_name, chains):
        visits = defaultdict(int)
        for chain in range(chains):
            for path, _, _, _ in self.chain(module_name, chain)[0]:
                visits[tuple(path)] += 1
        problems = []
        for path, count in visits.items():
            if count > 1:
                problems.append(f"{'/'.join(path)} on {count} chains")

        def flops_of(name, prefix):
            for instance, (cell, _) in self.modules[name].instances.items():
                if cell in self.modules:
                    yield from flops_of(cell, prefix + [instance])
                elif FLOP.match(cell):
                    yield tuple(prefix + [instance]), cell, name

        spares = []
        off_chain = []
        for path, cell, owner in flops_of(module_name, []):
            if SPARE_FLOP.fullmatch(path[-1].lstrip("\\")):
                spares.append((path, owner))
                if path in visits:
                    problems.append(f"spare flop {'/'.join(path)} ({cell}) on a chain")
                untied = self.untied(owner, path[-1])
                if untied:
                    problems.append(f"spare flop {'/'.join(path)} ({cell}) with {', '.join(untied)} not tied low")
            elif path not in visits:
                off_chain.append((path, cell))
        for path, cell in off_chain[:20]:
            problems.append(f"{'/'.join(path)} ({cell}) on no chain")
        if len(off_chain) > 20:
            problems.append(f"and {len(off_chain) - 20} more flops on no chain")
        if problems:
            raise TraceError(f"{module_name}: " + "; ".join(problems))
        return spares

    # pins of a spare flop that no low tie cell of its own module drives
    def untied(self, module_name, instance):
        module = self.modules[module_name]
        pins = module.instances[instance][1]
        untied = []
        for pin in SPARE_TIED_PINS:
            bits = pins.get(pin, [])
            ties = [name for bit in bits[:1] for name, tie_pin, _, _ in module.loads[bit]
                    if tie_pin == "L" and TIE_LOW.match(module.instances[name][0])]
            if len(bits) != 1 or not ties:
                untied.append(pin)
        return untied


def spare_line(top, spares):
    if not spares:
        return f"{top}: no spare flop in the netlist"
    own = defaultdict(set)
    placed = defaultdict(int)
    for path, owner in spares:
        own[owner].add(path[-1])
        placed[owner] += 1
    where = [f"{len(own[top])} in {top}"] if top in own else []
    where += [f"{len(own[owner])} in each of {placed[owner] // len(own[owner])} {owner}"
              for owner in sorted(own) if owner != top]
    examples = ", ".join("/".join(path) for path, _ in sorted(spares, key=lambda spare: len(spare[0]))[:3])
    flops, their = ("spare flops", "their") if len(spares) > 1 else ("spare flop", "its")
    return (f"{top}: {len(spares)} {flops} on no chain ({', '.join(where)}; {examples}"
            f"{', ...' if len(spares) > 3 else ''}): {their} D, SI and SE are tied (spare cells)")


def reference(path, kind):
    parts = []
    for name in path:
        parts.append(name + " " if name.startswith("\\") else name)
    return "dut." + ".".join(parts) + (".QN" if kind == "flop" else ".Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
        if args.top not in modules:
            raise TraceError(f"no module {args.top}")
        tracer = Tracer(modules)
        results = []
        for chain in range(args.chains):
            stages, flops, end, parity = tracer.chain(args.top, chain)
            if end != chain:
                raise TraceError(f"{args.top} chain {chain} ends at scan_out[{end}]")
            results.append((stages, flops, parity))
        spares = tracer.check_cover(args.top, args.chains)
    except TraceError as error:
        sys.exit(f"chains: {error}")

    report = []
    for chain, (stages, flops, parity) in enumerate(results):
        latches = sum(1 for stage in stages if stage[1] == "latch")
        report.append(f"chain {chain}: {flops} flops, {latches} latches, "
                      f"{'inverting' if parity else 'not inverting'}")
    report.append(spare_line(args.top, spares))
    summary = list(report)
    report.append("")
    report.append("chain stage lag parity cell")
    for chain, (stages, _, _) in enumerate(results):
        for index, (path, kind, lag, parity) in enumerate(stages):
            report.append(f"{chain} {index} {lag} {parity} {'/'.join(path)}")
    Path(args.report).write_text("\n".join(report) + "\n")

    # a flop is observed at QN, the complement of what it holds
    lines = [
        "// generated by chains.py from " + " ".join(args.netlists),
        f"localparam int CHAIN_COUNT = {args.chains};",
        "localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{" + ", ".join(str(r[1]) for r in results) + "};",
        "localparam int CHAIN_LATCHES [CHAIN_COUNT] = '{"
        + ", ".join(str(sum(1 for stage in r[0] if stage[1] == "latch")) for r in results) + "};",
        "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(str(r[2]) for r in results) + "};",
        f"localparam int CHAIN_LONGEST = {max(r[1] for r in results)};",
        "",
    ]
    checks = []
    for chain, (stages, _, _) in enumerate(results):
        for index, (path, kind, lag, parity) in enumerate(stages):
            observed_parity = parity ^ (kind == "flop")
            checks.append(f"  misses += stage_miss({chain}, {index}, {lag}, 1'b{observed_parity:d}, "
                          f"{reference(path, kind)}, shifted);")
    parts = [checks[start:start + CHECKS_PER_FUNCTION] for start in range(0, len(checks), CHECKS_PER_FUNCTION)]
    for number, part in enumerate(parts):
        lines.append(f"function automatic int stage_misses_{number}(int shifted);")
        lines.append("  int misses = 0;")
        lines.extend(part)
        lines.append("  return misses;")
        lines.append("endfunction")
        lines.append("")
    lines.append("function automatic int loaded_misses(int shifted);")
    lines.append("  return " + " + ".join(f"stage_misses_{number}(shifted)" for number in range(len(parts)))
                 + ";")
    lines.append("endfunction")
    Path(args.include).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
