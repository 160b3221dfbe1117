#!/usr/bin/env python3
# Hand-off view check
import argparse
import fnmatch
import hashlib
import os
import re
import sys
import time

SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SUPPLY_LAYER = "met5"
KEEPOUT_LAYERS = ("met1", "met2", "met3")
CORNERS = {"ss": (1.60, 100.0), "tt": (1.80, 25.0), "ff": (1.95, -40.0)}
MODES = ("func", "shift")
BUDGET_SCRIPT_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_DRAWING, GDS_PIN, GDS_LABEL = 20, 16, 5
TOLERANCE = 0.005

started = time.time()
passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def listed(items, count=6):
    items = sorted(items)
    return f"{len(items)} {items[:count]}" if items else "none"


# Top ports of the RTL
def rtl_ports(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(declaration, header.group(0)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"no ports found in module {top} of {path}")
    return ports


def base_name(port):
    return port.split("[")[0]


# Pin edges and layers of the floorplan settings
def pin_plan(path):
    text = open(path).read()
    values = dict(re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M))
    edges = {}
    for edge in ("west", "east", "south", "north"):
        if f"{edge}_pins" in values:
            edges[edge] = values[f"{edge}_pins"].strip("{}").split()
    layers = {
        "west": values["pin_layer_horizontal"], "east": values["pin_layer_horizontal"],
        "south": values["pin_layer_vertical"], "north": values["pin_layer_vertical"],
    }
    keepout = (float(values["keepout_width"]), float(values["keepout_height"]))
    return edges, layers, keepout


def expected_edge(port, edges):
    for edge, patterns in edges.items():
        if any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in patterns):
            return edge
    return None


def touched_edges(box, die):
    x0, y0, x1, y1 = box
    found = []
    if abs(x0 - die[0]) < TOLERANCE:
        found.append("west")
    if abs(x1 - die[2]) < TOLERANCE:
        found.append("east")
    if abs(y0 - die[1]) < TOLERANCE:
        found.append("south")
    if abs(y1 - die[3]) < TOLERANCE:
        found.append("north")
    return found


