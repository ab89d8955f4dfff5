#!/usr/bin/env python3
"""Port budgets of the slice, from the times at its pins in the routed top.

Budgets count from the slice's mean clock arrival at its registers, as its own SDC does: the top's arrival at the
slice's clock pin (midway between early and late) plus the slice's own mean latency from that pin. The top's use of an
input is the data's arrival after that origin; of an output, the time that the top spends after the pin. Each budget
is that use plus half of the slack of the path through the pin, so that the top and the slice keep equal shares of
it. The worst bit of each port over every copy binds.
"""

import argparse
import math
import re
import sys

IGNORED = {"clk", "scan_en", "scan_in", "scan_out", "slice_id"}


def fail(message):
    print(f"FAIL slice budgets: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")
    if not math.isfinite(value):
        return None
    return value


def read_latency(path):
    for line in open(path):
        words = line.split("\t")
        if words[0] == "mean_register" and len(words) == 2:
            value = number(words[1].strip(), path)
            if value is not None:
                return value
    fail(f"no mean register latency in {path}")


def read_output_holds(path):
    """{port: ps} the earliest change of each output after the slice's mean register clock, over its bits."""
    holds = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "output":
            continue
        if len(words) != 3:
            fail(f"{path}: unparsed line: {line.strip()}")
        value = number(words[2], path)
        if value is None:
            continue
        port = port_of(words[1].replace("\\", ""))
        holds[port] = min(value, holds.get(port, value))
    if not holds:
        fail(f"no output hold times in {path}")
    return holds


def read_pins(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "pin", "direction", "arrival_max", "arrival_min", "arrival_max_rise",
                    "arrival_min_rise", "required_max", "required_min", "slack_max", "slack_min"]
        if head != expected:
            fail(f"{path}: unexpected columns {head}")
        for number_, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(expected):
                fail(f"{path}:{number_}: unparsed line")
            row = dict(zip(expected, words))
            for key in expected[3:]:
                row[key] = number(row[key], f"{path}:{number_}")
            rows[(row["instance"], row["pin"])] = row
    if not rows:
        fail(f"{path}: no pins")
    return rows


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def measure(pins, latency, period, corner):
    """{(port, direction): [use, instance, pin, bound]} at one corner: the worst use of each port by the top, and the
    bound that the slice's side leaves it (use plus slack through the pin, at its tightest bit)."""
    origins = {}
    for (instance, pin), row in pins.items():
        if pin == "clk":
            if row["arrival_max_rise"] is None or row["arrival_min_rise"] is None:
                fail(f"{instance}/clk has no clock arrival")
            origins[instance] = (row["arrival_max_rise"] + row["arrival_min_rise"]) / 2 + latency
    if not origins:
        fail("no slice clock pins")
    worst = {}
    for (instance, pin), row in pins.items():
        port = port_of(pin)
        if port in IGNORED or row["direction"] not in ("input", "output"):
            continue
        origin = origins.get(instance)
        if origin is None:
            fail(f"{instance} has no clock pin")
        if row["direction"] == "input":
            key = "arrival_max" if corner == "max" else "arrival_min"
            if row[key] is None:
                continue
            use = row[key] - origin
        else:
            key = "required_max" if corner == "max" else "required_min"
            if row[key] is None:
                continue
            use = origin + period - row[key] if corner == "max" else origin - row[key]
        slack = row["slack_max" if corner == "max" else "slack_min"]
        bound = None if slack is None else (use + slack if corner == "max" else use - slack)
        entry = (port, row["direction"])
        if entry not in worst:
            worst[entry] = [use, instance, pin, bound]
            continue
        record = worst[entry]
        if use > record[0] if corner == "max" else use < record[0]:
            record[:3] = [use, instance, pin]
        if bound is not None and (record[3] is None or (bound < record[3] if corner == "max" else bound > record[3])):
            record[3] = bound
    return worst


