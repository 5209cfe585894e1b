#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_test_levels.py: test logic levels on every SRAM macro pin
# -----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys
import time

LIMIT = 1
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CELL_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
MACROS = ("fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64")

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Test-side sources found by name: the test control and scan ports, the BIST
# ports between the levels, and the registers of the BIST controller
TEST_PORT = re.compile(r"^(test_mode|scan_en|scan_in|scan_out|bist_\w+)$")
TEST_MODE = "test_mode"
BIST_REGISTER = re.compile(r"^u_bist\.")
SCAN_PINS = ("SI", "SE")

BUFFER, INVERTER, LOGIC, REGISTER, CLOCK_GATE, TIE, PHYSICAL_CELL, MACRO, BLOCK = range(9)
CONSTANTS = ("1'b0", "1'b1")


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = LOGIC
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.enable_pins = []
        self.test_pins = []
        self.buses = {}


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    """Pins, directions and kind of every cell of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    types = {}
    cell = pin = None
    functions = {}
    with opener(path, "rt") as handle:
        for line in handle:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP.match(line)
                group, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    functions = {}
                    cells[name] = cell
                elif group in ("pin", "bus") and cell and len(stack) == 3:
                    pin = name
                elif group == "type" and len(stack) == 2:
                    types[name] = {}
                elif group in ("ff", "latch", "statetable") and cell and cell.kind == LOGIC:
                    cell.kind = REGISTER
            elif stack and (len(stack) <= 3):
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    group, name = stack[-1]
                    if group == "type" and len(stack) == 2:
                        types[name][key] = value
                    elif group == "cell" and key == "clock_gating_integrated_cell":
                        cell.kind = CLOCK_GATE
                    elif group in ("pin", "bus") and len(stack) == 3:
                        if key == "direction" and value == "input":
                            cell.inputs.append(pin)
                        elif key == "direction" and value == "output":
                            cell.outputs.append(pin)
                        elif key == "function":
                            functions[pin] = value.replace(" ", "").replace("(", "").replace(")", "")
                        elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                            if pin not in cell.clock_pins:
                                cell.clock_pins.append(pin)
                        elif key == "clock_gate_enable_pin" and value == "true":
                            cell.enable_pins.append(pin)
                        elif key == "clock_gate_test_pin" and value == "true":
                            cell.test_pins.append(pin)
                        elif key == "bus_type":
                            cell.buses[pin] = value
            for _ in range(closes):
                if not stack:
                    raise ParseError("%s: unbalanced braces" % path)
                group, _name = stack.pop()
                if group == "cell" and len(stack) == 1:
                    classify(cell, functions)
                    cell = None
                elif group in ("pin", "bus") and len(stack) == 2:
                    pin = None

    # Bus pins get their widths from the library's types
    for cell_name, cell_entry in cells.items():
        for bus, bus_type in list(cell_entry.buses.items()):
            if isinstance(bus_type, str):
                width = types.get(bus_type, {}).get("bit_width")
                if width is None:
                    raise ParseError("%s: no width for bus %s of %s" % (path, bus, cell_name))
                cell_entry.buses[bus] = int(width)


def classify(cell, functions):
    if cell.kind != LOGIC:
        return
    if not cell.outputs:
        cell.kind = PHYSICAL_CELL
    elif not cell.inputs and functions.get(cell.outputs[0]) in ("0", "1"):
        cell.kind = TIE
    elif len(cell.inputs) == 1 and len(cell.outputs) == 1:
        function = functions.get(cell.outputs[0])
        if function == cell.inputs[0]:
            cell.kind = BUFFER
        elif function == "!" + cell.inputs[0]:
            cell.kind = INVERTER


def kit_cells(directory):
    """RVT cells at the typical corner, which stand for every flavour."""
    cells = {}
    paths = []
    for group in CELL_GROUPS:
        paths += sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_%s_RVT_TT_nldm_2*.lib*" % group)))[:1]
    paths += glob.glob(os.path.join(directory, "asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib"))[:1]
    paths += [os.path.join(directory, "%s.lib" % macro) for macro in MACROS]
    if len(paths) != len(CELL_GROUPS) + 1 + len(MACROS):
        raise ParseError("%s: kit Liberty files missing" % directory)
    for path in paths:
        read_liberty(path, cells)
    for macro in MACROS:
        if macro not in cells:
            raise ParseError("no cell %s in its Liberty file" % macro)
        cells[macro].kind = MACRO
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_]+|\d+|[().,;:\[\]{}=])|(\S))")
BASES = {"b": 2, "h": 16, "d": 10}
DIRECTIONS = ("input", "output", "inout")
LINE_COMMENT = re.compile(r"(^|\s)//.*$")


class Instance:
    __slots__ = ("name", "master", "cell", "pins")

    def __init__(self, name, master, cell):
        self.name = name
        self.master = master
        self.cell = cell
        self.pins = {}


class Design:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.physical = 0


def plain(name):
    return name.replace("\\", "")


def bit(name, index):
    return "%s%s[%d]" % (name, " " if name.startswith("\\") else "", index)


def span(range_pair):
    high, low = range_pair
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def tokens(text, where):
    found = []
    for match in TOKEN.finditer(text):
        if match.group(2):
            raise ParseError("%s: unexpected '%s'" % (where, match.group(2)))
        found.append(match.group(1))
    return found


class Parser:
    def __init__(self, design, items, where):
        self.design = design
        self.items = items
        self.position = 0
        self.where = where

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ParseError("%s: expected %s, found %s" % (self.where, expected or "more", item))
        self.position += 1
        return item

    def name(self):
        item = self.take()
        if not (item.startswith("\\") or re.match(r"[A-Za-z_]", item)):
            raise ParseError("%s: expected a name, found %s" % (self.where, item))
        return item

    def expression(self):
        """Bits of a net expression, most significant first."""
        item = self.peek()
        if item == "{":
            self.take()
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if item is not None and "'" in item:
            self.take()
            width, value = item.split("'")
            try:
                number = int(value[1:].replace("_", ""), BASES[value[0].lower()])
            except ValueError:
                raise ParseError("%s: bad constant %s" % (self.where, item))
            digits = format(number, "b").rjust(int(width), "0")
            if len(digits) > int(width):
                raise ParseError("%s: constant %s wider than its size" % (self.where, item))
            return ["1'b%s" % digit for digit in digits]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return [bit(name, index) for index in span((high, low))]
        if name in self.design.ranges:
            return [bit(name, index) for index in span(self.design.ranges[name])]
        return [name]


def declare(design, items, where):
    parser = Parser(design, items, where)
    kind = parser.take()
    range_pair = None
    if parser.peek() == "[":
        parser.take()
        high = int(parser.take())
        parser.take(":")
        low = int(parser.take())
        parser.take("]")
        range_pair = (high, low)
    while True:
        name = parser.name()
        if range_pair:
            design.ranges[name] = range_pair
        if kind in DIRECTIONS:
            design.ports[name] = kind
        if parser.peek() != ",":
            break
        parser.take()
    parser.take(";")


def add_instance(design, items, cells, blocks, where):
    parser = Parser(design, items, where)
    master = parser.name()
    name = parser.name()
    cell = cell_for(cells, master) or blocks.get(master)
    if cell is None:
        raise ParseError("%s: unknown master %s" % (where, master))
    instance = Instance(name, master, cell)
    parser.take("(")
    while parser.peek() == ".":
        parser.take()
        pin = parser.name()
        if pin not in cell.inputs and pin not in cell.outputs:
            raise ParseError("%s: %s has no pin %s" % (where, master, pin))
        parser.take("(")
        bits = [] if parser.peek() == ")" else parser.expression()
        parser.take(")")
        width = cell.buses.get(pin)
        if width is None:
            if len(bits) > 1:
                raise ParseError("%s: %d bits on scalar pin %s" % (where, len(bits), pin))
            if bits:
                instance.pins[pin] = bits[0]
        else:
            if bits and len(bits) != width:
                raise ParseError("%s: %d bits on pin %s of width %d" % (where, len(bits), pin, width))
            for index, net in enumerate(bits):
                instance.pins["%s[%d]" % (pin, width - 1 - index)] = net
        if parser.peek() == ",":
            parser.take()
    parser.take(")")
    parser.take(";")
    if parser.peek() is not None:
        raise ParseError("%s: text after the instance" % where)
    design.instances.append(instance)


def add_assign(design, items, where):
    parser = Parser(design, items, where)
    parser.take("assign")
    left = parser.expression()
    parser.take("=")
    right = parser.expression()
    parser.take(";")
    if len(left) != len(right):
        raise ParseError("%s: assignment of %d bits to %d" % (where, len(right), len(left)))
    design.aliases += zip(left, right)


def statements(path):
    """Each statement of a netlist with its first line number."""
    pending = []
    start = 0
    in_comment = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_comment:
                if "*/" in text:
                    in_comment = False
                    text = text.split("*/", 1)[1].strip()
                if not text or in_comment:
                    continue
            if text.startswith("/*"):
                if "*/" not in text:
                    in_comment = True
                    continue
                text = text.split("*/", 1)[1].strip()
            text = LINE_COMMENT.sub("", text)
            if not text:
                continue
            if not pending:
                start = number
            if text == "endmodule" and not pending:
                yield number, text
                continue
            pending.append(text)
            if text.endswith(";"):
                yield start, " ".join(pending)
                pending = []
    if pending:
        raise ParseError("%s:%d: statement without an end" % (path, start))


def read_netlist(path, cells, blocks, ports_only=False):
    """One flat module. Cells without function (fillers, taps) are counted and
    dropped. With ports_only, only the module's ports are read."""
    design = Design()
    modules = 0
    ended = False
    for number, text in statements(path):
        where = "%s:%d" % (path, number)
        word = text.split(None, 1)[0].rstrip("(;")
        if word == "module":
            modules += 1
            if modules > 1:
                raise ParseError("%s: a second module, a flat netlist was expected" % where)
            design.name = tokens(text, where)[1]
        elif word == "endmodule":
            ended = True
        elif design.name is None or ended:
            raise ParseError("%s: outside a module: %s" % (where, text[:60]))
        elif word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1", "reg"):
            declare(design, tokens(text, where), where)
        elif ports_only:
            break
        elif word == "assign":
            add_assign(design, tokens(text, where), where)
        else:
            cell = cell_for(cells, word)
            if (cell is None and PHYSICAL.match(word)) or (cell is not None and cell.kind == PHYSICAL_CELL):
                design.physical += 1
                continue
            add_instance(design, tokens(text, where), cells, blocks, where)
    if not modules:
        raise ParseError("%s: no module" % path)
    if not ended and not ports_only:
        raise ParseError("%s: ends inside module %s" % (path, design.name))
    return design


