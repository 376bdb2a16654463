#!/usr/bin/env python3
# Cell models from Liberty functions

import argparse
import glob
import gzip
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s*(?:(?P<open>(?P<kind>\w+)\s*\((?P<name>[^)]*)\)\s*\{)|(?P<close>\})'
                   r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*)[ \t]*;?)'
                   r'|(?P<complex>\w+\s*\([^)]*\)\s*;?)|(?P<other>\S))', re.S)
KEPT_GROUPS = {'library', 'cell', 'pin', 'ff', 'latch', 'statetable'}
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
LIBERTY_PATTERN = 'platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavor}_TT_nldm_2*.lib*'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'logic'}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def read_liberty(path, wanted):
    """Cell groups of one Liberty file whose names are wanted"""
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    cells = {}
    stack = []
    skip = 0
    for match in TOKEN.finditer(text):
        if match.group('open'):
            kind, name = match.group('kind'), match.group('name').strip().strip('"')
            if skip or kind not in KEPT_GROUPS or (kind == 'cell' and name not in wanted):
                skip += 1
                continue
            group = Group(kind, name)
            if stack:
                stack[-1].children.append(group)
            stack.append(group)
        elif match.group('close'):
            if skip:
                skip -= 1
            elif stack:
                group = stack.pop()
                if group.kind == 'cell':
                    cells[group.name] = group
        elif match.group('simple') and not skip and stack:
            stack[-1].attributes[match.group('key')] = match.group('value').strip().strip('"')
        elif match.group('other'):
            raise ValueError(f'{path}: unexpected text near offset {match.start()}')
    return cells


def tokens_of(expression):
    for match in re.finditer(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])", expression):
        yield match.group(1)
    rest = re.sub(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])", '', expression).strip()
    if rest:
        raise ValueError(f'cannot read function "{expression}"')


def to_verilog(expression):
    """Liberty function as a Verilog expression: inversion, then XOR, AND, OR"""
    tokens = list(tokens_of(expression))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            inner = either()
            if take() != ')':
                raise ValueError(f'unbalanced "{expression}"')
            value = f'({inner})'
        elif token == '!':
            value = f'(~{primary()})'
        elif token in ('0', '1'):
            value = f"1'b{token}"
        elif re.match(r'\w+$', token):
            value = token
        else:
            raise ValueError(f'unexpected "{token}" in "{expression}"')
        while peek() == "'":
            take()
            value = f'(~{value})'
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = f'({value} ^ {primary()})'
        return value

    def both():
        value = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {exclusive()})'
        return value

    def either():
        value = both()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {both()})'
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f'cannot read function "{expression}"')
    return result


def state_block(group):
    """Instance of a hand-written state element for an ff or latch group"""
    state, inverse = [name.strip() for name in group.name.split(',')]
    attributes = group.attributes
    clear = to_verilog(attributes['clear']) if 'clear' in attributes else "1'b0"
    preset = to_verilog(attributes['preset']) if 'preset' in attributes else "1'b0"
    lines = [f'  logic {state}, {inverse};']
    if group.kind == 'ff':
        lines.append(f'  cell_ff u_state (.clock({to_verilog(attributes["clocked_on"])}), '
                     f'.next({to_verilog(attributes["next_state"])}), .clear({clear}), '
                     f'.preset({preset}), .state({state}));')
    else:
        lines.append(f'  cell_latch u_state (.enable({to_verilog(attributes["enable"])}), '
                     f'.data({to_verilog(attributes["data_in"])}), .clear({clear}), '
                     f'.preset({preset}), .state({state}));')
    lines.append(f'  assign {inverse} = ~{state};')
    return lines


def model(cell):
    """Verilog module of one cell"""
    pins = [child for child in cell.children if child.kind == 'pin']
    inputs = [pin.name for pin in pins if pin.attributes.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.attributes.get('direction') == 'output']
    if not outputs:
        raise ValueError(f'{cell.name}: no output pins read')
    ports = [f'output logic {pin.name}' for pin in outputs] + [f'input logic {name}' for name in inputs]
    lines = [f'module {cell.name} (', '  ' + ',\n  '.join(ports), ');']
    states = [child for child in cell.children if child.kind in ('ff', 'latch')]
    if 'clock_gating_integrated_cell' in cell.attributes:
        role = {}
        for pin in pins:
            for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin',
                              'clock_gate_test_pin', 'clock_gate_out_pin'):
                if pin.attributes.get(attribute) == 'true':
                    role[attribute] = pin.name
        test_pin = role.get('clock_gate_test_pin', "1'b0")
        lines.append(f'  cell_clock_gate u_gate (.clock({role["clock_gate_clock_pin"]}), '
                     f'.enable({role["clock_gate_enable_pin"]}), .test_enable({test_pin}), '
                     f'.gated_clock({role["clock_gate_out_pin"]}));')
    else:
        if any(child.kind == 'statetable' for child in cell.children) or len(states) > 1:
            raise ValueError(f'{cell.name}: no model for its state table')
        for state in states:
            lines += state_block(state)
        for pin in outputs:
            if 'function' not in pin.attributes:
                raise ValueError(f'{cell.name}: output {pin.name} has no function')
            lines.append(f'  assign {pin.name} = {to_verilog(pin.attributes["function"])};')
    lines += ['endmodule', '']
    return '\n'.join(lines)


def generate(cells, liberty_files, out_file):
    """Writes models of the named cells; cells without Liberty must be physical only"""
    wanted = set(cells)
    found = {}
    for path in liberty_files:
        found.update(read_liberty(path, wanted - set(found)))
    missing = sorted(name for name in wanted - set(found) if not PHYSICAL_ONLY.match(name))
    if missing:
        raise SystemExit(f'cells: no Liberty for {", ".join(missing)}')
    text = [f'// Generated by tests/scan/cells_from_liberty.py from {len(liberty_files)} Liberty files', '']
    for name in sorted(wanted):
        if name in found:
            text.append(model(found[name]))
        else:
            text += [f'module {name} ();', 'endmodule', '']
    Path(out_file).write_text('\n'.join(text))
    print(f'cells: {len(found)} models and {len(wanted) - len(found)} empty cells in {out_file}')


def modules_in(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(Path(path).read_text()))
    return names


def kit_liberty():
    """The kit's TT Liberty files of every threshold flavor"""
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    liberty = []
    for flavor in ('RVT', 'LVT', 'SLVT'):
        liberty += sorted(glob.glob(os.path.join(flow_home, LIBERTY_PATTERN.format(flavor=flavor))))
    if not liberty:
        raise SystemExit(f'cells: no Liberty files under {flow_home}')
    return liberty


def generate_for_netlists(netlists, models, out_file, liberty=None):
    """Writes models of the cells that the netlists use and neither they nor the models define"""
    used = set()
    for path in netlists:
        used.update(INSTANCE.findall(Path(path).read_text()))
    used -= KEYWORDS | modules_in(netlists) | modules_in(models)
    generate(sorted(used), liberty or kit_liberty(), out_file)


def main():
    parser = argparse.ArgumentParser(description='Writes Verilog models of cells from Liberty')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files, .gz allowed')
    parser.add_argument('--out', required=True, help='Verilog file to write')
    parser.add_argument('cells', nargs='+', help='cell names')
    arguments = parser.parse_args()
    generate(arguments.cells, arguments.liberty, arguments.out)


if __name__ == '__main__':
    sys.exit(main())
