#!/usr/bin/env python3
# Gate netlist reader and cell models

import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
STDCELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

# Project models, used in place of the kit's
PROJECT_MODELS = (
    os.path.join(REPO, "tb/models/ICGx1_ASAP7_75t_R.v"),
    os.path.join(REPO, "tb/models/fakeram_256x64.v"),
    os.path.join(REPO, "views/fakeregfile_64x64.v"),
)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t)_(L|R|SL)$")
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")


class NetlistError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Escaped names keep their backslash in net and instance keys
def verilog_name(key):
    return key + " " if key.startswith("\\") else key


def plain(key):
    return key[1:] if key.startswith("\\") else key


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    # Alias sets from assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, bit) for bit in range(msb, lsb + step, step)]

    def pin_directions(self):
        found = {}
        for port, direction in self.directions.items():
            for bit in self.port_bits(port):
                found[bit] = direction
        return found


# Flat structural Verilog as OpenROAD and Yosys write it
class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        while self.position < len(self.tokens):
            if self.next() == "module":
                self.read_module()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError("%s: expected '%s', found '%s'" % (self.path, wanted, token))

    def skip_statement(self):
        while self.next() != ";":
            pass

    def read_range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    # Net keys of a name, bus bit, whole bus, constant or concatenation
    def net_reference(self, module):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.net_reference(module))
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError("%s: bad concatenation near '%s'" % (self.path, separator))
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            self.next()
            digits = token.split("'")[1][1:].replace("_", "")
            return ["1'b%s" % digit.lower() for digit in digits]
        name = self.next()
        if name.startswith("\\"):
            return [name]
        if self.peek() == "[":
            self.next()
            bit = int(self.next())
            self.expect("]")
            return ["%s[%d]" % (name, bit)]
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    def read_module(self):
        module = Module(self.next())
        self.modules[module.name] = module
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")

        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                bus = self.read_range() if self.peek() == "[" else None
                while True:
                    port = self.next()
                    module.directions[port] = token
                    if bus:
                        module.ranges[port] = bus
                    if self.next() == ";":
                        break
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.skip_statement()
            elif token == "assign":
                left = self.net_reference(module)
                self.expect("=")
                right = self.net_reference(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of unequal widths" % self.path)
                for first, second in zip(left, right):
                    module.union(first, second)
            else:
                self.read_instance(module, token)

    def read_instance(self, module, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = [] if self.peek() == ")" else self.net_reference(module)
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, pins))