def block_cell(name, path, cells):
    """A hardened block seen as a cell, from its own netlist's ports."""
    design = read_netlist(path, cells, {}, ports_only=True)
    if design.name != name:
        raise ParseError("%s: module %s, block %s expected" % (path, design.name, name))
    cell = Cell(name)
    cell.kind = BLOCK
    for port, direction in design.ports.items():
        (cell.inputs if direction == "input" else cell.outputs).append(port)
        if port in design.ranges:
            cell.buses[port] = len(span(design.ranges[port]))
    return cell


def cell_for(cells, master):
    """Kit cells of the L and SL flavours take their RVT entries."""
    cell = cells.get(master)
    if cell is None:
        match = KIT_CELL.match(master)
        if match:
            cell = cells.get("%s_ASAP7_75t_R" % match.group(1))
            if cell is not None:
                cells[master] = cell
    return cell


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Graph:
    """Driver and loads of every net, after assignments are merged."""

    def __init__(self, design):
        self.design = design
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in design.aliases:
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            # Constants stay roots, so that a merged net is seen as constant
            if left_root in CONSTANTS:
                left_root, right_root = right_root, left_root
            parent[left_root] = right_root
        self.find = find

        self.driver = {}
        self.loads = {}
        for name, direction in design.ports.items():
            bits = [bit(name, index) for index in span(design.ranges[name])] if name in design.ranges else [name]
            for net in bits:
                root = find(net)
                if direction == "input":
                    self.set_driver(root, ("port", net))
                else:
                    self.loads.setdefault(root, []).append(("port", net))

        for instance in design.instances:
            cell = instance.cell
            for pin, net in list(instance.pins.items()):
                root = find(net)
                instance.pins[pin] = root
                if pin_base(pin) in cell.outputs:
                    self.set_driver(root, (instance, pin))
                else:
                    self.loads.setdefault(root, []).append((instance, pin))

        # Tie cells drive constants
        self.constant = set(CONSTANTS)
        for instance in design.instances:
            if instance.cell.kind == TIE:
                self.constant.update(instance.pins.values())

    def set_driver(self, net, driver):
        if net in CONSTANTS:
            return
        if net in self.driver:
            raise ParseError("net %s has two drivers" % plain(net))
        self.driver[net] = driver


