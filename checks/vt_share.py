#!/usr/bin/env python3
import argparse
import re
import sys

MAX_SLVT_PCT = 25.0
SLICE_COPIES = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SPARE = re.compile(r"^spare_g\d+_")


# The spares count among the cells of each threshold, and on their own beside them.
def count_flavours(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    spares = 0
    in_components = False
    found_section = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = found_section = True
            continue
        if in_components and words[:2] == ["END", "COMPONENTS"]:
            in_components = False
            continue
        if not in_components or words[0] != "-":
            continue
        if len(words) < 3:
            raise SystemExit(f"{path}:{number}: unparsed component line: {line.strip()}")
        master = words[2]
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
            if SPARE.match(words[1].replace("\\", "")):
                spares += 1
    if not found_section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return counts, spares


def line(name, counts, spares):
    total = sum(counts.values())
    if total == 0:
        print(f"MISS {name}: no standard cells")
        return False
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= MAX_SLVT_PCT else "MISS"
    print(f"{verdict} {name:<28} {total:7d} cells ({total - spares} function, {spares} spares)  "
          f"SLVT {counts['SL']:6d} ({share:5.1f}%)  LVT {counts['L']:6d}  RVT {counts['R']:6d}  limit {MAX_SLVT_PCT:.0f}%")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    args = parser.parse_args()

    slice_counts, slice_spares = count_flavours(args.slice)
    top_counts, top_spares = count_flavours(args.top)
    block_counts = {key: SLICE_COPIES * slice_counts[key] + top_counts[key] for key in slice_counts}
    print(f"slice {args.slice}")
    print(f"top   {args.top}")
    results = [line("tcu_slice", slice_counts, slice_spares), line("tcu_top, its own cells", top_counts, top_spares),
               line("block, four slices and top", block_counts, SLICE_COPIES * slice_spares + top_spares)]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
