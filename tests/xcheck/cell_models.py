#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py   Four-state cell models written from Liberty
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Liberty
# ============================================================================

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> attributes
        self.order = []
        self.sequential = None  # ('ff' | 'latch', state names, attributes)
        self.gating = None


def strip_quoted(line):
    return re.sub(r'"[^"]*"', '""', line)


def read_liberty(path, cells, bus_types=None):
    stack = []
    cell = None
    pin = None
    group = None
    bus_type = None
    bus_types = {} if bus_types is None else bus_types
    with open(path) as handle:
        for line in handle:
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == 'type' and len(stack) == 2:
                    bus_type = {}
                    bus_types[argument] = bus_type
                elif kind == 'cell' and len(stack) == 2:
                    cell = Cell(argument)
                    cells.setdefault(argument, cell)
                elif cell is not None and len(stack) == 3:
                    if kind in ('pin', 'bus'):
                        pin = {}
                        cell.pins[argument] = pin
                        cell.order.append(argument)
                    elif kind in ('ff', 'latch'):
                        group = {}
                        names = [name.strip() for name in argument.split(',')]
                        cell.sequential = (kind, names, group)
                    elif kind == 'statetable':
                        group = {}
                        cell.sequential = ('statetable', [], group)
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and bus_type is not None and len(stack) == 2:
                    bus_type[attribute.group(1)] = attribute.group(2).strip()
                elif attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                        cell.gating = value
                    elif len(stack) == 3 and stack[2] in ('ff', 'latch') and group is not None:
                        group[key] = value
                    elif len(stack) == 3 and stack[2] in ('pin', 'bus') and pin is not None:
                        pin[key] = value
            clean = strip_quoted(line)
            for _ in range(clean.count('}')):
                if not stack:
                    break
                closed = stack.pop()
                if closed == 'cell' and len(stack) == 1:
                    cell = None
                elif closed == 'type' and len(stack) == 1:
                    bus_type = None
                elif closed in ('pin', 'bus'):
                    pin = None
                elif closed in ('ff', 'latch', 'statetable'):
                    group = None


# ============================================================================
# Boolean functions
# ============================================================================

TOKEN = re.compile(r'\s*(?:(\w+)|([!*+^&|()]))')


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f'cannot read function "{text}"')
        found.append(match.groups())
        position = match.end()
    return found


def expression(text, names):
    """Liberty function to a Verilog expression, for the operators ASAP7 uses."""
    out = []
    for word, operator in tokens(text):
        if word is not None:
            if word in ('0', '1'):
                out.append("1'b" + word)
            elif word in names:
                out.append(word)
            else:
                raise ValueError(f'unknown name {word} in "{text}"')
        else:
            out.append({'!': '~', '*': '&', '+': '|', '&': '&', '|': '|',
                        '^': '^', '(': '(', ')': ')'}[operator])
    return ' '.join(out).replace('( ', '(').replace(' )', ')').replace('~ ', '~')


def evaluate(text, values):
    """Value of a Liberty function for 0/1 values of its names."""
    words = [word or operator for word, operator in tokens(text)]
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        if position >= len(words):
            raise ValueError(f'function "{text}" ends early')
        position += 1
        return words[position - 1]

    def primary():
        token = take()
        if token == '!':
            return 1 - primary()
        if token == '(':
            value = either()
            if take() != ')':
                raise ValueError(f'unbalanced "{text}"')
            return value
        if token in ('0', '1'):
            return int(token)
        return values[token]

    def both():
        value = primary()
        while peek() in ('*', '&', '^'):
            operator = take()
            right = primary()
            value = value ^ right if operator == '^' else value & right
        return value

    def either():
        value = both()
        while peek() in ('+', '|'):
            take()
            value |= both()
        return value

    result = either()
    if position != len(words):
        raise ValueError(f'cannot read function "{text}"')
    return result


# ============================================================================
# Models
# ============================================================================