def pin_base(pin):
    return pin.split("[", 1)[0]


def inputs_of(instance):
    return [(pin, net) for pin, net in instance.pins.items() if pin_base(pin) in instance.cell.inputs]


def outputs_of(instance):
    return [net for pin, net in instance.pins.items() if pin_base(pin) in instance.cell.outputs]


def through_buffers(graph, net):
    """The driver of a net past any buffers and inverters."""
    for _ in range(len(graph.design.instances) + 1):
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver
        instance = driver[0]
        if instance.cell.kind not in (BUFFER, INVERTER):
            return driver
        inputs = inputs_of(instance)
        if not inputs:
            return None
        net = inputs[0][1]
    raise ParseError("loop of buffers at net %s" % plain(net))


# -----------------------------------------------------------------------------
# Test-side nets
# -----------------------------------------------------------------------------

def source_label(port):
    return "BIST" if port.startswith("bist_") else port


class TestSide:
    """Nets that carry only test signals, and cells that feed only test logic.

    A net is test-side when it is a test or BIST port, the output of a BIST
    controller register or of a scan bypass register, or the output of a
    combinational cell whose every input is test-side or constant. A scan
    bypass register is found by structure, as a register clocked through a
    clock gate whose enable comes from the test_mode port."""

    def __init__(self, graph):
        self.graph = graph
        design = graph.design
        self.nets = {}
        self.ports = []
        self.bist_registers = []
        self.bypass_registers = []

        for name, direction in design.ports.items():
            if direction == "input" and TEST_PORT.match(plain(name)):
                self.ports.append(name)
                bits = [bit(name, index) for index in span(design.ranges[name])] if name in design.ranges else [name]
                for net in bits:
                    self.nets[graph.find(net)] = {source_label(plain(name))}

        for instance in design.instances:
            kind = instance.cell.kind
            if kind == BLOCK:
                for pin, net in instance.pins.items():
                    if pin_base(pin) in instance.cell.outputs and TEST_PORT.match(pin_base(pin)):
                        self.nets[net] = {source_label(pin_base(pin))}
            elif kind == REGISTER and BIST_REGISTER.match(plain(instance.name)):
                self.bist_registers.append(instance)
            elif kind == REGISTER and self.test_clocked(instance):
                self.bypass_registers.append(instance)
        self.test_registers = set(map(id, self.bist_registers + self.bypass_registers))
        for instance in self.bist_registers:
            self.nets.update((net, {"BIST"}) for net in outputs_of(instance))
        for instance in self.bypass_registers:
            self.nets.update((net, {"bypass"}) for net in outputs_of(instance))

        self.spread()
        self.observers = self.compare_cone()

    def labels(self, instance):
        """Sources of the test-side inputs of a cell."""
        found = set().union(*(self.nets.get(net, set()) for _, net in inputs_of(instance)))
        return " ".join(sorted(found))

    def test_clocked(self, instance):
        for pin in instance.cell.clock_pins:
            net = instance.pins.get(pin)
            driver = through_buffers(self.graph, net) if net else None
            if driver is None or driver[0] == "port" or driver[0].cell.kind != CLOCK_GATE:
                continue
            gate = driver[0]
            for enable in gate.cell.enable_pins:
                source = through_buffers(self.graph, gate.pins.get(enable))
                if source and source[0] == "port" and plain(source[1]) == TEST_MODE:
                    return True
        return False

    def spread(self):
        graph = self.graph
        remaining = {}
        for instance in graph.design.instances:
            if instance.cell.kind in (BUFFER, INVERTER, LOGIC):
                remaining[id(instance)] = sum(1 for _, net in inputs_of(instance) if net not in graph.constant)
        queue = list(self.nets)
        while queue:
            net = queue.pop()
            for load, _pin in graph.loads.get(net, []):
                if load == "port" or id(load) not in remaining:
                    continue
                remaining[id(load)] -= 1
                if remaining[id(load)] == 0:
                    labels = set().union(*(self.nets.get(input_net, set()) for _, input_net in inputs_of(load)))
                    for output in outputs_of(load):
                        if output not in self.nets:
                            self.nets[output] = labels
                            queue.append(output)

    def test_sink(self, load, pin):
        """A load that belongs to test logic: a test port, a pin of a BIST or
        bypass register, a scan pin or a clock gate's test pin."""
        if load == "port":
            return bool(TEST_PORT.match(pin_base(plain(pin))))
        kind = load.cell.kind
        if kind == BLOCK:
            return bool(TEST_PORT.match(pin_base(pin)))
        if kind == REGISTER:
            return id(load) in self.test_registers or pin in SCAN_PINS
        if kind == CLOCK_GATE:
            return pin in load.cell.test_pins
        return False

    def compare_cone(self):
        """Combinational cells whose every load is test logic, such as the
        BIST comparators and the reduction behind them."""
        graph = self.graph
        pending = {}
        queue = []
        for instance in graph.design.instances:
            if instance.cell.kind not in (BUFFER, INVERTER, LOGIC):
                continue
            loads = [load for net in outputs_of(instance) for load in graph.loads.get(net, [])]
            count = sum(1 for load, pin in loads if not self.test_sink(load, pin))
            pending[id(instance)] = count
            if loads and count == 0:
                queue.append(instance)
        observers = set()
        while queue:
            instance = queue.pop()
            observers.add(id(instance))
            for _pin, net in inputs_of(instance):
                driver = graph.driver.get(net)
                if driver is None or driver[0] == "port" or id(driver[0]) not in pending:
                    continue
                key = id(driver[0])
                pending[key] -= 1
                if pending[key] == 0:
                    queue.append(driver[0])
        return observers


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

