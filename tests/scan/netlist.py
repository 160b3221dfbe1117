# Flat gate netlist reader

import re
from collections import defaultdict
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.DOTALL)

# Single-input cells that a scan path may pass through
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf\w+$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.cells = {}
        self.pins = {}
        self.raw = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        self.empty = set()
        self.read()

    def read(self):
        text = re.sub(r"//[^\n]*", "", self.path.read_text())
        body = text.split(";")
        modules = sum(1 for statement in body if statement.lstrip().startswith("module "))
        if modules != 1:
            raise ValueError(f"{self.path}: {modules} modules, where one flat module is expected")
        for statement in body:
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ValueError(f"unparsed assign: {statement[:120]}")
                target = net_name(match.group(1))
                source = net_name(match.group(2))
                self.aliases[source].append(target)
                continue
            if first in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell, name, ports = match.group(1), net_name(match.group(2)), match.group(3)
            if name in self.cells:
                raise ValueError(f"instance {name} appears twice")
            raw = dict(PIN.findall(ports))
            connections = {pin: net_name(net) for pin, net in raw.items()}
            leftover = PIN.sub("", ports).replace(",", "").strip()
            if leftover:
                raise ValueError(f"unparsed connections of {name}: {leftover[:120]}")
            self.cells[name] = cell
            self.pins[name] = connections
            self.raw[name] = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in raw.items()}
            if not connections:
                self.empty.add(name)
            for pin, net in connections.items():
                if net and not net.startswith("{"):
                    self.loads[net].append((name, pin))

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    def reach(self, net):
        """Nets that follow net through assigns, buffers and inverters, each with its inversion."""
        seen = {(net, False)}
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            following = [(other, inverted) for other in self.aliases.get(current, [])]
            for name, pin in self.loads.get(current, []):
                if pin != "A":
                    continue
                if BUFFER.match(self.cells[name]) and self.pins[name].get("X"):
                    following.append((self.pins[name]["X"], inverted))
                elif INVERTER.match(self.cells[name]) and self.pins[name].get("Y"):
                    following.append((self.pins[name]["Y"], not inverted))
            for state in following:
                if state not in seen:
                    seen.add(state)
                    stack.append(state)
        return seen

    def scan_loads(self, net):
        """Scan flops whose SCD follows net, with inversion, and the nets that follow it."""
        reached = self.reach(net)
        flops = [(name, inverted) for other, inverted in reached for name, pin in self.loads.get(other, [])
                 if pin == "SCD" and SCAN_FLOP.match(self.cells[name])]
        return flops, reached

    def cell_types(self):
        return set(self.cells.values())


def instance_text(name):
    simple = re.fullmatch(r"[A-Za-z_][\w$]*", name)
    return name if simple else "\\" + name + " "


def connect(text, name, pin, connection):
    """Text of a netlist with one pin of one instance reconnected."""
    match = re.search(r"(?m)^\s*[A-Za-z_][\w$]*\s+" + re.escape(instance_text(name)) + r"\s*\(", text)
    if not match:
        raise ValueError(f"no instance {name}")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    pins = [found for found in PIN.finditer(statement) if found.group(1) == pin]
    if len(pins) != 1:
        raise ValueError(f"{name} has {len(pins)} connections of pin {pin}")
    found = pins[0]
    statement = statement[:found.start()] + f".{pin}({connection})" + statement[found.end():]
    return text[:match.end()] + statement + text[end:]


def physical_stubs(netlist, model_files):
    """Cells with no model, each with its instance count, when none of them connects to anything."""
    defined = set()
    for path in model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    stubs = []
    for cell in sorted(netlist.cell_types() - defined):
        users = [name for name, other in netlist.cells.items() if other == cell]
        connected = [name for name in users if name not in netlist.empty]
        if connected:
            raise ValueError(f"cell {cell} has no model and {connected[0]} connects to it")
        stubs.append((cell, len(users)))
    return stubs


def write_stubs(path, stubs, generator):
    with open(path, "w") as stub_file:
        stub_file.write(f"// Empty modules for physical-only cells, written by {generator}\n")
        for cell, count in stubs:
            stub_file.write(f"module {cell} ();\nendmodule\n")
            print(f"netlist: {cell} has no model, {count} unconnected instances get an empty module")
