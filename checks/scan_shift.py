#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
MAX_DEPTH = 16
PATTERN_BITS = 96

errors = []


def fail(text):
    errors.append(text)
    print(f"MISS {text}")


# NETLIST

def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            modules[match.group(1)] = parse_module(match.group(1), match.group(3), path)
    return modules


def parse_module(name, body, path):
    module = {"name": name, "ports": {}, "insts": {}, "alias": {}}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for port in declared.group(5).split(","):
                port = strip_name(port)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        module["ports"][f"{port}[{bit}]"] = declared.group(1)
                else:
                    module["ports"][port] = declared.group(1)
        elif words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module["alias"][strip_name(left)] = strip_name(right)
        elif re.match(r"^[A-Za-z_]", words[0]) and len(words) == 2:
            inst = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1], flags=re.S)
            if inst is None:
                raise SystemExit(f"{path}: unparsed statement in {name}: {statement[:120]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", inst.group(2)):
                pins[pin.group(1)] = pin.group(2).strip()
            module["insts"][strip_name(inst.group(1))] = {"master": words[0], "pins": pins}
        else:
            raise SystemExit(f"{path}: unparsed statement in {name}: {statement[:120]}")
    return module


def expand(connection):
    # A bus connection in braces lists its bits from the most significant down.
    connection = connection.strip()
    if connection.startswith("{"):
        return [strip_name(part) for part in connection[1:-1].split(",")]
    return [strip_name(connection)]


def net_loads(module):
    def find(net):
        while net in module["alias"]:
            net = module["alias"][net]
        return net
    loads = {}
    for inst_name, inst in module["insts"].items():
        for pin, connection in inst["pins"].items():
            bits = expand(connection)
            for index, net in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                loads.setdefault(find(net), []).append((inst_name, pin_name))
    outputs = {}
    for port, direction in module["ports"].items():
        if direction == "output":
            outputs.setdefault(find(port), []).append(port)
    return find, loads, outputs


# CHAINS

