#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLOTS = 2
LANES = 8

# the workload test's window runs from the first primitive of bin 24 to the last of its 96 bins of 16 primitives,
# counted in link transfers from the start of recording
FIRST_TRANSFER = 384
LAST_TRANSFER = 1535


def fail(message):
    print(f"memory-shares: {message}", file=sys.stderr)
    sys.exit(2)


# probe

def probe_signals(slice_index):
    slice_path = f"vru_tb.dut.g_slice[{slice_index}].u_slice"
    buffer = f"{slice_path}.u_tile_buffer"
    signals = [
        ("presenting", 1, "vru_tb.presenting"),
        ("pri_valid", 1, "vru_tb.pri_valid"),
        ("pri_ready", 1, "vru_tb.pri_ready"),
        ("record_transfers", 1, "vru_tb.record_transfers"),
        ("stamp_valid", 1, f"{slice_path}.u_depth_test.stamp_valid"),
        ("stamp_slot", 1, f"{slice_path}.u_depth_test.stamp_slot"),
        ("stamp_cover", LANES, f"{slice_path}.u_depth_test.stamp_cover"),
        ("pass_one_read", 1, f"{buffer}.pass_one_read_valid"),
        ("pass_one_read_slot", 1, f"{buffer}.pass_one_read_slot"),
        ("resolve_read", SLOTS, f"{buffer}.resolve_read_valid"),
        ("pass_two_read", 1, f"{buffer}.pass_two_read_valid"),
        ("pass_two_read_slot", 1, f"{buffer}.pass_two_read_slot"),
        ("slot_answer", SLOTS, f"{buffer}.slot_answer"),
        ("clearing", 1, f"{buffer}.clearing"),
        ("resolve_write", SLOTS, f"{buffer}.resolve_write_valid"),
        ("pass_one_write_slot", 1, f"{buffer}.pass_one_write_slot"),
        ("pass_one_write_lanes", LANES, f"{buffer}.pass_one_write_lanes"),
    ]
    for slot in range(SLOTS):
        for lane in range(LANES):
            macro = f"{buffer}.g_slot[{slot}].g_lane[{lane}].u_ram.u_macro"
            signals.append((f"tile_{slot}_{lane}_ren_in", 1, f"{macro}.ren_in"))
            signals.append((f"tile_{slot}_{lane}_wen_in", 1, f"{macro}.wen_in"))
    for slot in range(SLOTS):
        macro = f"{slice_path}.u_survivor_path.u_list_store.g_slot[{slot}].u_ram.u_macro"
        signals.append((f"list_{slot}_ce_in", 1, f"{macro}.ce_in"))
    return signals


