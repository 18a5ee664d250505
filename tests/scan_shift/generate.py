#!/usr/bin/env python3
# ============================================================================
# generate.py : scan shift testbench for a netlist and chain list
# ============================================================================

import argparse
import glob
import os
import re
import sys

from netlist import Tracer, read_modules

PERIOD_NS = 10
EXTRA_BITS = 16

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True, action="append")
parser.add_argument("--chains", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
modules = read_modules(arguments.netlist)
if arguments.top not in modules:
    print("FAIL netlist, no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
    sys.exit(1)
design = modules[arguments.top]
ports = {port: design.ranges[port] for port in design.directions}
directions = design.directions

# ----------------------------------------------------------------------------
# Chain list against the netlist
# ----------------------------------------------------------------------------
# Each chain is traced through scan flip-flops, buffers, inverters and the
# blocks that the netlists define, to count the inversions that the
# testbench must expect. The simulation alone gives the verdict on the
# chain, so a trace that stops is only reported.
chains = []
failed = False
with open(arguments.chains) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[4].isdigit() or fields[4] == "0":
            print("FAIL chain list, line %d reads '%s'" % (number, line.strip()))
            failed = True
            continue
        name, scan_in, scan_out, clock, length = fields
        chains.append({"name": name, "in": scan_in, "out": scan_out, "clock": clock, "length": int(length)})

if not chains:
    print("FAIL chain list, no chains in %s" % arguments.chains)
    failed = True
for chain in chains:
    missing = [reference for reference, direction in
               ((chain["in"], "input"), (chain["out"], "output"), (chain["clock"], "input"))
               if not design.has_bit(reference, direction)]
    if missing:
        print("FAIL %s, not in the netlist: %s" % (chain["name"], " ".join(missing)))
        failed = True

listed = [chain["in"] for chain in chains] + [chain["out"] for chain in chains]
for bit in sorted(set(listed)):
    if listed.count(bit) > 1:
        print("FAIL %s, in %d chains of the list" % (bit, listed.count(bit)))
        failed = True
for port in ("scan_in", "scan_out"):
    for bit in design.bits(port) if port in directions else []:
        if bit not in listed:
            print("FAIL %s, in no chain of the list" % bit)
            failed = True
if failed:
    sys.exit(1)

# Each flip-flop inverts, so the inverters alone are the trace's inversions
# less its flip-flops.
tracer = Tracer(modules)
for chain in chains:
    flops, inversions, end, reason = tracer.trace(arguments.top, chain["in"])
    chain["inverted"] = (chain["length"] + inversions - flops) % 2
    if end is None:
        outcome = "stops, %s" % reason
    elif end != chain["out"] or flops != chain["length"]:
        outcome = "reaches %s, against %s and %d flip-flops listed" % (end, chain["out"], chain["length"])
    else:
        outcome = "reaches %s" % end
    print("trace %s: %d flip-flops, %d inverters, %s" % (chain["name"], flops, inversions - flops, outcome))

# ----------------------------------------------------------------------------
# Cell models of every threshold flavour
# ----------------------------------------------------------------------------
# The kit's models are written for the regular flavour alone. The low and
# super-low flavours behave the same, so each module is copied under their
# names. Primitives are defined once, by the regular files.
kit_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*.v")))
kit_files.append(os.path.join(arguments.cells, "empty.v"))
flavours = os.path.join(arguments.out, "flavours.v")
with open(flavours, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for kit_file in kit_files:
        with open(kit_file) as source:
            cells = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", source.read(), re.S | re.M)
        for module in cells:
            for flavour in ("L", "SL"):
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module, count=1) + "\n\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Every chain shifts a pseudo-random pattern of twice its length and more.
# The bit driven in cycle k must come out in cycle k + length, inverted when
# the flip-flops and the inverters on the way add up to an odd number, since
# each scan flip-flop has only an inverted output.
# Other inputs are held low, which also holds every reset asserted.
clocks = sorted({chain["clock"] for chain in chains})
cycles = max(3 * chain["length"] + EXTRA_BITS for chain in chains)
lines = []
add = lines.append
add("`timescale 1ns/1ps")
add("")
add("module scan_shift_tb;")
add("")
add("  // clocks and enable")
for clock in clocks:
    add("  logic %s = 1'b0;" % clock)
add("  logic scan_en = 1'b1;")
add("")
for clock in clocks:
    add("  always #%g %s = ~%s;" % (PERIOD_NS / 2, clock, clock))
add("")
add("  // design")
for name in sorted(ports):
    width = "[%d:%d] " % ports[name] if ports[name] else ""
    if directions[name] == "input" and name not in clocks and name != "scan_en":
        add("  logic %s%s = '0;" % (width, name))
    elif directions[name] != "input":
        add("  wire  %s%s;" % (width, name))
add("")
add("  %s dut (" % arguments.top)
add(",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)))
add("  );")
add("")
add("  // pattern generator")
add("  function automatic logic [31:0] next_state(logic [31:0] state);")
add("    state ^= state << 13;")
add("    state ^= state >> 17;")
add("    state ^= state << 5;")
add("    return state;")
add("  endfunction")
add("")
add("  int failures = 0;")
add("  int finished = 0;")
add("")
for index, chain in enumerate(chains):
    length = chain["length"]
    bits = 2 * length + EXTRA_BITS
    inverted = chain["inverted"]
    label = "chain_%d" % index
    add("  // %s" % chain["name"])
    add("  initial begin : %s" % label)
    add("    logic [31:0] state;")
    add("    logic        expected [%d];" % bits)
    add("    logic        observed;")
    add("    int          wrong;")
    add("    int          first_wrong;")
    add("    state = 32'h%08x;" % (0x9E3779B9 ^ ((index + 1) * 0x85EBCA6B) & 0xFFFFFFFF or 1))
    add("    wrong = 0;")
    add("    first_wrong = -1;")
    add("    for (int cycle = 0; cycle < %d; cycle++) begin" % (bits + length))
    add("      #2;")
    add("      if (cycle >= %d) begin" % length)
    add("        observed = %s;" % chain["out"])
    add("        if (observed !== (expected[cycle - %d] ^ 1'b%d)) begin" % (length, inverted))
    add("          if (first_wrong < 0) first_wrong = cycle;")
    add("          wrong++;")
    add("        end")
    add("      end")
    add("      if (cycle < %d) begin" % bits)
    add("        state = next_state(state);")
    add("        expected[cycle] = state[0];")
    add("        %s = state[0];" % chain["in"])
    add("      end")
    add("      @(negedge %s);" % chain["clock"])
    add("    end")
    add("    if (wrong == 0) begin")
    add("      $display(\"PASS %s, %d flip-flops, %d bits shifted, %s\");" %
        (chain["name"], length, bits, "inverted" if inverted else "not inverted"))
    add("    end else begin")
    add("      $display(\"FAIL %s, %%0d of %d bits wrong, first in cycle %%0d\", wrong, first_wrong);" %
        (chain["name"], bits))
    add("      failures++;")
    add("    end")
    add("    finished++;")
    add("  end")
    add("")
add("  // verdict")
add("  initial begin")
add("    #(%d * %d + 100);" % (cycles, PERIOD_NS))
add("    if (finished != %d) begin" % len(chains))
add("      $error(\"scan shift: %%0d of %d chains finished\", finished);" % len(chains))
add("    end else if (failures > 0) begin")
add("      $error(\"scan shift: %%0d of %d chains failed\", failures);" % len(chains))
add("    end else begin")
add("      $display(\"PASS scan shift, %d chains\");" % len(chains))
add("    end")
add("    $finish;")
add("  end")
add("")
add("endmodule")

testbench = os.path.join(arguments.out, "scan_shift_tb.sv")
with open(testbench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Source list
# ----------------------------------------------------------------------------
with open(os.path.join(arguments.out, "sources"), "w") as handle:
    for path in [testbench] + arguments.netlist + arguments.models + kit_files + [flavours]:
        handle.write(path + "\n")