# Each chain is followed from scan_in[k] through buffers and inverters to the next scan
# input, and through the chain of a block instance where it enters one. The result is the
# length and the number of inversions of each chain.
def trace_chains(module, chain_count, blocks):
    find, loads, outputs = net_loads(module)
    insts = module["insts"]
    seen = set()
    chains = []
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if port not in module["ports"]:
            fail(f"{module['name']}: no port {port}")
            chains.append(None)
            continue
        net, length, inversions = find(port), 0, 0
        while True:
            targets = []
            frontier = [(net, 0)]
            for depth in range(MAX_DEPTH):
                following = []
                for current, parity in frontier:
                    for out_port in outputs.get(current, []):
                        if out_port == f"scan_out[{chain}]":
                            targets.append(("port", out_port, parity))
                    for inst_name, pin in loads.get(current, []):
                        master = insts[inst_name]["master"]
                        if SCAN_FLOP.match(master) and pin == "SI":
                            targets.append(("flop", inst_name, parity))
                        elif master in blocks and pin.startswith("scan_in["):
                            targets.append(("block", (inst_name, pin), parity))
                        elif PASS_CELL.match(master) and pin == "A":
                            output = insts[inst_name]["pins"].get("Y")
                            if output is not None:
                                following.append((find(strip_name(output)), parity ^ master.startswith(("INV", "CKINV"))))
                frontier = following
                if targets or not frontier:
                    break
            if len(targets) != 1:
                found = ", ".join(str(target[1]) for target in targets) or "nothing"
                fail(f"{module['name']} chain {chain}: after {length} flops the scan path reaches {found}")
                chains.append(None)
                break
            kind, target, parity = targets[0]
            inversions += parity
            if kind == "port":
                chains.append((length, inversions))
                break
            if kind == "flop":
                if target in seen:
                    fail(f"{module['name']} chain {chain}: {target} is met twice")
                    chains.append(None)
                    break
                seen.add(target)
                length += 1
                inversions += 1
                output = insts[target]["pins"].get("QN")
                if output is None:
                    fail(f"{module['name']}: scan flop {target} has no QN")
                    chains.append(None)
                    break
                net = find(strip_name(output))
            else:
                inst_name, pin = target
                block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                block_master = insts[inst_name]["master"]
                inner = blocks[block_master][block_chain]
                if inner is None or (inst_name, pin) in seen:
                    fail(f"{module['name']} chain {chain}: no usable chain behind {inst_name}/{pin}")
                    chains.append(None)
                    break
                seen.add((inst_name, pin))
                length += inner[0]
                inversions += inner[1]
                connection = insts[inst_name]["pins"].get("scan_out")
                bits = expand(connection) if connection else []
                if len(bits) <= block_chain:
                    fail(f"{module['name']}: {inst_name} has no scan_out[{block_chain}]")
                    chains.append(None)
                    break
                net = find(bits[len(bits) - 1 - block_chain])
    all_flops = [name for name, inst in insts.items() if SCAN_FLOP.match(inst["master"])]
    off_chain = [name for name in all_flops if name not in seen]
    if off_chain:
        fail(f"{module['name']}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    return chains


# TESTBENCH

def write_testbench(path, top, chains, ports, resets):
    count = len(chains)
    longest = max(length for length, _ in chains)
    cycles = longest + PATTERN_BITS
    clocks = [name for name in ("core_clk", "ring_clk") if name in ports]
    driven = set(clocks) | set(resets) | {"scan_en", "test_mode"}
    tied_low = sorted({re.sub(r"\[\d+\]$", "", port) for port, direction in ports.items() if direction == "input"}
                      - driven - {"scan_in"})

    def instance(name, reset_level, scan_out):
        connections = [f".{clock}(clock)" for clock in clocks]
        if "scan_en" in ports:
            connections.append(".scan_en(scan_enable)")
        if "test_mode" in ports:
            connections.append(".test_mode(1'b1)")
        connections += [f".{reset}({reset_level})" for reset in resets]
        connections += [f".{port}('0)" for port in tied_low]
        connections += [".scan_in(scan_in)", f".scan_out({scan_out})"]
        return [f"  {top} {name} (", "    " + ",\n    ".join(connections), "  );"]

    lines = []
    lines.append("`timescale 1ns/1ps")
    lines.append("module scan_shift_tb;")
    lines.append("  logic clock = 1'b0;")
    lines.append("  logic scan_enable = 1'b1;")
    lines.append(f"  logic [{count - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{count - 1}:0] scan_out;")
    lines.append(f"  wire  [{count - 1}:0] reference_out;")
    lines.append(f"  int lengths [{count}] = '{{{', '.join(str(length) for length, _ in chains)}}};")
    lines.append(f"  bit inverts [{count}] = '{{{', '.join(str(inversions % 2) for _, inversions in chains)}}};")
    lines.append(f"  bit pattern [{count}][{cycles}];")
    lines.append(f"  int unknown [{count}] = '{{default: 0}};")
    lines.append("  int misses = 0;")
    lines.append("  int capture_misses = 0;")
    lines.append("")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    lines.append("  // The raw resets of dut stay asserted, so that test_mode alone must hold its synchronized")
    lines.append("  // resets released. The reference has them released and must capture the same state.")
    lines += instance("dut", "1'b0", "scan_out")
    lines.append("")
    lines += instance("reference", "1'b1", "reference_out")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int unsigned state;")
    lines.append(f"    for (int chain = 0; chain < {count}; chain++) begin")
    lines.append("      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);")
    lines.append(f"      for (int bit_index = 0; bit_index < {cycles}; bit_index++) begin")
    lines.append("        state ^= state << 13;")
    lines.append("        state ^= state >> 17;")
    lines.append("        state ^= state << 5;")
    lines.append("        pattern[chain][bit_index] = state[0];")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    // SHIFT")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge clock);")
    lines.append(f"      for (int chain = 0; chain < {count}; chain++) begin")
    lines.append("        if (cycle >= lengths[chain] && scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inverts[chain])) begin")
    lines.append("          if (misses < 20)")
    lines.append("            $display(\"MISS chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],")
    lines.append("                     pattern[chain][cycle - lengths[chain]] ^ inverts[chain]);")
    lines.append("          misses++;")
    lines.append("        end")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    // CAPTURE")
    lines.append("    @(negedge clock);")
    lines.append("    scan_enable = 1'b0;")
    lines.append("    @(negedge clock);")
    lines.append("    scan_enable = 1'b1;")
    lines.append("")
    lines.append("    // UNLOAD AGAINST THE REFERENCE")
    lines.append(f"    for (int cycle = 0; cycle < {longest}; cycle++) begin")
    lines.append(f"      for (int chain = 0; chain < {count}; chain++) begin")
    lines.append("        if (cycle < lengths[chain]) begin")
    lines.append("          if ($isunknown(reference_out[chain]))")
    lines.append("            unknown[chain]++;")
    lines.append("          if (scan_out[chain] !== reference_out[chain]) begin")
    lines.append("            if (capture_misses < 20)")
    lines.append("              $display(\"MISS chain %0d bit %0d after capture: scan_out %b, reference %b\", chain, cycle,")
    lines.append("                       scan_out[chain], reference_out[chain]);")
    lines.append("            capture_misses++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("")
    lines.append(f"    for (int chain = 0; chain < {count}; chain++)")
    lines.append(f"      $display(\"chain %0d: %0d flops, %0d bits checked at scan_out, %0d captured bits compared, %0d unknown\",")
    lines.append(f"               chain, lengths[chain], {cycles} - lengths[chain], lengths[chain], unknown[chain]);")
    lines.append("    if (misses != 0 || capture_misses != 0)")
    lines.append("      $error(\"SCAN SHIFT FAIL: %0d shift misses, %0d capture misses\", misses, capture_misses);")
    lines.append("    else")
    lines.append(f"      $display(\"SCAN SHIFT PASS: {count} chains\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("// Generated by checks/scan_shift.py.\n")
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE:CHAINS, a level that the top instantiates")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--reset", action="append", default=[], help="a raw reset port, held low on the device under test")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    blocks = {}
    for block in args.block:
        name, chain_count = block.split(":")
        if name not in modules:
            raise SystemExit(f"no module {name} in the netlists")
        blocks[name] = trace_chains(modules[name], int(chain_count), {})
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in the netlists")
    chains = trace_chains(modules[args.top], args.chains, blocks)
    ports = modules[args.top]["ports"]
    for port in args.reset + (["test_mode"] if args.reset else []):
        if port not in ports:
            fail(f"{args.top}: no port {port}")

    with open(args.lengths, "w") as out:
        for name, block_chains in list(blocks.items()) + [(args.top, chains)]:
            for index, chain in enumerate(block_chains):
                text = "broken" if chain is None else f"{chain[0]} flops, {chain[1]} inversions"
                out.write(f"{name} chain {index}: {text}\n")
    print(open(args.lengths).read(), end="")
    if errors or None in chains:
        print(f"scan chains of {args.top}: {len(errors)} misses in the netlist")
        sys.exit(1)
    write_testbench(args.testbench, args.top, chains, ports, args.reset)


if __name__ == "__main__":
    main()
