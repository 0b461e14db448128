import re
import sys


# A LEF read back from a DEF lists the supply pins first, so the two views are compared
# pin by pin, each pin's text as written, and the rest of the file line by line.
def blocks(path):
    with open(path) as view:
        lines = [line.rstrip("\n") for line in view if not line.startswith("#")]
    pins = {}
    rest = []
    name = None
    for line in lines:
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            name = match.group(1)
            if name in pins:
                sys.exit(f"{path}: pin {name} is given twice")
            pins[name] = []
        if name is None:
            rest.append(line)
        else:
            pins[name].append(line)
            if re.match(rf"\s*END {re.escape(name)}\s*$", line):
                name = None
    if name is not None or not pins:
        sys.exit(f"{path}: cannot read its pins")
    return pins, rest


first_pins, first_rest = blocks(sys.argv[1])
second_pins, second_rest = blocks(sys.argv[2])
misses = [f"pin {name} differs" for name in sorted(set(first_pins) | set(second_pins))
          if first_pins.get(name) != second_pins.get(name)]
if first_rest != second_rest:
    misses.append("the lines outside the pins differ")
for miss in misses:
    print(f"MISS {miss}")
print(f"{len(first_pins)} pins compared, misses {len(misses)}")
sys.exit(1 if misses else 0)
