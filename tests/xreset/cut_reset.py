#!/usr/bin/env python3
# Netlist copy with one register's reset cut

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))

from netlist import BUFFER, INVERTER, SCAN_FLOP, Netlist, connect  # noqa: E402


def output_register(netlist, port):
    """The flop whose Q reaches port through assigns, buffers and inverters."""
    drivers = {}
    for name, pins in netlist.pins.items():
        for pin in ("Q", "X", "Y"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    sources = {target: source for source, targets in netlist.aliases.items() for target in targets}
    net = port
    for _ in range(64):
        if net in sources:
            net = sources[net]
            continue
        name = drivers.get(net)
        if name is None:
            break
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell):
            return name
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = netlist.pins[name]["A"]
    raise ValueError(f"no register drives {port} through buffers alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--output", help="cut the register that drives this port")
    where.add_argument("--register", help="cut the flop of this RTL register bit")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.output:
        flop = output_register(netlist, args.output)
    else:
        flops = [name for name in netlist.scan_flops() if name.split("$")[0] == args.register]
        if len(flops) != 1:
            raise ValueError(f"{len(flops)} flops hold {args.register}")
        flop = flops[0]
    if "RESET_B" not in netlist.pins[flop]:
        raise ValueError(f"{flop} has no reset")

    # Tie the reset pin inactive
    text = connect(Path(args.netlist).read_text(), flop, "RESET_B", "1'b1")
    Path(args.out).write_text(text)
    print(f"defect: reset of {flop} tied high in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"defect: {error}")
        sys.exit(1)