class Levels:
    """Test logic levels on the worst path between a macro pin and the
    functional registers, ports and macros.

    Every combinational cell on the path that has a test-side input is one
    level, whether it is a mux of its own or merged into the functional
    logic. Buffers and inverters are passed and not counted. Walking back
    from an input pin, test-side inputs are not followed, and walking
    forward from read data, loads that are test logic are left out. A
    result is the level count and the counted cells of the worst path."""

    def __init__(self, graph, test):
        self.graph = graph
        self.test = test
        self.back = {}
        self.ahead = {}

    def backward(self, net):
        if net in self.back:
            result = self.back[net]
            if result is None:
                raise ParseError("combinational loop at net %s" % plain(net))
            return result
        self.back[net] = None
        result = (0, [])
        driver = self.graph.driver.get(net)
        if driver is not None and driver[0] != "port" and net not in self.graph.constant:
            instance = driver[0]
            if instance.cell.kind in (BUFFER, INVERTER, LOGIC):
                nets = [input_net for _, input_net in inputs_of(instance)]
                counted = any(input_net in self.test.nets for input_net in nets)
                for input_net in nets:
                    if input_net not in self.test.nets and input_net not in self.graph.constant:
                        result = max(result, self.backward(input_net), key=lambda item: item[0])
                if counted:
                    result = (result[0] + 1, [instance] + result[1])
        self.back[net] = result
        return result

    def forward(self, net):
        """None when every load of the net is test logic."""
        if net in self.ahead:
            result = self.ahead[net]
            if result == "open":
                raise ParseError("combinational loop at net %s" % plain(net))
            return result
        self.ahead[net] = "open"
        worst = None
        for load, pin in self.graph.loads.get(net, []):
            if self.test.test_sink(load, pin):
                continue
            result = (0, [])
            if load != "port" and load.cell.kind in (BUFFER, INVERTER, LOGIC):
                if id(load) in self.test.observers:
                    continue
                result = None
                for output in outputs_of(load):
                    found = self.forward(output)
                    if found is not None and (result is None or found[0] > result[0]):
                        result = found
                if result is None:
                    continue
                if any(input_net in self.test.nets for input_pin, input_net in inputs_of(load) if input_pin != pin):
                    result = (result[0] + 1, [load] + result[1])
            if worst is None or result[0] > worst[0]:
                worst = result
        self.ahead[net] = worst
        return worst


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def path_text(result, test):
    return " <- ".join("%s (%s, %s)" % (plain(instance.name), instance.master, test.labels(instance))
                       for instance in result[1])


