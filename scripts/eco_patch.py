#!/usr/bin/env python3
"""Metal-only ECO on spare cells"""

import argparse
import collections
import fnmatch
import glob
import itertools
import json
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as netlists  # noqa: E402
from eco_netlist import CONST0, CONST1, family, register_key  # noqa: E402

# Spare cells and their pins: inputs in order, then the output
SPARE_PINS = {
    "INV": (["A"], "Y"),
    "BUF": (["A"], "Y"),
    "NAND2": (["A", "B"], "Y"),
    "NOR2": (["A", "B"], "Y"),
    "XOR2": (["A", "B"], "Y"),
    "XNOR2": (["A", "B"], "Y"),
    "AO22": (["A1", "A2", "B1", "B2"], "Y"),
    "OAI22": (["A1", "A2", "B1", "B2"], "Y"),
    "FLOP": (["D"], "QN"),
}
# Spares that stand in for a type that runs out, with the inputs that they use; their other
# inputs stay on the group's tie net, which holds them low
STAND_INS = {
    "NAND2": [("OAI22", ["A1", "B1"])],
    "INV": [("XNOR2", ["A"]), ("NOR2", ["A"])],
}
SPARE_FAMILIES = {"INV": "INV", "BUF": "BUF", "NAND2": "NAND2", "NOR2": "NOR2", "XOR2": "XOR2",
                  "XNOR2": "XNOR2", "AO22": "AO22", "OAI22": "OAI22", "SDFH": "FLOP", "TIELO": "TIE"}
FLOP_FAMILIES = {"DFFHQN", "SDFH"}


# Cells that the spares lack, as trees of spare cells

def INV(a):
    return ("INV", a)


def NAND2(a, b):
    return ("NAND2", a, b)


def NOR2(a, b):
    return ("NOR2", a, b)


def XOR2(a, b):
    return ("XOR2", a, b)


def XNOR2(a, b):
    return ("XNOR2", a, b)


def AO22(a1, a2, b1, b2):
    return ("AO22", a1, a2, b1, b2)


def OAI22(a1, a2, b1, b2):
    return ("OAI22", a1, a2, b1, b2)


def AND2(a, b):
    return INV(NAND2(a, b))


def OR2(a, b):
    return INV(NOR2(a, b))


def AND3(a, b, c):
    return NOR2(NAND2(a, b), INV(c))


def OR3(a, b, c):
    return NAND2(NOR2(a, b), INV(c))


def AO21(a1, a2, b):
    return AO22(a1, a2, b, b)


def OAI21(a1, a2, b):
    return OAI22(a1, a2, b, b)


def OA21(a1, a2, b):
    return INV(OAI21(a1, a2, b))


def AO33(a1, a2, a3, b1, b2, b3):
    return AO22(AND2(a1, a2), a3, AND2(b1, b2), b3)


def OA33(a1, a2, a3, b1, b2, b3):
    return INV(OAI22(OR2(a1, a2), a3, OR2(b1, b2), b3))


def MAJ(a, b, c):
    return AO22(a, b, c, OR2(a, b))


DECOMPOSITION = {
    "INV": {"Y": INV},
    "NAND2": {"Y": NAND2},
    "NOR2": {"Y": NOR2},
    "XOR2": {"Y": XOR2},
    "XNOR2": {"Y": XNOR2},
    "AO22": {"Y": AO22},
    "OAI22": {"Y": OAI22},
    "AND2": {"Y": AND2},
    "AND3": {"Y": AND3},
    "AND4": {"Y": lambda a, b, c, d: NOR2(NAND2(a, b), NAND2(c, d))},
    "AND5": {"Y": lambda a, b, c, d, e: NOR2(NAND2(a, b), INV(AND3(c, d, e)))},
    "OR2": {"Y": OR2},
    "OR3": {"Y": OR3},
    "OR4": {"Y": lambda a, b, c, d: NAND2(NOR2(a, b), NOR2(c, d))},
    "OR5": {"Y": lambda a, b, c, d, e: NAND2(NOR2(a, b), INV(OR3(c, d, e)))},
    "NAND3": {"Y": lambda a, b, c: INV(AND3(a, b, c))},
    "NOR3": {"Y": lambda a, b, c: INV(OR3(a, b, c))},
    "AO21": {"Y": AO21},
    "AOI21": {"Y": lambda a1, a2, b: INV(AO21(a1, a2, b))},
    "AOI22": {"Y": lambda a1, a2, b1, b2: INV(AO22(a1, a2, b1, b2))},
    "AOI211": {"Y": lambda a1, a2, b, c: NOR2(AO21(a1, a2, b), c)},
    "AO32": {"Y": lambda a1, a2, a3, b1, b2: AO22(AND2(a1, a2), a3, b1, b2)},
    "AO33": {"Y": AO33},
    "AO221": {"Y": lambda a1, a2, b1, b2, c: OR2(AO22(a1, a2, b1, b2), c)},
    "AO222": {"Y": lambda a1, a2, b1, b2, c1, c2: AO22(c1, c2, AO22(a1, a2, b1, b2), AO22(a1, a2, b1, b2))},
    "AO331": {"Y": lambda a1, a2, a3, b1, b2, b3, c: OR2(AO33(a1, a2, a3, b1, b2, b3), c)},
    "AO332": {"Y": lambda a1, a2, a3, b1, b2, b3, c1, c2:
              AO22(c1, c2, AO33(a1, a2, a3, b1, b2, b3), AO33(a1, a2, a3, b1, b2, b3))},
    "OAI21": {"Y": OAI21},
    "OA21": {"Y": OA21},
    "OA22": {"Y": lambda a1, a2, b1, b2: INV(OAI22(a1, a2, b1, b2))},
    "OA211": {"Y": lambda a1, a2, b, c: NOR2(OAI21(a1, a2, b), INV(c))},
    "OA222": {"Y": lambda a1, a2, b1, b2, c1, c2:
              INV(OAI22(INV(OAI22(a1, a2, b1, b2)), INV(OAI22(a1, a2, b1, b2)), c1, c2))},
    "OA33": {"Y": OA33},
    "OA331": {"Y": lambda a1, a2, a3, b1, b2, b3, c: AND2(OA33(a1, a2, a3, b1, b2, b3), c)},
    "OA332": {"Y": lambda a1, a2, a3, b1, b2, b3, c1, c2:
              INV(OAI22(OA33(a1, a2, a3, b1, b2, b3), OA33(a1, a2, a3, b1, b2, b3), c1, c2))},
    "MAJ": {"Y": MAJ},
    "MAJI": {"Y": lambda a, b, c: INV(MAJ(a, b, c))},
    "FA": {"CON": lambda a, b, ci: INV(MAJ(a, b, ci)), "SN": lambda a, b, ci: XNOR2(XOR2(a, b), ci)},
    "HA": {"CON": NAND2, "SN": XNOR2},
}


class EcoError(Exception):
    pass


def tree_table(tree, pins):
    """Truth table of a tree of spare cells over the given input pins"""
    rows = 1 << len(pins)
    full = (1 << rows) - 1
    columns = {}
    for index, pin in enumerate(pins):
        columns[pin] = sum(1 << row for row in range(rows) if row >> index & 1)

    def value(node):
        if isinstance(node, str):
            return columns[node]
        inputs = [value(child) for child in node[1:]]
        kind = node[0]
        if kind == "INV":
            return full & ~inputs[0]
        if kind == "NAND2":
            return full & ~(inputs[0] & inputs[1])
        if kind == "NOR2":
            return full & ~(inputs[0] | inputs[1])
        if kind == "XOR2":
            return inputs[0] ^ inputs[1]
        if kind == "XNOR2":
            return full & ~(inputs[0] ^ inputs[1])
        if kind == "AO22":
            return (inputs[0] & inputs[1]) | (inputs[2] & inputs[3])
        if kind == "OAI22":
            return full & ~((inputs[0] | inputs[1]) & (inputs[2] | inputs[3]))
        raise EcoError(f"no spare cell {kind}")
    return value(tree)


def check_decomposition(cells):
    """Hold every row of the table against the library's function of each cell that has it"""
    checked = 0
    for name, cell in cells.items():
        if getattr(cell, "kind", "") != "logic":
            continue
        rules = DECOMPOSITION.get(family(name))
        if rules is None:
            continue
        for pin in cell.outputs:
            if pin not in rules:
                raise EcoError(f"decomposition of {family(name)} has no output {pin}")
            tree = rules[pin](*cell.data_inputs)
            if tree_table(tree, cell.data_inputs) != cell.tables[pin]:
                raise EcoError(f"decomposition of {family(name)}/{pin} differs from {name} in the library")
            checked += 1
    return checked


# Inputs

def read_cells(args):
    cells = {}
    patterns = args.liberty or []
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise EcoError(f"no Liberty file matches {pattern}")
        files.extend(found)
    for path in files:
        netlists.read_liberty(path, cells)
    return cells


