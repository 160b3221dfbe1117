#!/usr/bin/env python3
# Routed-design gate
import argparse
import re
import sys

FIGURES = {
    "router_violations": ("6_tune.rpt", "routing"),
    "antenna_nets": ("6_tune.rpt", "antenna"),
    "signoff_rc_wns_ns": ("6_tune.rpt", "slack"),
    "signoff_rc_hold_ns": ("6_tune.rpt", "slack"),
    "slew_misses": ("6_tune.rpt", "electrical"),
    "load_misses": ("6_tune.rpt", "electrical"),
    "slow_wns_ns": ("7_finish.rpt", "slack"),
    "slow_hold_wns_ns": ("7_finish.rpt", "slack"),
    "fast_wns_ns": ("7_finish.rpt", "slack"),
    "fast_hold_wns_ns": ("7_finish.rpt", "slack"),
}


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                continue
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"routed: {path}: unreadable line: {line.strip()}")
    return figures


def listed_items(path, design):
    """Sign-off items that a pending row lists (design:ITEM:...), and figures that a row of this
    check lists on their own (routed.FIGURE), each with a reason."""
    items = set()
    figures = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(rf"{re.escape(design)}:(\S+)\s+\S", line)
            if match:
                items.add(match.group(1).split(":")[0])
            match = re.match(r"routed\.(\S+)\s+\S", line)
            if match:
                figures.add(match.group(1))
    return items, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/dbd/reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="dbd")
    args = parser.parse_args()

    listed, listed_figures = listed_items(args.pending, args.design)
    failures = 0
    cache = {}
    for name, (report, item) in FIGURES.items():
        path = f"{args.reports}/{report}"
        if path not in cache:
            try:
                cache[path] = read_figures(path)
            except OSError as error:
                sys.exit(f"routed: FAIL cannot read {path}: {error}")
        if name not in cache[path]:
            print(f"routed: FAIL {name} missing from {path}")
            failures += 1
            continue
        value = cache[path][name]
        bad = value < 0 if name.endswith("_ns") else value > 0
        if not bad:
            print(f"routed: pass {name} {value:g}")
        elif item in listed:
            print(f"routed: listed {name} {value:g} (pending {args.design}:{item})")
        elif name in listed_figures:
            print(f"routed: listed {name} {value:g} (pending routed.{name})")
        else:
            print(f"routed: FAIL {name} {value:g}, not listed in {args.pending}")
            failures += 1
    for name in sorted(listed_figures):
        if name not in FIGURES:
            print(f"routed: FAIL pending row routed.{name} names no figure of this check")
            failures += 1
        elif name in cache.get(f"{args.reports}/{FIGURES[name][0]}", {}):
            value = cache[f"{args.reports}/{FIGURES[name][0]}"][name]
            if not (value < 0 if name.endswith("_ns") else value > 0):
                print(f"routed: FAIL pending row routed.{name} lists a figure that passes")
                failures += 1
    print(f"routed: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
