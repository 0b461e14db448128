#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

# The specification's uncertainty, which the slice's share of a period leaves out.
SETUP_UNCERTAINTY = 28.0
HOLD_UNCERTAINTY = 8.0
RING_PORTS = re.compile(r"^(ring_in_|ring_out_|scan_in\[4\]|scan_out\[4\])")


def read_budgets(path):
    entries = []
    for entry in tomllib.load(open(path, "rb")).get("timing", {}).get("port", []):
        if "input_ns" in entry or "output_ns" in entry:
            entries.append(entry)
    if not entries:
        raise SystemExit(f"{path}: no [[timing.port]] budget")
    return entries


def read_times(path):
    periods, means, ports, header = {}, {}, [], ""
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            header = line[1:].strip()
        elif fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "mean" and len(fields) == 4:
            means[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "port" and len(fields) == 6:
            ports.append(fields[1:])
        else:
            raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ports or not means or not periods:
        raise SystemExit(f"{path}: no port, mean or period lines")
    return header, periods, means, ports


def budget_for(entries, name, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if mode not in entry.get("modes", [mode]) or key not in entry:
            continue
        if fnmatch.fnmatchcase(name, entry["name"]):
            low, high = entry[key]
            return entry["name"], low * 1000.0, high * 1000.0
    return None


def judge(path, entries, mode, worst):
    header, periods, means, ports = read_times(path)
    print(f"{path}: {header}")
    misses = 0
    for slice_name, name, direction, late, early in ports:
        budget = budget_for(entries, name, direction, mode)
        if budget is None:
            continue
        pattern, low, high = budget
        clock = "ring_clk" if RING_PORTS.match(name) else "core_clk"
        mean = means.get((slice_name, clock))
        if mean is None or "none" in (late, early):
            print(f"MISS {slice_name}/{name}: no timed path through the pin in {mode}")
            misses += 1
            continue
        if direction == "input":
            need_max = float(late) - mean
            need_min = float(early) - mean
        else:
            need_max = mean + periods[clock] - SETUP_UNCERTAINTY - float(late)
            need_min = mean + HOLD_UNCERTAINTY - float(early)
        key = (slice_name, pattern, direction)
        record = worst.setdefault(key, {"max": None, "min": None, "high": high, "low": low})
        if record["max"] is None or need_max > record["max"][0]:
            record["max"] = (need_max, name, path)
        if record["min"] is None or need_min < record["min"][0]:
            record["min"] = (need_min, name, path)
    return misses


def stem(path):
    return path.rsplit("/", 1)[-1].removeprefix("ports_").removesuffix(".tsv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("times", nargs="+", help="MODE=FILE, top-side times from port_budgets.tcl")
    args = parser.parse_args()

    entries = read_budgets(args.config)
    misses = 0
    worst = {}
    for item in args.times:
        mode, path = item.split("=", 1)
        misses += judge(path, entries, mode, worst)

    # VERDICT
    # The top's need is the external delay that a context puts on the pin, counted from
    # the slice's mean clock arrival, and must lie within the budget's window.
    print(f"{'slice':<10} {'ports':<11} {'dir':<6} {'need max':>9} {'budget':>7} {'need min':>9} {'budget':>7}  worst pins")
    for (slice_name, pattern, direction), record in sorted(worst.items()):
        need_max, max_pin, max_file = record["max"]
        need_min, min_pin, min_file = record["min"]
        verdict = "pass"
        if need_max > record["high"] or need_min < record["low"]:
            verdict = "MISS"
            misses += 1
        print(f"{verdict} {slice_name:<10} {pattern:<11} {direction:<6} {need_max:9.1f} {record['high']:7.0f} "
              f"{need_min:9.1f} {record['low']:7.0f}  {max_pin} in {stem(max_file)}, {min_pin} in {stem(min_file)}")
    if not worst:
        print("MISS no budgeted slice pin was found")
        misses += 1
    print(f"slice port budgets: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
