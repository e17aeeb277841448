#!/usr/bin/env python3
import argparse
import fnmatch
import functools
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict, deque

import numpy as np

RARE = 4


def log(message):
    print(f'[{time.time() - START:6.1f}s] {message}', flush=True)


def fail(message):
    print(f'error: {message}', file=sys.stderr)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


# liberty

TOKEN = re.compile(r'[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()\']')


def python_expression(function):
    out = []
    previous = None
    for token in TOKEN.findall(function):
        operand = token not in '!*+^&|()\''
        if previous is not None and (operand or token in '(!') and (previous == ')' or previous not in '!*+^&|(\''):
            out.append('&')
        if token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('^', '(', ')'):
            out.append(token)
        elif token == '0':
            out.append('0')
        elif token == '1':
            out.append('M')
        elif token == '\'':
            fail(f'postfix negation in liberty function {function!r}')
        else:
            out.append('v_' + token)
        previous = token
    return ' '.join(out)


def function_inputs(function):
    return sorted({t for t in TOKEN.findall(function) if t not in '!*+^&|()\'01'})


@functools.lru_cache(maxsize=None)
def compile_function(function):
    names = function_inputs(function)
    source = 'lambda M, %s: (%s) & M' % (', '.join('v_' + n for n in names), python_expression(function))
    if not names:
        source = 'lambda M: (%s) & M' % python_expression(function)
    return names, eval(source)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = None
        self.next_state = None
        self.reset_value = None


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for k, (start, name) in enumerate(starts):
        end = starts[k + 1][0] if k + 1 < len(starts) else len(text)
        body = text[start:end]
        cut = body.find('test_cell')
        if cut >= 0:
            body = body[:cut]
        cell = Cell(name)
        marks = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        seen = set()
        for j, mark in enumerate(marks):
            pin = mark.group(1)
            if pin in seen:
                continue
            seen.add(pin)
            chunk = body[mark.end():marks[j + 1].start() if j + 1 < len(marks) else len(body)]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', chunk)
            direction = direction.group(1) if direction else ''
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            if direction == 'input':
                cell.inputs.append(pin)
            elif direction == 'output':
                cell.outputs[pin] = function.group(1) if function else None
        group = re.search(r'\b(ff|latch|statetable)\s*\(', body)
        if group:
            cell.sequential = group.group(1)
            attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', body[group.start():body.find('}', group.start())]))
            if 'next_state' in attributes:
                cell.next_state = compile_function(attributes['next_state'])
            cell.reset_value = 0 if 'clear' in attributes else 1 if 'preset' in attributes else None
        cells[name] = cell
    return cells


# netlist

PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)')
CONSTANT = re.compile(r"(\d+)'[bB]([01xXzZ_]+)$")


class Netlist:
    def __init__(self):
        self.ports = []
        self.instances = {}
        self.widths = {}


