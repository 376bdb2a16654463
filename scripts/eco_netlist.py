"""Gate netlists and cell functions for the ECO"""

import gzip
import itertools
import re

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SIZE = re.compile(r"^(.*?)(x\d+p\d+|xp\d+|x\d+)(DC|f)?$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+_[A-Za-z0-9]*_$")
CONST0 = "1'b0"
CONST1 = "1'b1"


def cell_name(master):
    """Master without its threshold flavor"""
    return FLAVOR.sub("", master)


def family(master):
    """Function name of a master: size and flavor dropped"""
    base = cell_name(master)
    match = SIZE.match(base)
    return match.group(1) if match else base


def register_key(name):
    """Register name as the RTL gives it, without the synthesis suffix"""
    return REGISTER_SUFFIX.sub("", name)


# Liberty

class Expression:
    """Boolean function of a Liberty pin, evaluated as a truth table"""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'()*&+|^01])")

    def __init__(self, text):
        self.tokens = [token for token in self.TOKEN.findall(text)]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        else:
            token = self.take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def pins(self):
        found = []

        def walk(node):
            if node[0] == "pin":
                if node[1] not in found:
                    found.append(node[1])
            elif node[0] != "const":
                for child in node[1]:
                    walk(child)
        walk(self.tree)
        return found

    def table(self, inputs):
        """Truth table over the inputs, bit i of the result for input row i"""
        rows = 1 << len(inputs)
        full = (1 << rows) - 1
        columns = {}
        for index, pin in enumerate(inputs):
            column = 0
            for row in range(rows):
                if row >> index & 1:
                    column |= 1 << row
            columns[pin] = column

        def value(node):
            kind = node[0]
            if kind == "pin":
                return columns[node[1]]
            if kind == "const":
                return full if node[1] else 0
            values = [value(child) for child in node[1]]
            if kind == "not":
                return full & ~values[0]
            result = values[0]
            for other in values[1:]:
                if kind == "and":
                    result &= other
                elif kind == "or":
                    result |= other
                else:
                    result ^= other
            return result
        return value(self.tree)


class Cell:
    """A library cell: pins, directions, functions and kind"""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.buses = set()

    def finish(self):
        # Data inputs in Liberty order, clocks apart
        self.data_inputs = [pin for pin in self.inputs if pin not in self.clocks]
        if self.sequential or not self.outputs or any(pin not in self.functions for pin in self.outputs):
            self.kind = "sequential"
            return
        tables = {pin: Expression(self.functions[pin]) for pin in self.outputs}
        used = [pin for pin in self.inputs if any(pin in tables[out].pins() for out in self.outputs)]
        self.data_inputs = used
        self.tables = {pin: tables[pin].table(used) for pin in self.outputs}
        rows = 1 << len(used)
        full = (1 << rows) - 1
        if not used:
            self.kind = "tie"
            self.constant = {pin: 1 if self.tables[pin] == full else 0 for pin in self.outputs}
        elif len(used) == 1 and len(self.outputs) == 1 and self.tables[self.outputs[0]] == 0b10:
            self.kind = "buffer"
        else:
            self.kind = "logic"
        self.symmetries = self.find_symmetries()

    def find_symmetries(self):
        """Input orders under which every output function stays the same"""
        count = len(self.data_inputs)
        if count > 6:
            return [tuple(range(count))]
        found = []
        for order in itertools.permutations(range(count)):
            if all(self.permuted(self.tables[pin], order) == self.tables[pin] for pin in self.outputs):
                found.append(order)
        return found

    def permuted(self, table, order):
        count = len(self.data_inputs)
        result = 0
        for row in range(1 << count):
            source = 0
            for index in range(count):
                if row >> index & 1:
                    source |= 1 << order[index]
            if table >> source & 1:
                result |= 1 << row
        return result

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        base = pin.split("[")[0]
        return self.directions.get(base)


