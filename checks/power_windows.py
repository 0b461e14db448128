#!/usr/bin/env python3
import argparse
import re

import power_groups

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
RUN_END = re.compile(r"^(finished|stopped) (\d+) (\d+)$")
REPORT_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def fail(text):
    raise SystemExit(f"power window: {text}")


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def run_end(path, wanted):
    lines = read_lines(path)
    end = RUN_END.match(lines[0]) if len(lines) == 1 else None
    if not end:
        fail(f"{path}: no line that tells how the run ended")
    how, at_ps, errors = end.group(1), int(end.group(2)), int(end.group(3))
    if errors > 0:
        fail(f"{path}: the run reported {errors} errors")
    if how != wanted:
        fail(f"{path}: the run {how} at {at_ps / 1000.0:.3f} ns, but it should have {wanted}")
    return at_ps


def read_window(path):
    words = " ".join(read_lines(path)).split()
    if len(words) != 3:
        fail(f"{path}: not a window (start, end and period in ps)")
    return [int(word) for word in words]


# WINDOW FROM A BENCH RUN
def window(args):
    lines = read_lines(args.log)
    if args.passed not in [line.strip() for line in lines]:
        fail(f"{args.log}: the run did not print {args.passed}")
    values = [FIGURE.match(line) for line in lines]
    values = [match.group(2) for match in values if match and match.group(1) == args.figure]
    if len(values) != 1:
        fail(f"{args.log}: FIGURE {args.figure} is printed {len(values)} times, not once")
    try:
        start_ps = round(float(values[0]) * 1000.0)
    except ValueError:
        fail(f"{args.log}: unparsed figure {args.figure} {values[0]}")
    period_ps = round(args.period_ns * 1000.0)
    end_ps = start_ps + args.cycles * period_ps
    finish_ps = run_end(args.end, "finished")
    if end_ps > finish_ps:
        fail(f"the window of {args.cycles} cycles from {start_ps / 1000.0:.3f} ns ends at {end_ps / 1000.0:.3f} ns, "
             f"after the run's end at {finish_ps / 1000.0:.3f} ns")
    with open(args.out, "w") as out:
        out.write(f"{start_ps} {end_ps} {period_ps}\n")
    print(f"window {args.figure} {start_ps / 1000.0:.3f} ns to {end_ps / 1000.0:.3f} ns, {args.cycles} cycles "
          f"of {period_ps} ps, in a run that ends at {finish_ps / 1000.0:.3f} ns")


