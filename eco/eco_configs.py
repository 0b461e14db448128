import json
import re
import sys

SOURCES = "build/eco/src/"
RUNS = 12                                  # the most that a bench may have


def design(name):
    with open(f"designs/{name}.json") as frozen:
        data = json.load(frozen)
    data["files"] = [SOURCES + path for path in data["files"]]
    data["bench"]["files"] = [SOURCES + path for path in data["bench"]["files"]]
    runs = data["bench"]["plusargs"]
    # With every run taken, the exclude test joins the list of tests of the last one.
    if len(runs) < RUNS:
        runs.append("+test=exclude +seed=1")
    else:
        runs[-1] = re.sub(r"\+test=(\S+)", r"+test=\1,exclude", runs[-1], count=1)
    data["spec"] = SOURCES + data["spec"]
    data["model"] = SOURCES + data["model"]
    with open(f"designs/{name}-eco.json", "w") as copy:
        copy.write(json.dumps(data, indent=2) + "\n")


# FROZEN DATABASE
# What the ECO keeps from the frozen database of each level, and the change's own target.
FROZEN = {
    "tcu_slice": """
# FROZEN
[frozen]
start = "build/tcu_slice/final/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
# The frozen slice held bits 31 and 30 of the ring node's response data at zero with two
# gates, because no register used those bits. The exclude words use them, so the ECO
# takes the two gates out and drives the bits from the read data.
except = ["_22597_", "_22598_"]
reason = "the two gates that held response data bits 31 and 30 at zero give way to the read data"

# The specification's share of the frozen slice's cells that the change may touch.
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 794
""",
    "tcu_top": """
# FROZEN
[frozen]
start = "build/tcu_top/final/final.def"
keep = ["outline", "pins", "pin_order", "placement", "netlist"]
""",
}


def signoff(name):
    with open(f"signoff/{name}.toml") as frozen:
        text = frozen.read()
    head = f'include = "signoff/{name}.limits.toml"\ndesign = "designs/{name}.json"\n'
    if not text.startswith(head):
        sys.exit(f"signoff/{name}.toml does not start with its include and design lines")
    text = text.replace(head, f'include = "signoff/{name}.limits.toml"\nname = "{name}-eco"\n'
                              f'design = "designs/{name}-eco.json"\n', 1)
    text = text.replace(f"build/{name}/", f"build/{name}-eco/")
    # The top keeps its own netlist, so its synthesis stays the frozen one.
    if name == "tcu_top":
        text = text.replace('synth = "build/tcu_top-eco/synth/synth.v"', 'synth = "build/tcu_top/synth/synth.v"')
    note = f"# Made by eco/eco_configs.py from signoff/{name}.toml, which is the one to edit.\n"
    with open(f"signoff/{name}-eco.toml", "w") as copy:
        copy.write(note + text + FROZEN[name])


for level in ("tcu_slice", "tcu_top"):
    design(level)
    signoff(level)
