#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CONFIG = ROOT / "flow" / "tcu_top" / "config.mk"

# BUMP ARRAY
BUMP_PITCH = 50.0        # between bumps of one net, in both directions
BUMP_INTERLEAVE = 25.0   # between a VDD and the next VSS column
PAD_SIZE = 16.0

# M9 STRAPS
M9_PER_PITCH = 5         # straps of each net per bump pitch, as in pdn.tcl
M9_WIDTH = 2.0
FEED_BOX = 2.0           # side of the square that the analysis feeds at each point


def die_size(config):
    match = re.search(r"^export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                      config.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"no DIE_AREA in {config}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def centred(centre, pitch, limit):
    """Every position centre + k * pitch that lies inside 0 to limit."""
    first = centre - math.floor(centre / pitch) * pitch
    count = int(math.floor((limit - first) / pitch)) + 1
    return [first + k * pitch for k in range(count)]


def array(width, height):
    """Bump centres of each net. A VDD column lies on the die's vertical centre line."""
    vdd_column = width / 2.0
    rows = centred(height / 2.0, BUMP_PITCH, height)
    columns = {
        "VDD": centred(vdd_column, BUMP_PITCH, width),
        "VSS": centred(vdd_column + BUMP_INTERLEAVE, BUMP_PITCH, width),
    }
    return columns, rows


def m9_straps(width):
    """Centre lines of the M9 straps of each net, placed as pdn.tcl places them."""
    pitch = BUMP_PITCH / M9_PER_PITCH
    vdd_column = width / 2.0
    straps = {}
    for net, column in (("VDD", vdd_column), ("VSS", vdd_column + BUMP_INTERLEAVE)):
        offset = math.fmod(column, pitch)
        # pdngen drops a strap whose centre plus its width passes the die edge.
        straps[net] = [x for x in centred(offset, pitch, width) if x + M9_WIDTH <= width]
    return straps


def pad_points(width, height, pad):
    """Feed points on every M9 strap of the bump's net that lies wholly under its pad."""
    columns, rows = array(width, height)
    straps = m9_straps(width)
    steps = int(round(pad / FEED_BOX))
    points = {}
    for net in ("VDD", "VSS"):
        points[net] = []
        for bump_x in columns[net]:
            under = [x for x in straps[net] if abs(x - bump_x) + M9_WIDTH / 2 <= pad / 2 + 1e-6]
            if not under:
                sys.exit(f"no {net} M9 strap under the pad at x {bump_x:.3f}")
            for bump_y in rows:
                for x in under:
                    for step in range(steps):
                        y = bump_y - pad / 2 + FEED_BOX * (step + 0.5)
                        if FEED_BOX / 2 <= y <= height - FEED_BOX / 2:
                            points[net].append((x, y))
    return points


def centre_points(width, height):
    """One feed point for each bump, on the strap under its centre."""
    columns, rows = array(width, height)
    return {net: [(x, y) for x in columns[net] for y in rows] for net in ("VDD", "VSS")}


def toml_lines(points, per_line):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        for start in range(0, len(entries), per_line):
            lines.append("  " + ", ".join(entries[start:start + per_line]) + ",")
        lines.append("]")
    return lines


def def_m9_straps(def_path):
    """Vertical M9 stripes of VDD and VSS in a DEF, as (x_low, x_high, y_low, y_high) in um."""
    stripes = {"VDD": [], "VSS": []}
    net = None
    units = None
    inside = False
    shape = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                match = shape.search(line)
                if match and net in stripes:
                    half, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 != x1:
                        continue
                    half = int(half) / 2
                    stripes[net].append(((int(x0) - half) / units, (int(x0) + half) / units,
                                         min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if units is None or not inside:
        sys.exit(f"{def_path}: no UNITS or SPECIALNETS section")
    return stripes


def check(points, def_path):
    """Every feed box must lie on an M9 stripe of its own net."""
    stripes = def_m9_straps(def_path)
    half = FEED_BOX / 2
    failed = 0
    total = 0
    for net, net_points in points.items():
        for x, y in net_points:
            total += 1
            if not any(x0 - 1e-3 <= x - half and x + half <= x1 + 1e-3 and y0 <= y - half and y + half <= y1
                       for x0, x1, y0, y1 in stripes[net]):
                failed += 1
                if failed <= 10:
                    print(f"off an M9 strap of {net}: ({x:.3f}, {y:.3f})")
    print(f"{total - failed} of {total} feed points lie on M9 straps of their net in {def_path}")
    return failed == 0 and total > 0


def update(config, lines):
    """Replace the lines from 'sources.VDD = [' to the ']' that closes 'sources.VSS'."""
    text = config.read_text().split("\n")
    starts = [i for i, line in enumerate(text) if line.startswith("sources.VDD = [")]
    if len(starts) != 1:
        sys.exit(f"{config}: expected one 'sources.VDD = [' line, found {len(starts)}")
    vss = [i for i, line in enumerate(text) if line.startswith("sources.VSS = [") and i > starts[0]]
    if not vss:
        sys.exit(f"{config}: no 'sources.VSS = [' after sources.VDD")
    end = next((i for i in range(vss[0], len(text)) if text[i] == "]"), None)
    if end is None:
        sys.exit(f"{config}: sources.VSS is not closed")
    text[starts[0]:end + 1] = lines
    config.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the feed points of the bump array as TOML lines.")
    parser.add_argument("--model", choices=("pad", "centre"), default="pad",
                        help="feed each bump over its pad, or at one point under its centre")
    parser.add_argument("--pad", type=float, default=PAD_SIZE, help="pad side in um")
    parser.add_argument("--config", type=Path, default=CONFIG, help="make file with DIE_AREA")
    parser.add_argument("--check", metavar="DEF", help="check the points against the M9 straps of a DEF")
    parser.add_argument("--update", metavar="TOML", type=Path,
                        help="replace the sources lists in a configuration instead of printing them")
    args = parser.parse_args()

    width, height = die_size(args.config)
    if args.model == "pad":
        points = pad_points(width, height, args.pad)
    else:
        points = centre_points(width, height)

    if args.check:
        sys.exit(0 if check(points, args.check) else 1)
    lines = toml_lines(points, 4)
    if args.update:
        update(args.update, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
