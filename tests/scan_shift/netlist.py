# ============================================================================
# netlist.py : structural netlist reader and scan chain tracer
# ============================================================================

import re

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\(")
TOKEN = re.compile(r"\\\S+|\{|\}|,|[\w']+(?:\[\d+\])?")

INVERTER = re.compile(r"(INVx|CKINVDCx)\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUFx|HB)\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDF\w+_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name, body):
        self.name = name
        self.ranges = {}
        self.directions = {}
        for kind, msb, lsb, net in DECLARATION.findall(body):
            net = net.strip()
            self.ranges[net] = (int(msb), int(lsb)) if msb else None
            if kind != "wire":
                self.directions[net] = kind
        self.instances = []
        for match in INSTANCE.finditer(body):
            if match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            self.instances.append((match.group(1), match.group(2).strip(), self.connections(match.group(3))))
        self.assignments = ASSIGN.findall(body)

    def bits(self, net):
        bounds = self.ranges.get(net)
        if bounds is None:
            return [net]
        step = -1 if bounds[0] >= bounds[1] else 1
        return ["%s[%d]" % (net, bit) for bit in range(bounds[0], bounds[1] + step, step)]

    # Each pin maps to its nets, most significant bit first.
    def connections(self, text):
        pins = {}
        starts = [(match.group(1), match.end()) for match in PIN.finditer(text)]
        for pin, start in starts:
            depth = 1
            end = start
            while depth > 0 and end < len(text):
                if text[end] == "(":
                    depth += 1
                elif text[end] == ")":
                    depth -= 1
                end += 1
            nets = []
            for token in TOKEN.findall(text[start:end - 1]):
                if token in ("{", "}", ","):
                    continue
                nets.extend(self.bits(token) if "[" not in token and "'" not in token else [token])
            pins[pin] = nets
        return pins

    def has_bit(self, reference, direction):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", reference)
        if not match or self.directions.get(match.group(1)) != direction:
            return False
        return reference in self.bits(match.group(1))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules


# ----------------------------------------------------------------------------
# Chain tracer
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.outputs = {}

    # Scan inputs, buffer and inverter inputs, and block pins on each net.
    def module_loads(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell) and pins.get("SI"):
                loads.setdefault(pins["SI"][0], []).append(("flop", name, pins["QN"][0]))
            elif (INVERTER.match(cell) or BUFFER.match(cell)) and pins.get("A") and pins.get("Y"):
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                loads.setdefault(pins["A"][0], []).append((kind, name, pins["Y"][0]))
            elif cell in self.modules:
                block = self.modules[cell]
                for pin, nets in pins.items():
                    if block.directions.get(pin) != "input":
                        continue
                    for net, bit in zip(nets, block.bits(pin)):
                        output = self.block_output(block, pins, bit)
                        if output is not None:
                            loads.setdefault(net, []).append(("block", (cell, name, bit), output))
        for target, source in module.assignments:
            loads.setdefault(source, []).append(("buffer", "assign " + target, target))
        self.loads[module.name] = loads
        return loads

    # The scan output of a block that pairs with a scan input bit.
    def block_output(self, block, pins, input_bit):
        match = re.fullmatch(r"scan_in\[(\d+)\]", input_bit)
        if not match:
            return None
        for net, bit in zip(pins.get("scan_out", []), block.bits("scan_out")):
            if bit == "scan_out[%s]" % match.group(1):
                return net
        return None

    # The next stage after a net: the scan loads and scan outputs reached
    # through buffers and inverters, each with the inversions on its way.
    # Functional loads of a flip-flop's output are passed over.
    def next_stages(self, module, net):
        loads = self.module_loads(module)
        if module.name not in self.outputs:
            self.outputs[module.name] = set(module.bits("scan_out")) if "scan_out" in module.directions else set()
        outputs = self.outputs[module.name]
        stages = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stages.append(("port", net, None, inversions))
            for kind, name, output in loads.get(net, []):
                if kind == "flop" or kind == "block":
                    stages.append((kind, name, output, inversions))
                else:
                    pending.append((output, inversions + (kind == "inverter")))
        return stages

    # Follows a chain from an input port bit to an output port bit. Returns
    # the flip-flops, the inversions and the end, or the reason it stopped.
    def trace(self, module_name, port_bit):
        module = self.modules[module_name]
        net = port_bit
        flops = 0
        inversions = 0
        visited = set()
        while True:
            stages = self.next_stages(module, net)
            if len(stages) != 1:
                return flops, inversions, None, "%d loads after %s" % (len(stages), net)
            kind, name, output, path_inversions = stages[0]
            inversions += path_inversions
            if kind == "port":
                return flops, inversions, name, ""
            if name in visited:
                return flops, inversions, None, "loop at %s" % (name,)
            visited.add(name)
            if kind == "flop":
                flops += 1
                inversions += 1
            else:
                cell, instance, bit = name
                inner_flops, inner_inversions, end, reason = self.trace(cell, bit)
                flops += inner_flops
                inversions += inner_inversions
                if end is None:
                    return flops, inversions, None, "%s: %s" % (instance, reason)
                if end != bit.replace("scan_in", "scan_out"):
                    return flops, inversions, None, "%s: %s ends at %s" % (instance, bit, end)
            if output is None:
                return flops, inversions, None, "no output after %s" % (name,)
            net = output
