import glob
import math
import os
import re
import sys

from config_files import design, signoff

SOURCES = "build/eco/src/"
TESTS = "exclude,exclude_pending"
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
TOUCH_SHARE = float(sys.argv[2]) if len(sys.argv) > 2 else 0.03
LEF_FILES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")


# CELL LIBRARY
def library():
    classes = {}
    outputs = {}
    for path in sorted(glob.glob(LEF_FILES)):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["CLASS"] and macro and pin is None and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not classes:
        sys.exit(f"no cell LEF in {LEF_FILES}")
    return classes, outputs


# FROZEN NETLIST
def frozen_netlist(path):
    if not os.path.exists(path):
        sys.exit(f"{path} is missing, so the frozen slice must be built first")
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as listing:
        for line in listing:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                masters[words[1]] = words[2]
            elif section == "nets":
                statement += " " + text
                if text.endswith(";"):
                    words = statement.split()
                    head = statement.split(" + ")[0]
                    nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    statement = ""
    if not masters or not nets:
        sys.exit(f"{path} holds no components or nets")
    return masters, nets


def register_key(name):
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


def swept(masters, nets, outputs, pins):
    """The cells that the edit's sweep removes once the given register pins leave their nets."""
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    members = {net: list(items) for net, items in nets.items()}
    removed = []

    def sweep(net):
        loads = [(inst, pin) for inst, pin in members[net] if inst == "PIN" or pin not in outputs.get(masters[inst], ())]
        drivers = [(inst, pin) for inst, pin in members[net] if inst != "PIN" and pin in outputs.get(masters[inst], ())]
        if loads or len(drivers) != 1:
            return
        inst = drivers[0][0]
        if re.match(r"(A?S?DFF|SDF|DHL|DLL|ICG)", masters[inst]) or masters[inst].startswith("fakeram"):
            return
        removed.append(inst)
        inputs = [(member, net_of[member]) for member in net_of if member[0] == inst and net_of[member] != net]
        for member, input_net in inputs:
            members[input_net].remove(member)
        for member, input_net in inputs:
            sweep(input_net)

    for pin in pins:
        members[net_of[pin]].remove(pin)
        sweep(net_of[pin])
    return removed


def slice_frozen():
    classes, outputs = library()
    masters, nets = frozen_netlist(f"{BUILD}/tcu_slice/final/final.def")
    # The share is taken of the function cells, so the spares stay out of the count.
    counted = [name for name, master in masters.items()
               if classes.get(master, "CORE") not in ("CORE WELLTAP", "CORE SPACER") and not master.startswith("fakeram")
               and not re.match(r"spare_g\d+_", name.replace("\\", ""))]
    spares = sum(1 for name in masters if re.match(r"spare_g\d+_", name.replace("\\", "")))
    limit = math.floor(TOUCH_SHARE * len(counted))

    # The edit drives the D pins of the ring node's response data bits 31 and 30 anew.
    flops = {register_key(name): name for name in masters}
    pins = []
    for bit in (30, 31):
        key = f"u_ring_node.response_data[{bit}]"
        if key not in flops:
            sys.exit(f"no register {key} in the frozen slice")
        pins.append((flops[key], "D"))
    removed = sorted(swept(masters, nets, outputs, pins))
    if not removed:
        sys.exit("no gate holds response data bits 31 and 30 in the frozen slice")

    # The edit's own records of the same frozen slice must agree.
    reports = f"{BUILD}/tcu_slice-eco/reports"
    if os.path.exists(f"{reports}/changes.txt"):
        with open(f"{reports}/changes.txt") as changes:
            edit_removed = sorted(line.split("\t")[1] for line in changes if line.startswith("removed\t"))
        if edit_removed != removed:
            sys.exit(f"the edit removed {edit_removed}, the frozen netlist gives {removed}")
    if os.path.exists(f"{reports}/touched_cells.rpt"):
        with open(f"{reports}/touched_cells.rpt") as touched:
            first = touched.readline()
        if not first.endswith(f": {len(counted)}\n"):
            sys.exit(f"the touched cell report counts '{first.strip()}', the frozen netlist {len(counted)} cells")
    return removed, len(counted), spares, limit


# FROZEN DATABASE
# What the ECO keeps from the frozen database of each level, and the change's own target.
def frozen_table(name):
    if name == "tcu_top":
        return """
# FROZEN
[frozen]
start = "build/tcu_top/final/final.def"
keep = ["outline", "pins", "pin_order", "placement", "netlist"]
"""
    removed, count, spares, limit = slice_frozen()
    names = ", ".join(f'"{cell}"' for cell in removed)
    return f"""
# FROZEN
[frozen]
start = "build/tcu_slice/final/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
# The frozen slice holds bits 31 and 30 of the ring node's response data at zero, because
# no register uses those bits. The exclude words use them, so the ECO takes out the cells
# that held them, found in the frozen netlist, and drives the bits from the read data.
except = [{names}]
reason = "the cells that held response data bits 31 and 30 at zero give way to the read data"

# The specification's share of the frozen slice's {count} function cells, without taps,
# fill and its {spares} spares, that the change may touch.
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = {limit}
"""


tables = {level: frozen_table(level) for level in ("tcu_slice", "tcu_top")}
for level, table in tables.items():
    note = f"# Made by eco/eco_configs.py from signoff/{level}.toml, which is the one to edit.\n"
    if level == "tcu_slice":
        note += "# The [frozen] table is derived from the frozen slice's final DEF.\n"
    design(level, "eco", SOURCES, TESTS)
    signoff(level, "eco", SOURCES, note, table)
