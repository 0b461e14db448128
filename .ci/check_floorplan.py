#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_WIDTH = (11.0, 13.0)
# The macros of a column stand two M4 pitches apart, so that the summary bank's lowest pin
# keeps its spacing to the detailed bank below.
COLUMN_GAP_MAX = 0.1
MACRO_ORIENT = {0: "FN", 1: "N", 2: "FN", 3: "N"}
CORE_CHAINS = 4
DETAIL_MACRO = "fakeram_256x128"
SUMMARY_MACRO = "fakeram_256x64"
SPARE_NAME = re.compile(r"spare_g(\d+)_")

misses = []


def miss(item, text):
    misses.append(item)
    print(f"MISS {item}: {text}")


def note(text):
    print(f"     {text}")


# SETTINGS

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check_settings(settings):
    top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    bottom = layer_number(settings.get("MIN_ROUTING_LAYER"))
    clock = layer_number(settings.get("MIN_CLK_ROUTING_LAYER"))
    if top != 6:
        miss("routing_layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M6")
    if bottom is None or bottom > 2:
        miss("routing_layers", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if clock is None or top is None or clock > top:
        miss("routing_layers", f"MIN_CLK_ROUTING_LAYER is {settings.get('MIN_CLK_ROUTING_LAYER')}")
    if settings.get("IO_PLACER_H") != "M6":
        miss("pin_layer", f"IO_PLACER_H is {settings.get('IO_PLACER_H')}, not M6")
    if settings.get("DIE_AREA") != settings.get("CORE_AREA"):
        miss("outline", "DIE_AREA and CORE_AREA differ")


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF

def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise SystemExit(f"check_floorplan: cannot read component '{item[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        name = re.match(r"- (\S+)", item).group(1)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "net": net.group(1) if net else name,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for item in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows}


def plain(name):
    return name.replace("\\", "")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def is_macro(master, masters):
    return masters.get(master, {}).get("class", "").startswith("BLOCK")


def is_tap(master, masters):
    return masters.get(master, {}).get("class", "") == "CORE WELLTAP"


# UTILIZATION

def is_spare(name):
    return SPARE_NAME.match(plain(name)) is not None


# The spares are inserted at placement, so their area comes from the placed layout and
# counts in the starting utilization beside the floorplan's cells.
def check_utilization(floorplan, placed, masters):
    llx, lly, urx, ury = floorplan["die"]
    macro_area = 0.0
    cell_area = 0.0
    for component in floorplan["components"].values():
        if component["master"] not in masters:
            raise SystemExit(f"check_floorplan: no LEF for {component['master']}")
        width, height = masters[component["master"]]["size"]
        if is_macro(component["master"], masters):
            macro_area += width * height
        elif not is_tap(component["master"], masters):
            cell_area += width * height
    spare_area = 0.0
    groups = set()
    spares = 0
    for name, component in placed["components"].items():
        if is_spare(name):
            if component["master"] not in masters:
                raise SystemExit(f"check_floorplan: no LEF for {component['master']}")
            width, height = masters[component["master"]]["size"]
            spare_area += width * height
            spares += 1
            groups.add(SPARE_NAME.match(plain(name)).group(1))
    free = (urx - llx) * (ury - lly) - macro_area
    utilization = 100.0 * (cell_area + spare_area) / free
    note(f"spares {spares} cells in {len(groups)} groups, {spare_area:.1f} um2")
    note(f"starting utilization {utilization:.2f}% ({cell_area:.1f} um2 of function cells and "
         f"{spare_area:.1f} um2 of spares over {free:.1f} um2), {100.0 * cell_area / free:.2f}% without the spares")
    if not spares:
        miss("spares", "the placed layout holds no spare cells")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        miss("utilization", f"{utilization:.2f}% against {TARGET_UTILIZATION}% +- {UTILIZATION_TOLERANCE}")


# MACROS

def check_macros(placed, masters, halo):
    llx, lly, urx, ury = placed["die"]
    columns = collections.defaultdict(dict)
    for name, component in placed["components"].items():
        if not is_macro(component["master"], masters):
            continue
        bank = re.search(r"g_bank\[(\d)\]", plain(name))
        kind = {DETAIL_MACRO: "detail", SUMMARY_MACRO: "summary"}.get(component["master"])
        if not bank or not kind or not component["placed"]:
            miss("macro_columns", f"{plain(name)} ({component['master']}) is not a placed bank")
            continue
        columns[int(bank.group(1))][kind] = (name, component)

    if sorted(columns) != [0, 1, 2, 3] or any(len(c) != 2 for c in columns.values()):
        miss("macro_columns", f"banks found: { {k: sorted(v) for k, v in columns.items()} }")
        return []

    edges = []
    for bank in range(4):
        detail = box(columns[bank]["detail"][1], masters)
        summary = box(columns[bank]["summary"][1], masters)
        for kind in ("detail", "summary"):
            orient = columns[bank][kind][1]["orient"]
            if orient != MACRO_ORIENT[bank]:
                miss("macro_orientation", f"{kind} bank {bank} is {orient}, not {MACRO_ORIENT[bank]}")
        if abs(detail[0] - summary[0]) > 0.001:
            miss("macro_columns", f"bank {bank}: detailed and summary macros are not in one column")
        gap = summary[1] - detail[3]
        if abs(detail[1] - lly) > 0.001 or abs(summary[3] - ury) > 0.001:
            miss("macro_columns", f"bank {bank}: column is not flush with the south and north edges")
        if not -0.001 <= gap <= COLUMN_GAP_MAX:
            miss("macro_columns", f"bank {bank}: {gap:.3f} um between the detailed and summary macros")
        edges.append((detail[0], detail[2]))

    if [e[0] for e in edges] != sorted(e[0] for e in edges):
        miss("macro_columns", "columns are not in bank order from the west")
    channel_a = edges[1][0] - edges[0][1]
    channel_b = edges[3][0] - edges[2][1]
    if abs(edges[2][0] - edges[1][1]) > 0.001:
        miss("macro_columns", "columns 1 and 2 do not stand back to back")
    if abs(edges[3][1] - urx) > 0.001:
        miss("macro_columns", "column 3 is not on the east edge")
    for label, width in (("A", channel_a), ("B", channel_b)):
        note(f"channel {label} {width:.2f} um")
        if not CHANNEL_WIDTH[0] <= width <= CHANNEL_WIDTH[1]:
            miss("macro_columns", f"channel {label} is {width:.2f} um wide")
    note(f"main logic region {edges[0][0] - llx:.2f} um")

    # Keep-outs: no row and no cell within the halo of a macro.
    if not placed["rows"]:
        miss("keep_out", "the placed DEF has no rows")
    keep_outs = [(x1 - halo, x2 + halo) for x1, x2 in edges]
    for row_x1, row_y, row_x2 in placed["rows"]:
        for x1, x2 in keep_outs:
            if row_x1 < x2 - 0.001 and row_x2 > x1 + 0.001:
                miss("keep_out", f"row at y {row_y:.2f} from {row_x1:.2f} to {row_x2:.2f} enters a macro keep-out")
                break
    crossing = 0
    for name, component in placed["components"].items():
        if is_macro(component["master"], masters) or not component["placed"]:
            continue
        x1, _, x2, _ = box(component, masters)
        if any(x1 < k2 - 0.001 and x2 > k1 + 0.001 for k1, k2 in keep_outs):
            crossing += 1
    if crossing:
        miss("keep_out", f"{crossing} cells lie within {halo} um of a macro")
    return edges


# PINS

def check_pins(placed, edges):
    llx, lly, urx, ury = placed["die"]
    spine_top = (ury - lly) / 2
    for name, pin in placed["pins"].items():
        name = plain(name)
        if pin["x"] is None:
            miss("pin_side", f"{name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M6":
                miss("pin_layer", f"supply pin {name} is on {pin['layer']}")
            continue
        if pin["layer"] != "M6":
            miss("pin_layer", f"{name} is on {pin['layer']}, not M6")
        if name.startswith("src_"):
            if abs(pin["x"] - llx) > 0.2:
                miss("pin_side", f"source pin {name} is not on the west edge (x {pin['x']:.2f})")
        else:
            if abs(pin["x"] - urx) > 0.2:
                miss("pin_side", f"spine pin {name} is not on the east edge (x {pin['x']:.2f})")
            elif edges and not edges[3][0] <= pin["x"] <= edges[3][1] + 0.001:
                miss("pin_side", f"spine pin {name} is not over column 3")
            if pin["y"] > lly + spine_top:
                miss("pin_side", f"spine pin {name} at y {pin['y']:.2f} is not in the south half")


# SCAN CHAINS

def check_chains(placed, masters):
    components = placed["components"]
    drivers = {}
    loads = collections.defaultdict(list)
    port_of = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of.setdefault(net, []).append(pin)
                continue
            master = components[inst]["master"]
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise SystemExit(f"check_floorplan: {master} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def root_port(net, inputs=("CLK", "A")):
        for _ in range(64):
            ports = port_of.get(net, [])
            if ports and net not in drivers:
                return plain(ports[0])
            if net not in drivers:
                return None
            inst = drivers[net][0]
            net = next((pin_net[(inst, pin)] for pin in inputs if (inst, pin) in pin_net), None)
            if net is None:
                return None
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    unscanned = [plain(n) for n, c in components.items()
                 if c["master"].startswith(("DFFH", "DFFL")) and not c["master"].startswith("DFFASR")]
    if unscanned:
        miss("chains", f"{len(unscanned)} plain flops left, such as {unscanned[0]}")

    seen = set()
    for k in range(CORE_CHAINS + 1):
        out_net = next((p["net"] for n, p in placed["pins"].items() if plain(n) == f"scan_out[{k}]"), None)
        in_net = next((p["net"] for n, p in placed["pins"].items() if plain(n) == f"scan_in[{k}]"), None)
        if out_net is None or in_net is None:
            miss("chains", f"no scan_in[{k}] or scan_out[{k}] port")
            continue
        expected = "ring_clk" if k == CORE_CHAINS else "core_clk"
        chain = []
        net = out_net
        while net != in_net:
            driver = drivers.get(net)
            while driver and not components[driver[0]]["master"].startswith("SDF"):
                buffer_in = pin_net.get((driver[0], "A"))
                driver = drivers.get(buffer_in) if buffer_in else None
                if buffer_in == in_net:
                    driver = ("PORT", None)
                    break
            if not driver:
                miss("chains", f"chain {k} is broken after {len(chain)} flops")
                break
            if driver[0] == "PORT":
                break
            inst = driver[0]
            if inst in seen or inst in chain:
                miss("chains", f"chain {k} meets {plain(inst)} twice")
                break
            chain.append(inst)
            net = pin_net.get((inst, "SI"))
            if net is None:
                miss("chains", f"{plain(inst)} has no scan input")
                break
        seen.update(chain)
        if not chain:
            continue
        domains = collections.Counter(root_port(pin_net.get((i, "CLK"))) for i in chain)
        enables = collections.Counter(root_port(pin_net.get((i, "SE")), inputs=("A",)) for i in chain)
        note(f"chain {k}: {len(chain)} flops, clocks {dict(domains)}")
        if set(domains) != {expected}:
            miss("chains", f"chain {k} holds flops of {dict(domains)}, not only {expected}")
        if set(enables) != {"scan_en"}:
            miss("chains", f"chain {k} has scan enables from {dict(enables)}")
        if "first_stage" in plain(chain[0]):
            miss("chain_ends", f"chain {k} ends on the synchronizer stage {plain(chain[0])}")

    if scan_flops - seen:
        miss("chains", f"{len(scan_flops - seen)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, f"{m}.lef") for m in (DETAIL_MACRO, SUMMARY_MACRO)]
    masters = read_lef(lefs)

    settings = read_settings(args.config)
    check_settings(settings)
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))

    placed = read_def(args.placed)
    check_utilization(read_def(args.floorplan), placed, masters)
    unplaced = [plain(n) for n, c in placed["components"].items() if not c["placed"]]
    if unplaced:
        miss("placement", f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    edges = check_macros(placed, masters, halo)
    check_pins(placed, edges)
    check_chains(placed, masters)

    if misses:
        print(f"check_floorplan: {len(misses)} misses in {sorted(set(misses))}")
        return 1
    print("check_floorplan: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
