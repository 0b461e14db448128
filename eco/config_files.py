import json
import re
import sys
import tomllib

RUNS = 12                                  # the most that a bench may have


def design(name, variant, sources, tests):
    """Writes designs/NAME-VARIANT.json from the frozen one, with the sources under SOURCES."""
    with open(f"designs/{name}.json") as frozen:
        data = json.load(frozen)
    data["files"] = [sources + path for path in data["files"]]
    data["bench"]["files"] = [sources + path for path in data["bench"]["files"]]
    runs = data["bench"]["plusargs"]
    # With every run taken, the ECO tests join the list of tests of the last one.
    if len(runs) < RUNS:
        runs.append(f"+test={tests} +seed=1")
    else:
        runs[-1] = re.sub(r"\+test=(\S+)", rf"+test=\1,{tests}", runs[-1], count=1)
    data["spec"] = sources + data["spec"]
    data["model"] = sources + data["model"]
    with open(f"designs/{name}-{variant}.json", "w") as copy:
        copy.write(json.dumps(data, indent=2) + "\n")


def extra_benches(text, sources, path):
    """Names the files of every [[extra_bench]] by their copies under SOURCES."""
    def move(table):
        files = re.sub(r'"([^"]+)"', rf'"{sources}\1"', table.group(2))
        return f"{table.group(1)}files = [{files}]"
    text = re.sub(r"^(\[\[extra_bench\]\]\n(?:(?!files = |\[).*\n)*)files = \[(.*)\]$", move, text, flags=re.M)
    for bench in tomllib.loads(text).get("extra_bench", []):
        if not all(file.startswith(sources) for file in bench.get("files", [])):
            sys.exit(f"{path}: the files of extra bench {bench.get('top')} are not on one line after its header")
    return text


def signoff(name, variant, sources, note, table):
    """Writes signoff/NAME-VARIANT.toml from the frozen one, with its files under build/NAME-VARIANT/
    and its extra benches under SOURCES."""
    path = f"signoff/{name}.toml"
    with open(path) as frozen:
        text = frozen.read()
    head = f'include = "signoff/{name}.limits.toml"\ndesign = "designs/{name}.json"\n'
    if not text.startswith(head):
        sys.exit(f"{path} does not start with its include and design lines")
    text = text.replace(head, f'include = "signoff/{name}.limits.toml"\nname = "{name}-{variant}"\n'
                              f'design = "designs/{name}-{variant}.json"\n', 1)
    text = text.replace(f"build/{name}/", f"build/{name}-{variant}/")
    text = extra_benches(text, sources, path)
    # The top keeps its own netlist, so its synthesis stays the frozen one.
    if name == "tcu_top":
        text = text.replace(f'synth = "build/tcu_top-{variant}/synth/synth.v"', 'synth = "build/tcu_top/synth/synth.v"')
        text = text.replace('report = "build/signoff/tcu_slice/report.json"',
                            f'report = "build/signoff/tcu_slice-{variant}/report.json"')
    with open(f"signoff/{name}-{variant}.toml", "w") as copy:
        copy.write(note + text + table)