def derive(late, early, margin, early_margin, step, share, holds=None):
    """Each latest time is the top's worst use plus a share of the gap to the bound that the slice's side leaves.
    Each earliest time is the top's earliest use less the early margin; an output's is never above 0."""
    budgets = {}
    for entry in sorted(set(late) | set(early)):
        if entry not in late or entry not in early:
            fail(f"{entry[0]} is timed at one corner only")
        use, _, _, bound = late[entry]
        gap = max(0.0, bound - use) if bound is not None else 0.0
        high = int(math.ceil((use + share * gap + margin) / step) * step)
        use = early[entry][0]
        low = int(math.floor((use - early_margin) / step) * step)
        # an input's earliest time holds in both modes, because the top drives these pins from the same registers in
        # each; an output's stays at most the flat 0, which would otherwise ask the slice to hold it longer
        if entry[1] == "output":
            # an output's earliest time is what the slice can promise, its own earliest change less the margin,
            # so that the top need not pad its capture registers for the slice's clock-to-output
            if holds is not None and entry[0] in holds:
                low = int(math.ceil(-(holds[entry[0]] - early_margin) / step) * step)
            low = min(0, low)
        budgets[entry] = (low, high)
    return budgets


SHIFT_BUDGET = 2000

BEGIN = "# derived port budgets"
END = "# end of derived port budgets"


def block_of(path):
    lines = open(path).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        fail(f"{path}: no single block of derived port budgets")
    return lines, lines.index(BEGIN), lines.index(END)


