#!/usr/bin/env python3
import argparse
import re
import sys

MAX_CHANNEL_UM = 10.0
STACKS = (("u_slice_0", "u_slice_1"), ("u_slice_3", "u_slice_2"))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = {}
    in_components = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[:1] == ["-"]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif "UNPLACED" not in line:
                raise SystemExit(f"{path}:{number}: unparsed component line: {line.strip()}")
    if units is None or not components:
        raise SystemExit(f"{path}: no UNITS or COMPONENTS section")
    return units, components


def box(component, sizes, units):
    master, x, y, orient = component
    if master not in sizes:
        raise SystemExit(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and slice LEFs")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, components = read_def(args.def_path)
    misses = 0
    print(f"top {args.def_path}")
    for lower_name, upper_name in STACKS:
        if lower_name not in components or upper_name not in components:
            print(f"MISS no placed {lower_name} or {upper_name}")
            misses += 1
            continue
        lower = box(components[lower_name], sizes, units)
        upper = box(components[upper_name], sizes, units)
        if lower[1] > upper[1]:
            lower, upper = upper, lower
        gap = upper[1] - lower[3]
        overlap = min(lower[2], upper[2]) - max(lower[0], upper[0])
        verdict = "pass" if 0.0 <= gap <= MAX_CHANNEL_UM and overlap > 0 else "MISS"
        print(f"{verdict} {lower_name} and {upper_name}: channel {gap:.3f} um (limit {MAX_CHANNEL_UM:.0f} um), "
              f"side by side over {overlap:.3f} um")
        if verdict != "pass":
            misses += 1
            continue

        # The channel must stay free of cells, so that it stays plain.
        channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
        inside = []
        for name, component in components.items():
            if name in (lower_name, upper_name):
                continue
            left, bottom, right, top = box(component, sizes, units)
            if left < channel[2] and right > channel[0] and bottom < channel[3] and top > channel[1]:
                inside.append(name)
        if inside:
            print(f"MISS the channel between {lower_name} and {upper_name} holds {len(inside)} cells, first {inside[0]}")
            misses += 1
        else:
            print(f"pass no cell lies in the channel between {lower_name} and {upper_name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
