#!/usr/bin/env python3
# Scan chain structure check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import Netlist, physical_stubs, write_stubs

CHAINS = 16


def read_chain_file(path):
    chains = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if position in chains[chain]:
            raise ValueError(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = fields[2].replace("\\", "")
    order = {}
    for chain in range(CHAINS):
        positions = chains.get(chain, {})
        if sorted(positions) != list(range(len(positions))) or not positions:
            raise ValueError(f"{path}: chain {chain} positions are not 0 to n-1")
        order[chain] = [positions[p] for p in range(len(positions))]
    extra = set(chains) - set(range(CHAINS))
    if extra:
        raise ValueError(f"{path}: chains {sorted(extra)} beyond {CHAINS - 1}")
    return order


def trace_chain(netlist, chain):
    """Walk from scan_in[chain] along SCD pins to a scan output."""
    flops = []
    problem = ""
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        loads, reached = netlist.scan_loads(net)
        outputs = sorted((n, inverted) for n, inverted in reached if re.fullmatch(r"scan_out\[\d+\]", n))
        if len(loads) > 1:
            problem = f"branches after position {len(flops) - 1} into {len(loads)} scan inputs"
            break
        if loads and outputs:
            problem = f"reaches {outputs[0][0]} and a scan input after position {len(flops) - 1}"
            break
        if outputs:
            if [n for n, _ in outputs] != [f"scan_out[{chain}]"]:
                problem = f"ends on {', '.join(n for n, _ in outputs)}"
            elif outputs[0][1]:
                problem = f"inverts on the way to {outputs[0][0]}"
            break
        if not loads:
            last = f" ({flops[-1]})" if flops else ""
            problem = f"stops after position {len(flops) - 1}{last} with no scan input or scan output"
            break
        flop, inverted = loads[0]
        if inverted:
            problem = f"inverts between position {len(flops) - 1} and {flop}"
            break
        if flop in seen:
            problem = f"loops back to {flop}"
            break
        seen.add(flop)
        flops.append(flop)
        net = netlist.pins[flop].get("Q", "")
        if not net:
            problem = f"{flop} has no Q connection"
            break
    return flops, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read both views
    print(f"scan chains: reading {args.chains}")
    order = read_chain_file(args.chains)
    print(f"scan chains: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    flops = set(netlist.scan_flops())
    print(f"scan chains: {len(netlist.cells)} instances, {len(flops)} scan flops")

    # Model the physical-only cells that the kit leaves out
    write_stubs(out / "physical_cells.v", physical_stubs(netlist, args.models), "tests/scan/check_chains.py")

    # Compare every chain with the chain file
    failed = []
    chained = set()
    for chain in range(CHAINS):
        listed = order[chain]
        traced, problem = trace_chain(netlist, chain)
        chained.update(traced)
        if not problem and traced != listed:
            if len(traced) != len(listed):
                problem = f"holds {len(traced)} flops against {len(listed)} in the chain file"
            else:
                position = next(p for p, (a, b) in enumerate(zip(traced, listed)) if a != b)
                problem = f"differs from the chain file at position {position} ({traced[position]})"
        verdict = "FAIL" if problem else "pass"
        print(f"structure chain {chain:2d} file {len(listed):4d} netlist {len(traced):4d} {verdict}"
              + (f": {problem}" if problem else ""))
        if problem:
            failed.append(chain)

    unchained = flops - chained
    if unchained:
        print(f"structure: {len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    listed_all = {name for names in order.values() for name in names}
    missing = listed_all - flops
    if missing:
        print(f"structure: {len(missing)} flops of the chain file are not scan flops of the netlist,"
              f" such as {sorted(missing)[0]}")

    # Hand the chain file's lengths to the testbench
    with open(out / "chains.f", "w") as plusargs:
        plusargs.write(f"// Chain lengths of {args.chains}, written by tests/scan/check_chains.py\n")
        for chain in range(CHAINS):
            plusargs.write(f"+chain_length_{chain}={len(order[chain])}\n")

    if failed or unchained or missing:
        print(f"structure: FAIL, chains {' '.join(str(c) for c in failed) or 'none'} differ")
        return 1
    print(f"structure: pass, {len(flops)} scan flops on {CHAINS} chains as in the chain file")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"structure: FAIL, {error}")
        sys.exit(1)
