import argparse
import csv
import re
import sys


def read(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        sys.exit(f"{path} cannot be read: {error.strerror}")
    if not rows or any(key not in rows[0] for key in ("number", "draw", "verdict", "change")):
        sys.exit(f"{path} is not a mutant table")
    # A patched copy's sources sit under its build folder, so the place counts from rtl/
    return {(row["draw"], re.sub(r"^\S*?(?<![\w.])rtl/", "rtl/", row["change"], count=1)): row for row in rows}


parser = argparse.ArgumentParser(description="Every mutant caught in the baseline must be caught in each later run.")
parser.add_argument("baseline")
parser.add_argument("runs", nargs="+", metavar="NAME=TABLE")
arguments = parser.parse_args()

baseline = read(arguments.baseline)
caught = sorted((key for key, row in baseline.items() if row["verdict"] == "caught"), key=lambda key: int(baseline[key]["number"]))
runs = []
for entry in arguments.runs:
    name, _, path = entry.partition("=")
    if not path:
        sys.exit(f"{entry}: expected NAME=TABLE")
    runs.append((name, read(path)))

misses = 0
print("number,draw," + ",".join(name for name, _ in runs) + ",change")
for key in caught:
    verdicts = []
    for name, table in runs:
        verdict = table[key]["verdict"] if key in table else "not drawn"
        verdicts.append(verdict)
        if verdict != "caught":
            misses += 1
    print(f"{baseline[key]['number']},{key[0]}," + ",".join(verdicts) + f",\"{key[1]}\"")
for name, table in runs:
    kills = sum(1 for row in table.values() if row["verdict"] == "caught")
    print(f"# {name}: {kills} caught of {len(table)} drawn")
if misses:
    print(f"KILLS FAIL: {misses} of the baseline's {len(caught)} caught mutants are not caught in every run")
    sys.exit(1)
print(f"KILLS PASS: the baseline's {len(caught)} caught mutants are caught in all {len(runs)} runs")
