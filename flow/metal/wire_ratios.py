import argparse
import re
import statistics
import sys


def read_spef(path, wanted):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT") and words[1:] not in (["1", "PF"], ["1", "OHM"]):
                sys.exit(f"{path}:{number}: unit {' '.join(words[1:])}, where 1 PF and 1 OHM are read")
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*\d+", words[0]) and len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                name = names.get(words[1], words[1].replace("\\", ""))
                net = None
                section = None
                if name in wanted:
                    net = nets[name] = {"cap": 0.0, "coupling": 0.0, "res": 0.0, "pin_res": 0.0, "pins": set()}
                continue
            if net is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                net = None
                continue
            try:
                if section == "*CONN" and words[0] in ("*I", "*P"):
                    net["pins"].add(words[1])
                elif section == "*CAP" and len(words) == 3:
                    net["cap"] += float(words[2]) * 1000
                elif section == "*CAP" and len(words) == 4:
                    net["cap"] += float(words[3]) * 1000
                    net["coupling"] += float(words[3]) * 1000
                elif section == "*RES" and len(words) == 4:
                    net["res"] += float(words[3])
                    if words[1] in net["pins"] or words[2] in net["pins"]:
                        net["pin_res"] += float(words[3])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--change", nargs=4, action="append", required=True,
                    metavar=("NAME", "CHANGED_NETS", "ESTIMATE_SPEF", "EXTRACTED_SPEF"))
parser.add_argument("--resistance", type=float, required=True, help="estimate's signal wire resistance, kohm/um")
parser.add_argument("--capacitance", type=float, required=True, help="estimate's signal wire capacitance, fF/um")
args = parser.parse_args()

# PER NET
# The estimate gives each pin a fixed resistor of its own, which the wire values leave
# alone, so only its wire resistance is compared with the whole extracted resistance.
rows = []
print(f"{'change':<10} {'net':<26} {'C est':>7} {'C ext':>7} {'C x':>6} {'R est':>7} {'R ext':>7} {'R x':>6}")
for name, changed_path, estimate_path, extracted_path in args.change:
    with open(changed_path) as listing:
        changed = [line.strip().replace("\\", "") for line in listing if line.strip()]
    if not changed:
        sys.exit(f"{changed_path} lists no net")
    estimate = read_spef(estimate_path, set(changed))
    extracted = read_spef(extracted_path, set(changed))
    skipped = []
    for net in changed:
        if net not in estimate:
            skipped.append(net)
            continue
        if net not in extracted:
            sys.exit(f"changed net {net} has an estimate in {estimate_path} but no section in {extracted_path}")
        ours, theirs = estimate[net], extracted[net]
        wire = ours["res"] - ours["pin_res"]
        if ours["cap"] <= 0 or wire <= 0:
            sys.exit(f"changed net {net} has no wire in {estimate_path}")
        rows.append((theirs["cap"] / ours["cap"], (theirs["res"] - ours["pin_res"]) / wire, ours, theirs))
        print(f"{name:<10} {net:<26} {ours['cap']:7.3f} {theirs['cap']:7.3f} {rows[-1][0]:6.2f} "
              f"{ours['res']:7.1f} {theirs['res']:7.1f} {rows[-1][1]:6.2f}")
    print(f"{name}: {len(changed) - len(skipped)} of {len(changed)} changed nets compared, "
          f"{len(skipped)} without an estimate ({', '.join(skipped) or 'none'})")

if len(rows) < 4:
    sys.exit(f"{len(rows)} nets compared, too few for quartiles")

# CALIBRATION
# A path crosses a handful of changed nets, so the trial takes the upper quartile of the
# per-net ratios rather than their mean, which read low on the nets of the worst path.
cap_ratios = [row[0] for row in rows]
res_ratios = [row[1] for row in rows]
cap_quartiles = statistics.quantiles(cap_ratios, n=4, method="inclusive")
res_quartiles = statistics.quantiles(res_ratios, n=4, method="inclusive")
ours_cap = sum(row[2]["cap"] for row in rows)
theirs_cap = sum(row[3]["cap"] for row in rows)
coupling = sum(row[3]["coupling"] for row in rows)
print(f"nets {len(rows)}, extracted over estimated capacitance: sum {theirs_cap:.1f} / {ours_cap:.1f} fF = "
      f"{theirs_cap / ours_cap:.3f}, quartiles {' '.join(f'{q:.3f}' for q in cap_quartiles)}, "
      f"coupling {100 * coupling / theirs_cap:.0f}% of the extracted")
print(f"wire resistance ratio: quartiles {' '.join(f'{q:.3f}' for q in res_quartiles)}")
print(f"wire values at the upper quartile: -resistance {args.resistance * res_quartiles[2]:.4g} "
      f"-capacitance {args.capacitance * cap_quartiles[2]:.4g}")
