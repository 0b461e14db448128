import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"(^|[;\[{]\s*)source\s")
PROCEDURES = ("at_mean_arrival", "mean_clock_arrival")
BEGIN = "SDC READ BEGIN"
END = "SDC READ END"
COMPLAINT = re.compile(r"warning|error", re.IGNORECASE)
DELAYS = ("set_input_delay", "set_output_delay")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def read(path, misses):
    try:
        return Path(path).read_text().split("\n")
    except OSError as error:
        misses.append(f"{path} cannot be read: {error.strerror}")
        return None


def check_text(path, misses):
    lines = read(path, misses)
    if lines is None:
        return
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if SOURCE.search(line):
            misses.append(f"{path} line {number} sources a file: {line.strip()}")
        for word in PROCEDURES:
            if re.search(rf"\b{word}\b", line):
                misses.append(f"{path} line {number} calls {word}")


def check_session(path, clean, misses):
    """The session must reach both marks and exit 0, and with clean, say nothing between them."""
    lines = read(path, misses)
    if lines is None:
        return
    begin = next((i for i, line in enumerate(lines) if line.startswith(BEGIN)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(END)), None)
    if begin is None or end is None or end < begin:
        last = [line for line in lines if line.strip()][-3:]
        when = "before" if begin is None else "while"
        misses.append(f"{path}: the session stopped {when} reading the SDC: {' | '.join(last)}")
        return
    for line in lines[begin + 1:end] if clean else []:
        if COMPLAINT.search(line):
            misses.append(f"{path}: the timer complained about the SDC: {line.strip()}")
    status = [line for line in lines if line.startswith("exit ")]
    if status != ["exit 0"]:
        misses.append(f"{path}: the session ended with {status[-1] if status else 'no exit status'}")


def constraints(path, misses):
    """The commands of a written SDC, each on one line, in order."""
    lines = read(path, misses)
    if lines is None:
        return None
    commands = []
    joined = ""
    for line in lines:
        if line.startswith("#"):
            continue
        joined += line.strip()
        if joined.endswith("\\"):
            joined = joined[:-1] + " "
        elif joined:
            commands.append(joined)
            joined = ""
    return commands


def compare_written(original, resolved, delays_only, misses, any_reference=False):
    """Both timers must hold the same constraints after reading, as their write_sdc gives them.

    A timer writes some commands in an order of its own, such as the derates of library
    cells, so the commands are compared as a set.
    """
    first = constraints(original, misses)
    second = constraints(resolved, misses)
    if first is None or second is None:
        return
    if delays_only:
        first = [line for line in first if line.startswith(DELAYS)]
        second = [line for line in second if line.startswith(DELAYS)]
    if any_reference:
        first = [REFERENCE.sub("-reference_pin REFERENCE", line) for line in first]
        second = [REFERENCE.sub("-reference_pin REFERENCE", line) for line in second]
    if not any(line.startswith(DELAYS) for line in first):
        misses.append(f"{original} holds no port delay")
    if sorted(first) != sorted(second):
        only_first = [line for line in first if line not in second]
        only_second = [line for line in second if line not in first]
        misses.append(f"the constraints as read differ, {len(only_first)} lines of {original} against "
                      f"{len(only_second)} of {resolved}, first {(only_first or ['none'])[0]} against "
                      f"{(only_second or ['none'])[0]}")


def figures(path, misses):
    lines = read(path, misses)
    if lines is None:
        return None
    found = {}
    for line in lines:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            misses.append(f"{path}: cannot parse '{line}'")
            continue
        found[tuple(words[:3])] = words[3]
    return found


def differs(first, second, tolerance):
    if tolerance is None or "none" in (first, second):
        return first != second
    try:
        return abs(float(first) - float(second)) > tolerance
    except ValueError:
        return True


def compare_figures(original, resolved, misses, tolerance=None):
    first = figures(original, misses)
    second = figures(resolved, misses)
    if first is None or second is None:
        return
    # The port delays count from their reference register's arrival, so a reference
    # without one fails.
    for path, found in ((original, first), (resolved, second)):
        for key, value in found.items():
            if key[1].startswith("reference:") and value == "none":
                misses.append(f"{path}: no arrival at the reference {key[2]} of {key[1][10:]} at {key[0]}")
    first = {key: value for key, value in first.items() if not key[1].startswith("reference:")}
    second = {key: value for key, value in second.items() if not key[1].startswith("reference:")}
    timed = [key for key, value in first.items() if key[2] != "worst" and value != "none"]
    if not timed:
        misses.append(f"{original} has no timed port")
    if first.keys() != second.keys():
        misses.append(f"{original} and {resolved} list other ports")
    differ = [key for key in first if key in second and differs(first[key], second[key], tolerance)]
    for key in differ[:5]:
        misses.append(f"slack differs at {' '.join(key)}: {first[key]} against {second[key]}")
    if len(differ) > 5:
        misses.append(f"slack differs at {len(differ) - 5} more figures")
    return len(timed)


