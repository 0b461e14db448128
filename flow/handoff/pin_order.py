import argparse
import re
import sys

# DEF orientation as a map of a pin shape's corner (x, y)
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("north", "east", "south", "west")
RECORD_BITS = 88


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} announces {section.group(1)} pins and holds {len(entries)}")
    return design, int(units.group(1)), [int(v) for v in die.groups()], entries


def parse_pin(entry):
    name = entry.split()[0]
    if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
        return name, None
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not direction or len(layers) != 1 or len(places) != 1:
        fail(f"pin {name} needs a direction, one shape and one placement")
    layer, *box = layers[0]
    x, y, orient = places[0]
    if orient not in ORIENT:
        fail(f"pin {name} has orientation {orient}")
    corners = [ORIENT[orient](int(box[0]), int(box[1])), ORIENT[orient](int(box[2]), int(box[3]))]
    xs = sorted(int(x) + cx for cx, _ in corners)
    ys = sorted(int(y) + cy for _, cy in corners)
    return name, (direction.group(1), layer, xs, ys)


def edge_of(name, xs, ys, die):
    x0, y0, x1, y1 = die
    touching = [edge for edge, hit in zip(EDGES, (ys[1] >= y1, xs[1] >= x1, ys[0] <= y0, xs[0] <= x0)) if hit]
    if len(touching) != 1:
        fail(f"pin {name} touches {len(touching)} die edges")
    return touching[0]


def netlist_ports(path, design):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} has no module {design}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M)
    for kind, msb, lsb, names in declarations:
        for base in (n.strip() for n in names.split(",")):
            if msb == "":
                ports[base] = kind.upper()
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{base}[{bit}]"] = kind.upper()
    return ports


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def source_of(name):
    match = re.fullmatch(r"src_(valid|record)\[(\d+)\]", name)
    if not match:
        return None
    index = int(match.group(2))
    return index if match.group(1) == "valid" else index // RECORD_BITS


# Runs of neighbouring pins of one source along an edge, as (source, rows).
def source_groups(rows):
    groups = []
    last = None
    for row in rows:
        source = source_of(row[1])
        if source is not None and source == last:
            groups[-1][1].append(row)
        elif source is not None:
            groups.append((source, [row]))
        last = source
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, dbu, die, entries = read_def(args.def_file)
    pins, supplies = {}, []
    for entry in entries:
        name, shape = parse_pin(entry)
        if shape is None:
            supplies.append(name)
        else:
            pins[name] = shape

    # Every port of the netlist must have exactly one pin, of its own direction.
    ports = netlist_ports(args.netlist, design)
    missing = sorted(set(ports) - set(pins), key=bit_order)
    extra = sorted(set(pins) - set(ports), key=bit_order)
    turned = sorted((n for n in ports if n in pins and pins[n][0] != ports[n]), key=bit_order)
    for label, names in (("ports without a pin", missing), ("pins without a port", extra),
                         ("pins of the wrong direction", turned)):
        if names:
            fail(f"{len(names)} {label}: {' '.join(names[:8])}")

    rows = {edge: [] for edge in EDGES}
    for name, (direction, layer, xs, ys) in pins.items():
        edge = edge_of(name, xs, ys, die)
        x, y = (xs[0] + xs[1]) / 2 / dbu, (ys[0] + ys[1]) / 2 / dbu
        rows[edge].append((x if edge in ("north", "south") else y, name, edge, layer, x, y))

    ordered = {edge: sorted(rows[edge], key=lambda row: (row[0], bit_order(row[1]))) for edge in EDGES}
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/handoff/pin_order.py from {args.def_file}.\n")
        out.write(f"# {design}, die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, "
                  f"{len(pins)} signal pins ({' '.join(f'{e} {len(rows[e])}' for e in EDGES)}). "
                  f"The supply pins {' '.join(sorted(set(supplies)))} stand in the LEF.\n")
        out.write("# Pin centres in um. North and south run west to east, east and west run south to north.\n")
        for edge in EDGES:
            for source, group in source_groups(ordered[edge]):
                first, last = group[0], group[-1]
                pitch = (last[0] - first[0]) / (len(group) - 1) if len(group) > 1 else 0.0
                out.write(f"# source {source} on the {edge} edge: {len(group)} pins from {first[1]} to {last[1]}, "
                          f"{first[0]:.3f} to {last[0]:.3f} um, mean pitch {pitch:.3f} um\n")
        out.write(f"{'pin':<24} {'edge':<6} {'layer':<5} {'x':>9} {'y':>9}\n")
        for edge in EDGES:
            for _, name, _, layer, x, y in ordered[edge]:
                out.write(f"{name:<24} {edge:<6} {layer:<5} {x:9.3f} {y:9.3f}\n")


if __name__ == "__main__":
    main()
