#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

import power_groups
import power_windows
from ir_share import MAX_TOTAL_PCT

DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)$")
COUNTED = re.compile(r"^activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns of the run's")


class Level:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.misses = []
        self.rails = {}
        self.power_mw = None
        self.macro_mw = None
        self.window_ns = None
        self.counted = None
        self.notes = []
        self.read()

    def miss(self, text):
        self.misses.append(f"MISS {self.name}: {text}")

    def read(self):
        try:
            report = json.load(open(self.path))
        except (OSError, ValueError) as error:
            self.miss(f"can't read {self.path}: {error}")
            return
        checks = report.get("checks", {})
        figures = report.get("figures", {})
        for check in ("power", "ir"):
            status = checks.get(check, {}).get("status")
            if status not in ("pass", "fail"):
                self.miss(f"{self.path}: the {check} check did not run ({status or 'missing'})")
        try:
            self.power_mw = float(figures["power_mw"])
            self.macro_mw = float(figures["macro_power_mw"])
            self.window_ns = float(figures["workload_ns"])
        except (KeyError, TypeError, ValueError):
            self.miss(f"{self.path}: no power_mw, macro_power_mw or workload_ns figure")
        self.notes = checks.get("power", {}).get("notes", [])
        counted = [COUNTED.match(note) for note in self.notes]
        counted = [(float(match.group(1)), float(match.group(2))) for match in counted if match]
        if len(counted) != 1:
            self.miss(f"{self.path}: the power check does not say once over which span it counted the activity")
        else:
            self.counted = counted[0]
        for item in checks.get("ir", {}).get("items", []):
            name = item.get("name", "")
            if not name.startswith("drop/"):
                continue
            match = DROP.match(item.get("text", ""))
            if not match:
                self.miss(f"{self.path}: unparsed item {name}: {item.get('text')!r}")
                continue
            self.rails[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(4))



# The top's configuration states each slice's power as its macro_mw, and the top's macro
# power must be that many slices at it.
def block_power(args, slice_level, top_level):
    try:
        stated = tomllib.load(open(args.top_config, "rb"))["power"]["macro_mw"][args.block]
    except (OSError, ValueError, KeyError) as error:
        return [f"MISS tcu_top: {args.top_config} states no power.macro_mw.{args.block} ({error})"]
    misses = []
    if slice_level.power_mw is not None and abs(stated - slice_level.power_mw) > 1e-6 * slice_level.power_mw:
        misses.append(f"MISS tcu_top: each {args.block} counts with {stated:.3f} mW, not the "
                      f"{slice_level.power_mw:.3f} mW of the slice's capture run")
    copies = sum(1 for instance, cell, _ in power_groups.read_instances(args.top_instances) if cell == args.block)
    if copies == 0:
        misses.append(f"MISS tcu_top: {args.top_instances} holds no {args.block}")
    elif top_level.macro_mw is not None and abs(top_level.macro_mw - copies * stated) > 0.001 * copies:
        misses.append(f"MISS tcu_top: the macros draw {top_level.macro_mw:.3f} mW, not {copies} x {stated:.3f} mW")
    else:
        print(f"     tcu_top   counts {copies} x {args.block} at {stated:.3f} mW")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", required=True, help="the capture window as power_windows.py writes it")
    parser.add_argument("--slice", required=True, help="the slice's report.json of the capture window")
    parser.add_argument("--top", required=True, help="the top's report.json of the capture window")
    parser.add_argument("--top-config", required=True, help="the top's configuration of the capture window")
    parser.add_argument("--top-instances", required=True, help="the top's power/instances.tsv of the capture window")
    parser.add_argument("--block", default="tcu_slice", help="the slice's cell name at the top")
    parser.add_argument("--rail", action="append", default=[], help="a supply net that both levels must report")
    args = parser.parse_args()

    start_ps, end_ps, _ = power_windows.read_window(args.window)
    window_ns = (end_ps - start_ps) / 1000.0
    levels = [Level("tcu_slice", args.slice), Level("tcu_top", args.top)]
    slice_level, top_level = levels
    misses = []

    # Both runs must have taken the capture window, and the top each slice at the slice's
    # power in that window.
    for level in levels:
        misses += level.misses
        if level.window_ns is not None and abs(level.window_ns - window_ns) > 0.001:
            misses.append(f"MISS {level.name}: the power covers {level.window_ns:.3f} ns, "
                          f"not the {window_ns:.3f} ns of the capture window")
        if level.counted and (abs(level.counted[0] - start_ps / 1000.0) > 0.001
                              or abs(level.counted[1] - end_ps / 1000.0) > 0.001):
            misses.append(f"MISS {level.name}: the activity is counted from {level.counted[0]:.3f} to "
                          f"{level.counted[1]:.3f} ns, not over the capture window")

    print(f"capture window {start_ps / 1000.0:.3f} to {end_ps / 1000.0:.3f} ns ({window_ns:.3f} ns)")
    for level in levels:
        if level.power_mw is not None:
            print(f"     {level.name:<9} {level.power_mw:8.3f} mW ({level.path})")

    misses += block_power(args, slice_level, top_level)

    rails = sorted(set(args.rail) | set(slice_level.rails) | set(top_level.rails))
    if not rails:
        misses.append("MISS no supply net has a drop at either level")
    for rail in rails:
        drops = []
        for level in levels:
            if rail not in level.rails:
                misses.append(f"MISS {level.name}: no drop on {rail}")
                continue
            drop, share, place = level.rails[rail]
            verdict = "pass" if drop <= share else "MISS"
            print(f"{verdict} {level.name:<9} {rail:<4} {drop:.3f}% (share {share:g}%) at {place}")
            if verdict == "MISS":
                misses.append(f"MISS {level.name}: {rail} drops {drop:.3f}%, over its share of {share:g}%")
            drops.append(drop)
        if len(drops) == len(levels):
            total = sum(drops)
            verdict = "pass" if total <= MAX_TOTAL_PCT else "MISS"
            print(f"{verdict} both levels {rail:<4} {total:.3f}% (limit {MAX_TOTAL_PCT:g}%)")
            if verdict == "MISS":
                misses.append(f"MISS both levels: {rail} drops {total:.3f}%, over the limit of {MAX_TOTAL_PCT:g}%")

    for miss in misses:
        print(miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