def read_def_places(path):
    """Instance origins, ports and units of a DEF, in microns"""
    places = {}
    masters = {}
    ports = {}
    units = 1000.0
    section = None
    with open(path) as stream:
        pending = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
                continue
            elif line.startswith("PINS"):
                section = "pins"
                continue
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                if ports and places:
                    break
            if section is None:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            record, pending = pending, ""
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = re.sub(r"\\(.)", r"\1", words[1])
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
            if section == "components":
                masters[name] = words[2]
                if placed:
                    places[name] = (int(placed.group(1)), int(placed.group(2)), placed.group(3),
                                    re.search(r"\+ (PLACED|FIXED|COVER)", record).group(1))
            elif placed:
                ports[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return places, masters, ports, units


# Random values of the leaves: ports and register outputs by name

class Leaves:
    """Values of a cone's leaves, the same for the same name in any netlist. Each block of
    vectors draws every leaf with its own bias, so that wide decodes also see both values."""

    BLOCK = 512
    BIASES = (0, 0, 1, -1, 2, -2, 4, -4)

    def __init__(self, seed, width, held=None, flops=None):
        self.generator = random.Random(seed)
        self.width = width
        self.held = held or {}
        self.flops = flops or {}
        self.chosen = {}

    def draw(self):
        value = 0
        for start in range(0, self.width, self.BLOCK):
            bias = self.generator.choice(self.BIASES)
            bits = self.generator.getrandbits(self.BLOCK)
            for _ in range(abs(bias)):
                other = self.generator.getrandbits(self.BLOCK)
                bits = bits & other if bias > 0 else bits | other
            value |= bits << start
        return value & ((1 << self.width) - 1)

    def __call__(self, key):
        if key[0] == "port" and key[1] in self.held:
            return (1 << self.width) - 1 if self.held[key[1]] else 0
        if key[0] == "state":
            key = ("state", register_key(self.flops.get(key[1], key[1])), key[2])
        if key not in self.chosen:
            self.chosen[key] = self.draw()
        return self.chosen[key]


class Near(Leaves):
    """Values of the leaves at points where the solver found two nets to differ, each point
    followed by points that differ from it in a few leaves"""

    def __init__(self, points, seed, width, held=None):
        super().__init__(seed, width, held)
        self.points = points

    def draw_near(self, key):
        value = 0
        for index in range(self.width):
            point = self.points[index % len(self.points)]
            bit = point.get(key, self.generator.getrandbits(1))
            if index >= len(self.points) and self.generator.random() < 0.05:
                bit ^= 1
            value |= bit << index
        return value

    def __call__(self, key):
        if key[0] == "port" and key[1] in self.held:
            return (1 << self.width) - 1 if self.held[key[1]] else 0
        if key[0] == "state":
            key = ("state", register_key(key[1]), key[2])
        if key not in self.chosen:
            self.chosen[key] = self.draw_near(key)
        return self.chosen[key]


def endpoint_nets(netlist):
    """Net at every register or macro input and output port"""
    found = {}
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell is None or cell.kind != "sequential":
            continue
        for pin, net in instance.pins.items():
            if cell.direction(pin) != "output" and pin not in cell.clocks:
                found[(register_key(instance.name), pin)] = net
    for port, net in netlist.outputs.items():
        found[("port", port)] = net
    return found


# Proofs that nets of two netlists are equal, by a SAT solver on a miter of their cones

class Prover:
    def __init__(self, base, new, signatures, held, command, folder, seconds):
        self.netlists = {"base": base, "new": new}
        self.signatures = signatures
        self.held = held
        self.command = command
        self.folder = folder
        self.seconds = seconds
        self.calls = 0
        self.models = {}

    def encode(self, claims):
        """Clauses of both cones and of a miter that is true where any claim fails. Nets of equal
        structure are one variable, so that only the parts that differ are searched."""
        variables = {}
        clauses = []

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        def net_key(side, net):
            netlist = self.netlists[side]
            driver = netlist.drivers.get(net)
            if net in (CONST0, CONST1):
                return ("const", net)
            if driver is None:
                return ("open", side, net)
            if driver[0] == "port":
                return ("port", driver[1])
            instance = netlist.instances[driver[0]]
            if instance.cell.kind == "sequential":
                return ("state", register_key(instance.name), driver[1])
            return ("shape", self.signatures[side][net])

        done = set()
        for side in ("base", "new"):
            netlist = self.netlists[side]
            form_nets = [net for claim in claims if isinstance(claim[2], tuple) and claim[2][0] != "PIN"
                         for net in claim[2][1:]]
            for claim in claims:
                if isinstance(claim[2], tuple) and claim[2][0] == "PIN":
                    gate = self.netlists["base"].instances[claim[2][1]]
                    form_nets.extend(("base", gate.pins.get(pin, CONST0)) for pin in gate.cell.data_inputs)
                    form_nets.append(claim[2][4])
            if side == "base":
                stack = [claim[0] for claim in claims] + [net[1] for net in form_nets if isinstance(net, tuple)]
            else:
                stack = [claim[1] for claim in claims] + [net for net in form_nets if not isinstance(net, tuple)]
            while stack:
                net = stack.pop()
                key = net_key(side, net)
                if key in done:
                    continue
                done.add(key)
                if key[0] != "shape":
                    continue
                driver = netlist.drivers[net]
                instance = netlist.instances[driver[0]]
                cell = instance.cell
                inputs = [instance.pins.get(pin, CONST0) for pin in cell.data_inputs]
                if cell.kind == "buffer":
                    done.discard(key)
                    stack.append(inputs[0])
                    continue
                output = variable(key)
                if cell.kind == "tie":
                    clauses.append([output if cell.constant[driver[1]] else -output])
                    continue
                stack.extend(inputs)
                literals = [variable(net_key(side, child)) for child in inputs]
                table = cell.tables[driver[1]]
                for row in range(1 << len(literals)):
                    clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(literals)]
                    clause.append(output if table >> row & 1 else -output)
                    clauses.append(clause)
        clauses.append([-variable(("const", CONST0))])
        clauses.append([variable(("const", CONST1))])
        for port, value in self.held.items():
            clauses.append([variable(("port", port)) if value else -variable(("port", port))])
        differs = []
        for base_net, new_net, form in claims:
            left = variable(net_key("base", base_net))
            right = variable(net_key("new", new_net))
            if form is True:
                right = -right
            elif isinstance(form, tuple) and form[0] == "PIN":
                left = self.pin_pattern(form, variable, net_key, clauses, len(differs))
            elif isinstance(form, tuple):
                left = self.pattern(form, left, [variable(net_key("base", net[1]) if isinstance(net, tuple)
                                                          else net_key("new", net)) for net in form[1:]],
                                    variable(("pattern", len(differs))), clauses)
            flag = variable(("claim", len(differs)))
            clauses.append([-flag, left, right])
            clauses.append([-flag, -left, -right])
            clauses.append([flag, -left, right])
            clauses.append([flag, left, -right])
            differs.append(flag)
        clauses.append(differs)
        return variables, clauses, differs

    def pin_pattern(self, form, variable, net_key, clauses, number):
        """Clauses of a base gate whose one input is ANDed or ORed with a net"""
        _, name, index, operation, other, output_pin = form
        gate = self.netlists["base"].instances[name]
        literals = [variable(net_key("base", gate.pins.get(pin, CONST0))) for pin in gate.cell.data_inputs]
        term = variable(net_key("base", other[1]) if isinstance(other, tuple) else net_key("new", other))
        present = literals[index]
        joined = variable(("pin", number))
        if operation == "AND":
            clauses.extend([[present, -joined], [term, -joined], [-present, -term, joined]])
        elif operation == "ANDN":
            clauses.extend([[present, -joined], [-term, -joined], [-present, term, joined]])
        else:
            clauses.extend([[-present, joined], [-term, joined], [present, term, -joined]])
        literals[index] = joined
        output = variable(("pattern", number))
        table = gate.cell.tables[output_pin]
        for row in range(1 << len(literals)):
            clause = [-literal if row >> bit & 1 else literal for bit, literal in enumerate(literals)]
            clause.append(output if table >> row & 1 else -output)
            clauses.append(clause)
        return output

    @staticmethod
    def pattern(form, base, inputs, output, clauses):
        """Clauses of a patch around the base net: OR, AND or XOR with a net, AND with its
        complement, OR with the AND of two nets, or a mux that takes a net where another is high
        (MUX) or low (MUXN), or AND with the OR of a net and one net or two (AND_OR, AND_OR2)"""
        kind = form[0]
        if kind == "OR":
            gate = [[-base, output], [-inputs[0], output], [base, inputs[0], -output]]
        elif kind == "AND":
            gate = [[base, -output], [inputs[0], -output], [-base, -inputs[0], output]]
        elif kind == "ANDN":
            gate = [[base, -output], [-inputs[0], -output], [-base, inputs[0], output]]
        elif kind == "XOR":
            gate = [[-base, -inputs[0], -output], [base, inputs[0], -output],
                    [base, -inputs[0], output], [-base, inputs[0], output]]
        elif kind in ("OR_AND", "OR_AND3"):
            gate = [[-base, output], [-literal for literal in inputs] + [output]]
            gate.extend([base, literal, -output] for literal in inputs)
        elif kind == "MUX":
            select, data = inputs
            gate = [[-select, -data, output], [-select, data, -output], [select, -base, output], [select, base, -output]]
        elif kind == "MUXN":
            select, data = inputs
            gate = [[select, -data, output], [select, data, -output], [-select, -base, output], [-select, base, -output]]
        elif kind == "AND_OR":
            gate = [[base, -output], [inputs[0], inputs[1], -output], [-base, -inputs[0], output],
                    [-base, -inputs[1], output]]
        elif kind == "ORANDN":
            first, second = inputs
            gate = [[-output, base, first], [-output, -second], [output, -base, second], [output, -first, second]]
        elif kind == "ANDNOR":
            first, second = inputs
            gate = [[-output, base, second], [-output, -first, second], [output, -second], [output, -base, first]]
        elif kind == "AND_OR2":
            first, second, third = inputs
            gate = [[base, -output], [first, second, -output], [first, third, -output], [-base, -first, output],
                    [-base, -second, -third, output]]
        else:
            raise EcoError(f"no patch pattern {kind}")
        clauses.extend(gate)
        return output

    def solve(self, claims):
        """Claims that fail, and whether the solver answered"""
        variables, clauses, differs = self.encode(claims)
        self.calls += 1
        path = os.path.join(self.folder, "miter.cnf")
        with open(path, "w") as stream:
            stream.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                stream.write(" ".join(str(literal) for literal in clause) + " 0\n")
        try:
            result = subprocess.run(self.command + [path, os.path.join(self.folder, "miter.lrat")],
                                    capture_output=True, text=True, timeout=self.seconds)
        except subprocess.TimeoutExpired:
            return None, False
        if result.returncode == 20:
            return [], True
        if result.returncode != 10:
            raise EcoError(f"the SAT solver ended with exit {result.returncode}: {result.stderr.strip()[:200]}")
        true = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                true.update(int(word) for word in line.split()[1:] if int(word) > 0)
        self.model = {key: int(number in true) for key, number in variables.items() if key[0] in ("port", "state")}
        return [claim for claim, flag in zip(claims, differs) if flag in true], True

    def check(self, claims):
        """Split claims into proved, refuted and open ones"""
        proved, refuted, unsettled = [], [], []
        pending = [list(claims)]
        while pending:
            group = pending.pop()
            while group:
                failing, answered = self.solve(group)
                if not answered:
                    if len(group) == 1:
                        unsettled.extend(group)
                    else:
                        half = len(group) // 2
                        pending.extend([group[:half], group[half:]])
                    group = []
                    break
                if not failing:
                    proved.extend(group)
                    break
                refuted.extend(failing)
                for claim in failing:
                    self.models.setdefault(claim, []).append(self.model)
                failed = set(failing)
                group = [claim for claim in group if claim not in failed]
        return proved, refuted, unsettled


