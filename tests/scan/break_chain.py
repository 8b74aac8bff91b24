#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py   Placed DEF with one scan chain broken
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

TIE_CELL = 'TIELOx1_ASAP7_75t_R'
TIE_NAME = 'scan_break_tie'


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def main():
    parser = argparse.ArgumentParser(description='Break one scan chain of a placed DEF')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--chains', required=True, help='chain report of the good DEF')
    parser.add_argument('--chain', type=int, default=1)
    parser.add_argument('--mode', choices=('cut', 'hold', 'spare'), required=True,
                        help='cut: the SI pin of a middle cell is left open; '
                             'hold: its SE pin is tied low, so it captures D in shift; '
                             'spare: a spare flop is spliced in ahead of it')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        chains = {chain['index']: chain for chain in json.load(handle)['chains']}
    with open(arguments.def_file) as handle:
        text = handle.read()

    # The DEF spells each cell with its own escapes. Steps through a
    # partition are no cells of this DEF and cannot be broken here.
    section = re.search(r'^COMPONENTS .*?^END COMPONENTS', text, re.MULTILINE | re.DOTALL)
    components = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+\S+', section.group(0) if section else '', re.MULTILINE):
        components[unescape(match.group(1))] = match.group(1)
    cells = [cell for cell in chains.get(arguments.chain, {}).get('cells', []) if cell in components]
    if len(cells) < 3:
        print(f'break_chain: chain {arguments.chain} is missing or too short', file=sys.stderr)
        return 1
    victim = cells[len(cells) // 2]
    raw = components[victim]

    pin = 'SE' if arguments.mode == 'hold' else 'SI'
    terminal = re.compile(r'\(\s*' + re.escape(raw) + r'\s+' + pin + r'\s*\)')
    spare = None
    if arguments.mode == 'spare':
        spares = sorted(name for name in components if re.match(r'^spare_\S*_flop0$', name))
        if not spares:
            print('break_chain: no spare flop', file=sys.stderr)
            return 1
        spare = components[spares[0]]
        tie = re.compile(r'\(\s*' + re.escape(spare) + r'\s+SI\s*\)')
        text, count = tie.subn('', text)
        if count != 1:
            print(f'break_chain: {count} connections of {spares[0]} SI', file=sys.stderr)
            return 1
        text, count = terminal.subn(f'( {spare} SI )', text)
        text = re.sub(r'^NETS (\d+) ;',
                      lambda match: f'NETS {int(match.group(1)) + 1} ;', text, flags=re.MULTILINE)
        text = text.replace('END NETS',
                            f'    - scan_break_spare ( {spare} QN ) ( {raw} SI ) + USE SIGNAL ;\nEND NETS', 1)
    else:
        text, count = terminal.subn('', text)
    if count != 1:
        print(f'break_chain: {count} connections of {victim} {pin}', file=sys.stderr)
        return 1

    if arguments.mode == 'hold':
        text = re.sub(r'^COMPONENTS (\d+) ;',
                      lambda match: f'COMPONENTS {int(match.group(1)) + 1} ;', text, flags=re.MULTILINE)
        text = text.replace('END COMPONENTS',
                            f'    - {TIE_NAME} {TIE_CELL} + UNPLACED ;\nEND COMPONENTS', 1)
        text = re.sub(r'^NETS (\d+) ;',
                      lambda match: f'NETS {int(match.group(1)) + 1} ;', text, flags=re.MULTILINE)
        text = text.replace('END NETS',
                            f'    - {TIE_NAME} ( {TIE_NAME} L ) ( {raw} SE ) + USE SIGNAL ;\nEND NETS', 1)

    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print(f'break_chain: chain {arguments.chain}, cell {len(cells) // 2 + 1} of {len(cells)} '
          f'({victim}): ' + {'cut': 'SI left open', 'hold': 'SE tied low',
                             'spare': f'spare flop {spare} spliced in ahead'}[arguments.mode])
    return 0


if __name__ == '__main__':
    sys.exit(main())
