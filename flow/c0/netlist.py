"""Gate netlist reading and random simulation for the C0 ECO"""

import re
import numpy as np

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}


def read_liberty(path):
    """Return {cell: {output_pin: function}} and {cell: set of input pins}."""
    functions = {}
    inputs = {}
    cell = pin = direction = function = None
    depth = 0
    pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            inputs[cell] = set()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match and cell:
            pin = match.group(1)
            direction = function = None
            pin_depth = depth
        if pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                direction = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                function = match.group(1)
        depth += text.count('{') - text.count('}')
        if pin is not None and depth <= pin_depth:
            if direction == 'output' and function:
                functions[cell][pin] = function
            elif direction == 'input':
                inputs[cell].add(pin)
            pin = None
    return functions, inputs


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat gate netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);', re.S | re.M)
    pins = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        instances[name] = (cell, {pin: net.strip() for pin, net in pins.findall(body)})
    return instances


def compile_function(expression):
    """Turn a Liberty function into a Python expression over named arrays."""
    code = expression.replace('!', '~').replace('+', '|').replace('*', '&')
    return compile(code, expression, 'eval')


class Simulator:
    """Evaluate every combinational net from random register and port values."""

    def __init__(self, instances, functions, words, seed, constants):
        self.instances = instances
        self.functions = functions
        self.words = words
        self.rng = np.random.default_rng(seed)
        self.values = {}
        self.driver = {}
        self.compiled = {}
        self.constants = constants
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def is_source(self, cell, pin):
        """Registers, clock gates, macros and ties start the logic."""
        base = cell.split('__')[-1]
        return (cell.startswith('sky130_sram') or re.match(r'(s?dfr|s?dfs|s?dfx|sdl|dl|edf|sedf)', base)
                or pin in ('HI', 'LO'))

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", top):
                bit = top[-1] == '1'
                self.values[top] = np.full(self.words, ~np.uint64(0) if bit else np.uint64(0))
                stack.pop()
                continue
            if top in self.constants:
                bit = self.constants[top]
                self.values[top] = np.full(self.words, ~np.uint64(0) if bit else np.uint64(0))
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.rng.integers(0, 2**63, self.words, dtype=np.uint64) * 2 + \
                    self.rng.integers(0, 2, self.words, dtype=np.uint64)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.instances[name]
            if self.is_source(cell, pin):
                if pin == 'HI':
                    self.values[top] = np.full(self.words, ~np.uint64(0))
                elif pin == 'LO':
                    self.values[top] = np.zeros(self.words, dtype=np.uint64)
                else:
                    self.values[top] = self.rng.integers(0, 2**63, self.words, dtype=np.uint64) * 2 + \
                        self.rng.integers(0, 2, self.words, dtype=np.uint64)
                stack.pop()
                continue
            missing = [pins[p] for p in pins if p not in OUTPUT_PINS and pins[p] not in self.values
                       and p in self.functions_inputs(cell)]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])
            scope = {p: self.values[pins[p]] for p in pins if p not in OUTPUT_PINS and pins[p] in self.values}
            self.values[top] = eval(self.compiled[key], {}, scope)
            stack.pop()
        return self.values[net]

    def functions_inputs(self, cell):
        names = set()
        for function in self.functions[cell].values():
            names.update(re.findall(r'[A-Za-z_]\w*', function))
        return names

    def register_output(self, instances_by_prefix, name):
        """The value of a register's output net, found by the register's name."""
        return self.value(instances_by_prefix[name])