# Pin directions of every module in a model file, bus pins bit by bit
def model_pins(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for declaration in DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if msb is None:
                    pins[name] = direction
                else:
                    high, low = int(msb), int(lsb)
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins["%s[%d]" % (name, bit)] = direction
        found[match.group(1)] = pins
    return found


# One level's module, indexed by net
class Design:
    def __init__(self, module, cell_pins):
        self.module = module
        self.cell_pins = cell_pins
        self.sinks = {}
        self.drivers = {}
        self.instance_pins = []
        for index, (cell, name, pins) in enumerate(module.instances):
            bit_map = {}
            directions = cell_pins.get(cell)
            if directions is None:
                raise NetlistError("no model gives the pins of %s (%s)" % (cell, plain(name)))
            for pin, nets in pins.items():
                if len(nets) == 1 and pin in directions:
                    bits = [pin]
                else:
                    bits = ["%s[%d]" % (pin, len(nets) - 1 - position) for position in range(len(nets))]
                for bit, net in zip(bits, nets):
                    if net.startswith("1'b"):
                        continue
                    root = module.find(net)
                    bit_map[bit] = root
                    direction = directions.get(bit)
                    if direction == "output":
                        self.drivers[root] = (index, bit)
                    elif direction == "input":
                        self.sinks.setdefault(root, []).append((index, bit))
                    else:
                        raise NetlistError("%s has no pin %s (%s)" % (cell, bit, plain(name)))
            self.instance_pins.append(bit_map)

        self.port_of_net = {}
        for port in module.directions:
            for bit in module.port_bits(port):
                self.port_of_net.setdefault(module.find(bit), []).append(bit)

    def cell(self, index):
        return self.module.instances[index][0]

    def instance_name(self, index):
        return plain(self.module.instances[index][1])

    def net(self, index, pin):
        return self.instance_pins[index].get(pin)

    def port_net(self, port):
        return self.module.find(port)

    def port_direction(self, bit):
        return self.module.directions.get(bit.split("[")[0])


def base_cell(cell):
    match = VT_SUFFIX.match(cell)
    return match.group(1) + "_R" if match else cell


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def read_kit_models():
    modules = {}
    primitives = {}
    for file_name in STDCELL_FILES:
        with open(os.path.join(STDCELL_DIR, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


# Drop the specify block and the gates that only feed its conditions.
# Only the timing checks drive the delayed copies of the inputs, so the
# function takes the inputs themselves. This halves the run time.
def without_timing(text):
    text = re.sub(r"\n\s*// Additional timing wires.*?(?=\n\s*specify)", "", text, flags=re.S)
    text = re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S)
    text = re.sub(r"\n\s*wire delayed_[^;]*;", "", text)
    return re.sub(r"\bdelayed_(\w+)", r"\1", text)


# Write a model of every cell in use, the kit's RVT model renamed for the
# other Vts, except where a project model or one of extra_models gives it
def write_cell_library(cells, path, extra_models=()):
    modules, primitives = read_kit_models()
    models = list(PROJECT_MODELS) + list(extra_models)
    replaced = set()
    for model in models:
        replaced.update(model_pins(model))
    missing = []
    lines = ["// Generated by scripts/gate_netlist.py from the kit's RVT models", "`timescale 1ns/10ps", ""]
    for text in primitives.values():
        lines += [text, ""]
    for cell in sorted(cells):
        if cell in replaced:
            continue
        source = modules.get(base_cell(cell))
        if source is None:
            missing.append(cell)
            continue
        text = re.sub(r"^module\s+\w+", "module " + cell, without_timing(source), count=1)
        lines += ["`celldefine", text, "`endcelldefine", ""]
    if missing:
        raise NetlistError("no simulation model for: " + ", ".join(sorted(missing)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return [path] + models


def cell_pin_table(cells):
    kit = {}
    for file_name in STDCELL_FILES:
        kit.update(model_pins(os.path.join(STDCELL_DIR, file_name)))
    table = {cell: kit[base_cell(cell)] for cell in cells if base_cell(cell) in kit}
    for path in PROJECT_MODELS:
        table.update(model_pins(path))
    return table


def read_design(path, top, blocks=None):
    started = time.time()
    netlist = Netlist(path)
    if top not in netlist.modules:
        raise NetlistError("%s holds no module %s" % (path, top))
    module = netlist.modules[top]
    table = cell_pin_table({cell for cell, _, _ in module.instances})
    table.update(blocks or {})
    design = Design(module, table)
    log("read %s: module %s, %d instances (%.1f s)" % (path, top, len(module.instances), time.time() - started))
    return design


# Follow a net forward through buffers and inverters, and through two-input
# AND gates with through_and (the clamps, which test mode opens). Returns
# (kind, instance or port, pin, inversion, path) for each input pin and output port.
def reach(design, net, through_and=False):
    found = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        current, parity, path = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.port_of_net.get(current, []):
            if design.port_direction(port) == "output":
                found.append(("port", port, None, parity, path))
        for index, pin in design.sinks.get(current, []):
            cell = design.cell(index)
            if is_buffer(cell) or is_inverter(cell) or (through_and and cell.startswith("AND2x")):
                output = design.net(index, "Y")
                if output is not None:
                    stack.append((output, parity ^ int(is_inverter(cell)), path + [design.instance_name(index)]))
                continue
            found.append(("pin", index, pin, parity, path))
    return found


# Input port that clocks a pin, back through buffers, inverters and clock gates
def clock_source(design, index, pin="CLK"):
    net = design.net(index, pin)
    for _ in range(256):
        if net is None:
            return None
        for port in design.port_of_net.get(net, []):
            if design.port_direction(port) == "input":
                return port
        driver = design.drivers.get(net)
        if driver is None:
            return None
        cell = design.cell(driver[0])
        if is_buffer(cell) or is_inverter(cell):
            net = design.net(driver[0], "A")
        elif cell.startswith("ICG"):
            net = design.net(driver[0], "CLK")
        else:
            return None
    return None


def driven_from_port(design, net, port):
    for _ in range(64):
        if port in design.port_of_net.get(net, []):
            return True
        driver = design.drivers.get(net)
        if driver is None or not (is_buffer(design.cell(driver[0])) or is_inverter(design.cell(driver[0]))):
            return False
        net = design.net(driver[0], "A")
    return False


def buffer_root(design, net):
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None or not is_buffer(design.cell(driver[0])):
            return net
        net = design.net(driver[0], "A")
    return net


# Find the iso_en net of each slice from the clamps on its outputs. Every
# output must reach one AND2 whose other input comes, through buffers and
# inverters, from a gate of test_mode and one more net. That net, back
# through buffers, is the clamp enable, the same for all outputs of a slice.
def clamp_enables(design, slice_cell="tcc_slice"):
    slices = {}
    for index, (cell, name, _) in enumerate(design.module.instances):
        if cell == slice_cell:
            match = re.search(r"(\d+)$", name)
            if match is None:
                raise NetlistError("slice instance %s has no index" % plain(name))
            slices[int(match.group(1))] = index
    if sorted(slices) != [0, 1, 2, 3]:
        raise NetlistError("expected slice instances 0 to 3, found %s" % sorted(slices))

    outputs = [pin for pin, direction in design.cell_pins[slice_cell].items() if direction == "output"]
    enables = []
    for slice_index in range(4):
        found = set()
        for pin in outputs:
            net = design.net(slices[slice_index], pin)
            if net is None:
                continue
            gates = [(index, gate_pin) for kind, index, gate_pin, _, _ in reach(design, net)
                     if kind == "pin" and design.cell(index).startswith("AND2x")]
            if len(gates) != 1:
                raise NetlistError("output %s of slice %d reaches %d clamp gates" % (pin, slice_index, len(gates)))
            index, gate_pin = gates[0]
            found.add(clamp_enable(design, design.net(index, "B" if gate_pin == "A" else "A"), slice_index, pin))
        if len(found) != 1:
            raise NetlistError("outputs of slice %d disagree on the clamp enable: %s"
                               % (slice_index, ", ".join(sorted(plain(net) for net in found))))
        enables.append(found.pop())
    return enables


# Bench task that forces the clamp enables to constants
def clamp_force_task(enables):
    lines = ["task force_clamp_enable(input [3:0] value);", "  begin"]
    for slice_index, net in enumerate(enables):
        target = "dut.%s" % verilog_name(net)
        lines.append("    if (value[%d]) force %s = 1'b1; else force %s = 1'b0;" % (slice_index, target, target))
    return lines + ["  end", "endtask", ""]


def clamp_enable(design, net, slice_index, pin):
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            break
        cell = design.cell(driver[0])
        if is_buffer(cell) or is_inverter(cell):
            net = design.net(driver[0], "A")
            continue
        inputs = [name for name, direction in design.cell_pins[cell].items() if direction == "input"]
        if len(inputs) != 2:
            break
        sides = [design.net(driver[0], name) for name in inputs]
        from_test_mode = [driven_from_port(design, side, "test_mode") for side in sides]
        if from_test_mode.count(True) != 1:
            break
        return buffer_root(design, sides[from_test_mode.index(False)])
    raise NetlistError("the clamp on output %s of slice %d has no enable beside test_mode" % (pin, slice_index))


# Run a tool with its output in a log. A non-zero exit or a time-out fails.
def run(command, log_path, limit):
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise NetlistError("%s timed out after %d s (log %s)" % (command[0], limit, log_path))
    if result.returncode != 0:
        with open(log_path) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join("  | " + line for line in tail))
        raise NetlistError("%s exited with %d (log %s)" % (command[0], result.returncode, log_path))
    return time.time() - started
