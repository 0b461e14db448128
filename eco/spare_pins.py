#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"spare_g\d+_")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


# The master and place of every spare, and the net on each of its pins.
def spares(path):
    text = open(path).read()
    cells = {}
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            sys.exit(f"{path}: cannot read component '{item[:60]}'")
        name, master, rest = match.groups()
        if SPARE.match(name):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            cells[name] = (master, place.groups() if place else None)
    pins = {}
    for item in section(text, "NETS", path):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            sys.exit(f"{path}: cannot read net '{item[:60]}'")
        net, rest = match.groups()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0]):
            if SPARE.match(inst):
                pins[(inst, pin)] = net
    if not cells:
        sys.exit(f"{path}: no spare cells")
    return cells, pins


def changes(frozen, eco):
    frozen_cells, frozen_pins = spares(frozen)
    eco_cells, eco_pins = spares(eco)
    misses = []
    for name, cell in frozen_cells.items():
        if name not in eco_cells:
            misses.append(f"{name} is gone")
        elif eco_cells[name] != cell:
            misses.append(f"{name} changed from {cell} to {eco_cells[name]}")
    misses += [f"{name} was added" for name in eco_cells if name not in frozen_cells]
    for pin in sorted(set(frozen_pins) | set(eco_pins)):
        if frozen_pins.get(pin) != eco_pins.get(pin):
            misses.append(f"{pin[0]}/{pin[1]} moved from net {frozen_pins.get(pin)} to {eco_pins.get(pin)}")
    return misses, len(frozen_cells), len(frozen_pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the frozen database's DEF")
    parser.add_argument("eco", help="the ECO database's DEF")
    misses, cells, pins = changes(**vars(parser.parse_args()))
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if len(misses) > 20:
        print(f"MISS {len(misses) - 20} more")
    print(f"spare pins: {cells} spares and {pins} pins in the frozen database, "
          f"{len(misses)} changed in the ECO")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
