#!/usr/bin/env python3
import argparse
import json
import sys

MAX_TOTAL_PCT = 3.0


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
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    return float(figures["ir_drop_pct"]), status, report.get("verdict", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    # Each level's drop against its own share is judged by sign-off. A slice cell sees
    # the top's drop at the slice's supply pins on top of its own, so the two add.
    slice_drop, slice_status, slice_verdict = level_drop(args.slice)
    top_drop, top_status, top_verdict = level_drop(args.top)
    total = slice_drop + top_drop
    print(f"     tcu_slice {slice_drop:.2f}% (sign-off ir {slice_status}, run {slice_verdict})")
    print(f"     tcu_top   {top_drop:.2f}% (sign-off ir {top_status}, run {top_verdict})")
    verdict = "pass" if total <= MAX_TOTAL_PCT else "MISS"
    print(f"{verdict} static IR drop, both levels: {total:.2f}% (limit {MAX_TOTAL_PCT:.1f}%)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
