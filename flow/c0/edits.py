"""Turn the synthesized C0 follower logic into edits of B0's database

Writes a Tcl file of lists for the ECO stage: the new cells with their masters, the new nets, each
pin's net (a new net, or a net of B0 named by the search), and the register inputs that the new
logic takes over.
"""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist import read_netlist, OUTPUT_PINS

parser = argparse.ArgumentParser()
parser.add_argument('--logic', required=True, help='synthesized follower logic')
parser.add_argument('--map', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--prefix', default='c0_')
args = parser.parse_args()

mapping = json.load(open(args.map))
cells = read_netlist(args.logic)
text = open(args.logic).read()
ports = set(re.findall(r'^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;', text, re.M))


def tcl(word):
    return '{' + word + '}'


def own_net(net):
    """A net of the new logic: a module port maps to B0, anything else is new."""
    if net in mapping['inputs']:
        kind, name = mapping['inputs'][net]
        return ('net' if kind == 'net' else 'd', name.lstrip('\\'))
    if net in mapping['outputs']:
        return ('new', args.prefix + net)
    if re.fullmatch(r"1'b[01]", net):
        raise SystemExit(f'edits: constant {net} in the new logic')
    return ('new', args.prefix + net.lstrip('\\').replace(' ', ''))


new_nets = set()
lines = ['# C0 follower logic edits (written by flow/c0/edits.py)', 'set c0_cells {', ]
connections = []
for name, (cell, pins) in sorted(cells.items()):
    instance = args.prefix + name.lstrip('\\')
    lines.append(f'    {{{instance} {cell}}}')
    for pin, net in sorted(pins.items()):
        kind, target = own_net(net)
        if kind == 'new':
            new_nets.add(target)
        connections.append(f'    {{{instance} {pin} {kind} {tcl(target)}}}')
lines.append('}')
lines.append('set c0_nets {')
lines.extend(f'    {tcl(net)}' for net in sorted(new_nets))
lines.append('}')
lines.append('set c0_pins {')
lines.extend(connections)
lines.append('}')
lines.append('set c0_registers {')
for port, flop in sorted(mapping['outputs'].items()):
    if args.prefix + port not in new_nets:
        raise SystemExit(f'edits: output {port} is driven by no cell of the new logic')
    lines.append(f'    {{{tcl(flop)} {tcl(args.prefix + port)}}}')
lines.append('}')
open(args.out, 'w').write('\n'.join(lines) + '\n')
print(f'edits: {len(cells)} cells, {len(new_nets)} new nets, {len(mapping["outputs"])} register inputs taken over')
