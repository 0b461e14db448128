#!/usr/bin/env python3
import argparse
import json
import math
import re

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
TREE_BUFFER = re.compile(r"^(clkbuf|clkload)_")
OWN_CLOCK_BUFFER = re.compile(r"^(sram_clock_buffer|clock_delay)_")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_g\d+_")

# FLOP UNITS
# The first pattern that matches an instance name decides its unit.
UNITS = {
    "tcu_slice": [
        ("source pipeline, stages 0 to 2", r"g_source\[\d+\]\.u_summarizer\."),
        ("queue allocation and bank registers", r"u_(detail|summary)_alloc\."),
        ("configuration registers", r"u_regs\."),
        ("drain", r"u_drain\."),
        ("ring node", r"u_ring_node\."),
        ("timestamp and capture control", r"(timestamp_(port|match|message)|run_port|run_delay|capture_enable|stop_hold)\b"),
    ],
    "tcu_top": [
        ("drain engine", r"u_drain_engine\."),
        ("timestamp and capture control", r"u_(timestamp|capture_ctrl)\."),
        ("ring node", r"u_regs\.u_ring_node\."),
        ("configuration registers", r"u_regs\."),
        ("ring hops", r"hop_(data|valid|sof)\["),
    ],
}

# Groups that may hold no cell. Every other group must hold at least one, so that a
# renamed cell or instance shows as a failure and not as a zero. A netlist has no fill.
MAY_BE_EMPTY = {"clock gates", "other flops", "own buffers (sram_clock_buffer, clock_delay)", "fill, tap and decap"}


def fail(text):
    raise SystemExit(f"power groups: {text}")


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        if not all(math.isfinite(value) and value >= 0.0 for value in watts):
            fail(f"{path}:{number}: a power that is not a finite positive number: {line!r}")
        if fields[0] in seen:
            fail(f"{path}:{number}: instance {fields[0]} is listed twice")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], watts[3]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def signoff_power(path):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw figure")
    return float(figures["power_mw"])


def classify(level, instance, cell, blocks):
    if cell in blocks:
        return "macros", None
    if MACRO.match(cell):
        return "macros", None
    if not KIT_CELL.search(cell):
        fail(f"instance {instance} is a {cell}, which is neither a kit cell nor a macro; "
             f"give its power with --block {cell}=REPORT")
    if PHYSICAL.match(cell):
        return "fill, tap and decap", None
    if SPARE.match(instance):
        return "spare cells", None
    if CLOCK_GATE.match(cell):
        return "clock gates", None
    if FLOP.match(cell):
        for unit, pattern in UNITS[level]:
            if re.match(pattern, instance):
                return "flops", unit
        return "flops", "other flops"
    if TREE_BUFFER.match(instance):
        return "clock tree buffers", "tree builder (clkbuf, clkload)"
    if OWN_CLOCK_BUFFER.match(instance):
        return "clock tree buffers", "own buffers (sram_clock_buffer, clock_delay)"
    if HOLD_BUFFER.match(instance):
        return "hold buffers", None
    return "other logic", None


def group_order(level):
    rows = [("flops", None)] + [("flops", unit) for unit, _ in UNITS[level]] + [("flops", "other flops")]
    rows += [("clock gates", None), ("clock tree buffers", None),
             ("clock tree buffers", "tree builder (clkbuf, clkload)"),
             ("clock tree buffers", "own buffers (sram_clock_buffer, clock_delay)"),
             ("hold buffers", None), ("other logic", None), ("spare cells", None), ("logic", None), ("macros", None),
             ("fill, tap and decap", None), ("all", None)]
    return rows


LOGIC = {"flops", "clock gates", "clock tree buffers", "hold buffers", "other logic", "spare cells"}


def sum_groups(level, rows, blocks):
    cells = {}
    watts = {}

    def add(key, value):
        cells[key] = cells.get(key, 0) + 1
        watts[key] = watts.get(key, 0.0) + value

    for instance, cell, total in rows:
        group, unit = classify(level, instance, cell, blocks)
        value = blocks[cell] / 1000.0 if cell in blocks else total
        add((group, None), value)
        if unit:
            add((group, unit), value)
        if group in LOGIC:
            add(("logic", None), value)
        add(("all", None), value)
    return cells, watts


def table(level, cells, watts):
    lines = []
    for group, unit in group_order(level):
        name = unit or group
        key = (group, unit)
        if key not in cells:
            if name in MAY_BE_EMPTY:
                lines.append((group, unit, 0, None))
                continue
            fail(f"{level}: no cell falls in the group '{name}'")
        lines.append((group, unit, cells[key], watts[key] * 1000.0))
    return lines


def print_table(title, lines, skip=()):
    print(f"{title:<52} {'cells':>7} {'mW':>9}")
    for group, unit, count, mw in lines:
        if group in skip:
            continue
        name = f"  {unit}" if unit else group
        if mw is None:
            print(f"{name:<52} {'none':>7} {'':>9}")
        else:
            print(f"{name:<52} {count:7d} {mw:9.3f}")


def write_tsv(path, label, lines, skip=()):
    with open(path, "w") as out:
        out.write("name\tgroup\tunit\tcells\tmw\n")
        for group, unit, count, mw in lines:
            if group not in skip:
                out.write(f"{label}\t{group}\t{unit or ''}\t{count}\t{'' if mw is None else f'{mw:.6f}'}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of the level")
    parser.add_argument("--report", help="the level's sign-off report.json, for its power_mw")
    parser.add_argument("--block", action="append", default=[], help="CELL=REPORT of a hardened block")
    parser.add_argument("--out", help="the table as TSV")
    args = parser.parse_args()

    blocks = {}
    for argument in args.block:
        cell, _, path = argument.partition("=")
        if not path:
            fail(f"--block {argument}: give CELL=REPORT")
        blocks[cell] = signoff_power(path)
        print(f"{cell} counted at {blocks[cell]:.3f} mW each, the power_mw of {path}")
    rows = read_instances(args.instances)
    cells, watts = sum_groups(args.level, rows, blocks)
    lines = table(args.level, cells, watts)
    print_table(args.level, lines)

    if args.report:
        signoff_mw = signoff_power(args.report)
        table_mw = watts[("all", None)] * 1000.0
        print(f"sign-off power_mw {signoff_mw:.3f} ({args.report}), {signoff_mw - table_mw:.3f} mW more than the table")
    if args.out:
        write_tsv(args.out, args.level, lines)


if __name__ == "__main__":
    main()
