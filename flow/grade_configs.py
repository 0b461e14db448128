import json
import re
import sys

GRADE = "1200"
PERIOD_PS = 833
SLOW_PERIOD_PS = 943

# Release 1.2's energy a cycle at 833 ps for all but the specification's fixed macro power
POWER_GOALS = {"tcu_slice": (26.0, 32.0), "tcu_top": (104.0, 132.0)}

# The frozen pair and the metal ECO's pair, which ships. The exclude filter ECO is judged
# at 833 ps inside the metal pair.
PAIRS = {"": "", "metal": "-metal"}


def design(source, target):
    with open(f"designs/{source}.json") as slow:
        data = json.load(slow)
    clocks = [clock for clock in data["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != SLOW_PERIOD_PS / 1000.0:
        sys.exit(f"designs/{source}.json: no core_clk at {SLOW_PERIOD_PS} ps")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = PERIOD_PS / 1000.0
    with open(f"designs/{target}.json", "w") as fast:
        fast.write(json.dumps(data, indent=2) + "\n")


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        sys.exit(f"{path}: expected one '{old.splitlines()[0]}'")
    return text.replace(old, new)


def signoff(level, variant):
    source = f"{level}{variant}"
    target = f"{level}{variant}-{GRADE}"
    path = f"signoff/{source}.toml"
    with open(path) as slow:
        text = slow.read()

    # Header and limits
    text = re.sub(r"\A(# Made by .*\n)+", "", text)
    text = replace_once(text, f'include = "signoff/{level}.limits.toml"\n',
                        f'include = "signoff/{level}-{GRADE}.limits.toml"\n', path)
    if variant:
        text = replace_once(text, f'name = "{source}"\n', f'name = "{target}"\n', path)
    else:
        text = replace_once(text, f'design = "designs/{source}.json"\n',
                            f'name = "{target}"\ndesign = "designs/{source}.json"\n', path)
    text = replace_once(text, f'design = "designs/{source}.json"\n', f'design = "designs/{target}.json"\n', path)

    # Period of every mode
    modes = text.count(f'vars = {{ CORE_CLK_PERIOD = "{SLOW_PERIOD_PS}" }}')
    if modes != text.count("[[mode]]") or modes == 0:
        sys.exit(f"{path}: not every mode sets CORE_CLK_PERIOD")
    text = text.replace(f'vars = {{ CORE_CLK_PERIOD = "{SLOW_PERIOD_PS}" }}', f'vars = {{ CORE_CLK_PERIOD = "{PERIOD_PS}" }}')

    # The slice run of this grade and pair
    if level == "tcu_top":
        text = replace_once(text, f'report = "build/signoff/tcu_slice{variant}/report.json"',
                            f'report = "build/signoff/tcu_slice{variant}-{GRADE}/report.json"', path)

    # The frozen check does not depend on the period, and the slow grade's run makes it
    text = re.sub(r"\n# FROZEN\n.*\Z", "\n", text, flags=re.S)
    text = re.sub(r'\n# Only the nets that the edit lists.*?\n(?=\n|\Z)', "\n", text, flags=re.S)
    if "[frozen]" in text or "nets_rerouted" in text:
        sys.exit(f"{path}: the frozen table is not last")

    # Power goal
    fixed, scaled = POWER_GOALS[level]
    goal = round(fixed + scaled * SLOW_PERIOD_PS / PERIOD_PS, 1)
    text = re.sub(r"# GOALS\n(#.*\n)+\[\[goal\]\]\nfigure = \"power_mw\"\nmax = [0-9.]+\n",
                  f"# GOALS\n# At {PERIOD_PS} ps the goal keeps release 1.2's energy a cycle for all but the "
                  f"macros' fixed power:\n# {fixed:g} + {scaled:g} x {SLOW_PERIOD_PS}/{PERIOD_PS} = {goal} mW.\n"
                  f"[[goal]]\nfigure = \"power_mw\"\nmax = {goal}\n", text)
    if f"max = {goal}\n" not in text:
        sys.exit(f"{path}: no power goal to scale")

    note = (f"# Made by flow/grade_configs.py from signoff/{source}.toml at the {GRADE} MHz grade's "
            f"{PERIOD_PS} ps.\n")
    with open(f"signoff/{target}.toml", "w") as fast:
        fast.write(note + text.rstrip("\n") + "\n")


for level in ("tcu_slice", "tcu_top"):
    for variant in PAIRS.values():
        design(f"{level}{variant}", f"{level}{variant}-{GRADE}")
        signoff(level, variant)