def read_liberty(path, cells):
    """Adds the cells of a Liberty file, keyed by name without flavor"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    text = re.sub(r"^\s*(values|index_\d)\s*\(.*$", "", text, flags=re.M)
    pattern = re.compile(r'(\w+)\s*\(([^{};()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*)\s*;')
    stack = []
    cell = None
    pin = None
    for match in pattern.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(cell_name(argument))
            elif group in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                pin = argument
                if group == "bus":
                    cell.buses.add(pin)
            elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                cell.sequential = True
        elif close:
            if not stack:
                continue
            ended = stack.pop()
            if ended == "cell" and cell is not None and len(stack) == 1:
                cell.finish()
                cells.setdefault(cell.name, cell)
                cell = None
            elif ended in ("pin", "bus") and pin is not None and stack and stack[-1] == "cell":
                pin = None
        elif key and cell is not None:
            value = value.strip().strip('"')
            if key == "clock_gating_integrated_cell":
                cell.sequential = True
            elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                if key == "direction":
                    cell.directions[pin] = value
                    if value == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif value == "output" and pin not in cell.outputs:
                        cell.outputs.append(pin)
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clocks.add(pin)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.clocks.add(pin)
    return cells


# Netlists

class Netlist:
    """A flat structural Verilog module"""

    TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.vectors = {}
        self.alias = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for escaped, name, constant, number, other in self.TOKEN.findall(text + " "):
            if escaped:
                tokens.append(("id", escaped))
            elif name:
                tokens.append(("id", name))
            elif constant:
                tokens.append(("const", constant))
            elif number:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", other))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if kind == "id" and value == "module":
                self.read_module()
                break
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, symbol):
        kind, value = self.next()
        if value != symbol:
            raise ValueError(f"{self.path}: expected '{symbol}', found '{value}'")

    def read_module(self):
        self.name = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.read_declaration(value)
            elif value == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif kind == "id":
                self.read_instance(value)

    def read_range(self):
        if self.tokens[self.position][1] != "[":
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def read_declaration(self, kind):
        bounds = self.read_range()
        while True:
            name = self.next()[1]
            if bounds:
                self.vectors[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
                self.port_order.append(name)
            if self.next()[1] == ";":
                return

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read_expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                if self.tokens[self.position][1] == "}":
                    self.next()
                    return bits
                bits.extend(self.read_expression())
                if self.tokens[self.position][1] == ",":
                    self.next()
        if kind == "const":
            width, digits = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), radix)
            return [CONST1 if number >> index & 1 else CONST0 for index in reversed(range(int(width)))]
        if self.tokens[self.position][1] == "[":
            self.next()
            first = int(self.next()[1])
            if self.tokens[self.position][1] == ":":
                self.next()
                last = int(self.next()[1])
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.expect("]")
            return [f"{value}[{first}]"]
        return self.bits(value)

    def read_instance(self, master):
        kind, name = self.next()
        if name == "#":
            raise ValueError(f"{self.path}: parameters on {master} are not read")
        self.expect("(")
        pins = {}
        while True:
            kind, value = self.next()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise ValueError(f"{self.path}: {name} connects by position")
            pin = self.next()[1]
            self.expect("(")
            if self.tokens[self.position][1] == ")":
                self.next()
                continue
            bits = self.read_expression()
            self.expect(")")
            cell = self.cells.get(cell_name(master))
            if len(bits) == 1 and not (cell and pin in cell.buses):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.expect(";")
        self.instances[name] = Instance(name, master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def index(self):
        """Drivers and loads of every net"""
        self.drivers = {}
        self.loads = {}
        for port, kind in self.ports.items():
            for bit in self.bits(port):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
        for instance in self.instances.values():
            cell = self.cells.get(cell_name(instance.master))
            instance.cell = cell
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                direction = cell.direction(pin) if cell else None
                if direction is None:
                    raise ValueError(f"{self.path}: no Liberty direction for {instance.master}/{pin}")
                if direction == "output":
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.outputs = {}
        for port, kind in self.ports.items():
            if kind == "output":
                for bit in self.bits(port):
                    net = self.resolve(bit)
                    self.outputs[bit] = net
                    self.loads.setdefault(net, []).append(("port", bit))

    def driver_cell(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.instances[driver[0]]


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins
        self.cell = None


# Structural signatures

class Signatures:
    """Numbers for structures, equal across netlists for equal structures"""

    def __init__(self):
        self.table = {}

    def number(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.table)
            self.table[key] = found
        return found

    def of_netlist(self, netlist):
        """Signature of every net, with buffers looked through"""
        result = {}
        for start in list(netlist.drivers) + [net for net in netlist.loads if net not in netlist.drivers]:
            if start in result:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                key, children = self.shape(netlist, net)
                waiting = [child for child in children if child not in result]
                if waiting:
                    if len(stack) > 200000:
                        raise ValueError(f"{netlist.path}: a loop of logic passes {net}")
                    stack.extend(waiting)
                    continue
                stack.pop()
                result[net] = self.finish(netlist, net, key, [result[child] for child in children])
        return result

    def shape(self, netlist, net):
        if net in (CONST0, CONST1):
            return ("const", net == CONST1), []
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("open", net), []
        if driver[0] == "port":
            return ("port", driver[1]), []
        instance = netlist.instances[driver[0]]
        cell = instance.cell
        if cell.kind == "sequential":
            return ("state", register_key(instance.name), driver[1]), []
        if cell.kind == "tie":
            return ("const", bool(cell.constant[driver[1]])), []
        children = [instance.pins.get(pin, CONST0) for pin in cell.data_inputs]
        if cell.kind == "buffer":
            return ("buffer",), children
        return ("logic", family(instance.master), driver[1]), children

    def finish(self, netlist, net, key, children):
        if key[0] == "buffer":
            return children[0]
        if key[0] != "logic":
            return self.number(key)
        instance = netlist.driver_cell(net)
        best = min(tuple(children[index] for index in order) for order in instance.cell.symmetries)
        return self.number(key + best)


def endpoints(netlist, signatures):
    """Signature at every register or macro input and output port"""
    found = {}
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell is None or cell.kind != "sequential":
            continue
        for pin, net in instance.pins.items():
            if cell.direction(pin) != "output" and pin not in cell.clocks:
                found[(register_key(instance.name), pin)] = signatures[net]
    for port, net in netlist.outputs.items():
        found[("port", port)] = signatures[net]
    return found
