#!/usr/bin/env python3
"""Runs of an extra bench of the sign-off configurations on RTL and on routed netlists.

plan     lists the runs: for each NAME:PERIOD, the bench on the configuration's RTL from an
         unknown start and on its routed netlist from each start, once for each plusarg
         of the configuration's [[extra_bench]]. One line a run:
             LOG PERIOD START PLUSARG FILE...
summary  reads the runs' logs and exit codes and passes only if every run passed.
unreset  writes a copy of a netlist whose named flop has its reset pin tied to its own set
         pin's net, so that the flop is never reset (a bad input of the check).

Every file that a run names must exist, and a configuration without the bench, a
plusarg with a space, a log without its exit code or an unparsed verdict fails.
"""
import argparse
import json
import os
import re
import sys
import tomllib

GATE_STARTS = ["unknown", "random:1", "random:2", "random:3", "1"]


def fail(text):
    sys.exit(f"extra bench: {text}")


def read_config(name):
    path = f"signoff/{name}.toml"
    if not os.path.isfile(path):
        fail(f"no configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    design = config.get("design")
    if not design or not os.path.isfile(design):
        fail(f"{path} names no design file that exists")
    with open(design) as handle:
        files = json.load(handle)["files"]
    final_def = config.get("files", {}).get("def", "")
    if not final_def.endswith("/final.def"):
        fail(f"{path} names no final DEF under [files]")
    return config, files, final_def[: -len(".def")] + ".v"


def plan(args):
    netlists = dict(item.split("=", 1) for item in args.netlist)
    for run in args.runs:
        name, _, period = run.partition(":")
        if not re.fullmatch(r"\d+\.\d+", period):
            fail(f"{run}: give NAME:PERIOD with the period in ns")
        config, rtl, netlist = read_config(name)
        netlist = netlists.get(name, netlist)
        benches = [bench for bench in config.get("extra_bench", []) if bench.get("top") == args.bench]
        if len(benches) != 1:
            fail(f"signoff/{name}.toml has {len(benches)} extra benches {args.bench}")
        bench = benches[0]
        plusargs = bench.get("plusargs") or [""]
        if args.plusargs:
            if not set(args.plusargs) <= set(plusargs):
                fail(f"signoff/{name}.toml's {args.bench} has no plusarg {sorted(set(args.plusargs) - set(plusargs))}")
            plusargs = args.plusargs
        levels = []
        if "rtl" in args.levels:
            levels.append(("rtl", ["unknown"], rtl + args.rtl_models + bench["files"]))
        if "gates" in args.levels:
            levels.append(("gates", args.starts or GATE_STARTS, [args.cells, netlist] + bench["files"]))
        for level, starts, files in levels:
            for file in files:
                if not os.path.isfile(file):
                    fail(f"{name} at {level}: no file {file}")
            for plusarg in plusargs:
                if " " in plusarg or not plusarg:
                    fail(f"{name}: plusarg '{plusarg}' is empty or holds a space")
                for start in starts:
                    log = f"{name}_{period}_{level}_{start.replace(':', '')}_{plusarg.lstrip('+').replace('=', '')}.log"
                    print(log, period, start, plusarg, " ".join(files))


def summary(args):
    total, failed = 0, []
    with open(args.runs) as handle:
        lines = [line.split()[0] for line in handle if line.strip()]
    if not lines:
        fail(f"{args.runs} lists no run")
    for log in lines:
        total += 1
        path = os.path.join(args.dir, log)
        try:
            with open(path + ".rc") as handle:
                code = int(handle.read().strip())
            with open(path) as handle:
                text = handle.read().splitlines()
        except (OSError, ValueError):
            failed.append(f"{log}: no log or exit code")
            continue
        passes = text.count("BENCH PASS")
        fails = [line for line in text if line.startswith("BENCH FAIL")]
        if code == 0 and passes == 1 and not fails:
            continue
        first = fails[0] if fails else (text[-1] if text else "empty log")
        failed.append(f"{log}: exit {code}, {passes} BENCH PASS, {len(fails)} BENCH FAIL; {first}")
    for line in failed:
        print("MISS", line)
    if failed:
        print(f"{args.name} FAIL: {len(failed)} of {total} runs failed")
        sys.exit(1)
    print(f"{args.name} PASS: {total} runs")


def unreset(args):
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\" + re.escape(args.instance) + r"\S*\s*\([^;]*?\.RESETN\()([^)]*)(\)[^;]*?\.SETN\(([^)]*)\))")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{args.netlist}: {len(found)} flops {args.instance} with RESETN and SETN")
    match = found[0]
    if match.group(2) == match.group(4):
        fail(f"{args.instance}: its reset is already on its set net")
    with open(args.out, "w") as handle:
        handle.write(text[: match.start()] + match.group(1) + match.group(4) + match.group(3) + text[match.end():])
    print(f"{args.instance}: RESETN from {match.group(2)} to {match.group(4)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    p = commands.add_parser("plan")
    p.add_argument("--bench", required=True)
    p.add_argument("--cells", required=True)
    p.add_argument("--rtl-models", action="append", default=[], help="a model file for the RTL runs, once for each")
    p.add_argument("--levels", default="rtl,gates")
    p.add_argument("--netlist", action="append", default=[], help="NAME=PATH in place of the configuration's")
    p.add_argument("--starts", action="append", choices=GATE_STARTS, help="only these starts of the netlist runs")
    p.add_argument("--plusargs", action="append", help="only these plusargs of the configuration's")
    p.add_argument("runs", nargs="+")
    s = commands.add_parser("summary")
    s.add_argument("--runs", required=True)
    s.add_argument("--dir", required=True)
    s.add_argument("--name", required=True)
    u = commands.add_parser("unreset")
    u.add_argument("--netlist", required=True)
    u.add_argument("--instance", required=True)
    u.add_argument("--out", required=True)
    args = parser.parse_args()
    {"plan": plan, "summary": summary, "unreset": unreset}[args.command](args)


if __name__ == "__main__":
    main()