class Count:
    """Levels of every macro pin of one level."""

    def __init__(self):
        self.macros = 0
        self.histogram = {"inputs": {}, "read data": {}}
        self.worst = {"inputs": None, "read data": None}
        self.over = []

    def add(self, side, macro, pin, result):
        key = result if isinstance(result, str) else result[0]
        self.histogram[side][key] = self.histogram[side].get(key, 0) + 1
        if isinstance(result, str):
            return
        name = "%s/%s" % (plain(macro.name), pin)
        if self.worst[side] is None or result[0] > self.worst[side][0]:
            self.worst[side] = (result[0], name)
        if result[0] > LIMIT:
            self.over.append((macro, pin, result))

    def pins(self, side):
        return sum(self.histogram[side].values())


def count_levels(design, graph, test):
    levels = Levels(graph, test)
    count = Count()
    for macro in design.instances:
        if macro.cell.kind != MACRO:
            continue
        count.macros += 1
        cell = macro.cell
        for pin_name in cell.inputs + cell.outputs:
            width = cell.buses.get(pin_name)
            pins = [pin_name] if width is None else ["%s[%d]" % (pin_name, index) for index in range(width)]
            for pin in pins:
                net = macro.pins.get(pin)
                if pin_name in cell.outputs:
                    result = levels.forward(net) if net is not None else None
                    count.add("read data", macro, pin, "no load" if result is None else result)
                elif net is None:
                    count.add("inputs", macro, pin, "open")
                elif net in graph.constant:
                    count.add("inputs", macro, pin, "constant")
                elif net in test.nets:
                    count.add("inputs", macro, pin, "test only")
                else:
                    count.add("inputs", macro, pin, levels.backward(net))
    return count