# Planning

class Plan:
    def __init__(self, args, cells):
        self.args = args
        self.cells = cells
        self.tag = re.sub(r"\W+", "_", args.name)
        self.nodes = []
        self.node_of_tree = {}
        self.source_of_net = {}
        self.flops = {}
        self.endpoints = []
        self.notes = []
        self.new_nets = []
        self.moved = set()

    def load(self):
        args = self.args
        print(f"eco: reading netlists of {args.design}")
        self.base = netlists.Netlist(args.base_netlist, self.cells)
        self.new = netlists.Netlist(args.new_netlist, self.cells)
        self.layout = netlists.Netlist(args.layout_netlist, self.cells)
        self.places, self.masters, self.port_places, self.units = read_def_places(args.layout_def)
        signatures = netlists.Signatures()
        self.base_signatures = signatures.of_netlist(self.base)
        self.new_signatures = signatures.of_netlist(self.new)
        self.base_by_signature = {}
        for net, number in self.base_signatures.items():
            driver = self.base.drivers.get(net)
            if driver is None:
                continue
            if driver[0] != "port":
                cell = self.base.instances[driver[0]].cell
                if cell.kind == "buffer":
                    continue
            self.base_by_signature.setdefault(number, []).append(net)
        self.base_registers = {}
        for instance in self.base.instances.values():
            if instance.cell and instance.cell.kind == "sequential":
                self.base_registers[register_key(instance.name)] = instance.name
        self.new_registers = {}
        for instance in self.new.instances.values():
            if instance.cell and instance.cell.kind == "sequential":
                self.new_registers[register_key(instance.name)] = instance.name

        # Values of every net on random leaves, which pair nets by function where synthesis
        # has built the same logic another way
        leaves = Leaves(self.args.seed, self.args.vectors, held=self.held())
        self.full = (1 << self.args.vectors) - 1
        self.base_values = Simulator(self.base, self.args.vectors, leaves)
        self.new_values = Simulator(self.new, self.args.vectors, leaves)
        self.layout_values = Simulator(self.layout, self.args.vectors, leaves)
        self.base_by_value = {}
        for net in self.base.drivers:
            value = self.base_values.value(net)
            if net in self.base_by_signature.get(self.base_signatures[net], []):
                self.base_by_value.setdefault(value, []).append(net)
        for net in self.new.drivers:
            self.new_values.value(net)
        self.matched = {"structure": 0, "function": 0, "complement": 0}
        self.prover = None
        if self.args.sat:
            self.prover = Prover(self.base, self.new, {"base": self.base_signatures, "new": self.new_signatures},
                                 self.held(), shlex.split(self.args.sat), self.args.out, self.args.sat_seconds)

    def held(self):
        return {name: int(value) for name, value in (word.split("=") for word in self.args.hold)}

    def balanced(self, value):
        """Whether a net's values are varied enough to pair it by function"""
        ones = bin(value).count("1")
        least = self.args.vectors // 256
        return least <= ones <= self.args.vectors - least

    def location(self, name):
        place = self.places.get(name)
        if place is None:
            return None
        return (place[0] / self.units, place[1] / self.units)

    # Spares in the layout

    def read_spares(self):
        pattern = re.compile(self.args.spare_pattern)
        self.groups = {}
        self.free = {}
        self.ties = {}
        count = 0
        for instance in self.layout.instances.values():
            match = pattern.match(instance.name)
            if not match:
                continue
            kind = SPARE_FAMILIES.get(family(instance.master))
            if kind is None:
                self.notes.append(f"spare {instance.name} ({instance.master}) is of no spare type and stays unused")
                continue
            group = match.group(1)
            where = self.location(instance.name)
            if where is None:
                raise EcoError(f"spare {instance.name} has no place in {self.args.layout_def}")
            self.groups.setdefault(group, []).append(where)
            count += 1
            if kind == "TIE":
                output = instance.cell.outputs[0]
                self.ties.setdefault(group, []).append((instance.name, output))
                continue
            output = SPARE_PINS[kind][1]
            net = instance.pins.get(output)
            if net is not None and self.layout.loads.get(net):
                continue
            if kind == "FLOP":
                clock = self.clock_source(self.layout, instance)
                if clock is None:
                    self.notes.append(f"spare flop {instance.name} has no clock from a port and stays unused")
                    continue
                kind = f"FLOP:{clock}"
            self.free.setdefault(group, {}).setdefault(kind, []).append(instance.name)
        if not count:
            self.notes.append(f"the layout has no spare cells (names matching {self.args.spare_pattern})")
        self.centers = {}
        for group, points in self.groups.items():
            self.centers[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        free = sum(len(names) for kinds in self.free.values() for names in kinds.values())
        print(f"eco: {count} spare cells in {len(self.groups)} groups, {free} of them free")

    def clock_source(self, netlist, instance):
        """Port that clocks a register through buffers and inverters alone"""
        clock_pins = sorted(instance.cell.clocks)
        if not clock_pins:
            return None
        net = instance.pins.get(clock_pins[0])
        for _ in range(200):
            driver = netlist.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = netlist.instances[driver[0]]
            if cell.cell.kind == "buffer" or family(cell.master) == "INV":
                net = cell.pins[cell.cell.data_inputs[0]]
                continue
            return None
        return None

    # Cones

    def report_moved(self):
        if self.moved:
            self.notes.append(f"{len(self.moved)} gates of the base netlist keep their names in the layout but not "
                              f"their function, and were not reused: {', '.join(sorted(self.moved)[:10])}")

    def changed_endpoints(self):
        base = netlists.endpoints(self.base, self.base_signatures)
        new = netlists.endpoints(self.new, self.new_signatures)
        base_nets = endpoint_nets(self.base)
        new_nets = endpoint_nets(self.new)
        self.counterexamples = {}
        changed = []
        claims = {}
        for key, number in new.items():
            if base.get(key) == number:
                continue
            if key in base_nets and self.base_values.value(base_nets[key]) == self.new_values.value(new_nets[key]):
                claims.setdefault((base_nets[key], new_nets[key], False), []).append(key)
                continue
            changed.append(key)
        self.restructured = sum(len(keys) for keys in claims.values())
        if claims and self.prover:
            proved, refuted, unsettled = self.prover.check(list(claims))
            for claim in refuted:
                changed.extend(claims[claim])
                for key in claims[claim]:
                    self.counterexamples[key] = self.prover.models.get(claim, [])
            self.restructured = sum(len(claims[claim]) for claim in proved)
            print(f"eco: {len(proved)} nets at endpoints that synthesis built another way proved equal to the base, "
                  f"{len(refuted)} differ, {len(unsettled)} unsettled, in {self.prover.calls} solver runs")
            # An endpoint without a proof is copied like a changed one, since
            # random vectors alone cannot show that it kept its function.
            for claim in unsettled:
                changed.extend(claims[claim])
                for key in claims[claim]:
                    self.notes.append(f"endpoint {'/'.join(key)} is copied as changed: the solver found no answer "
                                      "in time")
        elif claims:
            sys.exit(f"eco: {self.restructured} endpoints that synthesis built another way need a proof, "
                     "and no solver is set")
        changed = sorted(set(changed))
        removed = sorted(key for key in base if key not in new)
        gone = sorted({key[0] for key in removed if key[0] != "port" and key[0] not in self.new_registers})
        for register in gone:
            self.notes.append(f"register {register} is not in the new netlist and stays in the layout, unread")
        ports_gone = [key[1] for key in removed if key[0] == "port"]
        if ports_gone:
            raise EcoError(f"output ports {', '.join(ports_gone)} are not in the new netlist")
        return sorted(changed, key=lambda key: (key[0] == "port", key))

    def layout_ref(self, base_net):
        """The layout's pin that drives a net of the base netlist, or None"""
        driver = self.base.drivers.get(base_net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1]) if driver[1] in self.layout.drivers else None
        base_instance = self.base.instances[driver[0]]
        layout_instance = self.layout.instances.get(driver[0])
        if layout_instance is None or driver[1] not in layout_instance.pins:
            return None
        if base_instance.cell.kind == "sequential":
            return ("pin", driver[0], driver[1]) if family(layout_instance.master) == family(base_instance.master) or \
                {family(layout_instance.master), family(base_instance.master)} <= FLOP_FAMILIES else None
        # Timing repair may rewire a gate that keeps its name, so the layout's net must also
        # agree with the base's on the random values
        if family(layout_instance.master) != family(base_instance.master):
            return None
        if self.layout_values.value(layout_instance.pins[driver[1]]) != self.base_values.value(base_net):
            self.moved.add(driver[0])
            return None
        return ("pin", driver[0], driver[1])

    def source(self, net):
        """What drives a net of the new netlist in the patched layout"""
        if net in self.source_of_net:
            return self.source_of_net[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.source_of_net:
                stack.pop()
                continue
            found, waiting = self.try_source(current)
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.source_of_net[current] = found
        return self.source_of_net[net]

    def try_source(self, net):
        if net == CONST0:
            return ("const", 0), []
        if net == CONST1:
            return self.make_node(("INV", ("const", 0)), net), []
        for base_net in self.base_by_signature.get(self.new_signatures.get(net), []):
            found = self.layout_ref(base_net)
            if found:
                self.matched["structure"] += 1
                return found, []
        value = self.new_values.value(net)
        if self.balanced(value):
            for complement, candidates in ((False, self.base_by_value.get(value, [])),
                                           (True, self.base_by_value.get(self.full ^ value, []))):
                for base_net in candidates:
                    claim = (base_net, net, complement)
                    found = self.layout_ref(base_net)
                    if found is None or claim in self.forbidden:
                        continue
                    self.proposals.append(claim)
                    if complement:
                        self.matched["complement"] += 1
                        return self.make_node(("INV", found), net), []
                    self.matched["function"] += 1
                    return found, []
        driver = self.new.drivers.get(net)
        if driver is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            if driver[1] not in self.layout.drivers:
                raise EcoError(f"input port {driver[1]} is new; a metal-only ECO adds no ports")
            return ("port", driver[1]), []
        instance = self.new.instances[driver[0]]
        cell = instance.cell
        if cell.kind == "tie":
            if cell.constant[driver[1]]:
                return self.try_source(CONST1)
            return ("const", 0), []
        if cell.kind == "sequential":
            return self.register_source(instance, driver[1]), []
        inputs = [instance.pins.get(pin, CONST0) for pin in cell.data_inputs]
        waiting = [child for child in inputs if child not in self.source_of_net]
        if waiting:
            return None, waiting
        sources = [self.source_of_net[child] for child in inputs]
        if cell.kind == "buffer":
            return sources[0], []
        rules = DECOMPOSITION.get(family(instance.master))
        if rules is None or driver[1] not in rules:
            raise EcoError(f"{instance.name} ({instance.master}) has no spare equivalent in the decomposition table")
        tree = rules[driver[1]](*sources)
        return self.make_node(tree, net), []

    def register_source(self, instance, pin):
        key = register_key(instance.name)
        if key in self.base_registers:
            name = self.base_registers[key]
            if name not in self.layout.instances:
                raise EcoError(f"register {name} of the base netlist is not in the layout")
            return ("pin", name, pin)
        if family(instance.master) not in FLOP_FAMILIES or pin != "QN":
            raise EcoError(f"new register {instance.name} ({instance.master}, pin {pin}) has no spare: "
                           "the spare flops are SDFH with QN")
        if key not in self.flops:
            clock = self.clock_source(self.new, instance)
            if clock is None:
                raise EcoError(f"new register {instance.name} is clocked through a clock gate or logic; "
                               "the spare flops sit on the ungated trees alone")
            node = {"id": len(self.nodes), "kind": "FLOP", "inputs": [None], "clock": clock,
                    "register": key, "instance": instance.name, "spare": None}
            self.nodes.append(node)
            self.flops[key] = node
        return ("node", self.flops[key]["id"])

    def make_node(self, tree, net):
        """Spare cells for a tree whose leaves are sources"""
        if not isinstance(tree, tuple) or tree[0] not in SPARE_PINS:
            return tree
        inputs = tuple(self.make_node(child, net) for child in tree[1:])
        if tree[0] == "INV" and inputs[0][0] == "node" and self.nodes[inputs[0][1]]["kind"] == "INV":
            return self.nodes[inputs[0][1]]["inputs"][0]
        key = (tree[0],) + inputs
        if key not in self.node_of_tree:
            node = {"id": len(self.nodes), "kind": tree[0], "inputs": list(inputs), "net": net, "spare": None}
            self.nodes.append(node)
            self.node_of_tree[key] = ("node", node["id"])
        return self.node_of_tree[key]

    def build(self):
        changed = self.changed_endpoints()
        print(f"eco: {len(changed)} endpoints change their function; "
              f"{self.restructured} more were built another way by synthesis and keep theirs")
        self.forbidden = set()
        proven = set()
        while True:
            self.build_cones(changed)
            if not self.prover:
                if self.proposals:
                    sys.exit(f"eco: {len(self.proposals)} nets would pair with base nets on random simulation "
                             "alone, and no solver is set")
                return
            open_claims = [claim for claim in dict.fromkeys(self.proposals) if claim not in proven]
            if not open_claims:
                print(f"eco: {len(proven)} nets of the changed cones paired by function with base nets")
                return
            proved, refuted, unsettled = self.prover.check(open_claims)
            proven.update(proved)
            self.forbidden.update(refuted + unsettled)

    def build_cones(self, changed):
        self.nodes = []
        self.node_of_tree = {}
        self.source_of_net = {}
        self.flops = {}
        self.endpoints = []
        self.proposals = []
        self.rectified = []
        self.matched = {"structure": 0, "function": 0, "complement": 0}
        self.base_endpoint_nets = endpoint_nets(self.base)
        for key in changed:
            if key[0] == "port":
                net = self.new.outputs[key[1]]
                target = self.port_head(key[1])
            elif key[0] in self.base_registers:
                name = self.base_registers[key[0]]
                net = self.new.instances[self.new_registers[key[0]]].pins[key[1]]
                if name not in self.layout.instances:
                    raise EcoError(f"register {name} of the base netlist is not in the layout")
                target = self.chain_head(name, key[1])
            else:
                instance = self.new.instances[self.new_registers[key[0]]]
                if key[1] != "D":
                    raise EcoError(f"new register {instance.name} has input {key[1]}, which a spare flop lacks")
                self.register_source(instance, "QN")
                net = instance.pins[key[1]]
                target = None
            found = self.rectify(key, target, net) if target is not None else None
            if isinstance(found, tuple) and found[0] == "moved":
                _, target, found = found
            if found is None:
                found = self.source(net)
            if target is None:
                self.flops[key[0]]["inputs"][0] = found
            self.endpoints.append({"key": key, "target": target, "source": found})
        for register, node in self.flops.items():
            if node["inputs"][0] is None:
                raise EcoError(f"new register {register} has no D input in the new netlist")

    def rectify(self, key, target, new_net):
        """A small patch around the net that the endpoint has now, where random simulation and the
        solver show one: the changed cone is then copied only up to the nets that the patch reads"""
        base_net = self.base_endpoint_nets.get(key)
        if base_net is None or not self.prover:
            return None
        if target[0] == "port":
            current = self.layout.outputs.get(target[1])
        else:
            current = self.layout.instances[target[1]].pins.get(target[2])
        driver = self.layout.drivers.get(current)
        if driver is None:
            return None
        held = ("port", driver[1]) if driver[0] == "port" else ("pin", driver[0], driver[1])
        cone = [net for net in self.fan_in(new_net, 3000) if net != new_net]
        points = list(self.counterexamples.get(key, []))
        # Nets that the new RTL names and keeps serve every endpoint, also where synthesis
        # built the endpoint's own cone without them
        if not hasattr(self, "kept_nets"):
            self.kept_nets = [net for net in self.new.drivers if not net.startswith("_") and
                              net not in self.base.drivers and self.new.drivers[net][0] != "port" and
                              self.new.instances[self.new.drivers[net][0]].cell.kind == "logic"]
        cone = cone + [net for net in self.kept_nets if net not in set(cone)]
        moved = self.pin_patch(key, current, new_net, cone, points)
        if moved is not None:
            return moved
        tried = set()
        for _ in range(6):
            form = self.patch_form(base_net, new_net, cone, points, tried)
            if form is None:
                return None
            tried.add(form)
            claim = (base_net, new_net, form)
            proved, refuted, unsettled = self.prover.check([claim])
            if refuted:
                points.extend(self.prover.models.get(claim, []))
            if proved:
                break
        else:
            return None
        sources = [self.layout_ref(net[1]) if isinstance(net, tuple) else self.source(net) for net in form[1:]]
        kind = form[0]
        if kind == "OR":
            tree = OR2(held, sources[0])
        elif kind == "AND":
            tree = AND2(held, sources[0])
        elif kind == "ANDN":
            tree = NOR2(INV(held), sources[0])
        elif kind == "XOR":
            tree = XOR2(held, sources[0])
        elif kind == "OR_AND":
            tree = AO22(sources[0], sources[1], held, held)
        elif kind == "OR_AND3":
            tree = AO22(AND2(sources[0], sources[1]), sources[2], held, held)
        elif kind == "MUXN":
            tree = AO22(INV(sources[0]), sources[1], sources[0], held)
        elif kind == "AND_OR":
            # One AO22 stage behind the present net and behind either term
            tree = AO22(held, sources[0], held, sources[1])
        elif kind == "ORANDN":
            tree = NOR2(NOR2(held, sources[0]), sources[1])
        elif kind == "ANDNOR":
            tree = OR2(NOR2(INV(held), sources[0]), sources[1])
        elif kind == "AND_OR2":
            tree = AO22(held, sources[0], AND2(sources[1], sources[2]), held)
        else:
            tree = AO22(sources[0], sources[1], INV(sources[0]), held)
        self.rectified.append((key, form))
        return self.make_node(tree, new_net)

    def pin_patch(self, key, current, new_net, cone, points):
        """A patch at one input of the gate that drives the endpoint alone: the input's net ANDed
        or ORed with one net. It leaves the gate's other inputs, and so a late path through
        them, as they are. Random simulation on the layout and near the points where the
        endpoints differ chooses it, and the ECO's own simulation and the equivalence check of
        the sign-off prove it."""
        driver = self.layout.drivers.get(current)
        if driver is None or driver[0] == "port" or len(self.layout.loads.get(current, [])) != 1:
            return None
        gate = self.layout.instances[driver[0]]
        if gate.cell.kind != "logic" or driver[1] not in gate.cell.tables:
            return None
        # The proof reads the base netlist, so the gate must be the base's, wired alike
        twin = self.base.instances.get(gate.name)
        if self.prover is None or twin is None or family(twin.master) != family(gate.master) or \
                twin.cell.data_inputs != gate.cell.data_inputs or \
                any(self.layout_values.value(gate.pins.get(pin, CONST0)) != self.base_values.value(twin.pins.get(pin, CONST0))
                    for pin in gate.cell.data_inputs):
            return None
        table = gate.cell.tables[driver[1]]
        inputs = [gate.pins.get(pin, CONST0) for pin in gate.cell.data_inputs]
        base_cone = [("base", net) for net in self.fan_in_base(self.base_endpoint_nets.get(key), 200)
                     if self.layout_ref(net) is not None] if self.base_endpoint_nets.get(key) else []
        sets = [(self.layout_values, self.new_values, self.base_values, self.full)]
        if points:
            near = Near(points, self.args.seed, 256, held=self.held())
            sets.append((Simulator(self.layout, 256, near), Simulator(self.new, 256, near),
                         Simulator(self.base, 256, near), (1 << 256) - 1))
        columns = []
        for layout_values, new_values, base_values, full in sets:
            values = {net: new_values.value(net) for net in cone}
            values.update({net: base_values.value(net[1]) for net in base_cone})
            columns.append(([layout_values.value(net) for net in inputs], new_values.value(new_net), full, values))

        def output(values, full):
            total = 0
            for row in range(1 << len(values)):
                if table >> row & 1:
                    term = full
                    for index, value in enumerate(values):
                        term &= value if row >> index & 1 else full ^ value
                    total |= term
            return total

        operations = (("AND", lambda a, b, f: a & b), ("ANDN", lambda a, b, f: a & (f ^ b)),
                      ("OR", lambda a, b, f: a | b))
        found = []
        for index, net in enumerate(inputs):
            if net in (CONST0, CONST1) or self.layout.drivers.get(net) is None:
                continue
            # The value that the input needs wherever it decides the output
            needs = []
            for ins, now, full, values in columns:
                low = output(ins[:index] + [0] + ins[index + 1:], full)
                high = output(ins[:index] + [full] + ins[index + 1:], full)
                if (now ^ low) & (now ^ high):
                    break
                care = low ^ high
                needs.append(((full ^ (now ^ high)) & care, care))
            else:
                for other in cone + base_cone:
                    for name, operation in operations:
                        if all((operation(ins[index], values[other], full) ^ need) & care == 0
                               for (ins, now, full, values), (need, care) in zip(columns, needs)):
                            found.append((index, other, name))
        # Patch the input nearest to the registers, which is the least likely to be late
        found.sort(key=lambda item: (self.layout_depth(inputs[item[0]]), self.unmatched(item[1])))
        output_net = twin.pins.get(driver[1])
        for index, other, name in found[:6]:
            claim = (output_net, new_net, ("PIN", gate.name, index, name, other, driver[1]))
            proved, refuted, unsettled = self.prover.check([claim])
            if proved:
                break
        else:
            return None
        net = inputs[index]
        source = self.layout.drivers[net]
        present = ("port", source[1]) if source[0] == "port" else ("pin", source[0], source[1])
        term = self.layout_ref(other[1]) if isinstance(other, tuple) else self.source(other)
        if name == "AND":
            tree = AND2(present, term)
        elif name == "ANDN":
            tree = NOR2(INV(present), term)
        else:
            tree = OR2(present, term)
        pin = gate.cell.data_inputs[index]
        label = f"{other[1]} of the base" if isinstance(other, tuple) else f"{other} of the new netlist"
        self.rectified.append((key, ("PIN", f"{gate.name}/{pin}", name, label)))
        return ("moved", ("pin", gate.name, pin), self.make_node(tree, new_net))

    def layout_depth(self, net, limit=40):
        """Gates between a layout net and the nearest registers or ports, up to a limit"""
        depths = self.__dict__.setdefault("depths", {})
        if net in depths:
            return depths[net]
        driver = self.layout.drivers.get(net)
        if driver is None or driver[0] == "port" or limit == 0:
            return 0
        instance = self.layout.instances[driver[0]]
        if instance.cell.kind not in ("logic", "buffer"):
            depths[net] = 0
            return 0
        depth = 1 + max((self.layout_depth(instance.pins.get(pin, CONST0), limit - 1)
                         for pin in instance.cell.data_inputs), default=0)
        depths[net] = depth
        return depth

    def patch_form(self, base_net, new_net, cone, points, tried):
        """The cheapest patch pattern that holds on random values and near the points where
        the base and the new net differ"""
        sets = [(self.base_values, self.new_values, self.full)]
        if points:
            near = Near(points, self.args.seed, 256, held=self.held())
            sets.append((Simulator(self.base, 256, near), Simulator(self.new, 256, near), (1 << 256) - 1))
        # Nets of the base's own cone that the layout still drives can feed a patch as they are
        base_cone = [("base", net) for net in self.fan_in_base(base_net, 200)
                     if net != base_net and self.layout_ref(net) is not None]
        columns = []
        for base_values, new_values, full in sets:
            old = base_values.value(base_net)
            now = new_values.value(new_net)
            values = {net: new_values.value(net) for net in cone}
            values.update({net: base_values.value(net[1]) for net in base_cone})
            columns.append((old, now, full, values))

        def holds(test):
            return all(test(old, now, full, values) for old, now, full, values in columns)

        # Two kept nets of the new RTL, one that sets and one that clears, come first,
        # since the RTL names them for this
        found = []
        kept = [net for net in getattr(self, "kept_nets", []) if net in columns[0][3]]
        for first in kept:
            for second in kept:
                if first == second:
                    continue
                if holds(lambda o, n, f, v: n == (o | v[first]) & (f ^ v[second])):
                    found.append((("ORANDN", first, second), 2))
                if holds(lambda o, n, f, v: n == (o & (f ^ v[first])) | v[second]):
                    found.append((("ANDNOR", first, second), 3))
        for net in cone:
            for kind, test in (("OR", lambda o, n, f, v: n == o | v[net]),
                               ("AND", lambda o, n, f, v: n == o & v[net]),
                               ("ANDN", lambda o, n, f, v: n == o & (f ^ v[net])),
                               ("XOR", lambda o, n, f, v: n == o ^ v[net])):
                if holds(test):
                    found.append(((kind, net), 1))
        if not found:
            wide = [net for net in cone if all(values[net] & (now & ~old) == (now & ~old) & full
                                              for old, now, full, values in columns)]
            for first in wide:
                for second in wide:
                    if first < second and holds(lambda o, n, f, v: n == o | (v[first] & v[second])):
                        found.append((("OR_AND", first, second), 1))
            if len(wide) <= 120:
                for first, second, third in itertools.combinations(sorted(wide), 3):
                    if holds(lambda o, n, f, v: n == o | (v[first] & v[second] & v[third])):
                        found.append((("OR_AND3", first, second, third), 3))
            selects = [net for net in cone if all(values[net] & (now ^ old) == now ^ old
                                                 for old, now, full, values in columns)]
            for select in selects:
                for data in cone:
                    if data != select and holds(lambda o, n, f, v: (v[data] ^ n) & v[select] == 0):
                        found.append((("MUX", select, data), 2))
            # A select that is low wherever the nets differ, such as the complement of an enable
            low_selects = [net for net in cone if all(~values[net] & full & (now ^ old) == now ^ old
                                                     for old, now, full, values in columns)]
            for select in low_selects:
                for data in cone:
                    if data != select and holds(lambda o, n, f, v: (v[data] ^ n) & ~v[select] & f == 0):
                        found.append((("MUXN", select, data), 2))
        # Forms that put two gates between the present net and the register
        # come last, where no mux serves, since they lengthen its path.
        if not [item for item in found if item[0] not in tried]:
            low_selects = [net for net in cone if all(~values[net] & full & (now ^ old) == now ^ old
                                                     for old, now, full, values in columns)]
            # A register that a new term clears unless its own event comes: old AND (a OR b)
            narrow = [net for net in cone + base_cone
                      if all(values[net] & old & ~now == 0 for old, now, full, values in columns)]
            if len(narrow) <= 400:
                for first, second in itertools.combinations(sorted(narrow, key=str), 2):
                    if holds(lambda o, n, f, v: n == o & (v[first] | v[second])):
                        found.append((("AND_OR", first, second), 2))
            # The same where the register's own event is the AND of two nets, as where the event
            # feeds a complex gate at the register's input
            if len(low_selects) <= 100:
                for first in low_selects:
                    # Bits that the other term must supply, and bits where it must stay low
                    need = [(now & ~values[first], old & ~now) for old, now, full, values in columns]
                    wide_enough = [net for net in base_cone
                                   if all(values[net] & want == want for (want, _), (_, _, _, values)
                                          in zip(need, columns))]
                    if len(wide_enough) > 150:
                        continue
                    for second, third in itertools.combinations(sorted(wide_enough, key=str), 2):
                        if all(values[second] & values[third] & kill == 0 for (_, kill), (_, _, _, values)
                               in zip(need, columns)) and \
                                holds(lambda o, n, f, v: n == o & (v[first] | (v[second] & v[third]))):
                            found.append((("AND_OR2", first, second, third), 3))
        found = [item for item in found if item[0] not in tried]
        if not found:
            return None
        return min(found, key=lambda item: item[1] + sum(self.unmatched(net) for net in item[0][1:]))[0]

    def fan_in(self, net, limit):
        """Nets of the logic cone of a new net, up to a count"""
        seen = []
        found = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            seen.append(current)
            instance = self.new.driver_cell(current)
            if instance is None or instance.cell.kind not in ("logic", "buffer"):
                continue
            stack.extend(instance.pins.get(pin, CONST0) for pin in instance.cell.data_inputs)
        return seen

    def fan_in_base(self, net, limit):
        """Nets of the logic cone of a base net, nearest first, up to a count"""
        seen = []
        found = set()
        stack = collections.deque([net])
        while stack and len(seen) < limit:
            current = stack.popleft()
            if current in found:
                continue
            found.add(current)
            seen.append(current)
            instance = self.base.driver_cell(current)
            if instance is None or instance.cell.kind not in ("logic", "buffer"):
                continue
            stack.extend(instance.pins.get(pin, CONST0) for pin in instance.cell.data_inputs)
        return seen

    def unmatched(self, net):
        """Cells of a net's cone that no base net stands for, as a cost"""
        if isinstance(net, tuple):
            return 0
        count = 0
        stack = [net]
        seen = set()
        while stack and count < 200:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if any(self.layout_ref(base) for base in self.base_by_signature.get(self.new_signatures.get(current), [])):
                continue
            value = self.new_values.value(current)
            if self.balanced(value) and any(self.layout_ref(base) and (base, current, False) not in self.forbidden
                                            for base in self.base_by_value.get(value, [])):
                continue
            instance = self.new.driver_cell(current)
            if instance is None or instance.cell.kind not in ("logic", "buffer"):
                continue
            count += 1
            stack.extend(instance.pins.get(pin, CONST0) for pin in instance.cell.data_inputs)
        return count

    def chain_head(self, name, pin):
        """The pin that the new cone drives: the register's own, or the head of its hold buffers"""
        instance, current = name, pin
        for _ in range(100):
            net = self.layout.instances[instance].pins.get(current)
            driver = self.layout.drivers.get(net)
            if driver is None or driver[0] == "port":
                break
            buffer = self.layout.instances[driver[0]]
            if buffer.cell.kind != "buffer" or buffer.name in self.base.instances \
                    or len(self.layout.loads.get(net, [])) != 1:
                break
            instance, current = buffer.name, buffer.cell.data_inputs[0]
        return ("pin", instance, current)

    def port_head(self, port):
        net = self.layout.outputs.get(port)
        if net is None:
            raise EcoError(f"output port {port} is not in the layout")
        driver = self.layout.drivers.get(net)
        if driver and driver[0] != "port" and len(self.layout.loads.get(net, [])) == 1:
            buffer = self.layout.instances[driver[0]]
            if buffer.cell.kind == "buffer" and buffer.name not in self.base.instances:
                return self.chain_head(buffer.name, buffer.cell.data_inputs[0])
        return ("port", port)

    # Spare choice

    def place_of(self, ref):
        if ref is None:
            return None
        if ref[0] == "pin":
            return self.location(ref[1])
        if ref[0] == "port":
            return self.port_places.get(ref[1])
        if ref[0] == "node":
            return self.node_by_id[ref[1]].get("where")
        return None

    def take_spare(self, kind, target, purpose):
        best = None
        # A stand-in is taken where it lies nearer than the type itself by more than a
        # group's pitch, since the common types run out first near a patch
        choices = [kind] + [stand_in for stand_in, _ in STAND_INS.get(kind, [])]
        for penalty, choice in zip([0.0] + [18.0] * (len(choices) - 1), choices):
            for group, center in self.centers.items():
                if self.free.get(group, {}).get(choice):
                    distance = abs(center[0] - target[0]) + abs(center[1] - target[1]) + penalty
                    if best is None or distance < best[0]:
                        best = (distance, group, choice)
        if best is None:
            used = sum(1 for node in self.nodes if node.get("spare") and node["kind"] == kind.split(":")[0])
            what = "flop on " + kind.split(":")[1] if kind.startswith("FLOP:") else kind
            raise EcoError(f"spares exhausted: no free {what} left for {purpose} ({used} taken)")
        group = best[1]
        name = self.free[group][best[2]].pop(0)
        return name, group

    def spare_kind(self, name):
        return SPARE_FAMILIES[family(self.layout.instances[name].master)]

    def prune(self):
        """Drop cells that no endpoint reaches, such as the inner one of two inverters"""
        reached = set()
        stack = [endpoint["source"] for endpoint in self.endpoints] + \
            [("node", node["id"]) for node in self.flops.values()]
        while stack:
            ref = stack.pop()
            if ref is None or ref[0] != "node" or ref[1] in reached:
                continue
            reached.add(ref[1])
            stack.extend(self.nodes[ref[1]]["inputs"])
        self.nodes = [node for node in self.nodes if node["id"] in reached]
        self.node_by_id = {node["id"]: node for node in self.nodes}

    def allocate(self):
        self.prune()
        print(f"eco: {len(self.nodes)} spare cells to allocate")
        queue = []
        for endpoint in self.endpoints:
            target = endpoint["target"]
            where = self.place_of(target) if target else None
            queue.append((endpoint["source"], where))
        for node in self.flops.values():
            queue.append((("node", node["id"]), None))
        done = set()
        while queue:
            ref, consumer = queue.pop(0)
            if ref[0] != "node" or ref[1] in done:
                continue
            node = self.node_by_id[ref[1]]
            points = [point for point in [consumer] + [self.place_of(child) for child in node["inputs"]
                                                       if child and child[0] in ("pin", "port")] if point]
            if not points:
                points = list(self.centers.values())
            target = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            kind = f"FLOP:{node['clock']}" if node["kind"] == "FLOP" else node["kind"]
            purpose = f"register {node['register']}" if node["kind"] == "FLOP" else f"net {node['net']}"
            node["spare"], node["group"] = self.take_spare(kind, target, purpose)
            node["where"] = self.location(node["spare"])
            done.add(ref[1])
            for child in node["inputs"]:
                if child is not None:
                    queue.append((child, node["where"]))
        for node in self.nodes:
            if node["spare"] is None:
                raise EcoError(f"spare cell {node['kind']} for {node.get('net')} was never reached from an endpoint")
        self.settle()
        self.buffer_fanout()
        self.buffer_sources()

    def loads(self):
        """Each node's loads: the node inputs and the endpoints that it drives, with their places"""
        found = {node["id"]: [] for node in self.nodes}
        for node in self.nodes:
            for index, child in enumerate(node["inputs"]):
                if child is not None and child[0] == "node":
                    found[child[1]].append((("input", node["id"], index), node["where"]))
        for number, endpoint in enumerate(self.endpoints):
            source = endpoint["source"]
            if source is not None and source[0] == "node" and endpoint["target"]:
                found[source[1]].append((("endpoint", number), self.place_of(endpoint["target"])))
        return found

    def buffer_fanout(self):
        """Split a spare net with more loads than a x1 spare drives across the patch into
        clusters, each behind a spare buffer near its loads, and the buffers behind one more
        near the driver, since no timing repair runs after the ECO"""
        limit = self.args.fanout_limit
        reach = self.args.source_reach
        spread_out = set()
        while True:
            found = self.loads()
            # A net of many loads, or a gate's or flop's net whose loads spread far, once
            heavy = [node for node in self.nodes if len(found[node["id"]]) > limit or
                     (node["kind"] != "BUF" and node["id"] not in spread_out and len(found[node["id"]]) > 1 and
                      self.spread(found[node["id"]]) > reach)]
            if not heavy:
                return
            node = max(heavy, key=lambda item: len(found[item["id"]]))
            spread_out.add(node["id"])
            clusters = self.split(found[node["id"]], limit, reach)
            buffers = []
            for cluster in clusters:
                points = [where for _, where in cluster]
                target = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                buffers.append((self.add_buffer(node, target), cluster))
            for buffer, cluster in buffers:
                for load, _ in cluster:
                    self.redirect(load, ("node", buffer["id"]))
            if len(buffers) > 1 and node["kind"] not in ("BUF", "INV"):
                trunk = self.add_buffer(node, node["where"])
                for buffer, _ in buffers:
                    buffer["inputs"][0] = ("node", trunk["id"])
            print(f"eco: net {self.node_label(node)} drives {len(found[node['id']])} loads, split behind "
                  f"{len(buffers)} spare buffers")

    def buffer_sources(self):
        """Put a spare buffer next to a net of the layout whose new loads lie far from its driver,
        so that the driver, often a x1 flop output, sees a short wire and the buffer drives the
        long one"""
        reach = self.args.source_reach
        users = {}
        for node in self.nodes:
            for index, child in enumerate(node["inputs"]):
                if child is not None and child[0] == "pin" and node["kind"] != "BUF":
                    users.setdefault(child, []).append((node, index))
        for source, loads in sorted(users.items()):
            origin = self.location(source[1])
            if origin is None:
                continue
            far = max(abs(node["where"][0] - origin[0]) + abs(node["where"][1] - origin[1]) for node, _ in loads)
            if far <= reach:
                continue
            buffer = {"id": max(item["id"] for item in self.nodes) + 1, "kind": "BUF", "inputs": [source],
                      "net": f"{source[1]}/{source[2]}", "spare": None}
            try:
                buffer["spare"], buffer["group"] = self.take_spare("BUF", origin, f"a buffer of {source[1]}/{source[2]}")
            except EcoError:
                buffer["spare"] = None
            where = self.location(buffer["spare"]) if buffer["spare"] else None
            if where is None or abs(where[0] - origin[0]) + abs(where[1] - origin[1]) > reach / 2:
                if buffer["spare"]:
                    self.free[buffer["group"]].setdefault(self.spare_kind(buffer["spare"]), []).insert(0, buffer["spare"])
                self.notes.append(f"no spare buffer near {source[1]}/{source[2]}, whose new loads lie {far:.0f} um away")
                continue
            buffer["where"] = self.location(buffer["spare"])
            self.nodes.append(buffer)
            self.node_by_id[buffer["id"]] = buffer
            for node, index in loads:
                node["inputs"][index] = ("node", buffer["id"])
            print(f"eco: {source[1]}/{source[2]} reaches new loads {far:.0f} um away, through a spare buffer")

    @staticmethod
    def spread(loads):
        xs = [where[0] for _, where in loads]
        ys = [where[1] for _, where in loads]
        return max(xs) - min(xs) + max(ys) - min(ys)

    @staticmethod
    def split(loads, limit, reach):
        """Halve a set of loads along its longer side until each part fits the limit and
        lies within the reach"""
        if len(loads) <= limit and (len(loads) == 1 or Plan.spread(loads) <= reach):
            return [loads]
        xs = [where[0] for _, where in loads]
        ys = [where[1] for _, where in loads]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(loads, key=lambda item: item[1][axis])
        middle = len(ordered) // 2
        return Plan.split(ordered[:middle], limit, reach) + Plan.split(ordered[middle:], limit, reach)

    @staticmethod
    def node_label(node):
        return node["net"] if "net" in node else f"of register {node['register']}"

    def add_buffer(self, driver, target):
        buffer = {"id": max(item["id"] for item in self.nodes) + 1, "kind": "BUF",
                  "inputs": [("node", driver["id"])], "net": self.node_label(driver), "spare": None}
        buffer["spare"], buffer["group"] = self.take_spare("BUF", target, f"a buffer of net {self.node_label(driver)}")
        buffer["where"] = self.location(buffer["spare"])
        self.nodes.append(buffer)
        self.node_by_id[buffer["id"]] = buffer
        return buffer

    def redirect(self, load, ref):
        if load[0] == "input":
            self.node_by_id[load[1]]["inputs"][load[2]] = ref
        else:
            self.endpoints[load[1]]["source"] = ref

    def settle(self, rounds=4):
        """Move each spare towards the middle of the pins it connects, a few times over, so that
        the patch keeps together where the first choice spread it"""
        points = {node["id"]: [] for node in self.nodes}
        for endpoint in self.endpoints:
            source = endpoint["source"]
            if source[0] == "node" and endpoint["target"]:
                points[source[1]].append(("fixed", self.place_of(endpoint["target"])))
        # A net of many loads is buffered near them later, so it does not pull its loads
        # towards its driver
        loads = {node["id"]: 0 for node in self.nodes}
        for node in self.nodes:
            for child in node["inputs"]:
                if child is not None and child[0] == "node":
                    loads[child[1]] += 1
        for node in self.nodes:
            for child in node["inputs"]:
                if child is None:
                    continue
                if child[0] == "node":
                    points[child[1]].append(("node", node["id"]))
                    if loads[child[1]] <= self.args.fanout_limit:
                        points[node["id"]].append(("node", child[1]))
                elif child[0] in ("pin", "port"):
                    points[node["id"]].append(("fixed", self.place_of(child)))
        for _ in range(rounds):
            moved = 0
            for node in self.nodes:
                where = [self.node_by_id[item].get("where") if kind == "node" else item
                         for kind, item in points[node["id"]]]
                where = [point for point in where if point]
                if not where:
                    continue
                target = (sum(x for x, y in where) / len(where), sum(y for x, y in where) / len(where))
                kind = f"FLOP:{node['clock']}" if node["kind"] == "FLOP" else node["kind"]
                own = kind if node["kind"] == "FLOP" else self.spare_kind(node["spare"])
                self.free.setdefault(node["group"], {}).setdefault(own, []).insert(0, node["spare"])
                spare, group = self.take_spare(kind, target, "")
                if spare != node["spare"]:
                    moved += 1
                node["spare"], node["group"] = spare, group
                node["where"] = self.location(spare)
            if not moved:
                break

    def tie_for(self, where):
        best = None
        for group, ties in self.ties.items():
            center = self.centers[group]
            distance = abs(center[0] - where[0]) + abs(center[1] - where[1])
            if best is None or distance < best[0]:
                best = (distance, ties[0])
        if best is None:
            raise EcoError("a constant is needed, and no spare group has a tie cell")
        return ("pin",) + best[1]

    # Output

    def net_ref(self, ref, where):
        if ref[0] == "pin":
            return ["pin", ref[1], ref[2]]
        if ref[0] == "port":
            return ["port", ref[1]]
        if ref[0] == "const":
            return self.net_ref(self.tie_for(where), where)
        node = self.node_by_id[ref[1]]
        return ["net", node["output"]]

    def layout_net(self, ref):
        if ref[0] == "pin":
            return self.layout.instances[ref[1]].pins.get(ref[2])
        if ref[0] == "port":
            return self.layout.resolve(ref[1])
        return ref[1]

    def edits(self):
        lines = []
        touched = set()
        for node in self.nodes:
            node["output"] = f"eco_{self.tag}_{node['id']}"
            self.new_nets.append(node["output"])
            lines.append(["net", node["output"]])
        for node in self.nodes:
            spare = self.layout.instances[node["spare"]]
            pins, output = SPARE_PINS[node["kind"]]
            inputs = list(node["inputs"])
            own = self.spare_kind(node["spare"])
            if node["kind"] != "FLOP" and own != node["kind"]:
                pins, output = dict(STAND_INS[node["kind"]])[own], SPARE_PINS[own][1]
            lines.append(["attach", node["spare"], output, "net", node["output"]])
            for pin, ref in zip(pins, inputs):
                source = self.net_ref(ref, node["where"])
                lines.append(["attach", node["spare"], pin] + source)
                touched.add(self.layout_net(source))
                touched.add(spare.pins.get(pin))
        for endpoint in self.endpoints:
            target = endpoint["target"]
            where = self.place_of(target) if target else None
            if target is None:
                continue
            source = self.net_ref(endpoint["source"], where)
            if target[0] == "port":
                current = self.layout.outputs.get(target[1])
                if source[0] != "net" and self.layout_net(source) == current:
                    endpoint["unchanged"] = True
                    continue
                lines.append(["port", target[1]] + source)
            else:
                current = self.layout.instances[target[1]].pins.get(target[2])
                if source[0] != "net" and self.layout_net(source) == current:
                    endpoint["unchanged"] = True
                    continue
                lines.append(["attach", target[1], target[2]] + source)
            touched.add(current)
            touched.add(self.layout_net(source))
        touched.discard(None)
        self.touched = sorted(touched)
        return lines

    def report(self, path):
        with open(path, "w") as stream:
            stream.write(f"ECO {self.args.name} on {self.args.design}\n\n")
            stream.write(f"Base netlist    {self.args.base_netlist}\n")
            stream.write(f"New netlist     {self.args.new_netlist}\n")
            stream.write(f"Layout netlist  {self.args.layout_netlist}\n\n")
            stream.write(f"Changed endpoints ({len(self.endpoints)})\n")
            for endpoint in self.endpoints:
                key = endpoint["key"]
                name = key[1] if key[0] == "port" else f"{key[0]}/{key[1]}"
                if key[0] == "port":
                    kind = "output port"
                elif key[0] in self.base_registers:
                    kind = "changed register"
                else:
                    kind = "new register"
                target = endpoint["target"]
                where = "-" if target is None else "/".join(target[1:])
                if endpoint.get("unchanged"):
                    where += " (already on that net)"
                stream.write(f"  {name:<48} {kind:<17} driven at {where}\n")
            if self.rectified:
                stream.write("\nPatches around the present net of an endpoint\n")
                for key, form in self.rectified:
                    label = f"{key[0]}/{key[1]}"
                    if form[0] == "PIN":
                        stream.write(f"  {label:<48} at {form[1]}: its net {form[2]} {form[3]}\n")
                        continue
                    nets = ", ".join(f"{net[1]} of the base" if isinstance(net, tuple) else f"{net} of the new netlist"
                                     for net in form[1:])
                    stream.write(f"  {label:<48} {form[0]} with {nets}\n")
            stream.write(f"\nSpare cells used ({len(self.nodes)})\n")
            for node in self.nodes:
                master = self.layout.instances[node["spare"]].master
                stands = f"register {node['register']}" if node["kind"] == "FLOP" else f"net {node['net']}"
                stream.write(f"  {node['spare']:<32} {master:<22} {node['group']:<14} {node['kind']:<6} {stands}\n")
            stream.write(f"\nNets created ({len(self.new_nets)})\n")
            for net in self.new_nets:
                stream.write(f"  {net}\n")
            stream.write(f"\nNets touched ({len(self.touched)})\n")
            for net in self.touched:
                stream.write(f"  {net}\n")
            if self.notes:
                stream.write("\nNotes\n")
                for note in self.notes:
                    stream.write(f"  {note}\n")


def tcl_word(value):
    text = str(value)
    if re.fullmatch(r"[\w.\-]+", text):
        return text
    return "{" + text + "}"


def command_plan(args):
    cells = read_cells(args)
    checked = check_decomposition(cells)
    print(f"eco: decomposition table holds for {checked} library cells")
    plan = Plan(args, cells)
    plan.load()
    plan.read_spares()
    plan.build()
    plan.report_moved()
    plan.allocate()
    lines = plan.edits()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "edits.tcl"), "w") as stream:
        for line in lines:
            stream.write(" ".join(tcl_word(word) for word in line) + "\n")
    with open(os.path.join(args.out, "flops.json"), "w") as stream:
        json.dump({node["spare"]: node["register"] for node in plan.flops.values()}, stream, indent=1)
    with open(os.path.join(args.out, "touched.txt"), "w") as stream:
        stream.write("".join(f"{net}\n" for net in plan.touched))
    with open(os.path.join(args.out, "placement.txt"), "w") as stream:
        for name in sorted(plan.places):
            x, y, orient, status = plan.places[name]
            stream.write(f"{{{name}}} {plan.masters[name]} {x} {y} {orient}\n")
    plan.report(os.path.join(args.out, "eco.rpt"))
    counts = {}
    for node in plan.nodes:
        counts[node["kind"]] = counts.get(node["kind"], 0) + 1
    used = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none"
    print(f"eco: {len(plan.endpoints)} endpoints, spare cells {used}, {len(plan.touched)} nets touched")
    for note in plan.notes:
        print(f"eco: note: {note}")
    print(f"eco: plan in {args.out}/eco.rpt")


