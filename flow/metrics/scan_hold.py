#!/usr/bin/env python3
"""Counts the hold cells on the top's scan paths, for the run records.

Traces every chain of a routed top DEF from scan_in[k] to scan_out[k] and
counts the cells named hold<N> (those of hold repair) on the wire from each
chain element to the next, through every buffer and inverter.  Prints the
count on the spine's part (from the last lockup latch on, the hop into
scan_out included) and on the whole chains.  It reports figures and judges
nothing.

    python3 flow/metrics/scan_hold.py build/vru/final.def
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "vru"))
import check_top_floorplan as top  # noqa: E402


def hold_cells(net, masters, pins_of_net, net_of_pin):
    count = 0
    seen = set()
    stack = [net]
    while stack:
        for inst, pin in pins_of_net.get(stack.pop(), []):
            if re.match(r"(BUF|INV|HB|CKINV)", masters.get(inst, "")) and pin == "A" and inst not in seen:
                seen.add(inst)
                count += bool(re.fullmatch(r"hold\d+", inst))
                stack.append(net_of_pin.get((inst, "Y")))
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    _, components, pins, nets = top.read_def(sys.argv[1])
    masters = {name: master for name, master, *_ in components}
    pins_of_net, net_of_pin = top.read_connections(nets)
    chains = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name, *_ in pins if name.startswith("scan_in["))
    if not chains:
        sys.exit("no scan_in ports")
    spine = whole = 0
    for chain in chains:
        order, fault = top.trace_chain(chain, masters, pins_of_net, net_of_pin)
        if fault:
            sys.exit(f"chain {chain}: {fault}")
        whole += hold_cells(net_of_pin.get(("PIN", f"scan_in[{chain}]")), masters, pins_of_net, net_of_pin)
        last_slice = max(index for index, name in enumerate(order) if masters[name] == "vru_slice")
        for index, name in enumerate(order):
            master = masters[name]
            output = "QN" if master.startswith("SDFH") else "Q" if master.startswith("DLL") else f"scan_out[{chain}]"
            count = hold_cells(net_of_pin.get((name, output)), masters, pins_of_net, net_of_pin)
            whole += count
            if index > last_slice:
                spine += count
    print(f"{len(chains)} chains: {spine} hold cells on the spine's part, {whole} on the whole chains")


if __name__ == "__main__":
    main()
