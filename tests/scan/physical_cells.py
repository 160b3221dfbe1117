#!/usr/bin/env python3
# Empty modules for physical-only cells

import argparse
import sys

from netlist import Netlist, physical_stubs, write_stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        write_stubs(args.out, physical_stubs(netlist, args.models), "tests/scan/physical_cells.py")
    except (OSError, ValueError) as error:
        print(f"netlist: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
