import argparse
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    special = {}
    sections = set()
    section = None
    entry = None
    try:
        listing = open(path)
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    with listing:
        for line in listing:
            text = line.strip()
            words = text.split()
            if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and text.endswith(";"):
                section = words[0]
                sections.add(section)
                continue
            if words[:1] == ["END"] and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                entry = [text]
                name = words[1]
            elif entry is not None:
                entry.append(text)
            else:
                sys.exit(f"FAIL {path}: a line of {section} outside an entry: {text}")
            if text.endswith(";"):
                body = " ".join(entry)
                if section == "COMPONENTS":
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
                    if not place:
                        sys.exit(f"FAIL {path}: component {name} without a place")
                    components[name] = (words[2], place.group(2, 3, 4))
                elif section == "NETS":
                    nets[name] = body
                else:
                    special[name] = body
                entry = None
    missing = {"COMPONENTS", "NETS", "SPECIALNETS"} - sections
    if missing:
        sys.exit(f"FAIL {path}: no {', '.join(sorted(missing))} section")
    return components, nets, special


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
args = parser.parse_args()

start_cells, start_nets, start_special = read_def(args.start)
final_cells, final_nets, final_special = read_def(args.final)

added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
kept = set(start_cells) & set(final_cells)
resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
rerouted = sorted(name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name))
supplies = sorted(name for name in set(start_special) | set(final_special)
                  if start_special.get(name) != final_special.get(name))

figures = {"cells_added": added, "cells_removed": removed, "cells_resized": resized,
           "cells_moved": moved, "nets_rerouted": rerouted, "supply_nets_changed": supplies}
print(f"start {args.start}: {len(start_cells)} cells, {len(start_nets)} nets")
print(f"final {args.final}: {len(final_cells)} cells, {len(final_nets)} nets")
status = 0
for figure, names in figures.items():
    shown = " ".join(names[:5]) + (" ..." if len(names) > 5 else "")
    print(f"{'pass' if not names else 'FAIL'} {figure} {len(names)} {shown}".rstrip())
    if names:
        status = 1
sys.exit(status)
