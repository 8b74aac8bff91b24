#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_netlist.py   Placed netlist as Verilog, and its scan chains
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'xcheck'))
import cell_models  # noqa: E402

BUS_BIT = re.compile(r'^(.*)\[(\d+)\]$')
SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')


class NetlistError(Exception):
    pass


# ============================================================================
# DEF
# ============================================================================

class Design:
    def __init__(self):
        self.name = None
        self.components = {}                 # instance -> master
        self.pins = {}                       # port -> (net, direction)
        self.nets = defaultdict(list)        # net -> [(instance or 'PIN', pin)]


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def read_def(path):
    design = Design()
    sections = defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'DESIGN':
                    design.name = words[1]
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
    if design.name is None or not sections['NETS']:
        raise NetlistError(f'{path}: no design or no nets')

    for statement in statements(sections['COMPONENTS']):
        words = statement.split()
        if words[0] == '-':
            design.components[unescape(words[1])] = words[2]

    for statement in statements(sections['PINS']):
        words = statement.split()
        if words[0] != '-' or 'SPECIAL' in words:
            continue
        net = words[words.index('NET') + 1] if 'NET' in words else words[1]
        direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
        design.pins[unescape(words[1])] = (unescape(net), direction.lower())

    for statement in statements(sections['NETS']):
        words = statement.split()
        if words[0] != '-':
            continue
        net = unescape(words[1])
        position = 2
        design.nets[net]
        while position < len(words) and words[position] == '(':
            close = words.index(')', position)
            if close != position + 3:
                raise NetlistError(f'net {net}: cannot read "{" ".join(words[position:close + 1])}"')
            design.nets[net].append((unescape(words[position + 1]), unescape(words[position + 2])))
            position = close + 1
    return design


# ============================================================================
# Library
# ============================================================================

class Library:
    def __init__(self, paths):
        self.cells = {}
        self.bus_types = {}
        self.blocks = {}                     # master -> (port directions, chains by index)
        for path in paths:
            cell_models.read_liberty(path, self.cells, self.bus_types)

    def cell(self, master):
        if master not in self.cells:
            raise NetlistError(f'no Liberty cell {master}')
        return self.cells[master]

    def direction(self, master, pin):
        if master in self.blocks:
            if pin not in self.blocks[master][0]:
                raise NetlistError(f'block {master} has no pin {pin}')
            return self.blocks[master][0][pin]
        cell = self.cell(master)
        name = pin
        if name not in cell.pins:
            match = BUS_BIT.match(pin)
            name = match.group(1) if match else pin
        if name not in cell.pins:
            raise NetlistError(f'{master} has no pin {pin}')
        return cell.pins[name].get('direction')

    def bus_width(self, master, bus):
        if master in self.blocks:
            bits = [int(BUS_BIT.match(port).group(2)) for port in self.blocks[master][0]
                    if BUS_BIT.match(port) and BUS_BIT.match(port).group(1) == bus]
            return max(bits) + 1 if bits else None
        attributes = self.cell(master).pins.get(bus, {})
        bus_type = self.bus_types.get(attributes.get('bus_type'))
        return int(bus_type['bit_width']) if bus_type else None


# ============================================================================
# Verilog
# ============================================================================

def identifier(name):
    return name if SIMPLE_NAME.match(name) else '\\' + name + ' '


def write_verilog(design, library, path):
    # Port nets take the port's own name, so that buses stay buses
    port_of_net = {}
    buses = defaultdict(set)
    for port, (net, direction) in sorted(design.pins.items()):
        match = BUS_BIT.match(port)
        if match:
            buses[(match.group(1), direction)].add(int(match.group(2)))
        else:
            buses[(port, direction)] = None
        reference = f'{match.group(1)}[{match.group(2)}]' if match else port
        port_of_net.setdefault(net, []).append((reference, direction))

    assigns = []
    net_reference = {}
    for net, ports in port_of_net.items():
        sources = [reference for reference, direction in ports if direction == 'input']
        if len(sources) > 1:
            raise NetlistError(f'net {net} joins the inputs {", ".join(sources)}')
        first = sources[0] if sources else ports[0][0]
        net_reference[net] = first
        for reference, direction in ports:
            if reference != first:
                assigns.append(f'  assign {reference} = {first};')

    lines = [f'module {identifier(design.name)} (']
    lines.append('  ' + ',\n  '.join(identifier(name) for name, _ in buses) + '\n);')
    for (name, direction), bits in buses.items():
        width = f'[{max(bits)}:{min(bits)}] ' if bits is not None else ''
        lines.append(f'  {direction} {width}{identifier(name)};')

    connections = defaultdict(dict)
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance != 'PIN':
                connections[instance][pin] = net
        if net not in net_reference:
            net_reference[net] = identifier(net)
            lines.append(f'  wire {identifier(net)};')

    spare = 0
    for instance in sorted(connections):
        master = design.components.get(instance)
        if master is None:
            raise NetlistError(f'instance {instance} is in the nets but not in the components')
        grouped = defaultdict(dict)
        for pin, net in connections[instance].items():
            match = BUS_BIT.match(pin)
            if match:
                grouped[match.group(1)][int(match.group(2))] = net_reference[net]
            else:
                grouped[pin] = net_reference[net]
        ports = []
        for pin, value in sorted(grouped.items()):
            if isinstance(value, dict):
                width = library.bus_width(master, pin) or max(value) + 1
                bits = []
                for bit in range(width - 1, -1, -1):
                    if bit not in value:
                        spare += 1
                        lines.append(f'  wire unconnected_{spare};')
                    bits.append(value.get(bit, f'unconnected_{spare}'))
                value = '{' + ', '.join(bits) + '}'
            ports.append(f'.{pin}({value})')
        lines.append(f'  {master} {identifier(instance)} ({", ".join(ports)});')
    lines += assigns
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return len(connections)


