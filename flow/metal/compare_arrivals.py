import sys


def arrivals(path):
    sinks = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            sinks[words[1]] = (words[0], float(words[2]), float(words[3]))
    if not sinks:
        sys.exit(f"{path} lists no clock sink")
    return sinks


# The sinks of both databases must be the same, each within the tolerance in ps.
corner, before_path, after_path, tolerance = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
before = arrivals(before_path)
after = arrivals(after_path)
misses = [f"MISS sink {name} only in {before_path}" for name in sorted(set(before) - set(after))]
misses += [f"MISS sink {name} only in {after_path}" for name in sorted(set(after) - set(before))]
worst = {}
for name in sorted(set(before) & set(after)):
    clock = before[name][0]
    for side, index in (("late", 1), ("early", 2)):
        shift = after[name][index] - before[name][index]
        if abs(shift) > abs(worst.get((clock, side), (0.0, ""))[0]):
            worst[(clock, side)] = (shift, name)
        if abs(shift) > tolerance:
            misses.append(f"MISS {clock} {name} {side} arrival moved {shift:+.3f} ps")
print(f"{corner}: {len(before)} sinks compared, tolerance {tolerance} ps")
for (clock, side), (shift, name) in sorted(worst.items()):
    print(f"{corner} {clock} {side}: largest shift {shift:+.3f} ps at {name or 'none'}")
for miss in misses[:50]:
    print(miss)
print(f"{corner}: misses {len(misses)}")
sys.exit(1 if misses else 0)