def print_report(design, test, count, problems):
    good = not problems and not count.over
    width = max(12, len(design.name))
    print("%-*s %7s %7s %8s %10s  %s" % (width, "level", "macros", "pins", "inputs", "read data", "result"))

    def worst(side):
        return "%d" % count.worst[side][0] if count.worst[side] else "-"

    print("%-*s %7d %7d %8s %10s  %s" % (width, design.name, count.macros,
                                         count.pins("inputs") + count.pins("read data"),
                                         worst("inputs"), worst("read data"), "PASS" if good else "FAIL"))
    print()

    # Pins by level count, and those without a functional path
    depth = max([key for side in count.histogram.values() for key in side if isinstance(key, int)] + [LIMIT])
    extra = ("test only", "constant", "open", "no load")
    print("%-10s %s" % ("pins", " ".join("%6s" % ("%d lvl" % level) for level in range(depth + 1))
                        + " " + " ".join("%9s" % name for name in extra)))
    for side, histogram in count.histogram.items():
        print("%-10s %s" % (side, " ".join("%6d" % histogram.get(level, 0) for level in range(depth + 1))
                            + " " + " ".join("%9d" % histogram.get(name, 0) for name in extra)))
    print()

    print("test-side: ports %s, %d BIST registers, %d scan bypass registers, %d nets"
          % (" ".join(plain(port) for port in sorted(test.ports)) or "none", len(test.bist_registers),
             len(test.bypass_registers), len(test.nets)))
    for side in count.worst:
        if count.worst[side]:
            print("worst %s: %s" % (side, count.worst[side][1]))

    # Pins over the limit, one line for each macro bus
    groups = {}
    for macro, pin, result in count.over:
        groups.setdefault((plain(macro.name), pin_base(pin)), []).append((pin, result))
    for (macro_name, bus), entries in groups.items():
        pin, result = max(entries, key=lambda entry: entry[1][0])
        names = ", ".join(pin for pin, _ in entries[:4]) + (", ..." if len(entries) > 4 else "")
        print("FAIL %s/%s: %d %s over %d level (%s), %s: %d levels, %s"
              % (macro_name, bus, len(entries), "bit" if len(entries) == 1 else "bits", LIMIT, names, pin,
                 result[0], path_text(result, test)))
    for problem in problems:
        print("FAIL test_levels: %s" % problem)
    return good


