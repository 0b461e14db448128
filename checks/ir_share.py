#!/usr/bin/env python3
import argparse
import json
import sys

MAX_TOTAL_PCT = 3.0
SLICES = 4
POWER_TOLERANCE = 0.001


def level_drop(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"MISS can't read {path}: {error}")
    if report.get("early"):
        raise SystemExit(f"MISS {path} is an early run, which measures no drop")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"MISS {path} has no ir_drop_pct figure")
    for figure in ("power_mw", "period_core_clk_ns"):
        if figure not in figures:
            raise SystemExit(f"MISS {path} has no {figure} figure")
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    return figures, status, report.get("verdict", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    # Each level's drop against its own share is judged by sign-off. A slice cell sees
    # the top's drop at the slice's supply pins on top of its own, so the two add.
    slice_figures, slice_status, slice_verdict = level_drop(args.slice)
    top_figures, top_status, top_verdict = level_drop(args.top)
    slice_drop = float(slice_figures["ir_drop_pct"])
    top_drop = float(top_figures["ir_drop_pct"])
    total = slice_drop + top_drop
    print(f"     tcu_slice {slice_drop:.2f}% (sign-off ir {slice_status}, run {slice_verdict})")
    print(f"     tcu_top   {top_drop:.2f}% (sign-off ir {top_status}, run {top_verdict})")
    failed = False

    # The top's drop is only that of the slices' power at its own period
    slice_period = float(slice_figures["period_core_clk_ns"])
    top_period = float(top_figures["period_core_clk_ns"])
    slice_power = float(slice_figures["power_mw"])
    counted = float(top_figures.get("macro_power_mw", 0.0))
    verdict = "pass" if abs(slice_period - top_period) < 1e-6 else "MISS"
    failed |= verdict == "MISS"
    print(f"{verdict} core_clk period: tcu_slice {slice_period * 1000:.0f} ps, tcu_top {top_period * 1000:.0f} ps")
    expected = SLICES * slice_power
    verdict = "pass" if abs(counted - expected) <= POWER_TOLERANCE * expected else "MISS"
    failed |= verdict == "MISS"
    print(f"{verdict} slice power counted by the top: {counted:.2f} mW, {SLICES} x {slice_power:.2f} = {expected:.2f} mW")

    verdict = "pass" if total <= MAX_TOTAL_PCT else "MISS"
    failed |= verdict == "MISS"
    print(f"{verdict} static IR drop, both levels: {total:.2f}% (limit {MAX_TOTAL_PCT:.1f}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