def model(cell):
    inputs = [name for name in cell.order if cell.pins[name].get('direction') == 'input']
    outputs = [name for name in cell.order if cell.pins[name].get('direction') == 'output']
    lines = [f'module {cell.name} ({", ".join(outputs + inputs)});']
    for name in outputs:
        lines.append(f'  output {name};')
    for name in inputs:
        lines.append(f'  input {name};')

    names = set(inputs)
    if cell.gating:
        if not cell.gating.startswith('latch_posedge'):
            raise ValueError(f'{cell.name}: clock gate style {cell.gating}')
        clock = [pin for pin in inputs if cell.pins[pin].get('clock_gate_clock_pin') == 'true']
        enables = [pin for pin in inputs if cell.pins[pin].get('clock_gate_enable_pin') == 'true'
                   or cell.pins[pin].get('clock_gate_test_pin') == 'true']
        gated = [pin for pin in outputs if cell.pins[pin].get('clock_gate_out_pin') == 'true']
        if len(clock) != 1 or not enables or len(gated) != 1:
            raise ValueError(f'{cell.name}: clock gate pins not found')
        lines += ['  reg IQ;',
                  f'  always @(*) if (!{clock[0]}) IQ = {" | ".join(enables)};',
                  f'  assign {gated[0]} = {clock[0]} & IQ;',
                  'endmodule']
        return '\n'.join(lines)

    if cell.sequential:
        kind, states, group = cell.sequential
        if kind == 'ff':
            if any(key in group for key in ('clear', 'preset')):
                raise ValueError(f'{cell.name}: flops with clear or preset are not modelled')
            clocked = group['clocked_on'].replace(' ', '')
            edge = 'negedge' if clocked.startswith('!') else 'posedge'
            clock = clocked.lstrip('!')
            # Nonblocking, so that a flop behind a clock gate still samples
            # the old data of a flop on the open clock in a zero-delay run.
            lines.append(f'  reg {states[0]};')
            lines.append(f'  always @({edge} {clock}) {states[0]} <= '
                         f'{expression(group["next_state"], names)};')
        elif kind == 'latch':
            lines.append(f'  reg {states[0]};')
            lines.append(f'  always @(*) if ({expression(group["enable"], names)}) '
                         f'{states[0]} = {expression(group["data_in"], names)};')
        else:
            raise ValueError(f'{cell.name}: state table without clock gating')
        if len(states) > 1:
            lines.append(f'  wire {states[1]} = ~{states[0]};')
        names.update(states)

    for name in outputs:
        function = cell.pins[name].get('function')
        if function is None:
            raise ValueError(f'{cell.name}: output {name} has no function')
        lines.append(f'  assign {name} = {expression(function, names)};')
    lines.append('endmodule')
    return '\n'.join(lines)


# ============================================================================
# Netlists
# ============================================================================

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule',
            'supply0', 'supply1', 'tri', 'logic', 'parameter', 'localparam'}


def used_cells(paths):
    defined = set()
    used = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == 'module':
                    defined.add(re.split(r'[\s(#;]', line.strip()[7:].strip())[0])
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used - defined


def main():
    parser = argparse.ArgumentParser(
        description='Verilog models of the library cells that the netlists use')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--external', action='append', default=[],
                        help='cell modelled elsewhere, such as the SRAM macro')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    needed = sorted(used_cells(arguments.netlist) - set(arguments.external))
    missing = [name for name in needed if name not in cells]
    if missing:
        print(f'cell_models: no Liberty cell for {", ".join(missing)}', file=sys.stderr)
        return 1

    try:
        text = [model(cells[name]) for name in needed]
    except (ValueError, KeyError) as error:
        print(f'cell_models: {error}', file=sys.stderr)
        return 1
    with open(arguments.output, 'w') as handle:
        handle.write('// Cell models for four-state simulation, written from Liberty\n\n')
        handle.write('\n\n'.join(text) + '\n')
    print(f'cell_models: {len(needed)} cells modelled from {len(arguments.lib)} Liberty files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
