#!/usr/bin/env python3
# B0 target checks
import argparse
import re
import sys

# Hold buffers go by the instance prefix that hold repair gives them.
HOLD_PREFIX = "hold"
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, good, detail):
        if good:
            self.passed += 1
            print(f"b0: PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"b0: FAIL {name}: {detail}")

    def close(self):
        print(f"b0: {self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 else 1


def read_figures(path):
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"b0: cannot read {path}: {error}")
    with stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2:
                figures[fields[0]] = fields[1]
    return figures


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    masters[name] = {"class": "", "area": None}
                elif name and fields[0] == "CLASS":
                    masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[name]["area"] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return masters


def read_components(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"b0: {path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement + " ")
        if not match:
            sys.exit(f"b0: {path}: unread component: {statement[:120]}")
        name, master, _, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    if len(components) != declared:
        sys.exit(f"b0: {path} declares {declared} components and holds {len(components)}")
    return components


def check_size(args):
    results = Results()
    estimates = []
    for path in args.reports:
        figures = read_figures(path)
        keys = ["slew_pins_ss", "hold_endpoints_margin_ff", "hold_endpoints_margin_ss"]
        missing = [key for key in keys if key not in figures]
        if missing:
            sys.exit(f"b0: {path} lacks {' '.join(missing)}")
        counts = [int(figures[key]) for key in keys]
        estimates.append(sum(counts))
        print(f"b0: {path}: {counts[0]} pins over the transition limit at ss, "
              f"{counts[1]} hold endpoints under the margin at ff, {counts[2]} at ss")
    worst = max(estimates)
    results.judge("size", worst <= args.budget,
                  f"{worst} pins and endpoints to repair in the worst mode, at most {args.budget}")
    return results.close()


def check_targets(args):
    results = Results()
    masters = read_masters(args.lef)
    print(f"b0: reading {args.start}")
    start = read_components(args.start)
    print(f"b0: reading {args.final}")
    final = read_components(args.final)

    # Leave fill and decap out, since fill is placed anew after the ECO
    unknown = sorted({master for master, *_ in list(start.values()) + list(final.values())
                      if master not in masters})
    if unknown:
        sys.exit(f"b0: no LEF gives the masters {' '.join(unknown[:5])}")

    def kept(components):
        return {name: value for name, value in components.items()
                if masters[value[0]]["class"] != "CORE SPACER"}

    start = kept(start)
    final = kept(final)

    # Compare the final cells with the start
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    resized = [name for name in final if name in start and final[name][0] != start[name][0]]
    # A start cell keeps its origin and orientation, resized or not
    moved = [name for name in final if name in start and final[name][1:] != start[name][1:]]

    # Count antenna diodes apart, because the sign-off's cells_added leaves them out
    diodes = [name for name in added if masters[final[name][0]]["class"] == "CORE ANTENNACELL"]
    print(f"b0: {len(added) - len(diodes)} added, {len(resized)} resized, {len(removed)} removed, "
          f"{len(moved)} start cells moved")
    print(f"b0: {len(diodes)} antenna diodes added and not counted, as in the sign-off's figures"
          + (f": {' '.join(diodes[:10])}" if diodes else "")
          + (f" and {len(diodes) - 10} more" if len(diodes) > 10 else ""))

    changed = len(added) - len(diodes) + len(resized)
    results.judge("instances", changed <= args.budget,
                  f"{changed} added or resized, at most {args.budget}")
    results.judge("start_cells", not moved and not removed,
                  f"{len(moved)} start cells moved and {len(removed)} removed"
                  + (f" (first: {(moved + removed)[0]})" if moved or removed else ""))

    # Weigh the hold buffers against the cell area without fill, decap, taps and macros
    cell_area = 0.0
    hold_area = 0.0
    for name, (master, *_) in final.items():
        if masters[master]["class"] not in ("CORE", "CORE ANTENNACELL"):
            continue
        area = masters[master]["area"]
        if area is None:
            sys.exit(f"b0: the LEF gives no size for {master}")
        cell_area += area
        if name.startswith(HOLD_PREFIX):
            hold_area += area
    if cell_area == 0.0:
        sys.exit(f"b0: {args.final} holds no standard cells")
    share = 100.0 * hold_area / cell_area
    results.judge("hold_buffer_area", share < args.hold_area_pct,
                  f"{hold_area:.1f} um2 of hold buffers in {cell_area:.1f} um2 of cells, "
                  f"{share:.3f}%, under {args.hold_area_pct}%")
    return results.close()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    size = commands.add_parser("size")
    size.add_argument("--budget", type=int, required=True)
    size.add_argument("reports", nargs="+")
    targets = commands.add_parser("targets")
    targets.add_argument("--start", required=True)
    targets.add_argument("--final", required=True)
    targets.add_argument("--lef", nargs="+", required=True)
    targets.add_argument("--budget", type=int, required=True)
    targets.add_argument("--hold-area-pct", type=float, required=True)
    args = parser.parse_args()
    if args.command == "size":
        return check_size(args)
    return check_targets(args)


if __name__ == "__main__":
    sys.exit(main())