def covered(rectangles, box):
    """True when the union of the rectangles covers the box."""
    clipped = []
    for x0, y0, x1, y1 in rectangles:
        x0, y0, x1, y1 = max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({box[0], box[2]} | {value for r in clipped for value in (r[0], r[2])})
    ys = sorted({box[1], box[3]} | {value for r in clipped for value in (r[1], r[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left < 1e-6 or top - bottom < 1e-6:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                return False
    return True


class Context:
    def __init__(self, args):
        self.views = args.views
        self.top = args.top
        self.ports = rtl_ports(args.rtl, args.top)
        self.edges, self.layers, self.keepout_size = pin_plan(args.settings)
        self.die = None
        self.odb_ports = args.odb_ports or os.path.join(args.views, "work", "odb_ports.txt")

    def path(self, *parts):
        return os.path.join(self.views, *parts)

    def keepout(self, die):
        width, height = self.keepout_size
        return (die[2] - width, die[3] - height, die[2], die[3])


# Pins of any view
def judge_pins(ctx, view, pins, die, directions=None):
    """pins: {name: [(layer, box), ...]}; directions: {name: INPUT|OUTPUT|INOUT}."""
    names = set(pins)
    expected = set(ctx.ports) | set(SUPPLIES)
    verdict(f"{view}/ports", names == expected,
            f"{len(names)} pins, missing {listed(expected - names)}, extra {listed(names - expected)}")
    if directions is not None:
        wrong = [name for name in ctx.ports if name in directions
                 and directions[name].lower() != ctx.ports[name]]
        wrong += [name for name in SUPPLIES if name in directions and directions[name].upper() != "INOUT"]
        verdict(f"{view}/directions", not wrong, f"pins of another direction than the RTL's {listed(wrong)}")
    off_layer, off_edge, unplanned = [], [], []
    for name in sorted(set(ctx.ports) & names):
        edge = expected_edge(name, ctx.edges)
        if edge is None:
            unplanned.append(name)
            continue
        shapes = pins[name]
        if not shapes or any(layer != ctx.layers[edge] for layer, box in shapes):
            off_layer.append(f"{name}:{','.join(sorted({layer for layer, box in shapes})) or 'no shape'}")
        if not shapes or any(edge not in touched_edges(box, die) for layer, box in shapes):
            off_edge.append(name)
    verdict(f"{view}/pin_layers", not off_layer, f"signal pins off their edge's layer {listed(off_layer)}")
    verdict(f"{view}/pin_edges", not off_edge and not unplanned,
            f"pins off their edge {listed(off_edge)}, ports with no edge in the settings {listed(unplanned)}")
    wrong = [name for name in SUPPLIES if name in names
             and (not pins[name] or any(layer != SUPPLY_LAYER for layer, box in pins[name]))]
    verdict(f"{view}/supply_pins", not wrong and set(SUPPLIES) <= names,
            f"{' and '.join(SUPPLIES)} on {SUPPLY_LAYER}, supplies off it or missing "
            f"{listed(wrong + sorted(set(SUPPLIES) - names))}")


def judge_keepout(ctx, view, obstructions, die):
    box = ctx.keepout(die)
    bare = [layer for layer in KEEPOUT_LAYERS if not covered(obstructions.get(layer, []), box)]
    verdict(f"{view}/keepout", not bare,
            f"keep-out {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} not blocked on {listed(bare)}")


# Database, through the listing of its ports
def check_odb(ctx):
    path = ctx.odb_ports
    if not os.path.isfile(ctx.path("odb", f"{ctx.top}.odb")):
        verdict("odb/file", False, f"missing {ctx.path('odb', ctx.top + '.odb')}")
        return
    if not os.path.isfile(path):
        verdict("odb/file", False, f"no port listing {path} of the database")
        return
    die, pins, directions, kinds, obstructions = None, {}, {}, {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields and fields[0] == "die" and len(fields) == 5:
            die = tuple(map(float, fields[1:]))
        elif fields and fields[0] == "pin" and len(fields) == 9:
            name, direction, kind, layer = fields[1:5]
            pins.setdefault(name, []).append((layer, tuple(map(float, fields[5:]))))
            directions[name] = direction
            kinds[name] = kind
        elif fields and fields[0] == "obstruction" and len(fields) == 6:
            obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:])))
        else:
            raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    if die is None:
        raise ValueError(f"{path}: no die line")
    verdict("odb/file", True, f"{len(pins)} ports listed from the database")
    judge_pins(ctx, "odb", pins, die, directions)
    wrong = [name for name, kind in SUPPLIES.items() if kinds.get(name) != kind]
    verdict("odb/supply_types", not wrong, f"supplies without their type {listed(wrong)}")
    judge_keepout(ctx, "odb", obstructions, die)
    ctx.die = die


# DEF
def def_sections(path, wanted):
    sections, current, scale = {name: [] for name in wanted}, None, None
    with open(path) as stream:
        for line in stream:
            if current is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    sections["DIEAREA"] = [line]
                head = line.split(" ", 1)[0]
                if head in wanted and re.match(rf"^{head} \d+ ;", line):
                    current = head
                elif head == "SPECIALNETS":
                    break
            elif line.startswith(f"END {current}"):
                current = None
            else:
                sections[current].append(line)
    if scale is None or "DIEAREA" not in sections:
        raise ValueError(f"{path}: no UNITS or DIEAREA before the nets")
    return sections, scale


def check_def(ctx):
    path = ctx.path("def", f"{ctx.top}.def")
    if not os.path.isfile(path):
        verdict("def/file", False, f"missing {path}")
        return
    sections, scale = def_sections(path, ("PINS", "BLOCKAGES", "COMPONENTS"))
    numbers = list(map(float, re.findall(r"-?\d+", sections["DIEAREA"][0])))
    die = tuple(value / scale for value in numbers[:4])
    pins, directions = {}, {}
    for entry in "".join(sections["PINS"]).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        directions[name] = direction.group(1) if direction else "none"
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} has a port that is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ("N", "S", "E", "W"):
                raise ValueError(f"{path}: pin {name} has orientation {orient}")
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [(int(a), int(b)), (int(c), int(d))]
                turned = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
                          "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u)}[orient]
                points = [turned(u, v) for u, v in corners]
                xs = [x + u for u, v in points]
                ys = [y + v for u, v in points]
                shapes.append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))
        pins[name] = shapes
    verdict("def/file", bool(pins), f"{len(pins)} pins in {path}")
    judge_pins(ctx, "def", pins, die, directions)
    obstructions = {}
    for layer, a, b, c, d in re.findall(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                        "".join(sections["BLOCKAGES"])):
        obstructions.setdefault(layer, []).append(tuple(int(value) / scale for value in (a, b, c, d)))
    judge_keepout(ctx, "def", obstructions, die)
    ctx.def_srams = {}
    for master in re.findall(r"^\s*- \S+ (sky130_sram_\S+)", "".join(sections["COMPONENTS"]), re.M):
        ctx.def_srams[master] = ctx.def_srams.get(master, 0) + 1
    if ctx.die is None:
        ctx.die = die