# ACTIVITY OF THE WINDOW
def parse_saif(path):
    root = []
    stack = [root]
    for token in TOKEN.findall(open(path).read()):
        if token == "(":
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: a closing parenthesis too many")
            stack.pop()
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(root) != 1 or not root[0] or root[0][0] != "SAIFILE":
        fail(f"{path}: not one complete SAIFILE")
    return root[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def entries(node, key):
    return [item for item in node[1:] if isinstance(item, list) and item and item[0] == key]


def activity(args):
    start_ps, end_ps, period_ps = read_window(args.window)
    stop_ps = run_end(args.end, "stopped")
    saif = parse_saif(args.saif)
    header = {item[0]: item[1:] for item in saif[1:] if isinstance(item, list) and item[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1", "ps"]:
        fail(f"{args.saif}: the time scale is {header.get('TIMESCALE')}, not 1 ps")
    if len(header.get("DURATION", [])) != 1 or not header["DURATION"][0].isdigit():
        fail(f"{args.saif}: no DURATION")
    duration = int(header["DURATION"][0])

    # The simulator stops at the last event before the window's end, so the run may end
    # up to one period early. Its activity counts over the time that it covered.
    if stop_ps - start_ps != duration:
        fail(f"{args.saif}: the activity covers {duration} ps, but the run went from {start_ps} to {stop_ps} ps")
    if not end_ps - period_ps < stop_ps <= end_ps:
        fail(f"the run stopped at {stop_ps} ps, not within a period before the window's end at {end_ps} ps")

    node = saif
    for name in args.scope.split("/"):
        found = [item for item in entries(node, "INSTANCE") if unescape(item[1]) == name]
        if len(found) != 1:
            fail(f"{args.saif}: no instance {args.scope}")
        node = found[0]
    nets = {}
    for block in entries(node, "NET"):
        for item in block[1:]:
            if not isinstance(item, list) or not item or not isinstance(item[0], str):
                fail(f"{args.saif}: unparsed net entry {item}")
            fields = {}
            for field in item[1:]:
                if not isinstance(field, list) or len(field) != 2 or not field[1].isdigit():
                    fail(f"{args.saif}: unparsed net entry {item}")
                fields[field[0]] = int(field[1])
            if not {"T0", "T1", "TX", "TC"} <= set(fields):
                fail(f"{args.saif}: net {item[0]} lacks T0, T1, TX or TC")
            nets[unescape(item[0])] = fields
    if not nets:
        fail(f"{args.saif}: no net under {args.scope}")

    clock = nets.get(args.clock)
    if clock is None:
        fail(f"{args.saif}: no net {args.clock} under {args.scope}")
    cycles = round(clock["TC"] / 2)
    if abs(clock["TC"] - 2 * args.cycles) > 1:
        fail(f"{args.clock} toggled {clock['TC']} times in the window, not {2 * args.cycles}")

    unknown = 0
    with open(args.out, "w") as out:
        out.write("net\tdensity_per_ns\tduty\n")
        for name, times in sorted(nets.items()):
            if times["TX"] > 0:
                unknown += 1
                continue
            out.write(f"{name}\t{times['TC'] * 1000.0 / duration:.9g}\t{times['T1'] / duration:.9g}\n")
    print(f"activity of {len(nets)} nets under {args.scope} from {start_ps / 1000.0:.3f} to {stop_ps / 1000.0:.3f} ns, "
          f"{cycles} cycles of {args.clock}; {unknown} nets unknown for part of it and left out")


# LOGIC POWER OF THE WINDOW
def report_totals(path):
    rows = {}
    for line in read_lines(path):
        match = REPORT_ROW.match(line.strip())
        if match:
            try:
                rows[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                fail(f"{path}: unparsed line: {line!r}")
    for row in ("Macro", "Total"):
        if row not in rows:
            fail(f"{path}: no {row} row in the power report")
    return rows


def annotation_counts(path):
    counts = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{path}: unparsed line: {line!r}")
        counts[fields[0]] = int(fields[1])
    for key in ("activity_nets", "matched_nets", "logic_pins", "unannotated_pins"):
        if key not in counts:
            fail(f"{path}: no {key} count")
    return counts


def report(args):
    start_ps, _, period_ps = read_window(args.window)
    stop_ps = run_end(args.end, "stopped")
    counts = annotation_counts(args.annotation)
    if counts["logic_pins"] == 0:
        fail(f"{args.annotation}: no logic pins")
    left_pct = 100.0 * counts["unannotated_pins"] / counts["logic_pins"]
    unmatched = counts["activity_nets"] - counts["matched_nets"]

    rows = power_groups.read_instances(args.instances)
    cells, watts = power_groups.sum_groups(args.level, rows, {})
    lines = power_groups.table(args.level, cells, watts)
    totals = report_totals(args.power_report)
    for row, key in (("Total", "all"), ("Macro", "macros")):
        if abs(watts[(key, None)] - totals[row][3]) > 0.01 * totals[row][3]:
            fail(f"the instances give {watts[(key, None)]:.6g} W as {key}, but the power report's {row} row "
                 f"gives {totals[row][3]:.6g} W")

    print(f"{args.name} window: {start_ps / 1000.0:.3f} to {stop_ps / 1000.0:.3f} ns "
          f"({(stop_ps - start_ps) / period_ps:.2f} periods of {period_ps} ps), logic power without the macros")
    skip = {"macros", "all", "fill, tap and decap"}
    power_groups.print_table(args.level, lines, skip)
    print(f"macros, left out: {watts[('macros', None)] * 1000.0:.3f} mW")
    print(f"activity: {counts['matched_nets']} of {counts['activity_nets']} nets found in the netlist, "
          f"{counts['unannotated_pins']} of {counts['logic_pins']} logic pins ({left_pct:.2f}%) without activity "
          f"(bound {args.bound_pct:g}%)")
    if unmatched > 0:
        fail(f"{unmatched} nets of the activity are not in the netlist")
    if left_pct > args.bound_pct:
        fail(f"{counts['unannotated_pins']} logic pins ({left_pct:.2f}%) have no activity from the window, "
             f"more than the bound of {args.bound_pct:g}%")
    power_groups.write_tsv(args.out, args.name, lines, skip)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("window", help="the window from a run's printed start")
    step.add_argument("--log", required=True)
    step.add_argument("--end", required=True, help="how the run ended")
    step.add_argument("--figure", required=True, help="the FIGURE that gives the start in ns")
    step.add_argument("--passed", required=True, help="the line that a passing run prints")
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--period-ns", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=window)

    step = steps.add_parser("activity", help="the nets' activity from the window's SAIF")
    step.add_argument("--saif", required=True)
    step.add_argument("--end", required=True, help="how the window run ended")
    step.add_argument("--window", required=True)
    step.add_argument("--scope", required=True, help="instance path, divided by /")
    step.add_argument("--clock", required=True)
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=activity)

    step = steps.add_parser("report", help="logic power by group")
    step.add_argument("--level", required=True, choices=sorted(power_groups.UNITS))
    step.add_argument("--name", required=True)
    step.add_argument("--window", required=True)
    step.add_argument("--end", required=True)
    step.add_argument("--instances", required=True)
    step.add_argument("--annotation", required=True)
    step.add_argument("--power-report", required=True)
    step.add_argument("--bound-pct", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
