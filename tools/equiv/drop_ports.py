#!/usr/bin/env python3
# ============================================================================
# drop_ports.py: turn named outputs of a netlist's top into wires
# ============================================================================
# drop_ports.py NETLIST TOP PORT.. rewrites NETLIST in place. The checker
# compares a stitched netlist with scan outputs taken off both designs.

import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()

header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"drop_ports: no module {top} in {path}")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")

open(path, "w").write(text)
