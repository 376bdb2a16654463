#!/usr/bin/env python3
"""Registers whose output feeds only inverters"""

import argparse
import collections
import re
import sys

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<mark>[()\[\]{},;:.=#])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
REGISTER = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^INVx")


class NetlistError(Exception):
    pass


def progress(message):
    print(f"register_inverters: {message}", flush=True)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            tokens.append((kind, value[1:] if kind == "escaped" else value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"line {token[2]}: the netlist ends within a statement")
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            raise NetlistError(f"line {token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            raise NetlistError(f"line {token[2]}: expected an index, found {token[1]!r}")
        return int(token[1])

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def statement_end(self):
        while self.peek()[1] != ";":
            self.take()
        self.take(";")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.instances = []
        self.assigned = []


def bits(module, name, select=None):
    if select is None:
        width = module.widths.get(name)
        if width is None:
            return [name]
        select = width
    high, low = select
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def expression(parser, module):
    """Return the bits of a connection, with None for a constant bit."""
    token = parser.peek()
    if token[1] == "{":
        parser.take("{")
        result = expression(parser, module)
        while parser.peek()[1] == ",":
            parser.take(",")
            result += expression(parser, module)
        parser.take("}")
        return result
    if token[0] == "number":
        parser.take()
        return [None]
    name = parser.identifier()
    if parser.peek()[1] == "[":
        return bits(module, name, parser.range())
    return bits(module, name)


def read_module(parser):
    parser.take("module")
    module = Module(parser.identifier())
    parser.statement_end()
    while True:
        token = parser.peek()
        if token[0] == "end":
            raise NetlistError(f"module {module.name} has no endmodule")
        keyword = token[1]
        if keyword == "endmodule":
            parser.take()
            return module
        if keyword in DECLARATIONS:
            parser.take()
            width = parser.range() if parser.peek()[1] == "[" else None
            while True:
                name = parser.identifier()
                if width is not None:
                    module.widths[name] = width
                if keyword in ("output", "inout"):
                    module.outputs.update(bits(module, name))
                if parser.peek()[1] != ",":
                    break
                parser.take(",")
            parser.take(";")
        elif keyword == "assign":
            parser.take()
            expression(parser, module)
            parser.take("=")
            module.assigned += [bit for bit in expression(parser, module) if bit is not None]
            parser.take(";")
        elif token[0] in ("name", "escaped") and parser.peek(1)[0] in ("name", "escaped"):
            module.instances.append(read_instance(parser, module))
        else:
            raise NetlistError(f"line {token[2]}: unparsed statement at {keyword!r} in module {module.name}")


def read_instance(parser, module):
    line = parser.peek()[2]
    cell = parser.identifier()
    name = parser.identifier()
    pins = {}
    parser.take("(")
    while parser.peek()[1] != ")":
        if parser.peek()[1] != ".":
            raise NetlistError(f"line {line}: instance {name} of {cell} has a connection that is not by name")
        parser.take(".")
        pin = parser.identifier()
        parser.take("(")
        pins[pin] = [] if parser.peek()[1] == ")" else expression(parser, module)
        parser.take(")")
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    return cell, name, pins


def read_netlist(path):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    parser = Parser(tokens)
    modules = []
    while parser.peek()[0] != "end":
        modules.append(read_module(parser))
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, and only a flat netlist can be read")
    return modules[0]


def group_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def register_inverters(module):
    loads = collections.defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, connected in pins.items():
            for bit in connected:
                if bit is not None:
                    loads[bit].append((cell, name, pin))

    groups = collections.defaultdict(lambda: [0, 0, 0])
    for cell, name, pins in module.instances:
        if not REGISTER.match(cell):
            continue
        group = groups[group_of(name)]
        group[1] += 1
        if not pins.get("QN"):
            continue
        if len(pins["QN"]) != 1 or pins["QN"][0] is None:
            raise NetlistError(f"register {name} of {cell} has QN on {len(pins['QN'])} bits")
        net = pins["QN"][0]
        if net in module.outputs or net in module.assigned:
            continue
        readers = [load for load in loads[net] if load[1] != name or load[2] != "QN"]
        if readers and all(INVERTER.match(load[0]) and load[2] == "A" for load in readers):
            group[0] += 1
            group[2] += len(readers)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--limit", type=int, default=0, help="print only the largest groups")
    arguments = parser.parse_args()

    progress(f"reading {arguments.netlist}")
    try:
        module = read_netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"register_inverters: FAIL {error}", file=sys.stderr)
        return 1
    progress(f"module {module.name}, {len(module.instances)} instances")

    try:
        groups = register_inverters(module)
    except NetlistError as error:
        print(f"register_inverters: FAIL {error}", file=sys.stderr)
        return 1

    # List groups with an inverted register, largest first
    rows = sorted(((count, total, inverters, group) for group, (count, total, inverters) in groups.items() if count),
                  key=lambda row: (-row[0], row[3]))
    registers = sum(total for _, total, _ in groups.values())
    inverted = sum(row[0] for row in rows)
    width = max([len(row[3]) for row in rows] + [5])
    print(f"{'group':<{width}}  {'inverters only':>14}  {'registers':>9}  {'inverters':>9}")
    for count, total, inverters, group in rows[:arguments.limit or None]:
        print(f"{group:<{width}}  {count:>14}  {total:>9}  {inverters:>9}")
    print(f"total: {inverted} of {registers} registers feed only inverters, in {len(rows)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
