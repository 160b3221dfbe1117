"""Find the nets of B0's netlist that the C0 follower logic reuses

The C0 change keeps the follower check's marks and the candidate's group row and adds terms beside
them. Both are searched among B0's nets by their values under random register and port values,
computed once from the netlist and once from the RTL's expressions. The equivalence proof of the
C0 netlist is what shows a match to be right.
"""

import argparse
import json
import re
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist import read_liberty, read_netlist, Simulator, OUTPUT_PINS

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--words', type=int, default=64)
parser.add_argument('--port-channels', type=int, default=16)
args = parser.parse_args()

print(f'match: reading {args.netlist}', flush=True)
functions, _ = read_liberty(args.liberty)
instances = read_netlist(args.netlist)
constants = {'scan_en': 0, 'test_mode': 0}
sim = Simulator(instances, functions, args.words, 1, constants)

# Name each register's output net by its register
register_net = {}
for name, (cell, pins) in instances.items():
    if 'Q' in pins and '$' in name:
        base = name.lstrip('\\').split('$')[0]
        register_net[base] = pins['Q']


def bits(name, width):
    """Per-pattern integers of a register bus, from its bits' random values."""
    patterns = args.words * 64
    total = np.zeros(patterns, dtype=np.int64)
    for bit in range(width):
        key = f'{name}[{bit}]' if width > 1 or f'{name}[0]' in register_net else name
        net = register_net.get(key)
        if net is None:
            continue
        value = np.unpackbits(sim.value(net).view(np.uint8), bitorder='little')[:patterns].astype(np.int64)
        total |= value << bit
    return total


def bit_of(name):
    return bits(name, 1)



def pack(flags):
    return np.packbits(flags.astype(np.uint8), bitorder='little').view(np.uint64)


# Give the head the candidate's flow in half the patterns
# Two random 10-bit flows match once in 1,024 patterns, which leaves the follower check nearly
# constant and unfit for the search. The skid and result registers are set before anything reads them.
patterns = args.words * 64
half = np.arange(patterns) < patterns // 2
for bit in range(10):
    candidate = np.unpackbits(sim.value(register_net[f'u_skew_tracker.candidate_flow[{bit}]']).view(np.uint8),
                              bitorder='little')[:patterns].astype(bool)
    for source in ('u_skew_tracker.skid_flow', 'u_flow_stage.result_flow'):
        net = register_net[f'{source}[{bit}]']
        if net in sim.values:
            raise SystemExit(f'match: {source}[{bit}] was read before it was set')
        own = sim.rng.integers(0, 2, patterns).astype(bool)
        sim.values[net] = pack(np.where(half, candidate, own))

# Compute the RTL's terms for each RF port
targets = {}
channels = args.port_channels
candidate_group = bits('u_skew_tracker.candidate_group', 6)
hold_request = [bit_of(f'u_distributor{port}.hold_request') for port in range(2)]
candidate_valid = bit_of('u_skew_tracker.candidate_valid')
recheck = (bit_of('u_skew_tracker.candidate_entered') == 1) & ((hold_request[0] | hold_request[1]) == 1)
from_candidate = (candidate_valid == 1) & (recheck | (bit_of('u_skew_tracker.candidate_stalled') == 1))
skid_valid = bit_of('u_skew_tracker.skid_valid') == 1
head_valid = skid_valid | (bit_of('u_flow_stage.result_valid') == 1)
head_flow = np.where(skid_valid, bits('u_skew_tracker.skid_flow', 10), bits('u_flow_stage.result_flow', 10))
hold_check = (~from_candidate & head_valid & (candidate_valid == 1)
              & (bit_of('u_skew_tracker.candidate_flow_enabled') == 1)
              & (bits('u_skew_tracker.candidate_flow', 10) == head_flow))
targets['hold_check'] = pack(hold_check)
for port in range(2):
    targets[f'check_{port}'] = pack(hold_check & (((candidate_group >> 5) & 1) == port))