# Random simulation of two netlists

class Simulator:
    def __init__(self, netlist, width, leaf_value):
        self.netlist = netlist
        self.full = (1 << width) - 1
        self.leaf_value = leaf_value
        self.values = {}
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            tree = netlists.Expression(cell.functions[pin]).tree
            code = self.code(tree)
            self.compiled[key] = eval(f"lambda v, full: {code}")
        return self.compiled[key]

    def code(self, node):
        kind = node[0]
        if kind == "pin":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "full" if node[1] else "0"
        parts = [self.code(child) for child in node[1]]
        if kind == "not":
            return f"(full & ~{parts[0]})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(parts) + ")"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in (CONST0, CONST1):
                self.values[current] = self.full if current == CONST1 else 0
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = self.leaf_value(("open", current))
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.leaf_value(("port", driver[1]))
                stack.pop()
                continue
            instance = self.netlist.instances[driver[0]]
            cell = instance.cell
            if cell.kind == "sequential":
                self.values[current] = self.leaf_value(("state", instance.name, driver[1]))
                stack.pop()
                continue
            if cell.kind == "tie":
                self.values[current] = self.full if cell.constant[driver[1]] else 0
                stack.pop()
                continue
            inputs = {pin: instance.pins.get(pin, CONST0) for pin in cell.data_inputs}
            waiting = [net for net in inputs.values() if net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.values[current] = self.function(cell, driver[1])(
                {pin: self.values[net] for pin, net in inputs.items()}, self.full)
        return self.values[net]


def apply_edits(netlist, path):
    """The layout netlist as the edits leave it"""
    for line in open(path):
        words = tcl_split(line)
        if not words:
            continue
        if words[0] == "net":
            continue
        if words[0] == "attach":
            netlist.instances[words[1]].pins[words[2]] = edit_net(netlist, words[3:])
        elif words[0] == "port":
            netlist.outputs[words[1]] = edit_net(netlist, words[2:])
        else:
            raise EcoError(f"{path}: unknown edit {words[0]}")
    netlist.drivers = {}
    for port, kind in netlist.ports.items():
        if kind == "input":
            for bit in netlist.bits(port):
                netlist.drivers[bit] = ("port", bit)
    for instance in netlist.instances.values():
        if instance.cell is None:
            continue
        for pin, net in instance.pins.items():
            if instance.cell.direction(pin) == "output":
                netlist.drivers[net] = (instance.name, pin)


def edit_net(netlist, source):
    if source[0] == "net":
        return source[1]
    if source[0] == "port":
        return netlist.resolve(source[1])
    net = netlist.instances[source[1]].pins.get(source[2])
    if net is None:
        net = f"{source[1]}/{source[2]}"
        netlist.instances[source[1]].pins[source[2]] = net
    return net


def tcl_split(line):
    """Words of an edit line: plain, or in braces without nesting"""
    return [braced or plain for braced, plain in re.findall(r"\{([^{}]*)\}|(\S+)", line)]


def command_verify(args):
    cells = read_cells(args)
    new = netlists.Netlist(args.new_netlist, cells)
    layout = netlists.Netlist(args.layout_netlist, cells)
    if args.edits:
        apply_edits(layout, args.edits)
    flops = json.load(open(args.flops)) if args.flops else {}
    held = dict(word.split("=") for word in args.hold)
    width = args.vectors
    leaves = Leaves(args.seed, width, held={name: int(value) for name, value in held.items()}, flops=flops)
    new_sim = Simulator(new, width, leaves)
    layout_sim = Simulator(layout, width, leaves)
    layout_pins = {}
    for instance in layout.instances.values():
        if instance.cell and instance.cell.kind == "sequential":
            key = register_key(flops.get(instance.name, instance.name))
            for pin, net in instance.pins.items():
                layout_pins[(key, pin)] = net
    compared = 0
    faults = []
    for instance in new.instances.values():
        cell = instance.cell
        if cell is None or cell.kind != "sequential":
            continue
        key = register_key(instance.name)
        for pin, net in sorted(instance.pins.items()):
            if cell.direction(pin) == "output" or pin in cell.clocks:
                continue
            label = f"{key}/{pin}"
            if any(fnmatch.fnmatchcase(label, pattern) for pattern in args.ignore):
                continue
            other = layout_pins.get((key, pin))
            if other is None:
                faults.append(f"{label}: not in the layout")
                continue
            compared += 1
            if new_sim.value(net) != layout_sim.value(other):
                faults.append(f"{label}: differs")
    for port, net in sorted(new.outputs.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore):
            continue
        other = layout.outputs.get(port)
        if other is None:
            faults.append(f"{port}: no such output in the layout")
            continue
        compared += 1
        if new_sim.value(net) != layout_sim.value(other):
            faults.append(f"{port}: differs")
    for fault in faults[:40]:
        print(f"eco verify: {fault}")
    verdict = "PASS" if not faults and compared else "FAIL"
    print(f"eco verify: {verdict}, {compared} endpoints compared on {width} random vectors, "
          f"{len(faults)} differ or are missing")
    return 0 if verdict == "PASS" else 1


# Design description of the patched tree

def command_design(args):
    design = json.load(open(args.json))
    tree = os.path.relpath(os.path.abspath(args.tree), os.getcwd())

    def moved(files):
        return [os.path.join(tree, path) if path.startswith("rtl/") else path for path in files]
    design["files"] = moved(design["files"])
    if "bench" in design:
        design["bench"]["files"] = moved(design["bench"]["files"])
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


# Figures before and after

def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    return figures


def command_summary(args):
    base = read_figures(args.base_figures)
    after = read_figures(args.eco_figures)
    rows = [("Setup, SS", "setup_worst_slow_ps"), ("Hold, SS", "hold_worst_slow_ps"),
            ("Setup, FF", "setup_worst_fast_ps"), ("Hold, FF", "hold_worst_fast_ps"),
            ("Setup, SS, shift", "setup_worst_slow_shift_ps"), ("Hold, FF, shift", "hold_worst_fast_shift_ps"),
            ("Cells", "cells"), ("Limit violations", None)]
    limits = {}
    for label, path in (("base", args.base_limits), ("eco", args.eco_limits)):
        if path and os.path.exists(path):
            limits[label] = read_figures(path).get("limit_violations", "-")
    lines = [f"{'Figure':<20} {'Base':>10} {'ECO':>10}"]
    for label, key in rows:
        if key is None:
            lines.append(f"{label:<20} {limits.get('base', '-'):>10} {limits.get('eco', '-'):>10}")
            continue
        lines.append(f"{label:<20} {base.get(key, '-'):>10} {after.get(key, '-'):>10}")
    lines.append("")
    lines.append(f"{'Step':<20} {'Seconds':>10}")
    steps = {}
    for line in open(args.steps):
        words = line.split()
        if len(words) == 2:
            steps[words[0]] = int(words[1])
    for step, seconds in steps.items():
        lines.append(f"{step:<20} {seconds:>10}")
    lines.append(f"{'all':<20} {sum(steps.values()):>10}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    # The ECO keeps the release margins (setup +20 ps at SS, hold +8 ps at
    # FF), or the base's own slack where that is already lower.
    failed = 0
    for key, margin in (("setup_worst_slow_ps", 20.0), ("hold_worst_fast_ps", 8.0),
                        ("hold_worst_fast_shift_ps", 8.0)):
        value = after.get(key)
        floor = min(margin, float(base[key])) if key in base else margin
        if value is None or float(value) < floor:
            print(f"eco: FAIL, {key} is {value} after the ECO, under {floor:.1f}")
            failed = 1
    if not str(limits.get("eco", "")).isdigit() or int(limits["eco"]) > int(limits.get("base", 0)):
        print(f"eco: FAIL, {limits.get('eco', 'no count of')} limit violations after the ECO, "
              f"{limits.get('base', '-')} before")
        failed = 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    plan = commands.add_parser("plan", help="changed cones onto spare cells, as edits of the layout")
    plan.add_argument("--name", required=True)
    plan.add_argument("--design", required=True)
    plan.add_argument("--base-netlist", required=True, help="synthesized netlist of the base")
    plan.add_argument("--new-netlist", required=True, help="synthesized netlist of the changed RTL")
    plan.add_argument("--layout-netlist", required=True, help="netlist of the routed base")
    plan.add_argument("--layout-def", required=True, help="DEF of the routed base")
    plan.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    plan.add_argument("--spare-pattern", default=r"^(spare_r\d+c\d+)_",
                      help="regular expression of spare names, whose first group names the spare group")
    plan.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held at a constant")
    plan.add_argument("--sat", help="command of a SAT solver that takes CNF and proof files and exits 10 or 20")
    plan.add_argument("--sat-seconds", type=int, default=120, help="time of one solver run")
    plan.add_argument("--vectors", type=int, default=4096)
    plan.add_argument("--seed", type=int, default=1)
    plan.add_argument("--fanout-limit", type=int, default=10, help="loads of one spare net before it is buffered")
    plan.add_argument("--source-reach", type=float, default=60.0,
                      help="distance in um from a layout net's driver to new loads before they get a buffer")
    plan.add_argument("--out", required=True)

    verify = commands.add_parser("verify", help="random simulation of the new netlist against the patched layout")
    verify.add_argument("--new-netlist", required=True)
    verify.add_argument("--layout-netlist", required=True)
    verify.add_argument("--edits", help="edits to apply to the layout netlist first")
    verify.add_argument("--flops", help="spare flops and the registers they stand for")
    verify.add_argument("--liberty", nargs="+", required=True)
    verify.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held at a constant")
    verify.add_argument("--ignore", nargs="*", default=[], help="endpoints left out, as INSTANCE/PIN or PORT patterns")
    verify.add_argument("--vectors", type=int, default=4096)
    verify.add_argument("--seed", type=int, default=2)

    summary = commands.add_parser("summary", help="slack before and after, and the step times")
    summary.add_argument("--base-figures", required=True)
    summary.add_argument("--eco-figures", required=True)
    summary.add_argument("--base-limits")
    summary.add_argument("--eco-limits")
    summary.add_argument("--steps", required=True)
    summary.add_argument("--out", required=True)

    design = commands.add_parser("design", help="design description with its RTL in a patched tree")
    design.add_argument("--json", required=True)
    design.add_argument("--tree", required=True)
    design.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "plan":
            command_plan(args)
            return 0
        if args.command == "verify":
            return command_verify(args)
        if args.command == "design":
            return command_design(args)
        return command_summary(args)
    except (EcoError, ValueError, OSError) as error:
        print(f"eco: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