# ============================================================================
# Chains
# ============================================================================

def classify(library, master):
    """'buffer' or 'inverter' with its pins, 'scan' with its output and
    inversion, or None for any other cell."""
    if master in library.blocks:
        return ('block',)
    cell = library.cells.get(master)
    if cell is None:
        return None
    inputs = [name for name in cell.order if cell.pins[name].get('direction') == 'input']
    outputs = [name for name in cell.order if cell.pins[name].get('direction') == 'output']
    if cell.sequential and cell.sequential[0] == 'ff' and 'SI' in inputs and 'SE' in inputs:
        if len(outputs) != 1:
            raise NetlistError(f'{master}: scan cell with {len(outputs)} outputs')
        kind, states, group = cell.sequential
        shifted = []
        for bit in (0, 1):
            values = {name: 0 for name in inputs}
            values.update(SE=1, SI=bit)
            state = cell_models.evaluate(group['next_state'], values)
            values[states[0]] = state
            if len(states) > 1:
                values[states[1]] = 1 - state
            shifted.append(cell_models.evaluate(cell.pins[outputs[0]]['function'], values))
        if shifted[0] == shifted[1]:
            raise NetlistError(f'{master}: SI does not reach {outputs[0]} in shift')
        return ('scan', outputs[0], shifted[0])
    if len(inputs) == 1 and len(outputs) == 1 and not cell.sequential:
        function = cell.pins[outputs[0]].get('function', '').replace(' ', '').strip('()')
        if function == inputs[0]:
            return ('buffer', inputs[0], outputs[0])
        if function == '!' + inputs[0]:
            return ('inverter', inputs[0], outputs[0])
    return None


