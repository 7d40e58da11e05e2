# Flat netlists and cell functions for the functional ECO

import gzip
import random
import re

SECTIONS = 32
BIASES = (0.03, 0.1, 0.25, 0.5, 0.75, 0.9, 0.97)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-Fxz]+)|(\d+)|(\S)")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


class Cell:
    """A Liberty cell: its pins, their directions and functions, and its kind."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.state = None
        self.next_state = None


def read_liberty(paths):
    """Read pin directions and functions, and flop and latch groups, of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        for line in open_text(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cells.setdefault(cell.name, cell)
                cell = cells[cell.name]
                depth = 0
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = [match.group(2), None, None, depth]
            match = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if match:
                cell.kind = "flop" if match.group(1) == "ff" else "latch"
                cell.state = (match.group(2), match.group(3))
                group = match.group(1)
            if "clock_gating_integrated_cell" in line or line.startswith("statetable"):
                cell.kind = "gate"
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
            if match and group == "ff":
                cell.next_state = match.group(1)
            if pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    pin[1] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    pin[2] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin[3]:
                name, direction, function, _ = pin
                if direction == "input" and name not in cell.inputs:
                    cell.inputs.append(name)
                elif direction == "output":
                    cell.outputs[name] = function
                pin = None
            if depth <= 0 and line.endswith("}"):
                group = None
    return cells


def python_expression(function):
    """Turn a Liberty function into a Python expression on integers used as bit vectors."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    if text.strip() in ("0", "1"):
        return "(-1)" if text.strip() == "1" else "0"
    return text


class Netlist:
    """One flat Verilog module: ports, instances with their pin nets, drivers and loads."""

    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.read(path)
        self.index()

    def read(self, path):
        text = open_text(path).read()
        tokens = [next(value for value in match.groups() if value is not None) for match in TOKEN.finditer(text)]
        position = 0
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            return
        if head in ("input", "output", "wire", "inout"):
            width = None
            names = []
            items = words[1:]
            if items and items[0] == "[":
                width = (int(items[1]), int(items[3]))
                items = items[5:]
            for item in items:
                if item != ",":
                    names.append(item)
            bits = []
            for name in names:
                if width:
                    high, low = width
                    step = 1 if high >= low else -1
                    bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
                else:
                    bits.append(name)
            if head == "input":
                self.inputs += bits
            elif head == "output":
                self.outputs += bits
            return
        if head == "assign":
            self.alias[words[1]] = words[3]
            return
        if head == "endmodule":
            return
        master, name = words[0], words[1]
        pins = {}
        rest = words[2:]
        index = 1
        while index < len(rest):
            if rest[index] == ".":
                pin = rest[index + 1]
                index += 3
                nets = []
                if rest[index] == "{":
                    index += 1
                    while rest[index] != "}":
                        if rest[index] != ",":
                            nets.append(rest[index])
                        index += 1
                    index += 1
                elif rest[index] != ")":
                    nets.append(rest[index])
                    index += 1
                index += 1
                if len(nets) == 1 and "{" not in rest[index - 3:index]:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            else:
                index += 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif cell is not None and pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def cell_of(self, name):
        return self.cells.get(self.instances[name][0])


def register_key(instance):
    """The register's RTL name: the instance name without the synthesis suffix."""
    return instance.split("$")[0]


class Simulator:
    """Random-pattern values of every net, with registers, ports and macro outputs as free variables."""

    def __init__(self, netlist, width, seeds, variables=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seeds = seeds
        self.values = {}
        self.supports = {}
        self.variables = {} if variables is None else variables
        self.compiled = {}
        self.extra = {}

    def variable(self, key):
        """The free variable's bit in the support masks."""
        if key not in self.variables:
            self.variables[key] = len(self.variables)
        return 1 << self.variables[key]

    def support(self, net):
        """The free variables that the net's value depends on by structure, as a bit mask."""
        self.value(net)
        return self.supports[net]

    def free(self, key):
        if key not in self.seeds:
            # Draw each section with its own bias for this variable, so that
            # conditions on many bits come true in some section
            generator = random.Random(key)
            section = self.width // SECTIONS
            value = 0
            for number in range(SECTIONS):
                bias = 0.5 if number == 0 else generator.choice(BIASES)
                part = 0
                for bit in range(section):
                    part = (part << 1) | (generator.random() < bias)
                value = (value << section) | part
            self.seeds[key] = value & self.mask
        return self.seeds[key]

    def function(self, text):
        if text not in self.compiled:
            self.compiled[text] = eval("lambda v: " + python_expression(text))
        return self.compiled[text]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self.evaluate(current)
            if needed:
                stack += needed
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """Set the net's value, or return the nets it still needs."""
        if net in self.extra:
            function, inputs = self.extra[net]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                return missing
            self.values[net] = function(*[self.values[item] for item in inputs]) & self.mask
            self.supports[net] = 0
            for item in inputs:
                self.supports[net] |= self.supports[item]
            return None
        if net.startswith("1'b") or net.startswith("1'h"):
            self.values[net] = self.mask if net[-1] == "1" else 0
            self.supports[net] = 0
            return None
        source = self.netlist.driver.get(net)
        if source is None:
            self.values[net] = 0
            self.supports[net] = 0
            return None
        instance, pin = source
        if instance == "":
            self.values[net] = self.free("port:" + pin)
            self.supports[net] = self.variable("port:" + pin)
            return None
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells.get(master)
        if cell is None or cell.kind in ("latch", "gate") or cell.outputs.get(pin) is None:
            key = f"output:{instance.replace(chr(92), '')}/{pin}"
            self.values[net] = self.free(key)
            self.supports[net] = self.variable(key)
            return None
        variables = {}
        support = 0
        if cell.kind == "flop":
            key = "register:" + register_key(instance.replace(chr(92), ""))
            state = self.free(key)
            support = self.variable(key)
            bits = {name: 0 for name in cell.inputs}
            bits["D"] = state
            first = self.function(cell.next_state)(bits) & self.mask
            variables[cell.state[0]] = first
            variables[cell.state[1]] = ~first & self.mask
        else:
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.values]
            if missing:
                return missing
            for name in cell.inputs:
                variables[name] = self.values[pins[name]] if name in pins else 0
                support |= self.supports[pins[name]] if name in pins else 0
        self.values[net] = self.function(cell.outputs[pin])(variables) & self.mask
        self.supports[net] = support
        return None
