#!/usr/bin/env python3
# Power grid check
import argparse
import collections
import re
import sys

ROUTE_STATUSES = ("ROUTED", "FIXED", "COVER")
NET_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN_DIFFERENCES = 10


class Unread(Exception):
    pass


def fail(message):
    print(f"grid: FAIL {message}")
    sys.exit(1)


def number(token):
    try:
        return int(token)
    except ValueError:
        raise Unread(f"not a number: {token}")


def read_route(tokens, shapes):
    if len(tokens) < 2:
        raise Unread("route without layer and width")
    layer = tokens[0]
    width = number(tokens[1])
    index = 2
    options = []
    while index < len(tokens) and tokens[index] == "+":
        if index + 2 >= len(tokens) or tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
            raise Unread(f"unknown route option {' '.join(tokens[index:index + 2])}")
        options.append(f"+ {tokens[index + 1]} {tokens[index + 2]}")
        index += 3
    options = " ".join(options)

    # Read the points and vias, where a star repeats the last coordinate
    last = None
    while index < len(tokens):
        if tokens[index] == "(":
            if ")" not in tokens[index:]:
                raise Unread("point without a closing parenthesis")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Unread(f"point of {len(values)} values")
            point = []
            for axis, value in enumerate(values):
                if value == "*":
                    if last is None or axis > 1:
                        raise Unread("star without a point before it")
                    point.append(last[axis])
                else:
                    point.append(number(value))
            point = tuple(point)
            if last is not None:
                ends = sorted([last, point])
                shapes[("wire", layer, width, options, ends[0], ends[1])] += 1
            last = point
            index = close + 1
            continue

        # A via stands at the last point, with an optional mask, orientation and array
        extras = []
        if tokens[index] == "MASK":
            extras.append(" ".join(tokens[index:index + 2]))
            index += 2
        if index >= len(tokens) or tokens[index] in ("(", "+", "NEW", ";", "MASK", "DO"):
            raise Unread("via without a name")
        if last is None:
            raise Unread(f"via {tokens[index]} before any point")
        via = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            extras.append(tokens[index])
            index += 1
        if index < len(tokens) and tokens[index] == "DO":
            array = tokens[index:index + 7]
            if len(array) != 7 or array[2] != "BY" or array[4] != "STEP":
                raise Unread("via array not of the form DO n BY m STEP x y")
            for value in (array[1], array[3], array[5], array[6]):
                number(value)
            extras.append(" ".join(array))
            index += 7
        if index < len(tokens) and tokens[index] != "(":
            raise Unread(f"{tokens[index]} after via {via}")
        shapes[("via", via, " ".join(extras), layer, options, last)] += 1
    if last is None:
        raise Unread("route without a point")


def read_header(tokens, shapes, state):
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            if ")" not in tokens[index:]:
                raise Unread("connection without a closing parenthesis")
            close = tokens.index(")", index)
            shapes[("net", "connection " + " ".join(tokens[index + 1:close]))] += 1
            index = close + 1
        elif tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_STATUSES:
            state["status"] = tokens[index + 1]
            read_route(tokens[index + 2:], shapes)
            return
        elif tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_PROPERTIES:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            shapes[("net", " ".join(tokens[index + 1:end]))] += 1
            index = end
        else:
            raise Unread(f"unknown net field {' '.join(tokens[index:index + 2])}")


def read_special(line, nets, state):
    tokens = line.split()
    ends = False
    if tokens[-1] == ";":
        tokens.pop()
        ends = True
    elif tokens[-1].endswith(";"):
        tokens[-1] = tokens[-1][:-1]
        ends = True

    # Start a net, or go on with the open one
    if tokens and tokens[0] == "-":
        if state["net"] is not None:
            raise Unread(f"net {tokens[1] if len(tokens) > 1 else ''} starts before {state['net']} ends")
        if len(tokens) < 2:
            raise Unread("net without a name")
        state["net"] = tokens[1]
        state["status"] = None
        state["nets"] += 1
        if state["net"] in nets:
            if state["net"] in state["seen"]:
                raise Unread(f"net {state['net']} given twice")
            state["seen"].add(state["net"])
        shapes = nets.get(state["net"], collections.Counter())
        state["shapes"] = shapes
        read_header(tokens[2:], shapes, state)
    elif tokens:
        if state["net"] is None:
            raise Unread("wiring outside a net")
        shapes = state["shapes"]
        if tokens[0] == "NEW":
            if state["status"] is None:
                raise Unread("NEW before ROUTED, FIXED or COVER")
            read_route(tokens[1:], shapes)
        elif len(tokens) > 1 and tokens[0] == "+" and tokens[1] in ROUTE_STATUSES:
            state["status"] = tokens[1]
            read_route(tokens[2:], shapes)
        elif len(tokens) > 1 and tokens[0] == "+" and tokens[1] in ("RECT", "POLYGON"):
            text = " ".join(tokens[3:])
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            enough = len(points) == 2 if tokens[1] == "RECT" else len(points) >= 3
            if len(tokens) < 3 or tokens[2] == "+" or not enough or len(points) != text.count("("):
                raise Unread(f"{tokens[1]} not of the form LAYER ( x y ) ...")
            shapes[("shape", tokens[1], tokens[2], tuple(points))] += 1
        elif tokens[0] == "+":
            read_header(tokens, shapes, state)
        else:
            raise Unread(f"unknown field {tokens[0]}")
    if ends:
        if state["net"] is None:
            raise Unread("semicolon outside a net")
        state["net"] = None