def reference_gap(original, resolved, near, misses):
    """The largest distance, early or late at any corner, between a reference register of
    the original as one timer read it and a reference register of the resolved SDC of the
    same clock, as that timer times them both."""
    arrivals = []
    for path in (original, resolved):
        found = {}
        for key, value in (figures(path, misses) or {}).items():
            if key[1].startswith("reference:") and value != "none":
                try:
                    early, late = (float(part) for part in value.split("/"))
                except ValueError:
                    misses.append(f"{path}: cannot parse the reference arrival {value} of {key[2]}")
                    continue
                found.setdefault((key[0], key[1]), []).append((key[2], early, late))
        arrivals.append(found)
    gap = 0.0
    for where, pins in arrivals[0].items():
        if where not in arrivals[1]:
            misses.append(f"{resolved} has no timed reference of {where[1][10:]} at {where[0]}")
            continue
        for pin, early, late in pins:
            for other, other_early, other_late in arrivals[1][where]:
                distance = max(abs(early - other_early), abs(late - other_late))
                if distance > near:
                    misses.append(f"the reference {pin} of the original lies {distance:.3f} ps from {other} "
                                  f"at {where[0]}, over the {near} ps of a neighbour")
                gap = max(gap, distance)
    return gap


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off SDC against the one it was resolved from.")
    parser.add_argument("--sdc", required=True, help="the resolved SDC")
    parser.add_argument("--finished", action="append", default=[], help="log of a session that must finish")
    parser.add_argument("--clean", action="append", default=[],
                        help="log of a session that must finish and say nothing while it reads the SDC")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("FIRST", "SECOND"),
                        help="two SDCs written back by timers, which must hold the same commands")
    parser.add_argument("--same-delays", nargs=2, action="append", default=[], metavar=("FIRST", "SECOND"),
                        help="two SDCs written back by timers, which must hold the same port delays")
    parser.add_argument("--figures", nargs=2, action="append", default=[], metavar=("ORIGINAL", "RESOLVED"),
                        help="slack figures of one timer with each SDC")
    parser.add_argument("--same-but-reference", nargs=2, action="append", default=[], metavar=("FIRST", "SECOND"),
                        help="two SDCs written back by another timer, which must hold the same commands "
                             "but may count from another reference register")
    parser.add_argument("--figures-within", nargs=3, action="append", default=[],
                        metavar=("ORIGINAL", "RESOLVED", "PS"), help="slack figures that must agree within PS")
    parser.add_argument("--figures-neighbour", nargs=4, action="append", default=[],
                        metavar=("ORIGINAL", "RESOLVED", "PS", "NEAR"),
                        help="slack figures that must agree within PS and the distance between the two "
                             "references, which must lie within NEAR ps of each other")
    args = parser.parse_args()

    misses = []
    check_text(args.sdc, misses)
    for path in args.finished:
        check_session(path, False, misses)
    for path in args.clean:
        check_session(path, True, misses)
    for first, second in args.same:
        compare_written(first, second, False, misses)
    for first, second in args.same_delays:
        compare_written(first, second, True, misses)
    for first, second in args.same_but_reference:
        compare_written(first, second, False, misses, any_reference=True)
    ports = [compare_figures(original, resolved, misses) for original, resolved in args.figures]
    ports += [compare_figures(original, resolved, misses, float(tolerance))
              for original, resolved, tolerance in args.figures_within]
    # A timer that reads the original with delays of its own can take a neighbouring
    # register at the mean as the reference, and the slack then follows the distance
    # between the two registers, which must stay that of a neighbour.
    neighbours = []
    for original, resolved, tolerance, near in args.figures_neighbour:
        gap = reference_gap(original, resolved, float(near), misses)
        neighbours.append(gap)
        ports.append(compare_figures(original, resolved, misses, float(tolerance) + gap))

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(f"SDC CHECK FAIL: {args.sdc}, {len(misses)} misses")
    print(f"SDC CHECK PASS: {args.sdc}, {len(args.finished) + len(args.clean)} sessions, "
          f"{len(args.same) + len(args.same_delays) + len(args.same_but_reference)} pairs of constraints, "
          f"port figures {', '.join(str(count) for count in ports)}"
          + "".join(f", neighbour {gap:.3f} ps" for gap in neighbours))


if __name__ == "__main__":
    main()