def trace_chains(design, library, scan_in, scan_out):
    loads = defaultdict(list)
    output_net = {}
    kinds = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance == 'PIN':
                if design.pins.get(pin, (None, 'input'))[1] == 'output':
                    loads[net].append(('PIN', pin))
                continue
            master = design.components[instance]
            if instance not in kinds:
                kinds[instance] = classify(library, master)
            if library.direction(master, pin) == 'input':
                loads[net].append((instance, pin))
            else:
                output_net[(instance, pin)] = net

    scan_cells = sorted(name for name, kind in kinds.items() if kind and kind[0] == 'scan')
    plain_flops = sorted(name for name in kinds if kinds[name] is None
                         and library.cells.get(design.components[name])
                         and library.cells[design.components[name]].sequential
                         and not library.cells[design.components[name]].gating)

    def reached(net):
        """Scan inputs and scan outputs behind a net, through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, invert = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == 'PIN':
                    if BUS_BIT.match(pin) and BUS_BIT.match(pin).group(1) == scan_out:
                        found.append(('PIN', pin, invert))
                    continue
                kind = kinds[instance]
                if kind is None:
                    continue
                if kind[0] == 'scan' and pin == 'SI':
                    found.append((instance, pin, invert))
                elif kind[0] == 'block' and BUS_BIT.match(pin) and BUS_BIT.match(pin).group(1) == scan_in:
                    found.append((instance, pin, invert))
                elif kind[0] in ('buffer', 'inverter') and pin == kind[1]:
                    following = output_net.get((instance, kind[2]))
                    if following:
                        pending.append((following, invert ^ (kind[0] == 'inverter')))
        return found

    chains = []
    faults = []
    on_chain = {}
    inputs = sorted((int(BUS_BIT.match(port).group(2)), port) for port in design.pins
                    if BUS_BIT.match(port) and BUS_BIT.match(port).group(1) == scan_in)
    if not inputs:
        raise NetlistError(f'no {scan_in} ports')
    for index, port in inputs:
        net = design.pins[port][0]
        length = 0
        invert = 0
        cells = []
        last = None
        while True:
            targets = reached(net)
            if len(targets) != 1:
                where = f'after {last}' if last else f'at {port}'
                what = 'ends' if not targets else f'fans out to {len(targets)} scan inputs'
                faults.append(f'chain {index} {what} {where}, {length} cells in')
                break
            instance, pin, path_invert = targets[0]
            invert ^= path_invert
            if instance == 'PIN':
                out_index = int(BUS_BIT.match(pin).group(2))
                if out_index != index:
                    faults.append(f'chain {index} reaches {pin}')
                if length == 0:
                    faults.append(f'chain {index} holds no cells')
                chains.append({'index': index, 'length': length, 'invert': invert,
                               'scan_out': pin, 'cells': cells})
                break
            if kinds[instance][0] == 'block':
                part = int(BUS_BIT.match(pin).group(2))
                inner = library.blocks[design.components[instance]][1].get(part)
                if inner is None:
                    faults.append(f'chain {index} enters {instance} at {pin}, which starts no chain')
                    break
                step = f'{instance}/{pin}'
                length += inner['length']
                invert ^= inner['invert']
                output = f'{scan_out}[{part}]'
            else:
                step = instance
                length += 1
                invert ^= kinds[instance][2]
                output = kinds[instance][1]
            if step in on_chain:
                faults.append(f'chain {index} meets {step} of chain {on_chain[step]} again')
                break
            on_chain[step] = index
            cells.append(step)
            last = step
            net = output_net.get((instance, output))
            if net is None:
                faults.append(f'chain {index}: {step} has no output net')
                break

    # Spare flops wait unused for a metal change, with D, SI and SE tied low,
    # and stay off the chains
    spares = [name for name in scan_cells if name.lstrip('\\').startswith('spare_')]
    missed = [name for name in scan_cells if name not in on_chain and name not in spares]
    if missed:
        faults.append(f'{len(missed)} scan cells on no chain, first {missed[0]}')
    chained_spares = [name for name in spares if name in on_chain]
    if chained_spares:
        faults.append(f'{len(chained_spares)} spare flops on a chain, first {chained_spares[0]}')
    if plain_flops:
        faults.append(f'{len(plain_flops)} flip-flops without scan, first {plain_flops[0]}')
    return {'chains': chains, 'scan_cells': len(scan_cells), 'spare_flops': len(spares),
            'plain_flops': len(plain_flops), 'faults': faults}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Verilog and scan chains of a placed DEF')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--verilog', help='netlist to write')
    parser.add_argument('--chains', help='chain report to write, JSON')
    parser.add_argument('--plusargs', help='chain lengths as simulator plusargs')
    parser.add_argument('--block', action='append', default=[],
                        help='placed DEF of a partition that the design instantiates')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    arguments = parser.parse_args()

    try:
        library = Library(arguments.lib)
        for path in arguments.block:
            block = read_def(path)
            report = trace_chains(block, library, arguments.scan_in, arguments.scan_out)
            if report['faults']:
                raise NetlistError(f'block {block.name}: {report["faults"][0]}')
            directions = {port: direction for port, (_, direction) in block.pins.items()}
            chains = {chain['index']: chain for chain in report['chains']}
            library.blocks[block.name] = (directions, chains)
            print(f'scan_netlist: block {block.name}, chains of '
                  f'{", ".join(str(chain["length"]) for chain in report["chains"])} cells')
        design = read_def(arguments.def_file)
        if arguments.verilog:
            count = write_verilog(design, library, arguments.verilog)
            print(f'scan_netlist: {count} instances written to {arguments.verilog}')
        if arguments.chains:
            report = trace_chains(design, library, arguments.scan_in, arguments.scan_out)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f'scan_netlist: {error}', file=sys.stderr)
        return 2
    if not arguments.chains:
        return 0

    with open(arguments.chains, 'w') as handle:
        json.dump(report, handle, indent=2)
    print(f'scan_netlist: {report["scan_cells"]} scan cells, {report["spare_flops"]} of them spare and off '
          f'the chains, {report["plain_flops"]} flops without scan')
    for chain in report['chains']:
        print(f'scan_netlist: chain {chain["index"]}: {chain["length"]} cells to {chain["scan_out"]}, '
              f'{"inverting" if chain["invert"] else "not inverting"}')
    for fault in report['faults']:
        print(f'scan_netlist: FAULT {fault}')
    if arguments.plusargs:
        with open(arguments.plusargs, 'w') as handle:
            handle.write(f'+chains={len(report["chains"])}\n')
            for chain in report['chains']:
                handle.write(f'+length{chain["index"]}={chain["length"]}\n')
                handle.write(f'+invert{chain["index"]}={chain["invert"]}\n')
    return 1 if report['faults'] else 0


if __name__ == '__main__':
    sys.exit(main())