def expression_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        bits = []
        for part in re.findall(r'\\\S+\s*|[^,\s][^,]*', expression[1:-1]):
            bits += expression_bits(part, widths)
        return bits
    if expression.startswith('\\'):
        return [unescape(expression)]
    constant = CONSTANT.match(expression)
    if constant:
        value = constant.group(2).replace('_', '').rjust(int(constant.group(1)), '0')
        return ['$const1' if b == '1' else '$const0' for b in value]
    select = re.match(r'(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$', expression)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) else high
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]
    return list(widths.get(expression, [expression]))


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    header = re.search(r'\bmodule\s+\S+\s*\(.*?\)\s*;', text, re.S)
    body = text[header.end():text.rfind('endmodule')]
    netlist = Netlist()
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ('input', 'output', 'inout', 'wire'):
            declaration = re.match(r'\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
            for name in re.findall(r'\\\S+|[^\s,]+', declaration.group(4)):
                name = unescape(name)
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    step = -1 if high >= low else 1
                    bits = [f'{name}[{i}]' for i in range(high, low + step, step)]
                else:
                    bits = [name]
                netlist.widths[name] = bits
                if word != 'wire':
                    netlist.ports.append((word, name, bits))
            continue
        if word == 'assign':
            fail(f'{path}: assign statements are not handled')
        instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not instance:
            fail(f'{path}: cannot read statement {statement[:80]!r}')
        cell, name, connections = instance.groups()
        pins = {}
        for pin in PIN.finditer(connections):
            pins[pin.group(1)] = pin.group(2)
        netlist.instances[unescape(name)] = (cell, pins)
    for name, (cell, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = expression_bits(pins[pin], netlist.widths)
    return netlist


def register_bus(key):
    name = key.split(':', 1)[1]
    if key.startswith('reg:'):
        name = name.rsplit(':', 1)[0].split('$', 1)[0]
    bus = re.match(r'(.*)\[(\d+)\]$', name)
    if bus:
        return bus.group(1), int(bus.group(2))
    return name, 0


class Design:
    def __init__(self, netlist, cells, held, skip):
        self.net_index = {}
        self.net_names = []
        self.gates = []
        self.driver = {}
        self.readers = defaultdict(list)
        self.boundary = {}
        self.registers = {}
        self.inputs = []
        self.outputs = []
        self.held = held
        self.cells = cells
        self.constants = {'$const0': 0, '$const1': 1}

        for direction, name, bits in netlist.ports:
            for bit in bits:
                index = self.net(bit)
                if direction == 'input':
                    self.inputs.append(bit)
                    if bit not in held:
                        self.boundary[f'port:{bit}'] = index
                elif direction == 'output':
                    self.outputs.append(bit)

        macros = []
        for name, (cell_name, pins) in netlist.instances.items():
            if skip(name, cell_name):
                continue
            cell = cells.get(cell_name)
            if cell is None:
                macros.append((name, pins))
                continue
            if cell.sequential:
                connections = {pin: self.net(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
                self.registers[name] = (cell, connections)
                for pin in cell.outputs:
                    if pin in connections:
                        self.boundary[f'reg:{name}:{pin}'] = connections[pin]
                        self.driver[connections[pin]] = ('reg', name)
                continue
            for pin, function in cell.outputs.items():
                if pin not in pins or not pins[pin] or function is None:
                    continue
                names, evaluate = compile_function(function)
                output = self.net(pins[pin][0])
                inputs = []
                for input_pin in names:
                    bits = pins.get(input_pin)
                    if not bits:
                        fail(f'{name} ({cell_name}) has pin {input_pin} unconnected')
                    inputs.append(self.net(bits[0]))
                gate = len(self.gates)
                self.gates.append((evaluate, inputs, output, name, cell_name, pin, names))
                self.driver[output] = ('gate', gate)
                for index in inputs:
                    self.readers[index].append(gate)

        for name, pins in macros:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    index = self.net(bit)
                    if index not in self.driver and f'port:{bit}' not in self.boundary and bit not in held \
                            and not bit.startswith('$const'):
                        key = f'macro:{name}:{pin}[{len(bits) - 1 - position}]'
                        self.boundary[key] = index
                        self.driver[index] = ('macro', key)

        self.order = self.levelize()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def levelize(self):
        pending = [0] * len(self.gates)
        for gate, (_, inputs, _, _, _, _, _) in enumerate(self.gates):
            pending[gate] = sum(1 for index in inputs if self.driver.get(index, ('none',))[0] == 'gate')
        ready = deque(g for g in range(len(self.gates)) if pending[g] == 0)
        order = []
        while ready:
            gate = ready.popleft()
            order.append(gate)
            for reader in self.readers[self.gates[gate][2]]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            fail(f'combinational loop through {len(self.gates) - len(order)} gates')
        self.level = {}
        for gate in order:
            _, inputs, output, _, _, _, _ = self.gates[gate]
            self.level[output] = 1 + max((self.level.get(i, 0) for i in inputs), default=0)
        return order

    def simulate(self, values, count):
        mask = (1 << count) - 1
        signature = [None] * len(self.net_names)
        for name, value in self.constants.items():
            if name in self.net_index:
                signature[self.net_index[name]] = mask if value else 0
        for bit, value in self.held.items():
            if bit in self.net_index:
                signature[self.net_index[bit]] = mask if value else 0
        for key, index in self.boundary.items():
            signature[index] = values[key]
        for gate in self.order:
            evaluate, inputs, output, name, _, _, _ = self.gates[gate]
            arguments = []
            for index in inputs:
                value = signature[index]
                if value is None:
                    fail(f'net {self.net_names[index]} read by {name} has no driver')
                arguments.append(value)
            signature[output] = evaluate(mask, *arguments)
        return signature

    def next_states(self, signature, count, override=None):
        mask = (1 << count) - 1
        result = {}
        for name, (cell, connections) in self.registers.items():
            if cell.next_state is None:
                continue
            names, evaluate = cell.next_state
            arguments = []
            for pin in names:
                if override and (name, pin) in override:
                    arguments.append(override[(name, pin)])
                else:
                    arguments.append(signature[connections[pin]] if pin in connections else 0)
            result[name] = evaluate(mask, *arguments)
        return result

    def data_pin(self, name):
        cell, connections = self.registers[name]
        if 'D' in connections:
            return 'D'
        return [p for p in cell.next_state[0] if p not in ('SCE', 'SCD')][0]

    def fanin(self, root, depth, limit):
        seen = {root: 0}
        queue = deque([root])
        while queue and len(seen) < limit:
            index = queue.popleft()
            if seen[index] >= depth:
                continue
            source = self.driver.get(index)
            if not source or source[0] != 'gate':
                continue
            for input_index in self.gates[source[1]][1]:
                if input_index not in seen:
                    seen[input_index] = seen[index] + 1
                    queue.append(input_index)
        return seen


# random vectors

def make_values(keys, count, seed):
    generator = np.random.default_rng(seed)
    size = count // 8
    buses = defaultdict(list)
    for key in sorted(keys):
        buses[register_bus(key)[0]].append(key)

    def pack(flags):
        return np.packbits(flags, bitorder='little')

    def noise():
        return generator.integers(0, 256, size, dtype=np.uint8)

    # each vector draws a mode per bus, so that decodes of small values and
    # conjunctions of mostly-low or mostly-high bits are seen often enough
    values = {}
    for bus, members in buses.items():
        width = max(register_bus(key)[1] for key in members) + 1
        mode = generator.choice(4, count, p=[0.3, 0.25, 0.15, 0.3])
        limit = np.where(generator.random(count) < 0.5, generator.integers(0, width + 1, count),
                         generator.integers(0, min(width, 4) + 1, count))
        uniform = pack(mode == 0)
        sparse = pack(mode == 1)
        dense = pack(mode == 2)
        small = mode == 3
        for key in members:
            position = register_bus(key)[1]
            first, second, third = noise(), noise(), noise()
            bits = (first & uniform) | (first & second & third & sparse) | ((first | second | third) & dense) \
                | (first & pack(small & (limit > position)))
            values[key] = int.from_bytes(bits.tobytes(), 'little')
    return values


# spare cell library and mapping

def spare_library(cells, spares):
    lines = ['GATE ZERO 0 Y=CONST0;', 'GATE ONE 0 Y=CONST1;']
    for name in spares:
        cell = cells.get(name)
        if cell is None or len(cell.outputs) != 1:
            fail(f'spare type {name} is not a single-output cell of the liberty file')
        pin, function = next(iter(cell.outputs.items()))
        expression = function.replace('&', '*').replace('|', '+')
        lines.append(f'GATE {name} 1 {pin}={expression};')
        for input_pin in function_inputs(function):
            lines.append(f'PIN {input_pin} UNKNOWN 1 999 1 0 1 0')
    return '\n'.join(lines) + '\n'


def truth_rows(evaluate, width):
    rows = []
    for minterm in range(1 << width):
        arguments = [(minterm >> i) & 1 for i in range(width)]
        if evaluate(1, *arguments):
            rows.append(''.join(str(a) for a in arguments) + ' 1')
    return rows


class Patch:
    def __init__(self):
        self.leaves = []
        self.names = []
        self.count = 0

    def fresh(self):
        self.count += 1
        return f'w{self.count}'

    def leaf(self, reference):
        if reference not in self.leaves:
            self.leaves.append(reference)
        return f'l{self.leaves.index(reference)}'

    def table(self, inputs, rows):
        output = self.fresh()
        self.names.append((inputs, output, rows))
        return output

    def expression(self, node):
        kind = node[0]
        if kind == 'const':
            return self.table([], ['1'] if node[1] else [])
        if kind == 'lit':
            name = self.leaf(node[1])
            return self.table([name], ['0 1']) if node[2] else name
        if kind == 'and':
            return self.table([self.expression(node[1]), self.expression(node[2])], ['11 1'])
        if kind == 'or':
            return self.table([self.expression(node[1]), self.expression(node[2])], ['1- 1', '-1 1'])
        if kind == 'mux':
            return self.table([self.expression(node[1]), self.expression(node[2]), self.expression(node[3])],
                              ['11- 1', '0-1 1'])
        fail(f'unknown node {kind}')

    def blif(self, output):
        lines = ['.model patch', '.inputs ' + ' '.join(f'l{i}' for i in range(len(self.leaves))),
                 '.outputs target']
        for inputs, name, rows in self.names:
            lines.append('.names ' + ' '.join(inputs + [name]))
            lines += rows
        lines.append(f'.names {output} target')
        lines.append('1 1')
        lines.append('.end')
        return '\n'.join(lines) + '\n'


def run_abc(blif, library, workdir, tag):
    source = os.path.join(workdir, f'{tag}.blif')
    mapped = os.path.join(workdir, f'{tag}_mapped.blif')
    genlib = os.path.join(workdir, 'spares.genlib')
    with open(source, 'w') as handle:
        handle.write(blif)
    with open(genlib, 'w') as handle:
        handle.write(library)
    best = None
    for script in ('strash; dch -f; map -a', 'strash; resyn2; dch -f; map -a; mfs2', 'strash; map -a'):
        commands = f'read_library {genlib}; read_blif {source}; {script}; write_blif {mapped}'
        result = subprocess.run(['yosys-abc', '-q', commands], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped):
            continue
        gates = read_mapped(mapped)
        os.remove(mapped)
        if best is None or len(gates) < len(best):
            best = gates
    if best is None:
        fail(f'mapping of {tag} failed')
    return best


def read_mapped(path):
    text = open(path).read().replace('\\\n', ' ')
    gates = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == '.gate':
            pins = dict(field.split('=', 1) for field in fields[2:])
            gates.append((fields[1], pins))
        elif fields[0] == '.names':
            gates.append(('.names', fields[1:]))
    return gates


# search

def popcount(value):
    return value.bit_count()


class Search:
    def __init__(self, literals, mask, width=5):
        self.literals = literals
        self.mask = mask
        self.width = width
        self.memo = {}
        self.visits = 0

    def solve(self, on, off, depth, budget):
        if on == 0:
            return 0, ('const', 0)
        if off == 0:
            return 0, ('const', 1)
        key = (on, off, depth)
        if key in self.memo:
            found = self.memo[key]
            return found if found and found[0] < budget else None
        self.visits += 1
        best = None
        covering = []
        inside = []
        for value, reference, inverted, cost in self.literals:
            covers = on & ~value == 0
            clear = value & off == 0
            if covers and clear:
                if best is None or cost < best[0]:
                    best = (cost, ('lit', reference, inverted))
            elif covers:
                covering.append((popcount(value & off), cost, value, reference, inverted))
            elif clear and value & on:
                inside.append((popcount(on & ~value), cost, value, reference, inverted))
        if best is not None and best[0] == 0 or depth == 0 or self.visits > 3000:
            self.memo[key] = best
            return best if best and best[0] < budget else None
        limit = min(budget, best[0] if best else budget)
        covering.sort(key=lambda item: (item[0], item[1]))
        inside.sort(key=lambda item: (item[0], item[1]))
        for _, cost, value, reference, inverted in covering[:self.width]:
            if cost + 1 >= limit:
                continue
            found = self.solve(on, off & value, depth - 1, limit - cost - 1)
            if found:
                best = (found[0] + cost + 1, ('and', ('lit', reference, inverted), found[1]))
                limit = best[0]
        for _, cost, value, reference, inverted in inside[:self.width]:
            if cost + 1 >= limit:
                continue
            found = self.solve(on & ~value, off, depth - 1, limit - cost - 1)
            if found:
                best = (found[0] + cost + 1, ('or', ('lit', reference, inverted), found[1]))
                limit = best[0]
        if depth >= 2 and limit > 2:
            selects = []
            for value, reference, inverted, cost in self.literals:
                if inverted or value & on == 0 or on & ~value == 0:
                    continue
                impurity = 0
                for half in (value, ~value):
                    ones, zeros = popcount(on & half), popcount(off & half)
                    impurity += ones * zeros / max(1, ones + zeros)
                selects.append((impurity, value, reference))
            selects.sort(key=lambda item: item[0])

            # rank the likeliest selects by how well one literal fits each side
            ranked = []
            for _, value, reference in selects[:30]:
                error = 0
                for half in (value, ~value):
                    half_on, half_off = on & half, off & half
                    error += min(popcount(half_on & ~literal) + popcount(half_off & literal)
                                 for literal, _, _, _ in self.literals)
                ranked.append((error, value, reference))
            ranked.sort(key=lambda item: item[0])
            for _, value, reference in ranked[:self.width]:
                high = self.solve(on & value, off & value, depth - 1, limit - 1)
                if not high:
                    continue
                low = self.solve(on & ~value, off & ~value, depth - 1, limit - 1 - high[0])
                if not low:
                    continue
                best = (high[0] + low[0] + 1, ('mux', ('lit', reference, False), high[1], low[1]))
                limit = best[0]
        self.memo[key] = best
        return best if best and best[0] < budget else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--revised', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--vectors', type=int, default=65536)
    parser.add_argument('--rounds', type=int, default=2)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--hold', default='scan_en=0')
    parser.add_argument('--ignore', default='scan_out*')
    parser.add_argument('--verbose', action='store_true')
    arguments = parser.parse_args()

    count = max(64, arguments.vectors // 64 * 64)
    mask = (1 << count) - 1
    spares = arguments.spares.split()
    held = {}
    for item in arguments.hold.split(','):
        if item:
            name, value = item.split('=')
            held[name] = int(value)
    os.makedirs(arguments.out, exist_ok=True)

    # inputs
    cells = read_liberty(arguments.liberty)
    log(f'liberty: {len(cells)} cells')
    base_netlist = read_netlist(arguments.base)
    log(f'base: {len(base_netlist.instances)} instances')
    revised_netlist = read_netlist(arguments.revised)
    log(f'revised: {len(revised_netlist.instances)} instances')

    def base_skip(name, cell):
        return name.startswith('spare_')

    base = Design(base_netlist, cells, held, base_skip)
    revised = Design(revised_netlist, cells, held, lambda name, cell: False)
    log(f'base: {len(base.gates)} gates, {len(base.registers)} registers; '
        f'revised: {len(revised.gates)} gates, {len(revised.registers)} registers')

    # boundary correspondence
    base_keys = set(base.boundary)
    revised_keys = set(revised.boundary)
    only_revised = sorted(revised_keys - base_keys)
    new_registers = sorted(n for n in revised.registers if n not in base.registers)
    removed_registers = sorted(n for n in base.registers if n not in revised.registers)
    for key in only_revised:
        if not key.startswith('reg:') or key.split(':')[1] not in new_registers:
            log(f'warning: revised boundary {key} has no base counterpart, it gets its own values')
    if sorted(base.outputs) != sorted(revised.outputs) or sorted(base.inputs) != sorted(revised.inputs):
        fail('the port lists differ')

    # signatures
    values = make_values(base_keys | revised_keys, count, arguments.seed)
    base_signature = base.simulate(values, count)
    revised_signature = revised.simulate(values, count)
    log('simulated')

    # second vector set, to reject patches that only fit the first
    trial_values = make_values(base_keys | revised_keys, count, arguments.seed + 500)
    trial_base = base.simulate(trial_values, count)
    trial_revised = revised.simulate(trial_values, count)
    log('simulated again for trials')
    base_next = base.next_states(base_signature, count)
    revised_next = revised.next_states(revised_signature, count)

    # changes
    changed = []
    for name in sorted(revised_next):
        if name in base_next and base_next[name] != revised_next[name]:
            changed.append(name)
    ignored = [bit for bit in revised.outputs if any(fnmatch.fnmatchcase(bit, p) for p in arguments.ignore.split())]
    compared = [bit for bit in revised.outputs if bit not in ignored]
    changed_outputs = [bit for bit in compared
                       if base_signature[base.net_index[bit]] != revised_signature[revised.net_index[bit]]]
    log(f'new registers: {new_registers}')
    log(f'changed registers: {changed}')
    log(f'changed outputs: {changed_outputs}')
    if removed_registers:
        log(f'registers only in the base: {removed_registers}')

    # base nets by function
    lookup = defaultdict(list)
    for index, value in enumerate(base_signature):
        if value is None:
            continue
        ones = popcount(value)
        if ones < RARE or ones > count - RARE:
            continue
        lookup[value].append(index)

    def identity(gate):
        names = gate[6]
        return len(names) == 1 and gate[4] in cells and cells[gate[4]].outputs.get(gate[5]) == names[0]

    def root(index):
        while True:
            source = base.driver.get(index)
            if not source or source[0] != 'gate' or not identity(base.gates[source[1]]):
                return index
            index = base.gates[source[1]][1][0]

    def copies(index):
        start = root(index)
        group = [start]
        queue = deque([start])
        while queue:
            current = queue.popleft()
            for reader in base.readers[current]:
                gate = base.gates[reader]
                if identity(gate) and gate[2] not in group:
                    group.append(gate[2])
                    queue.append(gate[2])
        group.remove(index)
        return [index] + group

    def base_match(value, prefer=None):
        found = lookup.get(value)
        if not found:
            return None
        roots = sorted({root(i) for i in found}, key=lambda i: (prefer(i) if prefer else 0, base.level.get(i, 0), i))
        return roots[0]

    new_keys = {f'reg:{name}:{pin}': name for name in new_registers for pin in revised.registers[name][0].outputs}
    new_by_net = {revised.boundary[key]: name for key, name in new_keys.items() if key in revised.boundary}

    scratch = tempfile.TemporaryDirectory(prefix='metal_fix_')
    workdir = scratch.name
    library = spare_library(cells, spares)

    def revised_cone_patch(target_index):
        patch = Patch()
        made = {}

        def build(index):
            if index in made:
                return made[index]
            value = revised_signature[index]
            name = revised.net_names[index]
            source = revised.driver.get(index)
            if index in new_by_net:
                result = patch.leaf(('register', new_by_net[index]))
            elif name in held or name.startswith('$const') or (source and source[0] == 'gate' and not revised.gates[source[1]][1]):
                constant = 1 if value == mask else 0
                result = patch.table([], ['1'] if constant else [])
            elif base_match(value) is not None:
                result = patch.leaf(('net', base_match(value)))
            elif base_match(mask ^ value) is not None:
                result = patch.table([patch.leaf(('net', base_match(mask ^ value)))], ['0 1'])
            elif source and source[0] == 'gate':
                evaluate, inputs, _, _, _, _, _ = revised.gates[source[1]]
                result = patch.table([build(i) for i in inputs], truth_rows(evaluate, len(inputs)))
            else:
                fail(f'revised net {name} has no counterpart in the base')
            made[index] = result
            return result

        return patch, build(target_index)

    def literal_pool(target_index, old_index):
        pool = []
        seen = set()

        def add(value, reference):
            if value is None or value in seen:
                return
            ones = popcount(value)
            if ones < RARE or ones > count - RARE:
                return
            seen.add(value)
            pool.append((value, reference))

        if old_index is not None:
            add(base_signature[old_index], ('net', old_index))
        for name in new_registers:
            index = revised.boundary.get(f'reg:{name}:Q')
            if index is not None:
                add(revised_signature[index], ('register', name))
        cone = revised.fanin(target_index, 12, 4000)
        for index in sorted(cone, key=lambda i: cone[i]):
            value = revised_signature[index]
            for candidate in (value, mask ^ value):
                match = base_match(candidate)
                if match is not None:
                    add(base_signature[match], ('net', match))
            if len(pool) > 250:
                break
        if old_index is not None:
            around = base.fanin(old_index, 4, 400)
            for index in sorted(around, key=lambda i: around[i])[:150]:
                match = root(index)
                add(base_signature[match], ('net', match))
        literals = []
        for value, reference in pool:
            literals.append((value, reference, False, 0))
            if mask ^ value not in seen:
                literals.append((mask ^ value, reference, True, 1))
        return literals

    def trial(patch, gates, target_index):
        wires = {}
        for position, reference in enumerate(patch.leaves):
            if reference[0] == 'net':
                wires[f'l{position}'] = trial_base[reference[1]]
            else:
                wires[f'l{position}'] = trial_values[f'reg:{reference[1]}:Q']
        pending = list(gates)
        while pending:
            progress = False
            for cell_name, pins in list(pending):
                if cell_name in ('ZERO', 'ONE'):
                    wires[pins['Y']] = mask if cell_name == 'ONE' else 0
                    pending.remove((cell_name, pins))
                    progress = True
                    continue
                output_pin = next(iter(cells[cell_name].outputs))
                names, evaluate = compile_function(cells[cell_name].outputs[output_pin])
                if all(pins[p] in wires for p in names):
                    wires[pins[output_pin]] = evaluate(mask, *[wires[pins[p]] for p in names])
                    pending.remove((cell_name, pins))
                    progress = True
            if not progress:
                return False
        return wires.get('target') == trial_revised[target_index]

    def solve_target(label, target, target_index, old_index, prefer=None):
        expected = trial_revised[target_index]
        match = base_match(target, prefer)
        if match is not None and trial_base[match] == expected:
            return {'kind': 'net', 'net': match, 'gates': []}, 0
        for name in new_registers:
            index = revised.boundary.get(f'reg:{name}:Q')
            if index is not None and revised_signature[index] == target and trial_values[f'reg:{name}:Q'] == expected:
                return {'kind': 'register', 'name': name, 'gates': []}, 0
        if target in (0, mask) and expected == target:
            return {'kind': 'const', 'value': 1 if target else 0, 'gates': []}, 0

        # the revised cone first, so that it wins a tie
        options = []
        patch, output = revised_cone_patch(target_index)
        options.append(('cone', patch, output))

        # forms around the old function, then a free search
        literals = literal_pool(target_index, old_index)
        forms = []
        if old_index is not None:
            old = base_signature[old_index]
            reference = ('lit', ('net', old_index), False)
            if old & ~target == 0:
                forms.append(('or', target & ~old, mask ^ target, lambda h: ('or', reference, h)))
            if target & ~old == 0:
                forms.append(('and', target, old & ~target, lambda h: ('and', reference, h)))
            difference = old ^ target
            selects = [(popcount(value), value, ref, inverted) for value, ref, inverted, cost in literals
                       if cost == 0 and difference & ~value == 0]
            selects.sort(key=lambda item: item[0])
            for _, value, ref, inverted in selects[:3]:
                forms.append(('mux', target & value, ~target & value & mask,
                              lambda h, ref=ref: ('mux', ('lit', ref, False), h, reference)))
        forms.append(('search', target, mask ^ target, lambda h: h))
        visits = 0
        for method, on, off, wrap in forms:
            search = Search(literals, mask)
            found = search.solve(on, off, 3 if method != 'search' else 4, 12)
            visits += search.visits
            if found:
                patch = Patch()
                node = wrap(found[1])
                output = patch.expression(node)
                options.append((method, patch, output))
                if arguments.verbose:
                    log(f'  {label}: {method} {show(node, base)}')

        best = None
        for method, patch, output in options:
            gates = run_abc(patch.blif(output), library, workdir, f'{label}_{method}')
            cost = sum(1 for g in gates if g[0] not in ('ZERO', 'ONE', '.names') and g[0] != buffer_cell)
            works = trial(patch, gates, target_index)
            log(f'  {label}: {method} gives {cost} cells ({len(literals)} literals, {visits} nodes)'
                + ('' if works else ', rejected on the second vector set'))
            if works and (best is None or cost < best[1]):
                best = ({'kind': 'logic', 'patch': patch, 'gates': gates}, cost)
        if best is None:
            fail(f'no patch for {label} holds on the second vector set')
        return best

    buffer_cell = None
    for spare in spares:
        function = next(iter(cells[spare].outputs.values()))
        if function_inputs(function) == [function.strip()]:
            buffer_cell = spare

    # patch per target
    targets = []
    for name in new_registers:
        cell, connections = revised.registers[name]
        for pin in cell.inputs:
            if pin in connections and pin != 'CLK':
                index = connections[pin]
                targets.append(('register', name, pin, revised_signature[index], index, None))
    for name in changed:
        pin = base.data_pin(name)
        old_index = base.registers[name][1][pin]
        revised_pin = revised.data_pin(name)
        index = revised.registers[name][1][revised_pin]
        targets.append(('endpoint', name, pin, revised_next[name], index, old_index))
    for bit in changed_outputs:
        targets.append(('output', bit, None, revised_signature[revised.net_index[bit]], revised.net_index[bit],
                        base.net_index[bit]))

    reset_readers = defaultdict(int)
    for name, (cell, connections) in base.registers.items():
        for pin, index in connections.items():
            if 'RESET' in pin:
                reset_readers[root(index)] += 1

    solutions = []
    for kind, name, pin, value, index, old_index in targets:
        label = re.sub(r'\W+', '_', f'{name}_{pin}')
        prefer = (lambda i: -reset_readers.get(i, 0)) if pin and 'RESET' in pin else None
        solution, cost = solve_target(label, value, index, old_index, prefer)
        solutions.append((kind, name, pin, old_index, solution, cost))
        log(f'{kind} {name} {pin or ""}: {cost} spare cells')

    # gates and signals
    gates = []
    gate_key = {}
    cells_by_target = {}

    def signal_of(reference):
        if reference[0] == 'net':
            return {'net': [base.net_names[i] for i in copies(reference[1])]}
        if reference[0] == 'register':
            return {'register': reference[1]}
        return {'const': reference[1]}

    def key_of(signal):
        return json.dumps(signal, sort_keys=True)

    def emit(solution, label):
        if solution['kind'] == 'net':
            return signal_of(('net', solution['net']))
        if solution['kind'] == 'register':
            return {'register': solution['name']}
        if solution['kind'] == 'const':
            return {'const': solution['value']}
        patch = solution['patch']
        wires = {f'l{i}': signal_of(reference) for i, reference in enumerate(patch.leaves)}
        used = defaultdict(int)
        pending = list(solution['gates'])
        progress = True
        while pending and progress:
            progress = False
            for gate in list(pending):
                cell_name, pins = gate
                if cell_name == '.names':
                    fail('mapped patch holds an unmapped table')
                output_pin = next(iter(cells[cell_name].outputs)) if cell_name in cells else 'Y'
                output = pins.get(output_pin) if cell_name in cells else pins.get('Y')
                inputs = {p: n for p, n in pins.items() if p != output_pin}
                if any(n not in wires for n in inputs.values()):
                    continue
                pending.remove(gate)
                progress = True
                if cell_name == 'ZERO':
                    wires[output] = {'const': 0}
                    continue
                if cell_name == 'ONE':
                    wires[output] = {'const': 1}
                    continue
                if cell_name == buffer_cell:
                    wires[output] = wires[inputs[function_inputs(cells[cell_name].outputs[output_pin])[0]]]
                    continue
                signals = {p: wires[n] for p, n in sorted(inputs.items())}
                key = (cell_name, key_of(signals))
                if key not in gate_key:
                    gate_name = f'eco_g{len(gates)}'
                    gate_key[key] = gate_name
                    gates.append({'name': gate_name, 'cell': cell_name, 'inputs': signals,
                                  'output_pin': output_pin})
                used[cell_name] += 1
                wires[output] = {'gate': gate_key[key]}
        if pending:
            fail(f'mapped patch for {label} does not form a cone')
        cells_by_target[label] = dict(used)
        return wires['target']

    registers = {}
    endpoints = []
    outputs = []
    for kind, name, pin, old_index, solution, cost in solutions:
        signal = emit(solution, f'{name} {pin or ""}'.strip())
        if kind == 'register':
            entry = registers.setdefault(name, {'name': name, 'inputs': {}})
            entry['inputs'][pin] = signal
        elif kind == 'endpoint':
            endpoints.append({'instance': name, 'pin': pin, 'old_net': base.net_names[old_index], 'signal': signal})
        else:
            outputs.append({'port': name, 'signal': signal})

    # clock domain of new registers
    by_clock = defaultdict(list)
    for name, (cell, connections) in revised.registers.items():
        if 'CLK' in connections:
            by_clock[connections['CLK']].append(name)
    for name in new_registers:
        cell, connections = revised.registers[name]
        prefix = name.rsplit('.', 1)[0] + '.' if '.' in name else ''
        same = [n for n in by_clock.get(connections.get('CLK'), []) if n in base.registers]
        same.sort(key=lambda n: (not n.startswith(prefix), n))
        registers[name]['clock_like'] = same
        registers[name]['reset_value'] = cell.reset_value if cell.reset_value is not None else 0

    spare_count = defaultdict(int)
    for gate in gates:
        spare_count[gate['cell']] += 1
    register_cell = next(iter({base_netlist.instances[n][0] for n in base_netlist.instances
                               if n.startswith('spare_') and cells.get(base_netlist.instances[n][0])
                               and cells[base_netlist.instances[n][0]].sequential == 'ff'}), None)
    if new_registers:
        spare_count[register_cell or 'flop'] = len(new_registers)
    available = defaultdict(int)
    for name, (cell_name, _) in base_netlist.instances.items():
        if name.startswith('spare_'):
            available[cell_name] += 1
    short = {c: n for c, n in spare_count.items() if n > available.get(c, 0)}
    if short:
        fail(f'the layout lacks spare cells: needs {dict(spare_count)}, has {dict(available)}')
    result = {
        'gates': gates,
        'registers': [registers[n] for n in new_registers],
        'endpoints': endpoints,
        'outputs': outputs,
        'summary': {
            'changed_registers': changed,
            'new_registers': new_registers,
            'removed_registers': removed_registers,
            'changed_outputs': changed_outputs,
            'spare_cells_by_type': dict(sorted(spare_count.items())),
            'spare_cells_available': {c: available[c] for c in sorted(spare_count)},
            'cells_by_target': cells_by_target,
        },
    }

    # check on fresh vectors
    gate_output = {g['name']: g for g in gates}
    for round_number in range(arguments.rounds):
        values = make_values(base_keys | revised_keys, count, arguments.seed + 1000 + round_number)
        base_signature = base.simulate(values, count)
        revised_signature = revised.simulate(values, count)
        computed = {}

        def value_of(signal):
            if 'net' in signal:
                first = base_signature[base.net_index[signal['net'][0]]]
                for other in signal['net'][1:]:
                    if base_signature[base.net_index[other]] != first:
                        fail(f'nets {signal["net"][0]} and {other} differ')
                return first
            if 'register' in signal:
                return values[f'reg:{signal["register"]}:Q']
            if 'const' in signal:
                return mask if signal['const'] else 0
            name = signal['gate']
            if name not in computed:
                gate = gate_output[name]
                names, evaluate = compile_function(cells[gate['cell']].outputs[gate['output_pin']])
                computed[name] = evaluate(mask, *[value_of(gate['inputs'][p]) for p in names])
            return computed[name]

        override = {(e['instance'], e['pin']): value_of(e['signal']) for e in endpoints}
        base_next = base.next_states(base_signature, count, override)
        revised_next = revised.next_states(revised_signature, count)
        mismatches = []
        for name, value in revised_next.items():
            if name in registers:
                cell, connections = revised.registers[name]
                for pin, signal in registers[name]['inputs'].items():
                    if value_of(signal) != revised_signature[connections[pin]]:
                        mismatches.append(f'{name} {pin}')
            elif base_next.get(name) != value:
                mismatches.append(name)
        patched_outputs = {o['port']: o['signal'] for o in outputs}
        for bit in compared:
            expected = revised_signature[revised.net_index[bit]]
            actual = value_of(patched_outputs[bit]) if bit in patched_outputs else base_signature[base.net_index[bit]]
            if actual != expected:
                mismatches.append(f'output {bit}')
        if mismatches:
            fail(f'check round {round_number + 1} fails at {len(mismatches)} points: {mismatches[:10]}')
        log(f'check round {round_number + 1}: {len(revised_next)} registers and {len(revised.outputs)} outputs agree')
    result['summary']['check'] = f'{arguments.rounds} rounds of {count} vectors agree'

    with open(os.path.join(arguments.out, 'patch.json'), 'w') as handle:
        json.dump(result, handle, indent=1)

    # readable summary
    lines = [f'base     {arguments.base}', f'revised  {arguments.revised}', '']
    lines.append(f'new registers: {", ".join(new_registers) or "none"}')
    lines.append(f'changed registers: {", ".join(changed) or "none"}')
    lines.append(f'changed outputs: {", ".join(changed_outputs) or "none"}')
    lines.append(f'registers only in the base: {", ".join(removed_registers) or "none"}')
    lines.append('')
    lines.append(f'{"target":50} cells')
    for label, used in cells_by_target.items():
        lines.append(f'{label:50} {sum(used.values()):3}  ' + ' '.join(f'{c}:{n}' for c, n in sorted(used.items())))
    lines.append('')
    lines.append('spare cells after sharing: '
                 + ', '.join(f'{c} {n} of {available[c]}' for c, n in sorted(spare_count.items())))
    if ignored:
        lines.append(f'outputs not compared: {", ".join(ignored)}')
    lines.append('')
    for gate in gates:
        inputs = ' '.join(f'{p}={describe(s)}' for p, s in gate['inputs'].items())
        lines.append(f'{gate["name"]:8} {gate["cell"]:16} {inputs}')
    for name in new_registers:
        entry = registers[name]
        inputs = ' '.join(f'{p}={describe(s)}' for p, s in entry['inputs'].items())
        lines.append(f'register {name}: {inputs}, clocked like {entry["clock_like"][0] if entry["clock_like"] else "?"}'
                     f' and {len(entry["clock_like"]) - 1} more')
    for entry in endpoints:
        lines.append(f'endpoint {entry["instance"]}/{entry["pin"]}: {entry["old_net"]} -> {describe(entry["signal"])}')
    for entry in outputs:
        lines.append(f'output {entry["port"]} -> {describe(entry["signal"])}')
    lines.append('')
    lines.append(result['summary']['check'])
    with open(os.path.join(arguments.out, 'patch.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    log(f'wrote {arguments.out}/patch.json and patch.txt')
    scratch.cleanup()


def show(node, base):
    if node[0] == 'const':
        return str(node[1])
    if node[0] == 'lit':
        name = base.net_names[node[1][1]] if node[1][0] == 'net' else node[1][1]
        return ('!' if node[2] else '') + name
    return node[0] + '(' + ', '.join(show(n, base) for n in node[1:]) + ')'


def describe(signal):
    if 'net' in signal:
        more = len(signal['net']) - 1
        return signal['net'][0] + (f' (+{more} copies)' if more else '')
    if 'gate' in signal:
        return signal['gate']
    if 'register' in signal:
        return 'register ' + signal['register']
    return f'const {signal["const"]}'


START = time.time()

if __name__ == '__main__':
    main()
