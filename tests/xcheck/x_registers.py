#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# x_registers.py   Registers still unknown in a value dump
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Targets of nonblocking assignments, taken as the registers of the RTL
NONBLOCKING = re.compile(r'(?:^|\bbegin\b|\belse\b|;|\))\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=(?!=)',
                         re.MULTILINE)
MODULE = re.compile(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', re.DOTALL)


def rtl_modules(paths):
    """Registers of each module, and the module of each instance in it."""
    bodies = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'//[^\n]*', '', handle.read())
        for match in MODULE.finditer(text):
            bodies[match.group(1)] = match.group(2)
    if not bodies:
        return {}, {}
    instance = re.compile(r'\b(' + '|'.join(map(re.escape, bodies)) +
                          r')\s*(?:#\s*\(.*?\)\s*)?\b(\w+)\s*\(', re.DOTALL)
    registers = {}
    children = {}
    for name, body in bodies.items():
        registers[name] = set()
        for block in re.split(r'\balways_ff\b|\balways\b', body)[1:]:
            registers[name].update(match.group(1) for match in NONBLOCKING.finditer(block))
        children[name] = {match.group(2): match.group(1) for match in instance.finditer(body)}
    return registers, children


# ============================================================================
# Value dump
# ============================================================================

def first_values(path):
    """Scope paths and names by identifier, and the values of the first dump."""
    names = defaultdict(list)
    scope = []
    values = {}
    in_values = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                identifier, name = words[3], words[4]
                names[identifier].append((tuple(scope), name))
            elif words[0] == '$dumpvars':
                in_values = True
            elif in_values:
                if words[0] == '$end' or words[0].startswith('#'):
                    break
                if words[0][0] in 'bBrR':
                    values[words[1]] = words[0][1:]
                else:
                    values[words[0][1:]] = words[0][0]
    return names, values


def main():
    parser = argparse.ArgumentParser(description='List registers that hold X or Z in a dump')
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--rtl', nargs='*', default=[],
                        help='sources whose nonblocking targets count as registers')
    parser.add_argument('--top', help='module of the dumped scope, with --rtl')
    parser.add_argument('--state', action='append', default=[],
                        help='state variable of a cell model, such as IQN')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    try:
        names, values = first_values(arguments.vcd)
        registers, children = rtl_modules(arguments.rtl)
    except OSError as error:
        print(f'x_registers: {error}', file=sys.stderr)
        return 1
    if not values:
        print(f'x_registers: no values dumped in {arguments.vcd}', file=sys.stderr)
        return 1

    if arguments.rtl and arguments.top not in registers:
        print(f'x_registers: module {arguments.top} not in the sources', file=sys.stderr)
        return 1

    # The dump starts at the bench's dut, two scopes down. Scopes below it
    # are instances or generate blocks.
    modules = {}

    def module_of(scope):
        if scope not in modules:
            if len(scope) <= 2:
                modules[scope] = arguments.top
            else:
                parent = module_of(scope[:-1])
                modules[scope] = children.get(parent, {}).get(scope[-1], parent)
        return modules[scope]

    states = set(arguments.state)
    unknown_registers = []
    unknown_other = 0
    for identifier, value in values.items():
        if not re.search(r'[xXzZ]', value):
            continue
        for scope, name in names[identifier]:
            if name in states:
                unknown_registers.append('.'.join(scope))
            elif arguments.rtl and name in registers.get(module_of(scope), ()):
                unknown_registers.append(f'{".".join(scope + (name,))} = {value}')
            else:
                unknown_other += 1

    unknown_registers.sort()
    with open(arguments.output, 'w') as handle:
        for line in unknown_registers:
            handle.write(line + '\n')
    print(f'x_registers: {len(unknown_registers)} registers unknown, '
          f'{unknown_other} other variables unknown, of {len(values)} dumped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
