#!/usr/bin/env python3
"""Holds the top level's placed DEF and flow settings to its floorplan and scan targets."""

import argparse
import re
import sys

WEST = {"clk", "rst_n", "pri_valid", "pri_data", "pri_ready", "scan_en", "scan_in"}
EAST = {"sur_valid", "sur_data", "sur_ready", "p2_req", "p2_mask", "scan_out"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            pins.append((name.group(1), layer.group(1) if layer else None,
                         int(place.group(1)) / units if place else None, int(place.group(2)) / units if place else None))

    nets = section(text, "NETS")
    return die, components, pins, nets


def read_connections(nets):
    pins_of_net = {}
    net_of_pin = {}
    for entry in nets.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            pins_of_net.setdefault(net, []).append((inst, pin))
            net_of_pin[(inst, pin)] = net
    return pins_of_net, net_of_pin


def center(name, where, sizes, pins):
    if name == "PIN":
        return pins
    master, x, y = where[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def trace_chain(chain, masters, pins_of_net, net_of_pin):
    """Follows scan_in[chain] to scan_out[chain] through flops, lockup latches, slices and buffers."""
    def step_in(net, seen):
        found = []
        for inst, pin in pins_of_net.get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin == f"scan_out[{chain}]":
                found.append(("PIN", None))
            elif master.startswith("SDFH") and pin == "SI":
                found.append((inst, "QN"))
            elif master.startswith("DLL") and pin == "D":
                found.append((inst, "Q"))
            elif master == "vru_slice" and pin == f"scan_in[{chain}]":
                found.append((inst, f"scan_out[{chain}]"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A" and (inst, "Y") not in seen:
                seen.add((inst, "Y"))
                found += step_in(net_of_pin.get((inst, "Y")), seen)
        return found

    order = []
    net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
    while True:
        following = step_in(net, set())
        if len(following) != 1:
            return order, f"{len(following)} successors after {order[-1] if order else 'its input'}"
        inst, out = following[0]
        if inst == "PIN":
            return order, None
        if inst in order:
            return order, f"a loop at {inst}"
        order.append(inst)
        net = net_of_pin.get((inst, out))
        if net is None:
            return order, f"{inst} {out} drives nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="standard cell LEF, for cell sizes")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--flow", required=True, help="floorplan script, for its routing layers")
    parser.add_argument("--max-utilization", type=float, required=True)
    parser.add_argument("--max-channel", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True, help="keep-out around the slices, in um")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--aspect", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="width over height of the die")
    parser.add_argument("--max-scan-hop", type=float, required=True,
                        help="longest hop between the spine's scan flops and on to scan_out, in um")
    parser.add_argument("--pending", help="open rows: a failed item whose key stands there is reported OPEN")
    args = parser.parse_args()

    pending = set()
    if args.pending:
        with open(args.pending) as rows:
            pending = {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}

    sizes = read_sizes([args.lef, args.slice_lef])
    die, components, pins, nets = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    top = LAYERS.index(args.top_layer)
    results = []

    # a pending row keeps a known miss open, and one under which nothing fails is itself a fault
    def check(name, passed, detail):
        key = "top_check_" + name.replace(" ", "_")
        if key in pending:
            verdict = "FAIL" if passed else "OPEN"
            detail += f" (pending row {key}" + (", which must go)" if passed else ")")
            results.append(not passed)
        else:
            verdict = "PASS" if passed else "FAIL"
            results.append(passed)
        print(f"{verdict}  {name}: {detail}")

    aspect = die_width / die_height
    low, high = args.aspect
    check("outline", low <= aspect <= high,
          f"{die_width:.3f} x {die_height:.3f} um, width {aspect:.2f} times the height, allowed {low:g} to {high:g}")

    # slices
    slices = {}
    for name, master, x, y, orient in components:
        if master == "vru_slice":
            index = int(re.search(r"\[(\d+)\\?\]", name).group(1))
            slices[index] = (x, y, orient)
    width, height = sizes["vru_slice"]
    count = len(slices)
    check("slice count", count in (4, 6, 8) and sorted(slices) == list(range(count)), f"{count} slices")

    wrong = []
    for index, (x, y, orient) in sorted(slices.items()):
        south = y + height / 2 < die[1] + die_height / 2
        wanted = ("N", True) if index % 2 == 0 else ("FS", False)
        if (orient, south) != wanted:
            wrong.append(f"slice {index} {orient} {'south' if south else 'north'}")
        partner = slices.get(index ^ 1)
        if partner and abs(partner[0] - x) > 0.001:
            wrong.append(f"slice {index} not above or below slice {index ^ 1}")
    check("slice orientations", not wrong, ", ".join(wrong) or "even slices R0 south, odd slices MX north, in pairs")

    gaps = []
    for parity in (0, 1):
        row = sorted((x, index) for index, (x, y, orient) in slices.items() if index % 2 == parity)
        for (left, _), (right, _) in zip(row, row[1:]):
            gaps.append(right - (left + width))
    worst = max(gaps) if gaps else 0.0
    least = min(gaps) if gaps else 0.0
    check("channels between slices", 0 <= least and worst <= args.max_channel,
          f"{least:.3f} to {worst:.3f} um, limit {args.max_channel} um")

    # keep-outs: beside the slice rows, cells stand only in the end columns, clear of the halo
    west = min(x for x, y, orient in slices.values()) - args.halo
    east = max(x for x, y, orient in slices.values()) + width + args.halo
    south = die[1] + height + args.halo
    north = die[3] - height - args.halo
    intruders = []
    for name, master, x, y, orient in components:
        if master == "vru_slice" or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        beside = y < south or y + cell_height > north
        if beside and x + cell_width > west and x < east:
            intruders.append(name)
    check("keep-outs", not intruders,
          f"{len(intruders)} cells beside the slices or in their halo, such as {intruders[0]}" if intruders
          else f"no cell in the slice rows outside the end columns, halo {args.halo} um")

    # utilization of the rows outside the slices
    cell_area = 0.0
    missing = set()
    for name, master, x, y, orient in components:
        if master == "vru_slice":
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    free_area = die_width * die_height - count * width * height
    utilization = cell_area / free_area if free_area > 0 else 1.0
    check("utilization", not missing and utilization <= args.max_utilization,
          f"{utilization:.3f} of {free_area:.0f} um2 outside the slices, limit {args.max_utilization}"
          + (f", no size for {sorted(missing)}" if missing else ""))

    # pins
    misplaced = []
    for name, layer, x, y in pins:
        base = name.split("[")[0]
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        if abs(x - die[0]) < 1.0:
            side = "west"
        elif abs(x - die[2]) < 1.0:
            side = "east"
        else:
            side = "north or south"
        wanted = "west" if base in WEST else "east" if base in EAST else "none"
        if side != wanted:
            misplaced.append(f"{name} on the {side} edge")
        if layer not in LAYERS or LAYERS.index(layer) > top:
            misplaced.append(f"{name} on {layer}")
    check("pin sides", not misplaced and pins, ", ".join(misplaced[:8]) or f"{len(pins)} pins on the short edges")

    # routing layers
    flow_text = open(args.flow).read()
    setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", flow_text)
    high_wires = {layer for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", nets) if LAYERS.index(layer) > top}
    check("routing layers", setting is not None and LAYERS.index(setting.group(2)) <= top and not high_wires,
          f"signal layers {setting.group(1) + '-' + setting.group(2) if setting else 'not set'}"
          + (f", wires on {sorted(high_wires)}" if high_wires else ""))

    # scan
    masters = {name: master for name, master, *_ in components}
    plain = [name for name, master in masters.items() if master.startswith("DFF")]
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    # spare flops have D, SI and SE tied and stand on no chain
    spare_flops = {name for name in scan_flops if re.fullmatch(r"spare_g\d{3,}_flop_\d+", name)}
    scan_flops -= spare_flops
    if spare_flops:
        print(f"NOTE  {len(spare_flops)} spare flops on no chain: their D, SI and SE are tied (spare cells)")
    pins_of_net, net_of_pin = read_connections(nets)
    open_inputs = [name for name in scan_flops if (name, "SI") not in net_of_pin]
    check("scan flops", scan_flops and not plain and not open_inputs,
          f"{len(scan_flops)} scan flops, {len(plain)} plain flops, {len(open_inputs)} scan inputs open")

    chains = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name, *_ in pins if name.startswith("scan_in["))
    where = {name: (master, x, y) for name, master, x, y, orient in components}
    pin_places = {name: (x, y) for name, layer, x, y in pins}
    faults = []
    lengths = []
    long_hops = []
    longest = 0.0
    reached = set()
    for chain in chains:
        order, fault = trace_chain(chain, masters, pins_of_net, net_of_pin)
        reached.update(order)
        if fault:
            faults.append(f"chain {chain}: {fault}")
            continue
        visited = [int(re.search(r"\[(\d+)\\?\]", name).group(1)) for name in order if masters[name] == "vru_slice"]
        if visited != sorted(slices):
            faults.append(f"chain {chain}: slices in the order {visited}")
        lengths.append(sum(1 for name in order if name in scan_flops))

        # hops of the spine's part, from its first flop on; the hop from the last latch into it is left out
        spine = order[max(index for index, name in enumerate(order) if masters[name] == "vru_slice") + 1:]
        spine = [name for name in spine if name in scan_flops] + ["PIN"]
        port = pin_places.get(f"scan_out[{chain}]")
        if port is None or port[0] is None:
            faults.append(f"chain {chain}: scan_out[{chain}] unplaced")
            continue
        for source, sink in zip(spine, spine[1:]):
            (x1, y1), (x2, y2) = center(source, where, sizes, port), center(sink, where, sizes, port)
            length = abs(x1 - x2) + abs(y1 - y2)
            longest = max(longest, length)
            if length > args.max_scan_hop:
                long_hops.append((length, f"chain {chain} {source} to {sink} {length:.1f} um"))
    left = scan_flops - reached
    if left:
        faults.append(f"{len(left)} scan flops on no chain")
    check("scan chains", chains and not faults,
          "; ".join(faults[:4]) or f"{len(chains)} chains through every slice in order, "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} spine flops each")
    check("scan hops", chains and lengths and not faults and not long_hops,
          f"{len(long_hops)} hops over {args.max_scan_hop:g} um, the longest {'; '.join(text for length, text in sorted(long_hops, reverse=True)[:3])}"
          if long_hops
          else f"longest hop {longest:.1f} um between the spine's flops and to scan_out, limit {args.max_scan_hop:g} um"
          if not faults else "chains not traced")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