# The probe takes every signal at the falling edge into a register of its own, which holds the value that the next
# rising edge sees. Wires that only alias the design's nets are not traced once the design's tracing is off.
def probe_text(slice_index):
    signals = probe_signals(slice_index)
    lines = ["module memory_probe;", "  logic clk;"]
    for name, width, _ in signals:
        lines.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += ["", "  always @(vru_tb.clk) clk = vru_tb.clk;", "", "  always @(negedge vru_tb.clk) begin"]
    for name, _, path in signals:
        lines.append(f"    {name} <= {path};")
    lines += [
        "  end",
        "",
        "  string file = \"memory_probe.vcd\";",
        "  initial begin",
        "    void'($value$plusargs(\"memory_vcd=%s\", file));",
        "    $dumpfile(file);",
        "    $dumpvars(1, memory_probe);",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# trace

def read_trace(path):
    try:
        handle = open(path, "r", errors="replace")
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    names = {}
    scale_ps = None
    in_timescale = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            text = " ".join(words).replace("$timescale", "").replace("$end", "").strip()
            if text:
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"{path}: timescale '{text}' not understood")
                scale_ps = int(match[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[match[2]]
            in_timescale = "$end" not in words
            continue
        if words[0] == "$var" and len(words) >= 5:
            names.setdefault(words[3], []).append(words[4])
        elif words[0] == "$enddefinitions":
            break
    else:
        fail(f"{path}: no header end, not a VCD")
    if scale_ps is None:
        fail(f"{path}: no timescale")
    current = {name: 0 for group in names.values() for name in group}
    missing = [name for name in ["clk"] + [signal[0] for signal in probe_signals(0)] if name not in current]
    if missing:
        fail(f"{path}: no {', '.join(missing[:4])}{' and more' if len(missing) > 4 else ''}, not a memory probe's trace")
    pending = {}
    edges = []
    samples = []
    time = 0

    def settle():
        if pending.get("clk") == 1 and current["clk"] == 0:
            edges.append(time * scale_ps / 1000.0)
            samples.append(dict(current))
        current.update(pending)
        pending.clear()

    for line in handle:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        kind = line[0]
        if kind == "#":
            settle()
            try:
                time = int(line[1:])
            except ValueError:
                fail(f"{path}: bad time '{line}'")
            continue
        if kind in "01xzXZ":
            value, code = line[0], line[1:]
        elif kind in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{path}: bad change '{line}'")
            value, code = parts
        else:
            continue
        if code not in names:
            continue
        bits = value.lower().replace("x", "0").replace("z", "0")
        number = int(bits, 2) if bits else 0
        for name in names[code]:
            pending[name] = number
    settle()
    handle.close()
    if not edges:
        fail(f"{path}: clk never rises")
    return edges, samples


# window

def read_log(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def figure(log, name, path):
    try:
        return float(name)
    except ValueError:
        pass
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", log, re.M)
    if not found:
        fail(f"{path} prints no FIGURE {name}")
    try:
        return float(found[-1])
    except ValueError:
        fail(f"{path}: FIGURE {name} is '{found[-1]}'")


def transfer_times(edges, samples):
    times = [edges[n] for n, sample in enumerate(samples)
             if sample["record_transfers"] and sample["presenting"] and sample["pri_valid"] and sample["pri_ready"]]
    if not times:
        fail("the trace has no recorded link transfer")
    return times


def transfer_window(times, edges, log, path, first, last):
    if len(times) <= last:
        fail(f"the trace has {len(times)} recorded link transfers, the window ends at transfer {last}")
    stated = re.findall(r"^workload window: (\d+) cycles", log, re.M)
    if len(stated) != 1:
        fail(f"{path} gives no single 'workload window' line")
    start, end = times[first], times[last]
    cycles = sum(1 for time in edges if start < time <= end)
    if cycles != int(stated[0]):
        fail(f"transfers {first} to {last} span {cycles} cycles, the run's window {stated[0]}")
    return start, end


# counts

def ports():
    names = []
    for slot in range(SLOTS):
        for lane in range(LANES):
            names.append((f"tile_{slot}_{lane}_ren_in", f"tile buffer slot {slot} lane {lane}", "ren_in"))
    for slot in range(SLOTS):
        for lane in range(LANES):
            names.append((f"tile_{slot}_{lane}_wen_in", f"tile buffer slot {slot} lane {lane}", "wen_in"))
    for slot in range(SLOTS):
        names.append((f"list_{slot}_ce_in", f"survivor list slot {slot}", "ce_in"))
    return names


def breakdown(samples):
    counts = {"clocks": len(samples), "idle": 0, "stamps": 0}
    for slot in range(SLOTS):
        for key in ["stamps", "full", "partial", "empty", "pass_one", "resolve", "pass_two", "clearing",
                    "resolve_write", "pass_one_write", "uncovered_lanes"]:
            counts[f"{key}_{slot}"] = 0
    for sample in samples:
        if not sample["stamp_valid"]:
            counts["idle"] += 1
        else:
            counts["stamps"] += 1
            slot = sample["stamp_slot"]
            cover = sample["stamp_cover"]
            counts[f"stamps_{slot}"] += 1
            covered = bin(cover).count("1")
            counts[f"{'full' if covered == LANES else 'partial' if covered else 'empty'}_{slot}"] += 1
            counts[f"uncovered_lanes_{slot}"] += LANES - covered
        for slot in range(SLOTS):
            if sample["pass_one_read"] and sample["pass_one_read_slot"] == slot:
                counts[f"pass_one_{slot}"] += 1
            if sample["resolve_read"] >> slot & 1:
                counts[f"resolve_{slot}"] += 1
            if sample["pass_two_read"] and sample["pass_two_read_slot"] == slot and sample["slot_answer"] >> slot & 1:
                counts[f"pass_two_{slot}"] += 1
            if sample["clearing"]:
                counts[f"clearing_{slot}"] += 1
            if sample["resolve_write"] >> slot & 1:
                counts[f"resolve_write_{slot}"] += 1
            if sample["pass_one_write_slot"] == slot:
                counts[f"pass_one_write_{slot}"] += bin(sample["pass_one_write_lanes"]).count("1")
    return counts


def share(samples, name):
    return sum(1 for sample in samples if sample[name]) / len(samples) if samples else 0.0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make_probe = commands.add_parser("probe")
    make_probe.add_argument("--slice", type=int, default=0)
    make_probe.add_argument("--out", required=True)
    count = commands.add_parser("count")
    count.add_argument("--vcd", required=True)
    count.add_argument("--log", required=True, help="the run's printed output")
    count.add_argument("--from-ns", help="a time or a FIGURE of the run; default: the workload window's transfers")
    count.add_argument("--to-ns")
    count.add_argument("--first-transfer", type=int, default=FIRST_TRANSFER)
    count.add_argument("--last-transfer", type=int, default=LAST_TRANSFER)
    count.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "probe":
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(probe_text(args.slice))
        return 0

    log = read_log(args.log)
    if not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"{args.log} has no BENCH PASS")
    edges, samples = read_trace(args.vcd)
    cycles = figure(log, "cycles", args.log)
    if len(edges) < cycles:
        fail(f"{args.vcd} ends after {len(edges)} clocks, the run took {cycles:.0f}")
    if (args.from_ns is None) != (args.to_ns is None):
        fail("--from-ns and --to-ns go together")
    transfers = transfer_times(edges, samples)
    if args.from_ns is not None:
        start, end = figure(log, args.from_ns, args.log), figure(log, args.to_ns, args.log)
    else:
        start, end = transfer_window(transfers, edges, log, args.log, args.first_transfer, args.last_transfer)
    if not edges[0] < start < end <= edges[-1]:
        fail(f"window {start:.3f} to {end:.3f} ns lies outside the trace ({edges[0]:.3f} to {edges[-1]:.3f} ns)")

    inside = [sample for time, sample in zip(edges, samples) if start < time <= end]
    before = [sample for time, sample in zip(edges, samples) if time <= start]
    drain_from = max(transfers[-1], end)
    after = [sample for time, sample in zip(edges, samples) if end < time <= drain_from]
    drain = [sample for time, sample in zip(edges, samples) if time > drain_from]
    period = (edges[-1] - edges[0]) / (len(edges) - 1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = ["memory\tpin\twindow_pct\twhole_pct\tbefore_pct\tafter_pct\tdrain_pct"]
    for name, memory, pin in ports():
        figures = [100 * share(group, name) for group in [inside, samples, before, after, drain]]
        rows.append("\t".join([memory, pin] + [f"{value:.2f}" for value in figures]))
    (out / "shares.tsv").write_text("\n".join(rows) + "\n")

    parts = [("before", before), ("window", inside), ("after", after), ("drain", drain), ("whole", samples)]
    tables = {label: breakdown(group) for label, group in parts}
    keys = list(tables["whole"])
    lines = ["count\t" + "\t".join(label for label, _ in parts)]
    for key in keys:
        lines.append(key + "\t" + "\t".join(str(tables[label][key]) for label, _ in parts))
    (out / "counts.tsv").write_text("\n".join(lines) + "\n")

    def mean(group, kind, slot):
        values = [share(group, f"tile_{slot}_{lane}_{kind}_in") for lane in range(LANES)]
        return 100 * sum(values) / LANES

    summary = [
        f"window {start:.3f} to {end:.3f} ns, {len(inside)} clocks; whole run {edges[0]:.3f} to {edges[-1]:.3f} ns, "
        f"{len(samples)} clocks of {period:.4f} ns",
        f"clocks before the window {len(before)}, after it to the last link transfer {len(after)}, drain {len(drain)}",
    ]
    for label, group in [("window", inside), ("whole", samples)]:
        counts = tables[label]
        summary.append(f"{label}: {counts['clocks']} clocks, {counts['idle']} without a stamp")
        for slot in range(SLOTS):
            stamps = counts[f"stamps_{slot}"]
            summary.append(f"  slot {slot}: read {mean(group, 'ren', slot):.2f}%, write {mean(group, 'wen', slot):.2f}% "
                           f"(mean of {LANES} lanes), list {100 * share(group, f'list_{slot}_ce_in'):.2f}%")
            summary.append(f"    reads: pass one {counts[f'pass_one_{slot}']}, resolve {counts[f'resolve_{slot}']}, "
                           f"pass two {counts[f'pass_two_{slot}']}")
            summary.append(f"    stamps {stamps}: all pixels covered {counts[f'full_{slot}']}, some {counts[f'partial_{slot}']}, "
                           f"none {counts[f'empty_{slot}']}")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"memory-shares: tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
