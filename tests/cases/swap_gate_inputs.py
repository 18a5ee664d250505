#!/usr/bin/env python3
# ============================================================================
# swap_gate_inputs.py : netlist copy with one gate's inputs swapped
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Mutation
# ----------------------------------------------------------------------------
# The first AO21 gate whose A1 and B pins carry different nets gets them
# swapped, so that it computes A2 & B | A1 in place of A1 & A2 | B.
instance = re.compile(r"^\s*AO21x\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
for match in instance.finditer(text):
    pins = match.group(2)
    first = re.search(r"\.A1\(([^()]*)\)", pins)
    other = re.search(r"\.B\(([^()]*)\)", pins)
    if first and other and first.group(1).strip() != other.group(1).strip():
        break
else:
    sys.exit(f"swap_gate_inputs: no AO21 gate with distinct A1 and B in {source}")

swapped = re.sub(r"\.A1\(([^()]*)\)", lambda _: f".A1({other.group(1)})", pins, count=1)
swapped = re.sub(r"\.B\(([^()]*)\)", lambda _: f".B({first.group(1)})", swapped, count=1)
text = text[: match.start(2)] + swapped + text[match.end(2):]

with open(target, "w") as handle:
    handle.write(text)
print(f"{match.group(1)}: A1 {first.group(1).strip()} and B {other.group(1).strip()} swapped")
