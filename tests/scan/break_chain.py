#!/usr/bin/env python3
# Scan chain defects for the flush check

import argparse
import sys
from pathlib import Path

from check_chains import read_chain_file
from netlist import Netlist, connect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, required=True, help="chain with an open scan input")
    parser.add_argument("--swap", type=int, nargs=2, required=True, help="chains that cross")
    args = parser.parse_args()

    order = read_chain_file(args.chains)
    netlist = Netlist(args.netlist)
    text = Path(args.netlist).read_text()

    # Leave one scan input open in the middle of a chain
    flop = order[args.cut][len(order[args.cut]) // 2]
    text = connect(text, flop, "SCD", "")
    print(f"defect: chain {args.cut} scan input of {flop} left open")

    # Cross two chains by swapping one scan input of each, a quarter and three quarters down
    first = order[args.swap[0]][len(order[args.swap[0]]) // 4]
    second = order[args.swap[1]][3 * len(order[args.swap[1]]) // 4]
    text = connect(text, first, "SCD", netlist.raw[second]["SCD"])
    text = connect(text, second, "SCD", netlist.raw[first]["SCD"])
    print(f"defect: scan inputs of {first} (chain {args.swap[0]}) and {second} (chain {args.swap[1]}) swapped")

    Path(args.out).write_text(text)
    print(f"defect: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
