import re
import sys

BIT = re.compile(r"^(pass|MISS) (\S+/u_regs\.response_data\[\d+\]/D) slack (-?\d+\.\d) ps from (\S+)$")
SUMMARY = re.compile(r"^(pass|MISS) read data at (\d+\.\d) ps: .*worst setup slack (\S+) ps")
HEADER = re.compile(r"^(core_clk |changed nets |note: changed net )")


def read_report(path):
    bits = {}
    period = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            bit = BIT.match(line)
            summary = SUMMARY.match(line)
            if bit:
                bits[bit.group(2)] = float(bit.group(3))
            elif summary:
                period = float(summary.group(2))
            elif not HEADER.match(line):
                sys.exit(f"{path}: cannot read '{line}'")
    if period is None:
        sys.exit(f"{path} has no read data summary")
    if not bits:
        sys.exit(f"{path} times no read data bit")
    return period, bits


# The trial's figure must not read above the routed metal pair's on the worst bit of each.
# Single bits may read above it, where held nets gain coupling from the new wires, and
# those are listed.
trial_path, routed_path = sys.argv[1], sys.argv[2]
trial_period, trial = read_report(trial_path)
routed_period, routed = read_report(routed_path)
misses = []
if trial_period != routed_period:
    misses.append(f"MISS the trial times {trial_period} ps and the routed pair {routed_period} ps")
misses += [f"MISS {name} only in {trial_path}" for name in sorted(set(trial) - set(routed))]
misses += [f"MISS {name} only in {routed_path}" for name in sorted(set(routed) - set(trial))]

common = sorted(set(trial) & set(routed), key=lambda name: (routed[name], name))
shown = {}
for name in common:
    shown.setdefault(name.split("/", 1)[1], name)
print(f"{'read data bit, worst slice':<44} {'trial':>7} {'routed':>7} {'trial - routed':>15}")
for name in list(shown.values())[:8]:
    print(f"{name:<44} {trial[name]:7.1f} {routed[name]:7.1f} {trial[name] - routed[name]:+15.1f}")
above = [name for name in common if trial[name] > routed[name]]
if above:
    most = max(above, key=lambda name: trial[name] - routed[name])
    print(f"bits above the routed pair: {len(above)} of {len(common)}, most {trial[most] - routed[most]:+.1f} ps "
          f"at {most} (routed {routed[most]:.1f} ps)")
else:
    print(f"bits above the routed pair: 0 of {len(common)}")

trial_worst = min(trial, key=trial.get)
routed_worst = min(routed, key=routed.get)
if trial[trial_worst] > routed[routed_worst]:
    misses.append(f"MISS the trial reads {trial[trial_worst]:.1f} ps on its worst bit, "
                  f"above the routed pair's {routed[routed_worst]:.1f} ps")
for miss in misses[:20]:
    print(miss)
print(f"{'pass' if not misses else 'MISS'} worst read data bit at {trial_period} ps: trial {trial[trial_worst]:.1f} ps "
      f"at {trial_worst}, routed {routed[routed_worst]:.1f} ps at {routed_worst}, {len(misses)} misses")
sys.exit(1 if misses else 0)
