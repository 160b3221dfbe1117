"""Write the C0 follower logic as a module on B0's nets

Each term that the search found in B0's netlist is an input of the module. A term that it did not
find is built from the terms below it, down to registers. The module's outputs are the new next
states of the follower's eligible set and of the hold request in each distributor.
"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('--match', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--map', required=True)
parser.add_argument('--port-channels', type=int, default=16)
args = parser.parse_args()

match = json.load(open(args.match))
found = match['found']
registers = match['registers']
channels = args.port_channels

inputs = {}
lines = []


def use_net(key):
    """An input port for a found term, in its own polarity."""
    term = found[key]
    port = f'n_{key}'
    inputs[port] = ('net', term['net'])
    return f'~{port}' if term['inverted'] else port


def use_register(name):
    port = 'r_' + ''.join(ch if ch.isalnum() else '_' for ch in name)
    if name not in registers:
        raise SystemExit(f'logic: register {name} is not in the netlist')
    inputs[port] = ('net', registers[name])
    return port


def register_bus(name, width):
    return '{' + ', '.join(use_register(f'{name}[{bit}]') for bit in reversed(range(width))) + '}'


def have(key):
    return found.get(key) is not None


lines.append('  function automatic logic [21:0] add22(input logic [21:0] a, input logic [21:0] b);')
lines.append('    logic [21:0] generate_bits;')
lines.append('    logic [21:0] propagate_bits;')
lines.append('    generate_bits = a & b;')
lines.append('    propagate_bits = a | b;')
lines.append('    for (int d = 1; d < 22; d = d * 2) begin')
lines.append('      generate_bits = generate_bits | (propagate_bits & (generate_bits << d));')
lines.append('      propagate_bits = propagate_bits & (propagate_bits << d);')
lines.append('    end')
lines.append('    return a ^ b ^ (generate_bits << 1);')
lines.append('  endfunction')
lines.append('')
lines.append('  function automatic logic below21(input logic [20:0] a, input logic [20:0] b);')
lines.append('    logic [31:0] less;')
lines.append('    logic [31:0] equal;')
lines.append("    less = {11'd0, ~a & b};")
lines.append("    equal = {11'h7FF, ~(a ^ b)};")
lines.append('    for (int d = 1; d < 32; d = d * 2) begin')
lines.append('      for (int i = 0; i < 32; i = i + 2 * d) begin')
lines.append('        less[i] = less[i + d] || (equal[i + d] && less[i]);')
lines.append('        equal[i] = equal[i + d] && equal[i];')
lines.append('      end')
lines.append('    end')
lines.append('    return less[0];')
lines.append('  endfunction')
lines.append('')

tracker = 'u_skew_tracker'
built_terms = set()


def build_hold_check():
    """Build the follower check of the mask stage from registers, once."""
    if 'hold_check' in built_terms:
        return
    built_terms.add('hold_check')
    # Decide the follower check in the mask stage
    lines.append('  logic hold_check;')
    lines.append(f'  assign hold_check = !({use_register(tracker + ".candidate_valid")} && '
                 f'(({use_register(tracker + ".candidate_entered")} && ({use_register("u_distributor0.hold_request")} '
                 f'|| {use_register("u_distributor1.hold_request")})) || {use_register(tracker + ".candidate_stalled")}))')
    skid_valid = use_register(tracker + '.skid_valid')
    lines.append(f'    && ({skid_valid} || {use_register("u_flow_stage.result_valid")})')
    lines.append(f'    && {use_register(tracker + ".candidate_valid")} && {use_register(tracker + ".candidate_flow_enabled")}')
    lines.append(f'    && {register_bus(tracker + ".candidate_flow", 10)} == ({skid_valid} ? '
                 f'{register_bus(tracker + ".skid_flow", 10)} : {register_bus("u_flow_stage.result_flow", 10)});')
    lines.append('')


outputs = {}
built = 0
for port in range(2):
    unit = f'u_distributor{port}'
    lines.append(f'  // RF port {port}')
    lines.append(f'  logic check_{port};')
    if have(f'check_{port}'):
        lines.append(f'  assign check_{port} = {use_net(f"check_{port}")};')
    else:
        build_hold_check()
        group_bit = use_register(f'{tracker}.candidate_group[5]')
        lines.append(f'  assign check_{port} = hold_check && {group_bit} == 1\'b{port};')
    bound_seen = register_bus(f'{unit}.bound_seen', 20)
    limits = {}
    for name, term in (('b', 'bound_seen'), ('p', 'pick_raise'), ('q', 'previous_raise')):
        if all(have(f'limit{name}_{port}_{b}') for b in range(22)):
            bits = ', '.join(use_net(f'limit{name}_{port}_{b}') for b in reversed(range(22)))
            lines.append(f'  logic [21:0] limit{name}_{port};')
            lines.append(f'  assign limit{name}_{port} = {{{bits}}};')
        else:
            gap = register_bus(f'{unit}.follower_gap', 18)
            lines.append(f'  logic [21:0] limit{name}_{port};')
            lines.append(f"  assign limit{name}_{port} = add22({{2'd0, {register_bus(f'{unit}.{term}', 20)}}}, "
                         f"{{{{4{{{use_register(f'{unit}.follower_gap[17]')}}}}}, {gap}}});")
            built += 1
        limits[name] = f'limit{name}_{port}'
    hits = {}
    for name, valid, one_hot in (('p', 'pick_valid', 'pick_one_hot'), ('q', 'previous_valid', 'previous_one_hot')):
        if have(f'hit{name}_{port}'):
            hits[name] = use_net(f'hit{name}_{port}')
        else:
            lines.append(f'  logic hit{name}_{port};')
            lines.append(f'  assign hit{name}_{port} = {use_register(f"{unit}.{valid}")} && '
                         f'|({register_bus(f"{unit}.{one_hot}", 32)} & {register_bus(f"{unit}.eligible", 32)});')
            hits[name] = f'hit{name}_{port}'
    keep = []
    for c in range(channels):
        lag = register_bus(f'{unit}.g_channel[{c}].g_present.lag_q', 20)
        row = use_net(f'row_{port}_{c}')
        if have(f'held_{port}_{c}'):
            held = use_net(f'held_{port}_{c}')
        else:
            if have(f'marked_{port}_{c}'):
                marked = use_net(f'marked_{port}_{c}')
            else:
                terms = []
                for name in 'bpq':
                    key = f'cmp{name}_{port}_{c}' if name == 'b' else f'hcmp{name}_{port}_{c}'
                    if have(key):
                        terms.append(use_net(key))
                        continue
                    limit = limits[name]
                    compare = f"(!{limit}[21] && below21({{1'b0, {lag}}}, {limit}[20:0]))"
                    terms.append(compare if name == 'b' else f'({hits[name]} && {compare})')
                    built += 1
                marked = '(' + ' || '.join(terms) + ')'
            held = f'({row} && {marked})'
        lines.append(f'  logic held_{port}_{c};')
        lines.append(f'  assign held_{port}_{c} = {held};')
        lines.append(f'  logic below_{port}_{c};')
        lag_high = register_bus(f'{unit}.g_channel[{c}].g_present.lag_q', 20).strip('{}').split(', ')[:12]
        bound_high = bound_seen.strip('{}').split(', ')[:12]
        lines.append(f"  assign below_{port}_{c} = {{{', '.join(lag_high)}}} < {{{', '.join(bound_high)}}};")
        keep.append(f'({row} && !held_{port}_{c} && below_{port}_{c})')
        # eligible set: leave out the marked channels when the follower enters
        flop = f'{unit}.eligible[{c}]'
        old = f'd_eligible_{port}_{c}'
        inputs[old] = ('d', flop)
        charge = f'd_charge_{port}'
        inputs[charge] = ('d', f'{unit}.pick_valid')
        out = f'q_eligible_{port}_{c}'
        outputs[out] = flop
        lines.append(f'  assign {out} = {old} && !({charge} && check_{port} && held_{port}_{c});')
    old = f'd_hold_{port}'
    inputs[old] = ('d', f'{unit}.hold_request')
    out = f'q_hold_{port}'
    outputs[out] = f'{unit}.hold_request'
    lines.append(f'  assign {out} = {old} && !(' + ' || '.join(keep) + ');')
    lines.append('')

with open(args.out, 'w') as stream:
    stream.write('// C0 follower logic on B0\n\n')
    stream.write('module dbd_c0_follower (\n')
    ports = [f'  input  logic {name}' for name in sorted(inputs)] + [f'  output logic {name}' for name in sorted(outputs)]
    stream.write(',\n'.join(ports) + '\n);\n\n')
    stream.write('\n'.join(lines))
    stream.write('\nendmodule\n')
json.dump({'inputs': inputs, 'outputs': outputs}, open(args.map, 'w'), indent=1)
print(f'logic: {len(inputs)} inputs, {len(outputs)} outputs, {built} terms built from lower ones')