# LEF abstract
def check_lef(ctx):
    path = ctx.path("lef", f"{ctx.top}.lef")
    if not os.path.isfile(path):
        verdict("lef/file", False, f"missing {path}")
        return
    text = open(path).read()
    macro = re.search(rf"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO block")
    verdict("lef/macro", macro.group(1) == ctx.top, f"macro {macro.group(1)}")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    if ctx.die:
        verdict("lef/size", all(abs(a - b) < TOLERANCE for a, b in zip(die, ctx.die)),
                f"size {die[2]} by {die[3]}, die of the database {ctx.die[2]} by {ctx.die[3]}")
    pins, directions, uses = {}, {}, {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        directions[name] = direction.group(1) if direction else "none"
        uses[name] = use.group(1) if use else "none"
        shapes, layer = [], None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, tuple(map(float, found.groups()))))
        pins[name] = shapes
    judge_pins(ctx, "lef", pins, die, directions)
    wrong = [name for name, use in SUPPLIES.items() if uses.get(name) != use]
    verdict("lef/supply_use", not wrong, f"supplies without USE POWER or GROUND {listed(wrong)}")
    obstructions, layer = {}, None
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    for line in (obs.group(1) if obs else "").splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            obstructions.setdefault(layer, []).append(tuple(map(float, found.groups())))
    judge_keepout(ctx, "lef", obstructions, die)


# Verilog netlists
def verilog_ports(path, top):
    header = []
    with open(path) as stream:
        for line in stream:
            header.append(line)
            if re.match(r"^\s*(wire|sky130_|\\)", line) or len(header) > 5000:
                break
    text = "".join(header)
    if not re.search(rf"^module {re.escape(top)}\b", text, re.M):
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_verilog(ctx):
    for suffix, supplied in (("", False), ("_power", True)):
        view = f"verilog{suffix}"
        path = ctx.path("verilog", f"{ctx.top}{suffix}.v")
        if not os.path.isfile(path):
            verdict(f"{view}/file", False, f"missing {path}")
            continue
        ports = verilog_ports(path, ctx.top)
        expected = dict(ctx.ports)
        if supplied:
            expected.update({name: "inout" for name in SUPPLIES})
        names = set(ports)
        verdict(f"{view}/ports", names == set(expected),
                f"{len(names)} ports, missing {listed(set(expected) - names)}, extra {listed(names - set(expected))}")
        wrong = [name for name in names & set(expected) if ports[name] != expected[name]]
        verdict(f"{view}/directions", not wrong, f"ports of another direction {listed(wrong)}")
        with open(path) as stream:
            connections = sum(1 for line in stream if ".VPWR(" in line)
        verdict(f"{view}/supply_connections", bool(connections) == supplied,
                f"{connections} cell supply connections, {'some' if supplied else 'none'} expected")


