import re
import sys


# DEF NETS SECTION
def read_def(path):
    with open(path) as layout:
        lines = layout.read().split("\n")
    start = next((k for k, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((k for k, line in enumerate(lines) if line == "END NETS"), None)
    if start is None or end is None or end < start:
        sys.exit(f"{path} has no NETS section")
    nets = {}
    order = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            match = re.match(r"\s*- (\S+)", entry[0])
            if not match:
                sys.exit(f"{path}: cannot read the net entry '{entry[0].strip()}'")
            nets[match.group(1)] = entry
            order.append(match.group(1))
            entry = []
    if entry:
        sys.exit(f"{path}: the last net entry has no end")
    if len(nets) != int(lines[start].split()[1]):
        sys.exit(f"{path}: NETS gives {lines[start].split()[1]} nets, the section holds {len(nets)}")
    return lines[:start], nets, order, lines[end:]


def write_def(path, head, nets, order, tail):
    with open(path, "w") as layout:
        layout.write("\n".join(head) + "\n")
        layout.write(f"NETS {len(order)} ;\n")
        for name in order:
            layout.write("\n".join(nets[name]) + "\n")
        layout.write("\n".join(tail))


def read_names(path):
    with open(path) as listing:
        names = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"{path} names no net")
    return names


def ahead_of_wires(entry):
    routed = [k for k, line in enumerate(entry) if line.lstrip().startswith("+ ROUTED")]
    return entry[:routed[0]] if routed else entry


def connections(entry):
    text = " ".join(ahead_of_wires(entry))
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0]))


def unrouted(entry):
    kept = ahead_of_wires(entry)
    return kept[:-1] + [kept[-1].rstrip().rstrip(";").rstrip() + " ;"]


# STRIP
# The listed nets keep their pins and lose their wires.
def strip(source, names, target):
    head, nets, order, tail = read_def(source)
    for name in names:
        if name not in nets:
            sys.exit(f"{source} has no net {name}")
        nets[name] = unrouted(nets[name])
    write_def(target, head, nets, order, tail)


# SPLICE
# The listed nets take their entries from the scratch route, which must give them the
# same pins. Every other line of the base stays as it was.
def splice(base, routed, names, target):
    head, nets, order, tail = read_def(base)
    _, routed_nets, _, _ = read_def(routed)
    for name in names:
        if name not in nets or name not in routed_nets:
            sys.exit(f"net {name} is missing from {base} or {routed}")
        if connections(nets[name]) != connections(routed_nets[name]):
            sys.exit(f"net {name} has other pins in {routed} than in {base}")
        if not any(line.lstrip().startswith("+ ROUTED") for line in routed_nets[name]):
            sys.exit(f"net {name} has no wires in {routed}")
        nets[name] = routed_nets[name]
    write_def(target, head, nets, order, tail)


# COMPARE
# Every net outside the list must read exactly as in the start, and every section outside
# NETS too. The report lists the nets whose entries differ.
def compare(start, final, names, report):
    start_head, start_nets, _, start_tail = read_def(start)
    final_head, final_nets, _, final_tail = read_def(final)
    listed = set(names)
    misses = []
    def text(lines):
        return [line for line in lines if not line.startswith("#")]

    if text(start_head) != text(final_head) or start_tail != final_tail:
        misses.append("the sections outside NETS differ")
    changed = sorted(name for name in set(start_nets) | set(final_nets)
                     if start_nets.get(name) != final_nets.get(name))
    for name in changed:
        if name not in listed:
            misses.append(f"net {name} changed but is not listed")
    for name in names:
        if name not in final_nets:
            misses.append(f"listed net {name} is not in {final}")
    with open(report, "w") as out:
        out.write(f"nets in the start {len(start_nets)}, in the final {len(final_nets)}\n")
        out.write(f"listed nets {len(listed)}, entries that differ {len(changed)}\n")
        for name in changed:
            out.write(f"changed {name}\n")
        for miss in misses:
            out.write(f"MISS {miss}\n")
        out.write(f"misses {len(misses)}\n")
    if misses:
        sys.exit(f"{len(misses)} misses, see {report}")


if __name__ == "__main__":
    verb = sys.argv[1] if len(sys.argv) > 1 else ""
    if verb == "strip" and len(sys.argv) == 5:
        strip(sys.argv[2], read_names(sys.argv[3]), sys.argv[4])
    elif verb == "splice" and len(sys.argv) == 6:
        splice(sys.argv[2], sys.argv[3], read_names(sys.argv[4]), sys.argv[5])
    elif verb == "compare" and len(sys.argv) == 6:
        compare(sys.argv[2], sys.argv[3], read_names(sys.argv[4]), sys.argv[5])
    else:
        sys.exit("usage: splice_nets.py strip DEF NETS OUT | splice BASE ROUTED NETS OUT | compare START FINAL NETS REPORT")
