#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : netlist copy with two scan inputs swapped
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Scan inputs and buffer inputs by net
# ----------------------------------------------------------------------------
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
scan_loads = {}
buffer_loads = {}
outputs = {}
pin_spans = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), match.group(2)
    pins = {}
    for pin in pin_pattern.finditer(match.group(3)):
        pins[pin.group(1)] = pin.group(2).strip()
        if pin.group(1) == "SI":
            pin_spans[name] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    if cell.startswith("SDF") and "SI" in pins:
        scan_loads.setdefault(pins["SI"], []).append(name)
        outputs[name] = pins["QN"]
    elif re.match(r"(BUF|HB|INV)\w+_ASAP7", cell) and "A" in pins:
        buffer_loads.setdefault(pins["A"], []).append(pins["Y"])

# ----------------------------------------------------------------------------
# Chain from the port
# ----------------------------------------------------------------------------
def next_flop(net):
    pending = [net]
    while pending:
        net = pending.pop()
        if net in scan_loads:
            return scan_loads[net][0]
        pending.extend(buffer_loads.get(net, []))
    return None


chain = []
flop = next_flop(arguments.port)
while flop is not None and flop not in chain:
    chain.append(flop)
    flop = next_flop(outputs[flop])
if len(chain) < 3:
    print("break_scan_chain: %s reaches %d scan flip-flops" % (arguments.port, len(chain)))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The flip-flops a third and two thirds along the chain trade their scan
# inputs, which cuts the middle third out of the chain into a loop.
first = chain[len(chain) // 3]
second = chain[2 * len(chain) // 3]
(first_start, first_end), (second_start, second_end) = pin_spans[first], pin_spans[second]
first_net = text[first_start:first_end]
second_net = text[second_start:second_end]
if first_start > second_start:
    first_start, first_end, second_start, second_end = second_start, second_end, first_start, first_end
    first_net, second_net = second_net, first_net
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]

with open(arguments.out, "w") as handle:
    handle.write(text)
print("break_scan_chain: %s holds %d flip-flops, scan inputs of %s and %s swapped"
      % (arguments.port, len(chain), first, second))
