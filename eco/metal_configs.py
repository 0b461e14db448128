import argparse
import os
import sys

from config_files import design, signoff

SOURCES = "build/eco-metal/src/"
TESTS = "exclude,exclude_pending,drop_status,drop_saturated"
KEEP = '["base_layers", "clock_tree", "pins", "pin_order", "outline"]'

parser = argparse.ArgumentParser(description="design and sign-off files of the drop status metal ECO")
parser.add_argument("build", nargs="?", default="build")
parser.add_argument("--nets", type=int, help="count of changed nets, in place of the edit's list")
args = parser.parse_args()


# CHANGED NETS
def changed_nets():
    if args.nets is not None:
        if args.nets <= 0:
            sys.exit(f"--nets {args.nets} is no count of changed nets")
        return args.nets
    path = f"{args.build}/tcu_slice-metal/reports/changed_nets.txt"
    if not os.path.exists(path):
        sys.exit(f"{path} is missing, so the metal edit must run first")
    with open(path) as listing:
        nets = [line.strip() for line in listing if line.strip()]
    if not nets:
        sys.exit(f"{path} lists no net")
    if len(set(nets)) != len(nets):
        sys.exit(f"{path} lists a net twice")
    return len(nets)


# FROZEN DATABASE
# Both levels start from the exclude filter ECO's final layout and keep its base layers.
def frozen_table(name, nets):
    table = f"""
# FROZEN
[frozen]
start = "build/{name}-eco/final/final.def"
keep = {KEEP}
"""
    if name == "tcu_slice":
        table += f"""
# Only the nets that the edit lists are routed again.
[[goal]]
figure = "nets_rerouted"
min = {nets}
max = {nets}
"""
    return table


count = changed_nets()
for level in ("tcu_slice", "tcu_top"):
    note = f"# Made by eco/metal_configs.py from signoff/{level}.toml, which is the one to edit.\n"
    if level == "tcu_slice":
        note += "# The goal on rerouted nets is the count of the metal edit's list of changed nets.\n"
    design(level, "metal", SOURCES, TESTS)
    signoff(level, "metal", SOURCES, note, frozen_table(level, count))