def read_committed(path):
    lines, begin, end = block_of(path)
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?\d+) \[get_ports \{(\w+)(?:\[\*\])?\}\]$")
    for line in lines[begin + 1:end]:
        line = line.strip()
        if not line.startswith("set_"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        direction, side, value, port = match.groups()
        entry = (port, direction)
        low, high = budgets.get(entry, (None, None))
        if side == "max":
            high = int(value)
        else:
            low = int(value)
        budgets[entry] = (low, high)
    if not budgets or any(None in pair for pair in budgets.values()):
        fail(f"{path}: no budgets, or a port without both bounds")
    return budgets


def has_bus(pins, port):
    return any(port_of(pin) == port and pin != port for _, pin in pins)


def write_sdc(path, budgets, pins, source):
    lines, begin, end = block_of(path)
    block = [BEGIN,
             f"# written by flow/budgets/slice_budgets.py from {source} (make slice-budgets)",
             "# worst bit over every copy in ps from the mean clock arrival, with margin",
             'if {$mode eq "func"} {']
    for (port, direction), (low, high) in budgets.items():
        name = f"{port}[*]" if has_bus(pins, port) else port
        block.append(f"  set_{direction}_delay {{*}}$outside -max {high} [get_ports {{{name}}}]")
        if direction == "output":
            block.append(f"  set_{direction}_delay {{*}}$outside -min {low} [get_ports {{{name}}}]")
    block.append("}")
    block.append("# earliest input times, in both modes")
    for (port, direction), (low, high) in budgets.items():
        name = f"{port}[*]" if has_bus(pins, port) else port
        if direction == "input":
            block.append(f"set_{direction}_delay {{*}}$outside -min {low} [get_ports {{{name}}}]")
    block.append(END)
    open(path, "w").write("\n".join(lines[:begin] + block + lines[end + 1:]))


def write_toml(path, budgets, pins):
    lows = [low for low, _ in budgets.values()]
    highs = [high for _, high in budgets.values()]
    with open(path, "w") as out:
        out.write("# generated by flow/budgets/slice_budgets.py with the SDC budgets beside it\n")
        out.write("# each port's own budget, derived from the routed top; the first entry is the loosest of them\n")
        out.write(f'[[timing.port]]\nname = "*"\nmodes = ["func"]\n')
        out.write(f"input_ns = [{max(lows) / 1000:.3f}, {min(highs) / 1000:.3f}]\n")
        out.write(f"output_ns = [{max(lows) / 1000:.3f}, {min(highs) / 1000:.3f}]\n")
        out.write('driver = "BUFx4_ASAP7_75t_L"\nload_ff = 10\n')
        for (port, direction), (low, high) in budgets.items():
            name = f"{port}*" if has_bus(pins, port) else port
            key = "input_ns" if direction == "input" else "output_ns"
            out.write(f'\n[[timing.port]]\nname = "{name}"\nmodes = ["func"]\n{key} = [{low / 1000:.3f}, {high / 1000:.3f}]\n')

        # scan shift at 100 MHz, with the earliest input times of the functional mode
        input_lows = [low for (_, direction), (low, _) in budgets.items() if direction == "input"]
        out.write(f'\n[[timing.port]]\nname = "*"\nmodes = ["shift"]\n')
        out.write(f"input_ns = [{max(input_lows + [0]) / 1000:.3f}, {SHIFT_BUDGET / 1000:.3f}]\n")
        out.write(f"output_ns = [0.000, {SHIFT_BUDGET / 1000:.3f}]\n")
        out.write('driver = "BUFx4_ASAP7_75t_L"\nload_ff = 10\n')
        for (port, direction), (low, _) in budgets.items():
            if direction == "input":
                name = f"{port}*" if has_bus(pins, port) else port
                out.write(f'\n[[timing.port]]\nname = "{name}"\nmodes = ["shift"]\ninput_ns = [{low / 1000:.3f}, {SHIFT_BUDGET / 1000:.3f}]\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["derive", "check"])
    parser.add_argument("--top-slow", required=True, help="pin times of the top at the slow corner")
    parser.add_argument("--top-fast", required=True, help="pin times of the top at the fast corner")
    parser.add_argument("--top-fast-shift", help="pin times of the top at the fast corner in scan shift")
    parser.add_argument("--slice-slow", required=True, help="the slice's mean latency at the slow corner")
    parser.add_argument("--slice-fast", required=True, help="the slice's mean latency at the fast corner")
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--margin", type=float, default=5.0, help="ps added to each budget")
    # the top's flow repairs hold to 8 ps beyond each earliest time of its budget views, so an earliest time close
    # to the top's use would have it pad pins that already arrive late enough
    parser.add_argument("--early-margin", type=float, default=15.0, help="ps taken off each earliest use")
    parser.add_argument("--share", type=float, default=0.4, help="share of the slack through a pin that the top keeps")
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--sdc", required=True, help="the slice's SDC, whose block of budgets derive writes and check reads")
    parser.add_argument("--toml", help="the budgets as sign-off entries, written by derive")
    parser.add_argument("--source", default="the routed top")
    parser.add_argument("--report", help="table of the figures")
    args = parser.parse_args()

    slow = read_pins(args.top_slow)
    fast = read_pins(args.top_fast)
    late = measure(slow, read_latency(args.slice_slow), args.period, "max")
    early = measure(fast, read_latency(args.slice_fast), args.period, "min")

    if args.report:
        with open(args.report, "w") as out:
            out.write("port\tdirection\tlate_ps\tlate_bound_ps\tlate_at\tearly_ps\tearly_bound_ps\tearly_at\n")
            for entry in sorted(late):
                out.write(f"{entry[0]}\t{entry[1]}\t{late[entry][0]:.1f}\t{late[entry][3]:.1f}\t{late[entry][1]}/{late[entry][2]}\t"
                          f"{early[entry][0]:.1f}\t{early[entry][3]:.1f}\t{early[entry][1]}/{early[entry][2]}\n")

    if args.command == "derive":
        budgets = derive(late, early, args.margin, args.early_margin, args.step, args.share, read_output_holds(args.slice_fast))
        write_sdc(args.sdc, budgets, slow, args.source)
        if args.toml:
            write_toml(args.toml, budgets, slow)
        for (port, direction), (low, high) in budgets.items():
            print(f"{direction:6} {port:16} min {low:5.0f} max {high:5.0f}")
        return

    committed = read_committed(args.sdc)
    misses = []
    for entry in sorted(late):
        if entry not in committed:
            misses.append(f"{entry[0]} has no budget")
            continue
        low, high = committed[entry]
        if late[entry][0] > high:
            misses.append(f"{entry[1]} {entry[0]} uses {late[entry][0]:.1f} ps late at {late[entry][1]}/{late[entry][2]}, "
                          f"budget {high}")
        if early[entry][0] < low:
            misses.append(f"{entry[1]} {entry[0]} uses {early[entry][0]:.1f} ps early at {early[entry][1]}/{early[entry][2]}, "
                          f"budget {low}")
    # the earliest input times hold in scan shift too
    if args.top_fast_shift:
        shift = measure(read_pins(args.top_fast_shift), read_latency(args.slice_fast), args.period, "min")
        for entry in sorted(shift):
            if entry[1] == "input" and entry in committed and shift[entry][0] < committed[entry][0]:
                misses.append(f"input {entry[0]} uses {shift[entry][0]:.1f} ps early in shift at "
                              f"{shift[entry][1]}/{shift[entry][2]}, budget {committed[entry][0]}")
    if misses:
        for miss in misses:
            print("  " + miss)
        fail(f"{len(misses)} ports outside their budgets")
    print(f"PASS slice budgets: {len(late)} ports of every slice within the budgets of {args.sdc}")


if __name__ == "__main__":
    main()
