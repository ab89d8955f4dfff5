#!/usr/bin/env python3
"""Copy a flat Verilog netlist in its functional form, for comparison with the RTL.

The scan outputs and the scan inputs of hardened blocks exist only in the
stitched netlist.  Outputs named by --drop-output become internal wires, and
the pins named by --tie-pin (MODULE/PIN) are tied to 0 at every instance of
MODULE.  Tying a block's scan input is sound only where the block's own proof
shows that the input has no effect with scan disabled.
"""
import argparse
import re
import sys


def module_span(text, name):
    header = re.compile(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {name} not found")
    return match, text.index("endmodule", match.end())


def drop_outputs(text, top, ports):
    match, body_end = module_span(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[match.end():body_end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")

    return text[:match.start()] + f"module {top} ({kept});" + body + text[body_end:]


def tie_pin(text, module, pin):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    pieces = []
    position = 0
    tied = 0

    for match in instance.finditer(text):
        end = text.index(");", match.end())
        found = connection.search(text, match.end(), end)
        if not found:
            sys.exit(f"{module} {match.group(1)} has no connection to {pin}")

        # the connection ends at the bracket that closes its own
        depth = 1
        cursor = found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[cursor], 0)
            cursor += 1
        signal = text[found.end():cursor - 1].strip()
        width = len(signal[1:-1].split(",")) if signal.startswith("{") else 1

        pieces.append(text[position:found.end()])
        pieces.append(f"{width}'b0")
        position = cursor - 1
        tied += 1

    if not tied:
        sys.exit(f"no instance of {module}")
    pieces.append(text[position:])
    return "".join(pieces), tied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.drop_output:
        text = drop_outputs(text, args.top, args.drop_output)
    for item in args.tie_pin:
        module, _, pin = item.partition("/")
        text, count = tie_pin(text, module, pin)
        print(f"tied {pin} of {count} instances of {module}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
