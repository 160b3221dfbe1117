#!/usr/bin/env python3
# Per-chain verdicts of a flush run on a broken netlist

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--label", required=True, help="first words of each chain's verdict line")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--failing", type=int, nargs="+", required=True)
    args = parser.parse_args()

    verdicts = {}
    pattern = re.compile(rf"^{re.escape(args.label)}\s+(\d+)\s.*?\s(pass|FAIL)\b")
    for line in Path(args.log).read_text().splitlines():
        match = pattern.match(line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)

    wrong = []
    for chain in range(args.chains):
        expected = "FAIL" if chain in args.failing else "pass"
        found = verdicts.get(chain, "no verdict")
        if found != expected:
            wrong.append(f"chain {chain} {found}, expected {expected}")
    if wrong:
        print(f"{args.label}: " + "; ".join(wrong))
        return 1
    print(f"{args.label}: chains {' '.join(map(str, args.failing))} failed and the other "
          f"{args.chains - len(args.failing)} passed, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