def read_def(path, names):
    print(f"grid: reading {path}")
    nets = {name: collections.Counter() for name in names}
    state = {"net": None, "status": None, "nets": 0, "seen": set(), "shapes": None}
    units = None
    vias = {}
    via_text = []
    section = None
    declared = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    units = " ".join(fields)
                elif fields[0] == "VIAS":
                    section = "VIAS"
                elif fields[0] == "SPECIALNETS":
                    if declared is not None:
                        fail(f"{path}:{line_number}: a second SPECIALNETS section")
                    section = "SPECIALNETS"
                    declared = int(fields[1]) if len(fields) == 3 and fields[1].isdigit() else None
                    if declared is None:
                        fail(f"{path}:{line_number}: cannot read line: {line.strip()}")
                continue
            if fields[:2] == ["END", section]:
                if section == "SPECIALNETS" and state["net"] is not None:
                    fail(f"{path}:{line_number}: net {state['net']} has no closing semicolon")
                section = None
                continue
            if section == "VIAS":
                via_text.append(line.strip())
                continue
            try:
                read_special(line, nets, state)
            except Unread as error:
                fail(f"{path}:{line_number}: cannot read line ({error}): {line.strip()[:160]}")

    # Check what the file must hold
    if section is not None:
        fail(f"{path}: section {section} does not end")
    if units is None:
        fail(f"{path} has no UNITS line")
    if declared is None:
        fail(f"{path} has no SPECIALNETS section")
    if state["nets"] != declared:
        fail(f"{path} declares {declared} special nets and holds {state['nets']}")
    missing = [name for name in names if name not in state["seen"]]
    if missing:
        fail(f"{path} lacks the special nets {' '.join(missing)}")

    # Keep each via definition as one line of text
    for statement in " ".join(via_text).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 2:
            fail(f"{path}: cannot read via definition: {statement.strip()[:160]}")
        vias[fields[1]] = " ".join(fields)
    for name in names:
        count = sum(nets[name].values())
        print(f"grid: {path}: {name} has {count} wires, vias and fields")
    return units, vias, nets


def cut_layer(definition):
    if definition is None:
        return None
    match = re.search(r"\+ LAYERS \S+ (\S+) \S+", definition)
    return match.group(1) if match else None


def group(item, vias):
    if item[0] == "wire":
        return item[1]
    if item[0] == "via":
        return cut_layer(vias.get(item[1])) or f"via {item[1]}"
    if item[0] == "shape":
        return item[2]
    return "net"


def layer_order(name):
    match = re.fullmatch(r"(met|via|li)(\d*)", name)
    if not match:
        return (99, 0, name)
    level = int(match.group(2) or 1)
    return (level, 1 if match.group(1) == "via" else 0, name)


def describe(net, item):
    if item[0] == "wire":
        _, layer, width, options, first, second = item
        points = " ".join("( " + " ".join(str(value) for value in point) + " )" for point in (first, second))
        return f"{net} {layer} {width} {options} {points}".replace("  ", " ")
    if item[0] == "via":
        _, via, extras, layer, options, point = item
        point = " ".join(str(value) for value in point)
        return f"{net} {layer} {options} ( {point} ) {via} {extras}".replace("  ", " ").strip()
    if item[0] == "shape":
        return f"{net} {item[1]} {item[2]} " + " ".join(f"( {x} {y} )" for x, y in item[3])
    return f"{net} {item[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    args = parser.parse_args()

    start_units, start_vias, start_nets = read_def(args.start, args.nets)
    final_units, final_vias, final_nets = read_def(args.final, args.nets)
    if start_units != final_units:
        fail(f"the units differ: {start_units} against {final_units}")

    # Count every shape by layer in both files, and what each lacks of the other
    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    differences = []
    used = set()
    for net in args.nets:
        start = start_nets[net]
        final = final_nets[net]
        for item, count in start.items():
            rows[group(item, start_vias)][0] += count
        for item, count in final.items():
            rows[group(item, final_vias)][1] += count
        for item, count in (start - final).items():
            rows[group(item, start_vias)][2] += count
            differences.append(f"removed {describe(net, item)}" + (f" (x{count})" if count > 1 else ""))
        for item, count in (final - start).items():
            rows[group(item, final_vias)][3] += count
            differences.append(f"added {describe(net, item)}" + (f" (x{count})" if count > 1 else ""))
        for item in list(start) + list(final):
            if item[0] == "via":
                used.add(item[1])

    # Compare the definitions of the vias that the power nets use
    changed_vias = []
    for name in sorted(used):
        if start_vias.get(name) != final_vias.get(name):
            changed_vias.append(name)
            differences.append(f"via definition {name} differs: "
                               f"{start_vias.get(name, 'not in the start')} against "
                               f"{final_vias.get(name, 'not in the final')}")

    print(f"grid: {'layer':<10} {'start':>8} {'final':>8} {'removed':>8} {'added':>8}")
    for layer in sorted(rows, key=layer_order):
        counts = rows[layer]
        print(f"grid: {layer:<10} {counts[0]:>8} {counts[1]:>8} {counts[2]:>8} {counts[3]:>8}")
    for line in sorted(differences, key=lambda text: text.split(" ", 1)[1])[:SHOWN_DIFFERENCES]:
        print(f"grid:   {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"grid:   and {len(differences) - SHOWN_DIFFERENCES} more")

    removed = sum(counts[2] for counts in rows.values())
    added = sum(counts[3] for counts in rows.values())
    total = sum(counts[0] for counts in rows.values())
    if differences:
        fail(f"power nets {' '.join(args.nets)}: {removed} removed, {added} added, "
             f"{len(changed_vias)} via definitions changed")
    print(f"grid: PASS power nets {' '.join(args.nets)}: {total} wires, vias and fields, "
          f"the same in both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