# Liberty models
def liberty_pins(text, top):
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        raise ValueError(f"no cell {top}")
    pins, clocks = {}, set()
    for found in re.finditer(r'(?<![a-z_])pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[cell.end():]):
        start = cell.end() + found.end()
        depth, index = 1, start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        head = body.split("timing", 1)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        pins[found.group(1)] = direction.group(1) if direction else "none"
        if re.search(r"\bclock\s*:\s*true", head):
            clocks.add(found.group(1))
    pg_pins = set(re.findall(r'pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text[cell.end():]))
    return pins, clocks, pg_pins


def clock_tree_delay(text, clock, kind="max"):
    pin = re.search(rf'pin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{', text)
    if not pin:
        return None
    tail = text[pin.end():]
    arc = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*values\(\s*\"([^\"]+)\"", tail, re.S)
    if not arc:
        return None
    values = [float(value) for value in arc.group(1).split(",")]
    return sum(values) / len(values)


def largest_output_delay(text, top, pins):
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    worst, worst_pin = None, None
    for found in re.finditer(r'(?<![a-z_])pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[cell.end():]):
        if pins.get(found.group(1)) != "output":
            continue
        start = cell.end() + found.end()
        depth, index = 1, start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        for table in re.findall(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\(([^;]*)\)\s*;", text[start:index]):
            for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table):
                if worst is None or float(value) > worst:
                    worst, worst_pin = float(value), found.group(1)
    return worst, worst_pin


def spef_read_by(log, prefix):
    """Names of the SPEF files that a session's log says it read."""
    if not os.path.isfile(log):
        return None
    found = re.findall(rf"^{prefix}: reading (\S+\.spef)$", open(log).read(), re.M)
    return [os.path.basename(name) for name in found]


def check_liberty(ctx, clocks_expected):
    delays = {}
    outputs = {}
    for corner, (voltage, temperature) in CORNERS.items():
        view = f"lib_{corner}"
        path = ctx.path("lib", f"{ctx.top}_{corner}.lib")
        if not os.path.isfile(path):
            verdict(f"{view}/file", False, f"missing {path}")
            continue
        text = open(path).read()
        nominal = re.search(r"nom_voltage\s*:\s*(\S+?)\s*;", text), re.search(r"nom_temperature\s*:\s*(\S+?)\s*;", text)
        if not all(nominal):
            raise ValueError(f"{path}: no nom_voltage or nom_temperature")
        read_voltage, read_temperature = float(nominal[0].group(1)), float(nominal[1].group(1))
        verdict(f"{view}/corner", abs(read_voltage - voltage) < 1e-3 and abs(read_temperature - temperature) < 1e-3,
                f"{read_voltage} V {read_temperature} C, {voltage} V {temperature} C expected")
        pins, clocks, pg_pins = liberty_pins(text, ctx.top)
        names = set(pins)
        expected = set(ctx.ports)
        verdict(f"{view}/ports", names == expected,
                f"{len(names)} pins, missing {listed(expected - names)}, extra {listed(names - expected)}")
        wrong = [name for name in names & expected if pins[name] != ctx.ports[name]]
        verdict(f"{view}/directions", not wrong, f"pins of another direction {listed(wrong)}")
        verdict(f"{view}/clocks", clocks == clocks_expected,
                f"clock pins {listed(clocks)}, the SDC's clock ports {listed(clocks_expected)}")
        verdict(f"{view}/supply_pins", pg_pins == set(SUPPLIES), f"supply pins {listed(pg_pins)}")
        delays[corner] = {(clock, kind): clock_tree_delay(text, clock, kind)
                          for clock in sorted(clocks_expected) for kind in ("min", "max")}
        outputs[corner] = largest_output_delay(text, ctx.top, pins)
        wanted = f"{ctx.top}_{corner}.spef"
        read = spef_read_by(ctx.path("logs", f"liberty_{corner}.log"), "liberty")
        verdict(f"{view}/parasitics", read == [wanted],
                f"SPEF read by the model's session {read if read is not None else 'unknown, no log'}, {wanted} expected")
    if len(delays) == len(CORNERS):
        for clock in sorted(clocks_expected):
            for kind, name, when in (("max", "latency_order", "late"), ("min", "early_latency_order", "early")):
                row = [delays[corner][(clock, kind)] for corner in CORNERS]
                ordered = None not in row and row[0] > row[1] > row[2]
                shown = ", ".join(f"{corner} {value:.3f}" if value is not None else f"{corner} none"
                                  for corner, value in zip(CORNERS, row))
                verdict(f"lib/{clock}_{name}", ordered, f"{when} clock tree delay, ns: {shown}")
        row = [outputs[corner][0] for corner in CORNERS]
        ordered = None not in row and row[0] > row[1] > row[2]
        shown = ", ".join(f"{corner} {value:.3f} ({pin})" if value is not None else f"{corner} none"
                          for corner, (value, pin) in outputs.items())
        verdict("lib/output_delay_order", ordered, f"largest clock-to-output delay, ns: {shown}")


# SPEF
def read_spef(path):
    design, names, ports, section, total, nets = None, {}, {}, None, 0.0, 0
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for raw in stream:
            hasher.update(raw)
            if raw.startswith(b"*D_NET "):
                fields = raw.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}: unreadable net line: {raw.decode().strip()}")
                total += float(fields[2])
                nets += 1
                section = None
                continue
            if nets:
                continue
            line = raw.decode()
            keyword = re.match(r"^\*([A-Z_]+)", line)
            if keyword:
                section = {"NAME_MAP": "map", "PORTS": "ports"}.get(keyword.group(1))
                if keyword.group(1) == "DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                continue
            fields = line.split()
            if section == "map" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "ports" and len(fields) >= 2:
                name = names.get(fields[0], fields[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(fields[1], fields[1])
    return design, ports, total, nets, hasher.hexdigest()


def check_spef(ctx):
    expected_files = {f"{ctx.top}_{corner}.spef" for corner in CORNERS}
    present = set(os.listdir(ctx.path("spef"))) if os.path.isdir(ctx.path("spef")) else set()
    verdict("spef/files", not present - expected_files, f"files of no corner {listed(present - expected_files)}")
    corners = {}
    for corner in CORNERS:
        view = f"spef_{corner}"
        path = ctx.path("spef", f"{ctx.top}_{corner}.spef")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            verdict(f"{view}/file", False, f"{'empty' if os.path.isfile(path) else 'missing'} {path}")
            continue
        design, ports, total, nets, digest = read_spef(path)
        verdict(f"{view}/file", nets > 0, f"{os.path.getsize(path)} bytes, {nets} nets, {total:.3f} pF in all")
        verdict(f"{view}/design", design == ctx.top, f"design {design}")
        names_found = set(ports) - set(SUPPLIES)
        expected = set(ctx.ports)
        verdict(f"{view}/ports", names_found == expected,
                f"{len(names_found)} ports, missing {listed(expected - names_found)}, extra {listed(names_found - expected)}")
        wrong = [name for name in names_found & expected if ports[name] != ctx.ports[name]]
        verdict(f"{view}/directions", not wrong, f"ports of another direction {listed(wrong)}")
        corners[corner] = (total, digest)
    if len(corners) == len(CORNERS):
        names = list(CORNERS)
        digests = [corners[corner][1] for corner in names]
        same = [f"{a}={b}" for index, a in enumerate(names) for b in names[index + 1:]
                if corners[a][1] == corners[b][1]]
        verdict("spef/corners_differ", len(set(digests)) == len(CORNERS), f"corners with the same file {listed(same)}")
        totals = [corners[corner][0] for corner in CORNERS]
        shown = ", ".join(f"{corner} {corners[corner][0]:.3f}" for corner in CORNERS)
        verdict("spef/capacitance_order", totals[0] > totals[1] > totals[2],
                f"total net capacitance, pF: {shown}")


# Stand-alone constraints
def port_names(text):
    names = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", text):
        names += braced.split() if braced else [bare]
    return names


def check_sdc(ctx):
    clocks_by_mode = {}
    for mode in MODES:
        view = f"sdc_{mode}"
        path = ctx.path("sdc", f"{ctx.top}_{mode}.sdc")
        if not os.path.isfile(path):
            verdict(f"{view}/file", False, f"missing {path}")
            continue
        text = open(path).read()
        code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        sources = re.findall(r"^\s*source\b.*$", code, re.M)
        verdict(f"{view}/stand_alone", not sources, f"source lines {listed(sources, 2)}")
        words = [word for word in BUDGET_SCRIPT_WORDS if word in code]
        verdict(f"{view}/script_names", not words, f"names from the sign-off budget script {listed(words)}")
        bound = re.findall(r"^set_driving_cell\b.*-library\b", code, re.M)
        verdict(f"{view}/driving_cells", not bound, f"driving cells bound to one corner's library: {len(bound)}")
        named = set(port_names(code))
        unknown = sorted(name for name in named if name not in ctx.ports)
        verdict(f"{view}/port_names", bool(named) and not unknown, f"{len(named)} ports named, unknown {listed(unknown)}")
        clocks = set(re.findall(r"^create_clock\b.*get_ports\s+\{?([^}\]\s]+)", code, re.M))
        clocks_by_mode[mode] = clocks
        constrained = set()
        for command in re.findall(r"^(?:set_input_delay|set_output_delay|set_case_analysis)\b.*$", code, re.M):
            constrained.update(port_names(command))
        for command in re.findall(r"^set_max_delay\b(?:\\\n|[^\n])*", code, re.M):
            start = re.search(r"-from\b(.*?)(?:-to\b|-through\b|$)", command, re.S)
            if start:
                constrained.update(port_names(start.group(1)))
        open_ports = sorted(name for name in ctx.ports if name not in constrained and name not in clocks)
        verdict(f"{view}/ports_constrained", not open_ports, f"ports with no delay, case or bound {listed(open_ports)}")
        readback = []
        for corner in CORNERS:
            log = ctx.path("logs", f"reports_{mode}_{corner}.log")
            if not os.path.isfile(log):
                readback.append(f"{corner}: no log")
                continue
            lines = open(log).read().splitlines()
            name = f"sdc/{ctx.top}_{mode}.sdc"
            first = [index for index, line in enumerate(lines) if line.startswith("reports: reading ") and line.endswith(name)]
            last = [index for index, line in enumerate(lines) if line.startswith("reports: read ") and line.endswith(name)]
            if not first or not last or last[0] < first[0]:
                readback.append(f"{corner}: {name} not read")
                continue
            first, last = first[0], last[0]
            noise = [line for line in lines[first + 1:last] if re.search(r"(?i)warning|error", line)]
            if noise:
                readback.append(f"{corner}: {noise[0]}")
        verdict(f"{view}/read_back", not readback, f"fresh sessions at {', '.join(CORNERS)}, faults {listed(readback, 3)}")
    return clocks_by_mode.get("func", set())


# Timing reports
def check_reports(ctx):
    figures = ("corner_library", "corner_parasitics", "setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints",
               "hold_wns_ns", "hold_tns_ns", "hold_failing_endpoints")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            view = f"reports_{mode}_{corner}"
            summary = ctx.path("reports", f"{mode}_{corner}.rpt")
            if not os.path.isfile(summary):
                verdict(f"{view}/file", False, f"missing {summary}")
                continue
            values = {}
            for line in open(summary):
                fields = line.split()
                if len(fields) != 2:
                    raise ValueError(f"{summary}: unreadable line: {line.strip()}")
                if fields[0] in ("corner_library", "corner_parasitics"):
                    values[fields[0]] = fields[1]
                    continue
                values[fields[0]] = float(fields[1])
            missing = [name for name in figures if name not in values]
            verdict(f"{view}/summary", not missing, f"figures missing {listed(missing)}")
            library = values.get("corner_library", "none")
            verdict(f"{view}/library", library.startswith(f"sky130_fd_sc_hd__{corner}_"), f"cells from {library}")
            wanted = f"{ctx.top}_{corner}.spef"
            read = spef_read_by(ctx.path("logs", f"reports_{mode}_{corner}.log"), "reports")
            verdict(f"{view}/parasitics", values.get("corner_parasitics") == wanted and read == [wanted],
                    f"SPEF {values.get('corner_parasitics')} in the summary, {read if read is not None else 'no log'} "
                    f"in the session's log, {wanted} expected")
            for check in ("setup", "hold"):
                paths = ctx.path("reports", f"{mode}_{corner}_{check}.rpt")
                if not os.path.isfile(paths):
                    verdict(f"{view}/{check}_paths", False, f"missing {paths}")
                    continue
                slacks = [float(value) for value in re.findall(r"^\s+(-?\d+\.\d+)\s+slack \(", open(paths).read(), re.M)]
                worst = values.get(f"{check}_wns_ns")
                agrees = bool(slacks) and worst is not None and abs(min(slacks) - worst) < 0.0015
                verdict(f"{view}/{check}_paths", agrees,
                        f"{len(slacks)} paths, worst {min(slacks) if slacks else 'none'}, summary {worst}")
            rows.append((mode, corner, values))
    return rows


# GDS
def check_gds(ctx):
    path = ctx.path("gds", f"{ctx.top}.gds")
    if not os.path.isfile(path):
        verdict("gds/file", False, f"missing {path}")
        return
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict("gds/top_cell", tops == [ctx.top], f"top cells {tops}")
    top = layout.cell(ctx.top)
    if top is None:
        return
    box = top.dbbox()
    die = (box.left, box.bottom, box.right, box.top)
    if ctx.die:
        verdict("gds/size", all(abs(a - b) < TOLERANCE for a, b in zip(die, ctx.die)),
                f"outline {die}, die of the database {ctx.die}")
    labels = {}
    for metal, number in GDS_METALS.items():
        for shape in top.shapes(layout.layer(number, GDS_LABEL)).each(db.Shapes.STexts):
            point = shape.text_dpos if hasattr(shape, "text_dpos") else shape.dtext.trans.disp
            labels.setdefault(shape.text_string, []).append((metal, point))
    pins = {}
    for name, found in labels.items():
        for metal, point in found:
            probe = db.DBox(point.x - 0.001, point.y - 0.001, point.x + 0.001, point.y + 0.001)
            on_pin = any(True for _ in top.shapes(layout.layer(GDS_METALS[metal], GDS_PIN)).each_touching(probe))
            drawn = any(True for _ in top.shapes(layout.layer(GDS_METALS[metal], GDS_DRAWING)).each_touching(probe))
            if on_pin and drawn:
                pins.setdefault(name, []).append((metal, point))
    expected = set(ctx.ports) | set(SUPPLIES)
    names = set(labels) & expected
    verdict("gds/ports", names == expected and set(labels) <= expected,
            f"{len(labels)} labels, missing {listed(expected - names)}, extra {listed(set(labels) - expected)}")
    unpinned = sorted(name for name in names if name not in pins)
    verdict("gds/pin_shapes", not unpinned, f"labels without pin and drawing shapes under them {listed(unpinned)}")
    off_layer, off_edge = [], []
    for name in sorted(set(ctx.ports) & set(pins)):
        edge = expected_edge(name, ctx.edges)
        for metal, point in pins[name]:
            if edge is None or metal != ctx.layers[edge]:
                off_layer.append(f"{name}:{metal}")
            distance = {"west": point.x - die[0], "east": die[2] - point.x,
                        "south": point.y - die[1], "north": die[3] - point.y}.get(edge, 1e9)
            if distance > 1.0:
                off_edge.append(name)
    verdict("gds/pin_layers", not off_layer, f"labels off their edge's layer {listed(off_layer)}")
    verdict("gds/pin_edges", not off_edge, f"labels more than 1 um from their edge {listed(off_edge)}")
    wrong = [name for name in SUPPLIES if any(metal != SUPPLY_LAYER for metal, point in pins.get(name, [("none", None)]))]
    verdict("gds/supply_pins", not wrong, f"supply labels off {SUPPLY_LAYER} {listed(wrong)}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sky130_sram_"):
            placed[name] = placed.get(name, 0) + instance.size()
    empty = sorted(name for name in placed if layout.cell(name).is_empty() or layout.cell(name).dbbox().empty())
    expected_srams = getattr(ctx, "def_srams", None)
    verdict("gds/srams", bool(placed) and not empty and (expected_srams is None or placed == expected_srams),
            f"SRAMs placed {placed}, in the DEF {expected_srams}, without layout {listed(empty)}")


# Manifest
def check_manifest(ctx):
    path = ctx.path("MANIFEST")
    if not os.path.isfile(path):
        verdict("manifest/file", False, f"missing {path}")
        return
    listed_files = {}
    for line in open(path):
        found = re.match(r"^\|\s*(\S+/\S+)\s*\|\s*(\d+)\s*\|", line)
        if found:
            listed_files[found.group(1)] = int(found.group(2))
    present = {}
    for folder in ("odb", "def", "gds", "lef", "lib", "verilog", "spef", "sdc", "reports"):
        for name in sorted(os.listdir(ctx.path(folder))) if os.path.isdir(ctx.path(folder)) else []:
            present[f"{folder}/{name}"] = os.path.getsize(ctx.path(folder, name))
    unlisted = sorted(set(present) - set(listed_files))
    gone = sorted(set(listed_files) - set(present))
    resized = sorted(name for name in set(present) & set(listed_files) if present[name] != listed_files[name])
    verdict("manifest/files", bool(listed_files) and not unlisted and not gone and not resized,
            f"{len(listed_files)} files listed, unlisted {listed(unlisted, 3)}, "
            f"listed but absent {listed(gone, 3)}, of another size {listed(resized, 3)}")


KINDS = ("odb", "def", "lef", "verilog", "sdc", "lib", "spef", "reports", "gds", "manifest")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views' ports with the RTL's top ports.")
    parser.add_argument("--views", required=True, help="folder of one revision's views")
    parser.add_argument("--rtl", default="rtl/dbd_top.sv")
    parser.add_argument("--top", default="dbd_top")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--odb-ports", help="port listing of the database (default VIEWS/work/odb_ports.txt)")
    parser.add_argument("--only", default=",".join(KINDS), help=f"views to check, of {','.join(KINDS)}")
    args = parser.parse_args()
    kinds = args.only.split(",")
    unknown = [kind for kind in kinds if kind not in KINDS]
    if unknown:
        sys.exit(f"views: FAIL unknown view kinds {unknown}")

    ctx = Context(args)
    print(f"views: {args.views}, {len(ctx.ports)} port bits of {args.top} in {args.rtl}", flush=True)
    clocks = set()
    steps = [("odb", lambda: check_odb(ctx)), ("def", lambda: check_def(ctx)), ("lef", lambda: check_lef(ctx)),
             ("verilog", lambda: check_verilog(ctx)), ("sdc", lambda: clocks.update(check_sdc(ctx))),
             ("lib", lambda: check_liberty(ctx, clocks or {"core_clk", "ring_clk"})),
             ("spef", lambda: check_spef(ctx)), ("reports", lambda: check_reports(ctx)),
             ("gds", lambda: check_gds(ctx)), ("manifest", lambda: check_manifest(ctx))]
    for kind, step in steps:
        if kind not in kinds:
            continue
        try:
            step()
        except Exception as error:
            verdict(f"{kind}/read", False, f"the check could not read the view: {type(error).__name__}: {error}")
        print(f"views: {kind} done ({time.time() - started:.1f} s)", flush=True)
    print(f"views: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
