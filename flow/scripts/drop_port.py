#!/usr/bin/env python3
# Print a copy of a flat netlist in which an output port of the top module becomes a wire.
import re
import sys

netlist, top, port = sys.argv[1:4]
text = open(netlist).read()
match = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"drop_port: no module {top} in {netlist}")
ports = [p.strip() for p in match.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {top} has no port {port}")
header = f"module {top} ({', '.join(p for p in ports if p != port)});"
text = text[:match.start()] + header + text[match.end():]
text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(text)