for port in range(2):
    unit = f'u_distributor{port}'
    lag = [bits(f'{unit}.g_channel[{c}].g_present.lag_q', 20) for c in range(channels)]
    bound_seen = bits(f'{unit}.bound_seen', 20)
    pick_raise = bits(f'{unit}.pick_raise', 20)
    previous_raise = bits(f'{unit}.previous_raise', 20)
    gap = bits(f'{unit}.follower_gap', 18)
    gap = np.where(gap >= 1 << 17, gap - (1 << 18), gap)
    eligible = bits(f'{unit}.eligible', 32)
    pick_one_hot = bits(f'{unit}.pick_one_hot', 32)
    previous_one_hot = bits(f'{unit}.previous_one_hot', 32)
    picked_hit = (bit_of(f'{unit}.pick_valid') == 1) & ((pick_one_hot & eligible) != 0)
    previous_hit = (bit_of(f'{unit}.previous_valid') == 1) & ((previous_one_hot & eligible) != 0)
    limits = []
    for term, hit in ((bound_seen, None), (pick_raise, picked_hit), (previous_raise, previous_hit)):
        limit = (term + gap) % (1 << 22)
        limits.append((limit, hit))
    group = candidate_group & 31
    for c in range(channels):
        enable = bit_of(f'u_regs.g_channel[{32 * port + c}].g_exists.enable_value')
        row = np.zeros_like(group)
        for g in range(32):
            mask = bit_of(f'u_regs.g_group[{32 * port + g}].mask_value[{c}]') if channels > 1 else None
            row = np.where(group == g, mask, row)
        row = (row & enable) == 1
        marked = np.zeros(row.shape, dtype=bool)
        for limit, hit in limits:
            term = (limit < (1 << 21)) & (lag[c] < (limit & ((1 << 21) - 1)))
            if hit is not None:
                term &= hit
            marked |= term
        held = row & marked
        targets[f'held_{port}_{c}'] = pack(held)
        targets[f'row_{port}_{c}'] = pack(row)
        for name, (limit, hit) in zip('bpq', limits):
            term = (limit < (1 << 21)) & (lag[c] < (limit & ((1 << 21) - 1)))
            targets[f'cmp{name}_{port}_{c}'] = pack(term)
            if hit is not None:
                targets[f'hcmp{name}_{port}_{c}'] = pack(term & hit)
        targets[f'marked_{port}_{c}'] = pack(marked)
    for name, (limit, hit) in zip('bpq', limits):
        for b in range(22):
            targets[f'limit{name}_{port}_{b}'] = pack((limit >> b) & 1 == 1)
        if hit is not None:
            targets[f'hit{name}_{port}'] = pack(hit)

# Search every net of the netlist for each term or its complement
print(f'match: simulating {len(instances)} cells', flush=True)
found = {key: None for key in targets}
wanted = {}
for key, value in targets.items():
    wanted.setdefault(value.tobytes(), []).append((key, 0))
    wanted.setdefault((~value).tobytes(), []).append((key, 1))
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            continue
        value = sim.value(net)
        for key, inverted in wanted.get(value.tobytes(), []):
            if found[key] is None or (found[key]['inverted'] and not inverted):
                found[key] = {'net': net, 'inverted': inverted, 'driver': name, 'cell': cell}

missing = [key for key, value in found.items() if value is None]
for key in sorted(targets):
    entropy = int(np.unpackbits(targets[key].view(np.uint8)).sum())
    print(f'match: {key} ones {entropy} of {args.words * 64}: {found[key]}')
json.dump({'found': found, 'registers': register_net}, open(args.out, 'w'), indent=1)
if missing:
    print(f'match: {len(missing)} of {len(targets)} terms have no net of their own and are built from '
          f'lower terms: {" ".join(missing)}')
if not any(found[key] for key in found if key.startswith('row_')):
    print('match: FAIL no group row was found, so the search read nothing of the follower check')
    sys.exit(1)
print(f'match: {len(targets) - len(missing)} terms found')
