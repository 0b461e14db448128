import re
import sys

# The spare flop that holds the drop status flag takes the name of the RTL's register in a
# copy of the netlist, so that the proof pairs the two as it pairs every other register.
netlist, reference, changes, target = sys.argv[1:5]
with open(changes) as listing:
    flops = [line.split("\t")[1] for line in listing if line.startswith("clock\t")]
if len(flops) != 1:
    sys.exit(f"{changes} names {len(flops)} flops of the change, not one")
with open(reference) as synthesized:
    names = sorted(set(re.findall(r"(\\u_regs\.drop_status\$\S+)", synthesized.read())))
if len(names) != 1:
    sys.exit(f"{reference} holds {len(names)} registers u_regs.drop_status, not one")
with open(netlist) as source:
    text = source.read()
pattern = rf"(?<![\w\\$]){re.escape(flops[0])}(?![\w$\[])"
text, count = re.subn(pattern, lambda match: names[0] + " ", text)
if count != 1:
    sys.exit(f"{netlist} names {flops[0]} {count} times as a cell, not once")
with open(target, "w") as copy:
    copy.write(text)