def check_level(arguments):
    cells = kit_cells(arguments.liberty)
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        blocks[name] = block_cell(name, path, cells)
    design = read_netlist(arguments.netlist, cells, blocks)
    graph = Graph(design)
    test = TestSide(graph)
    return design, test, count_levels(design, graph, test)


def listed(path, key):
    """True if the pending list holds a row under this key. A list that is
    named but cannot be read fails the check."""
    if not path or not key:
        return False
    with open(path) as handle:
        return any(line.split()[0] == key for line in handle
                   if line.strip() and not line.lstrip().startswith("#"))


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Test logic levels on the pins of every SRAM macro of a level.")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="hardened block, its pin directions read from its netlist")
    parser.add_argument("--macros", type=int, help="number of macros the level must hold")
    parser.add_argument("--liberty", default=LIBERTY_DIR, help="folder of the kit's Liberty files")
    parser.add_argument("--expect-failure", metavar="MACRO/PIN",
                        help="pass only if this pin alone is over the limit")
    parser.add_argument("--pending", help="list of open items; pins over the limit are open if KEY stands in it")
    parser.add_argument("--key", help="key of this level's item in the pending list")
    arguments = parser.parse_args()

    started = time.time()
    try:
        design, test, count = check_level(arguments)
    except (OSError, ParseError, RecursionError) as error:
        print("FAIL test_levels: %s" % error)
        print("0 passed, 1 failed")
        return 1

    # A netlist whose test logic is not found would count zero on every pin
    problems = []
    if count.macros == 0:
        problems.append("no SRAM macro in %s" % arguments.netlist)
    if arguments.macros is not None and count.macros != arguments.macros:
        problems.append("%d macros, %d expected" % (count.macros, arguments.macros))
    if TEST_MODE not in test.ports:
        problems.append("no %s port" % TEST_MODE)
    if not test.bist_registers:
        problems.append("no BIST controller register")
    if not test.bypass_registers:
        problems.append("no scan bypass register")
    if count.histogram["inputs"].get("open"):
        problems.append("%d macro inputs unconnected" % count.histogram["inputs"]["open"])

    good = print_report(design, test, count, problems)
    print("%d cells and %d physical cells read in %.1f s"
          % (len(design.instances), design.physical, time.time() - started))

    over = ["%s/%s" % (plain(macro.name), pin) for macro, pin, _ in count.over]
    if arguments.expect_failure:
        good = not problems and over == [arguments.expect_failure]
        print("%s: expected %s alone over %d level, found %s"
              % ("PASS" if good else "FAIL", arguments.expect_failure, LIMIT, " ".join(over[:4]) or "none"))
    elif good:
        print("PASS test_levels: at most %d level on every macro pin" % LIMIT)
    elif not problems and over and listed(arguments.pending, arguments.key):
        print("OPEN test_levels: %d pins over %d level, listed in %s as %s"
              % (len(over), LIMIT, arguments.pending, arguments.key))
        print("0 passed, 0 failed, 1 open")
        return 0
    else:
        print("FAIL test_levels: %d pins over %d level" % (len(over), LIMIT))
    print("%d passed, %d failed" % (1 if good else 0, 0 if good else 1))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
