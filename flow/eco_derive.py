import argparse
import fnmatch
import itertools
import re
import sys
import threading

INSTANCE = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}

PREFIX = 'sky130_fd_sc_hd__'
SEQUENTIAL = re.compile(r'^(s?e?df|sedf|edf|dlx|dlr|s?dlclkp)')
TRANSPARENT = re.compile(r'^((clk)?buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$')
RESUBSTITUTIONS = [
    ('and2_1', 'A', 'B', lambda old, other: old & other),
    ('and2b_1', 'B', 'A_N', lambda old, other: old & ~other),
    ('or2_1', 'A', 'B', lambda old, other: old | other),
    ('or2b_1', 'A', 'B_N', lambda old, other: old | ~other),
    ('xor2_1', 'A', 'B', lambda old, other: old ^ other),
]
INNER_GATES = [
    ('and2_1', lambda first, second: first & second),
    ('and2b_1', lambda first, second: ~first & second),
    ('or2_1', lambda first, second: first | second),
    ('nor2_1', lambda first, second: ~(first | second)),
]
CLOCK_PINS = {'clk0', 'clk1', 'CLK', 'CLK_N', 'GATE', 'GATE_N', 'GCLK'}
SCAN_PINS = {'SCD', 'SCE'}


class EcoError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


# LIBRARY

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';').lower()
                elif words[0] == 'USE' and macro and pin and words[1].rstrip(';') in ('POWER', 'GROUND'):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def function(master):
    return re.sub(r'_\d+$', '', master[len(PREFIX):]) if master.startswith(PREFIX) else master


# NETLIST

class Netlist:
    def __init__(self, path, directions):
        with open(path) as netlist:
            text = netlist.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), net_name(match.group(2))
            if master in KEYWORDS:
                continue
            if master not in directions:
                raise EcoError(f'{path}: no LEF for {master} at {name}')
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith('{'):
                    bits = [bit for bit in net.strip('{}').split(',') if bit.strip()]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    continue
                if direction == 'output':
                    if net in self.driver:
                        raise EcoError(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    @classmethod
    def edited(cls, release, cells, connections, moves, absorbed):
        # The release netlist with the edit made: new cells, moved pins and the release
        # gates that the edit takes out.
        view = cls.__new__(cls)
        view.ports = dict(release.ports)
        view.directions = release.directions
        view.cells = dict(release.cells)
        for last, *_ in absorbed:
            del view.cells[last]
        pins = {}
        for label, pin, kind, net in connections:
            if kind == 'new' and label not in release.cells and net in release.driver:
                raise EcoError(f'new net {net} has the name of a release net')
            pins.setdefault(label, {})[pin] = net
        for label, master in cells.items():
            if label in release.cells:
                raise EcoError(f'new cell {label} has the name of a release cell')
            view.cells[label] = (master, pins.get(label, {}))
        for name, pin, kind, net in moves:
            master, old_pins = view.cells[name]
            view.cells[name] = (master, dict(old_pins, **{pin: net}))
        view.driver = {}
        view.loads = {}
        for name, (master, cell_pins) in view.cells.items():
            for pin, net in cell_pins.items():
                direction = view.directions[master].get(pin)
                if direction == 'output':
                    if net in view.driver:
                        raise EcoError(f'edited netlist: net {net} has two drivers')
                    view.driver[net] = (name, pin)
                elif direction is not None:
                    view.loads.setdefault(net, []).append((name, pin))
        return view

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == 'input'}


# LOGIC FUNCTIONS

def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    if re.search(r"[']", text):
        raise EcoError(f'function {text!r} uses a form that is not read')
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    return names, compile(expression, text, 'eval')


# SIGNATURES

# Every net is simulated on the same random words at the leaves (register, latch and SRAM
# outputs by instance name, and ports), so nets of the two netlists with the same word
# are taken as the same signal. The proof of the routed netlist against the patched RTL
# settles whether they are.
class Signatures:
    def __init__(self, functions, width, seed):
        self.functions = functions
        self.random_width = width
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}
        self.counterexamples = []

    # A counterexample of the check below adds one bit to every word: its leaves take the
    # values that the solver found, every other leaf a value of its own hash.
    def add_counterexample(self, values):
        self.counterexamples.append(values)
        self.width = self.random_width + len(self.counterexamples)
        self.mask = (1 << self.width) - 1

    def leaf_word(self, key):
        import hashlib
        words = []
        count = 0
        while count * 256 < self.random_width:
            digest = hashlib.sha256(f'{self.seed}:{count}:{key}'.encode()).digest()
            words.append(int.from_bytes(digest, 'little'))
            count += 1
        value = 0
        for word in reversed(words):
            value = (value << 256) | word
        value &= (1 << self.random_width) - 1
        for index, values in enumerate(self.counterexamples):
            if key in values:
                bit = values[key]
            else:
                bit = hashlib.sha256(f'{self.seed}:x{index}:{key}'.encode()).digest()[0] & 1
            value |= bit << (self.random_width + index)
        return value

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise EcoError(f'no function for {master}/{pin}')
            self.compiled[key] = compile_function(text)
        names, code = self.compiled[key]
        return eval(code, {}, {name: inputs[name] for name in names}) & self.mask


def leaf(netlist, name):
    master, _ = netlist.cells[name]
    kind = function(master)
    return not master.startswith(PREFIX) or SEQUENTIAL.match(kind)


def signature_of(netlist, signatures, memo, net):
    if net in memo:
        return memo[net]
    if net not in netlist.driver:
        value = signatures.leaf_word(('port' if net in netlist.ports else 'open') + ':' + net)
        memo[net] = value
        return value
    name, pin = netlist.driver[net]
    master, _ = netlist.cells[name]
    if leaf(netlist, name):
        value = signatures.leaf_word(f'leaf:{name}:{pin}')
    else:
        inputs = {input_pin: signature_of(netlist, signatures, memo, input_net)
                  for input_pin, input_net in netlist.inputs(name).items()}
        value = signatures.evaluate(master, pin, inputs)
    memo[net] = value
    return value


def distinctive(signatures, value):
    ones = bin(value).count('1')
    return min(ones, signatures.width - ones) >= signatures.width // 64


# DERIVATION

def derive(release, patched, signatures, inserted_ports, search_limit=4000, pair_limit=400):
    release_memo = {}
    patched_memo = {}

    def release_signature(net):
        return signature_of(release, signatures, release_memo, net)

    def patched_signature(net):
        return signature_of(patched, signatures, patched_memo, net)

    # Every net of the release, and for each signature the net nearest its source
    available = {}
    copies = {}
    for net in sorted(release.driver):
        value = release_signature(net)
        if not distinctive(signatures, value):
            continue
        copies.setdefault(value, []).append(net)
        name, _ = release.driver[net]
        kind = function(release.cells[name][0])
        rank = 1 if TRANSPARENT.match(kind) else 0
        if value not in available or rank < available[value][0]:
            available[value] = (rank, net)
    for port, direction in release.ports.items():
        if direction == 'input':
            value = release_signature(port)
            if distinctive(signatures, value) and value not in available:
                available[value] = (0, port)

    changed = []
    added = []
    for name in sorted(patched.cells):
        if not leaf(patched, name):
            continue
        master, _ = patched.cells[name]
        if name not in release.cells:
            added.append(name)
            continue
        release_master, release_pins = release.cells[name]
        for pin, net in sorted(patched.inputs(name).items()):
            if pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if pin not in release_pins:
                raise EcoError(f'{name}: pin {pin} is not on the release cell {release_master}')
            if patched_signature(net) != release_signature(release_pins[pin]):
                changed.append((name, pin, net))
    removed = sorted(name for name in release.cells if leaf(release, name) and name not in patched.cells
                     and release.cells[name][0].startswith(PREFIX))
    for port, direction in sorted(patched.ports.items()):
        if direction == 'output' and port in release.ports and not fnmatch.fnmatchcase(port, inserted_ports):
            if patched_signature(port) != release_signature(port):
                raise EcoError(f'output {port} changes outside a register, which the method does not cover')

    # Cones of the changed inputs, down to signals that the release has
    added_set = set(added)
    cell_numbers = itertools.count()
    net_numbers = itertools.count()
    cells = {}
    created = {}
    nets = {}
    connections = []

    def instance_for(name):
        if name in created:
            return created[name]
        master, pins = patched.cells[name]
        is_leaf = leaf(patched, name)
        if is_leaf:
            label = name
            cells[label] = scan_master(master)
        else:
            label = f'eco1_g{next(cell_numbers)}'
            cells[label] = master
        created[name] = label

        # Outputs first, so that a register's own output can feed its data cone
        for pin, net in sorted(pins.items()):
            if patched.directions[master].get(pin) != 'output':
                continue
            nets[net] = ('new', net if is_leaf else f'eco1_n{next(net_numbers)}')
            connections.append((label, pin) + nets[net])
        for pin, net in sorted(patched.inputs(name).items()):
            if is_leaf and pin in CLOCK_PINS:
                continue
            connections.append((label, pin) + realise(net))
        return label

    def realise(net):
        value = patched_signature(net)
        if value in available and distinctive(signatures, value):
            return ('release', available[value][1])
        if net in nets:
            return nets[net]
        if net not in patched.driver:
            raise EcoError(f'patched net {net} has no driver and no match in the release')
        name, _ = patched.driver[net]
        kind = function(patched.cells[name][0])
        if leaf(patched, name) and name not in added_set:
            raise EcoError(f'patched net {net} comes from {name}, which the release has in another form')
        if TRANSPARENT.match(kind) and not leaf(patched, name):
            nets[net] = realise(patched.inputs(name)['A'])
            return nets[net]
        instance_for(name)
        return nets[net]

    spent = {}
    for name in added:
        before = len(created)
        instance_for(name)
        spent[name] = len(created) - before
    def cost(net, seen):
        if net in seen or net in nets:
            return 0
        seen.add(net)
        value = patched_signature(net)
        if value in available and distinctive(signatures, value):
            return 0
        if net not in patched.driver:
            return 1 << 30
        name, _ = patched.driver[net]
        if leaf(patched, name):
            return 0 if name in added_set else 1 << 30
        total = 0 if TRANSPARENT.match(function(patched.cells[name][0])) else 1
        for input_net in patched.inputs(name).values():
            total += cost(input_net, seen)
        return total

    def cone(net, limit):
        found = []
        queue = [net]
        seen = {net}
        while queue and len(found) < limit:
            current = queue.pop(0)
            found.append(current)
            if current not in patched.driver:
                continue
            name, _ = patched.driver[current]
            if leaf(patched, name):
                continue
            for input_net in sorted(patched.inputs(name).values()):
                if input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
        return found

    def release_cone(net, limit):
        found = []
        queue = [net]
        seen = {net}
        while queue and len(found) < limit:
            current = queue.pop(0)
            if current in release.driver and distinctive(signatures, release_signature(current)):
                found.append(current)
            if current not in release.driver:
                continue
            name, _ = release.driver[current]
            if leaf(release, name):
                continue
            for input_net in sorted(release.inputs(name).values()):
                if input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
        return found

    # Failing that, the signal beside the release net may be one gate on two signals of
    # the patched cone.
    def pair_search(name, pin, net, release_net, old, new):
        candidates = [(('patched', candidate), patched_signature(candidate)) for candidate in cone(net, pair_limit)]
        candidates += [(('release', candidate), release_signature(candidate))
                       for candidate in release_cone(release_net, pair_limit)]
        best = None
        for outer in RESUBSTITUTIONS[:4]:
            gate, old_pin, other_pin, joined = outer
            # The other signal is free where the old one decides alone.
            if gate.startswith('and2b'):
                must_zero, must_one = new, old & ~new
            elif gate.startswith('and2'):
                must_one, must_zero = new, old & ~new
            elif gate.startswith('or2b'):
                must_zero, must_one = ~old & new & mask, ~old & ~new & mask
            else:
                must_one, must_zero = ~old & new & mask, ~old & ~new & mask
            if gate.startswith(('and2', 'and2b')) and new & ~old & mask:
                continue
            if gate.startswith(('or2', 'or2b')) and old & ~new & mask:
                continue
            for first_index, (first, first_word) in enumerate(candidates):
                for second, second_word in candidates[first_index + 1:]:
                    for inner in INNER_GATES:
                        for swap in (False, True):
                            a, b = (second_word, first_word) if swap else (first_word, second_word)
                            word = inner[1](a, b) & mask
                            if word & must_one == must_one and word & must_zero == 0:
                                seen = set()
                                price = sum(cost(item[1], seen) if item[0] == 'patched' else 0
                                            for item in (first, second))
                                if best is None or price < best[0]:
                                    pins = inner_pins(inner[0])
                                    pair = (second, first) if swap else (first, second)
                                    best = (price, pair[0], pair[1], inner, pins[0], pins[1], outer)
        return best

    def source_of(item):
        return realise(item[1]) if item[0] == 'patched' else ('release', item[1])

    # Last, the release net may be cleared by one signal and set by another.
    def mask_search(net, release_net, old, new):
        candidates = [(('patched', candidate), patched_signature(candidate)) for candidate in cone(net, pair_limit)]
        candidates += [(('release', candidate), release_signature(candidate))
                       for candidate in release_cone(release_net, pair_limit)]
        best = None
        for clear, clear_word in candidates:
            if clear_word & old & ~new & mask != old & ~new & mask or clear_word & old & new:
                continue
            must_one = new & ~(old & ~clear_word) & mask
            must_zero = ~new & mask
            for force, force_word in candidates:
                if force_word & must_one == must_one and force_word & must_zero == 0:
                    seen = set()
                    price = sum(cost(item[1], seen) if item[0] == 'patched' else 0 for item in (clear, force))
                    if best is None or price < best[0]:
                        best = (price, clear, force)
        return best

    # Or the term that the release net lacks is an AND of a few signals or their
    # complements that cost at most two gates each, and each of which covers the term:
    # chosen one at a time, each clearing the most of what must stay 0.
    def literal_search(net, release_net, old, new, most=4):
        must_one = ~old & new & mask
        if old & ~new & mask or not must_one:
            return None
        candidates = [(('patched', candidate), patched_signature(candidate)) for candidate in cone(net, search_limit)]
        candidates += [(('release', candidate), release_signature(candidate))
                       for candidate in release_cone(release_net, search_limit)]
        literals = []
        for item, word in candidates:
            if item[0] == 'patched' and cost(item[1], set()) > 2:
                continue
            for negated in (False, True):
                value = ~word & mask if negated else word
                if value & must_one == must_one:
                    literals.append((item, negated, value))
        remaining = ~new & mask
        chosen = []
        while remaining and len(chosen) < most:
            pick = None
            for item, negated, value in literals:
                cleared = bin(remaining & ~value).count('1')
                if cleared and (pick is None or cleared > pick[0]
                                or cleared == pick[0] and cost(item[1], set()) < cost(pick[1][1], set())):
                    pick = (cleared, item, negated, value)
            if pick is None:
                return None
            chosen.append((pick[1], pick[2]))
            remaining &= pick[3]
        if remaining:
            return None
        seen = set()
        price = sum(cost(item[1], seen) if item[0] == 'patched' else 0 for item, _ in chosen) + len(chosen) - 1
        return price, chosen

    # Or the register pin takes another signal where the two netlists differ: a
    # multiplexer selects the release net or that signal.
    def select_search(net, release_net, old, new):
        candidates = [(('patched', candidate), patched_signature(candidate)) for candidate in cone(net, pair_limit)]
        candidates += [(('release', candidate), release_signature(candidate))
                       for candidate in release_cone(release_net, pair_limit)]
        differ = (old ^ new) & mask
        best = None
        for select, select_word in candidates:
            if select_word & differ != differ or select_word & mask == mask:
                continue
            for value, value_word in candidates:
                if (value_word ^ new) & select_word & mask == 0:
                    seen = set()
                    price = sum(cost(item[1], seen) if item[0] == 'patched' else 0 for item in (select, value))
                    if best is None or price < best[0]:
                        best = (price, select, value)
        return best

    # A changed input is first sought as one gate on its release net and one signal of the
    # patched cone, which keeps the release's logic in place; otherwise its cone is copied.
    mask = signatures.mask
    moves = []
    patches = []
    for name, pin, net in changed:
        release_net = release.cells[name][1][pin]
        old = release_signature(release_net)
        new = patched_signature(net)
        best = None
        for candidate in cone(net, search_limit):
            other = patched_signature(candidate)
            for gate, old_pin, other_pin, joined in RESUBSTITUTIONS:
                if joined(old, other) & mask == new:
                    price = cost(candidate, set())
                    if best is None or price < best[0]:
                        best = (price, candidate, gate, old_pin, other_pin)
        before = len(created)
        if best is None or best[0] > 2:
            term = literal_search(net, release_net, old, new)
            if term is not None and len(term[1]) > 1 and (best is None or term[0] + 1 < best[0]):
                price, chosen = term
                sources = [(source_of(item), negated) for item, negated in chosen]
                (first, first_negated), rest = sources[0], sources[1:]
                if first_negated:
                    second, second_negated = rest.pop(0)
                    if second_negated:
                        gate, pins = 'nor2_1', ('A', 'B')
                    else:
                        gate, pins = 'and2b_1', ('A_N', 'B')
                    label = f'eco1_g{next(cell_numbers)}'
                    patches.append(label)
                    cells[label] = PREFIX + gate
                    output = f'eco1_n{next(net_numbers)}'
                    connections.append((label, pins[0]) + first)
                    connections.append((label, pins[1]) + second)
                    connections.append((label, 'Y' if gate.startswith('nor') else 'X', 'new', output))
                    first = ('new', output)
                for source, negated in rest:
                    label = f'eco1_g{next(cell_numbers)}'
                    patches.append(label)
                    output = f'eco1_n{next(net_numbers)}'
                    if negated:
                        cells[label] = PREFIX + 'and2b_1'
                        connections.append((label, 'A_N') + source)
                        connections.append((label, 'B') + first)
                    else:
                        cells[label] = PREFIX + 'and2_1'
                        connections.append((label, 'A') + first)
                        connections.append((label, 'B') + source)
                    connections.append((label, 'X', 'new', output))
                    first = ('new', output)
                label = f'eco1_g{next(cell_numbers)}'
                patches.append(label)
                cells[label] = PREFIX + 'or2_1'
                output = f'eco1_n{next(net_numbers)}'
                connections.append((label, 'A', 'release', release_net))
                connections.append((label, 'B') + first)
                connections.append((label, 'X', 'new', output))
                moves.append((name, pin, 'new', output))
                spent[f'{name}/{pin}'] = len(created) - before + len(chosen)
                continue
        if best is None or best[0] > 2:
            paired = pair_search(name, pin, net, release_net, old, new)
            if paired is not None and (best is None or paired[0] + 1 < best[0]):
                best = paired
        if best is None or best[0] > 4:
            split = mask_search(net, release_net, old, new)
            if split is not None and (best is None or split[0] + 2 < best[0]):
                price, clear, force = split
                clear_label = f'eco1_g{next(cell_numbers)}'
                patches.append(clear_label)
                cells[clear_label] = PREFIX + 'and2b_1'
                cleared = f'eco1_n{next(net_numbers)}'
                connections.append((clear_label, 'B', 'release', release_net))
                connections.append((clear_label, 'A_N') + source_of(clear))
                connections.append((clear_label, 'X', 'new', cleared))
                label = f'eco1_g{next(cell_numbers)}'
                patches.append(label)
                cells[label] = PREFIX + 'or2_1'
                output = f'eco1_n{next(net_numbers)}'
                connections.append((label, 'A', 'new', cleared))
                connections.append((label, 'B') + source_of(force))
                connections.append((label, 'X', 'new', output))
                moves.append((name, pin, 'new', output))
                spent[f'{name}/{pin}'] = len(created) - before + 2
                continue
        if best is None or best[0] > 4:
            chosen = select_search(net, release_net, old, new)
            if chosen is not None and (best is None or chosen[0] + 1 < best[0]):
                price, select, value = chosen
                label = f'eco1_g{next(cell_numbers)}'
                patches.append(label)
                cells[label] = PREFIX + 'mux2_1'
                output = f'eco1_n{next(net_numbers)}'
                connections.append((label, 'A0', 'release', release_net))
                connections.append((label, 'A1') + source_of(value))
                connections.append((label, 'S') + source_of(select))
                connections.append((label, 'X', 'new', output))
                moves.append((name, pin, 'new', output))
                spent[f'{name}/{pin}'] = len(created) - before + 1
                continue
        if best is not None and best[0] < 1 << 30 and len(best) == 7:
            price, first, second, inner, inner_first, inner_second, outer = best
            gate, old_pin, other_pin, _ = outer
            inner_gate, _ = inner
            inner_label = f'eco1_g{next(cell_numbers)}'
            patches.append(inner_label)
            cells[inner_label] = PREFIX + inner_gate
            inner_output = f'eco1_n{next(net_numbers)}'
            for inner_pin, item in ((inner_first, first), (inner_second, second)):
                source = realise(item[1]) if item[0] == 'patched' else ('release', item[1])
                connections.append((inner_label, inner_pin) + source)
            connections.append((inner_label, 'Y' if inner_gate.startswith('nor') else 'X', 'new', inner_output))
            label = f'eco1_g{next(cell_numbers)}'
            patches.append(label)
            cells[label] = PREFIX + gate
            output = f'eco1_n{next(net_numbers)}'
            connections.append((label, old_pin, 'release', release_net))
            connections.append((label, other_pin, 'new', inner_output))
            connections.append((label, 'X', 'new', output))
            moves.append((name, pin, 'new', output))
            spent[f'{name}/{pin}'] = len(created) - before + 2
            continue
        if best is None or best[0] >= 1 << 30:
            moves.append((name, pin) + realise(net))
            spent[f'{name}/{pin}'] = len(created) - before
            continue
        _, candidate, gate, old_pin, other_pin = best
        label = f'eco1_g{next(cell_numbers)}'
        patches.append(label)
        cells[label] = PREFIX + gate
        output = f'eco1_n{next(net_numbers)}'
        connections.append((label, old_pin, 'release', release_net))
        connections.append((label, other_pin) + realise(candidate))
        connections.append((label, 'X', 'new', output))
        moves.append((name, pin, 'new', output))
        spent[f'{name}/{pin}'] = len(created) - before + 1

    # A two-input gate that joins a release net to the register pin adds a stage behind the
    # release's last gate. Where that gate drives the pin alone, it gives way to its
    # inverting twin, and the joining gate becomes the inverting form that takes the
    # complement: one stage less on the release's path.
    absorbed = []
    drivers = {}
    for label, pin, kind, net in connections:
        if kind == 'new' and patched_pin_is_output(label, pin, cells, patched, release):
            drivers[net] = label
    release_uses = {}
    for label, pin, kind, net in connections:
        if kind == 'release':
            release_uses.setdefault(net, []).append(label)
    for index, (name, pin, kind, net) in enumerate(moves):
        if kind != 'new' or net not in drivers:
            continue
        label = drivers[net]
        gate = function(cells[label])
        if gate not in JOINING:
            continue
        old_pin, other_pin, inverted, pin_map = JOINING[gate]
        pins = {entry[1]: entry for entry in connections if entry[0] == label}
        if pins[old_pin][2] != 'release':
            continue
        release_net = pins[old_pin][3]
        if release_net not in release.driver or release_uses.get(release_net) != [label]:
            continue
        last, _ = release.driver[release_net]
        if leaf(release, last) or release.loads.get(release_net, []) != [(name, pin)]:
            continue
        twin = inverting_twin(release.cells[last][0], release.inputs(last), signatures)
        if twin is None:
            continue
        twin_label = f'eco1_g{next(cell_numbers)}'
        twin_output = f'eco1_n{next(net_numbers)}'
        cells[twin_label] = twin
        patches.append(twin_label)
        kept = [entry for entry in connections if entry[0] != label]
        for input_pin, input_net in sorted(release.inputs(last).items()):
            kept.append((twin_label, input_pin, 'release', input_net))
        kept.append((twin_label, 'Y', 'new', twin_output))
        cells[label] = PREFIX + inverted
        kept.append((label, pin_map['twin'], 'new', twin_output))
        kept.append((label, pin_map['other']) + pins[other_pin][2:])
        kept.append((label, 'Y', 'new', net))
        connections[:] = kept
        absorbed.append((last, release.cells[last][0], twin_label, twin, label, inverted))
        spent[f'{name}/{pin}'] = spent.get(f'{name}/{pin}', 0) + 1

    # Clock peers of each new register: the release registers on the same clock net
    peers = {}
    for name in added:
        master, pins = patched.cells[name]
        clock_pin = next(pin for pin in pins if pin in CLOCK_PINS)
        clock_net = pins[clock_pin]
        same = [load for load, load_pin in patched.loads.get(clock_net, [])
                if load_pin == clock_pin and load in release.cells and load != name]
        unit = name.split('.')[0]
        near = [peer for peer in same if peer.split('.')[0] == unit]
        peers[name] = sorted(near or same)
        if not peers[name]:
            raise EcoError(f'{name}: no release register shares its clock')
    # Copies of a signal are the nets that buffers carry from the same source, so that the
    # edit may take whichever is nearest.
    def source(net):
        while net in release.driver:
            name, _ = release.driver[net]
            if leaf(release, name) or not TRANSPARENT.match(function(release.cells[name][0])):
                break
            net = release.inputs(name).get('A', net)
        return net

    equivalents = {}
    for _, _, kind, net in connections:
        if kind == 'release':
            others = [other for other in copies.get(release_signature(net), [])
                      if other != net and source(other) == source(net)]
            if others:
                equivalents[net] = others[:64]
    return changed, added, removed, cells, connections, moves, peers, spent, equivalents, absorbed


# Joining gates and their inverting forms: the pin of the release net, the pin of the
# other signal, the gate that takes the release gate's complement, and its pins.
JOINING = {
    'or2': ('A', 'B', 'nand2b_1', {'twin': 'B', 'other': 'A_N'}),
    'or2b': ('A', 'B_N', 'nand2_1', {'twin': 'A', 'other': 'B'}),
    'and2': ('A', 'B', 'nor2b_1', {'twin': 'A', 'other': 'B_N'}),
    'and2b': ('B', 'A_N', 'nor2_1', {'twin': 'A', 'other': 'B'}),
}


def patched_pin_is_output(label, pin, cells, patched, release):
    master = cells[label]
    directions = patched.directions.get(master) or release.directions.get(master, {})
    return directions.get(pin) == 'output'


def inverting_twin(master, inputs, signatures):
    # The twin has the same inputs and the complement of the function, checked on random
    # words; the same drive strength where the library has it. Buffers keep their place:
    # the release's repair put them there to drive a wire.
    kind = function(master)
    size = master.rsplit('_', 1)[1]
    names = []
    if re.match(r'^(and|or)\d', kind):
        names.append('n' + kind)
    if re.match(r'^a\d+b?o$', kind) or re.match(r'^o\d+b?a$', kind):
        names.append(kind + 'i')
    for name in names:
        for twin in (f'{PREFIX}{name}_{size}', f'{PREFIX}{name}_1'):
            if twin not in signatures.functions or 'Y' not in signatures.functions[twin]:
                continue
            words = {pin: signatures.leaf_word(f'twin:{pin}') for pin in inputs}
            try:
                original = signatures.evaluate(master, 'X', words)
                complement = signatures.evaluate(twin, 'Y', words)
            except (EcoError, KeyError, NameError):
                continue
            if complement == ~original & signatures.mask:
                return twin
    return None


def is_tree_copy(name):
    return '_copy' in name or name.startswith(('clk', 'cts', 'eco1_'))


def inner_pins(gate):
    return ('A_N', 'B') if gate.startswith('and2b') else ('A', 'B')


def scan_master(master):
    kind = master[len(PREFIX):]
    if kind.startswith('df'):
        return PREFIX + 's' + kind
    raise EcoError(f'no scan twin for {master}')


# CHECK

# Each changed register pin and each input of a new register is proved against the patched
# netlist over the leaves, which both share by name: the two cones go into one formula
# that asks for leaf values where they differ, for the equivalence checker's solver. A
# solution is a counterexample, which joins the simulation words before the derivation
# runs again.
class Formula:
    def __init__(self, functions):
        self.functions = functions
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.tables = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def table(self, master, pin, input_pins):
        key = (master, pin, tuple(input_pins))
        if key not in self.tables:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise EcoError(f'no function for {master}/{pin}')
            names, code = compile_function(text)
            missing = [name for name in names if name not in input_pins]
            if missing:
                raise EcoError(f'{master}/{pin}: the function reads unconnected pins {missing}')
            rows = []
            for bits in range(1 << len(input_pins)):
                values = {name: (bits >> index) & 1 for index, name in enumerate(input_pins)}
                rows.append(eval(code, {}, {name: values[name] for name in names}) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def gate(self, rows, inputs):
        output = self.variable()
        for bits, value in enumerate(rows):
            clause = [-literal if (bits >> index) & 1 else literal for index, literal in enumerate(inputs)]
            clause.append(output if value else -output)
            self.clauses.append(clause)
        return output

    def write(self, path, extra):
        with open(path, 'w') as out:
            out.write(f'p cnf {self.count} {len(self.clauses) + len(extra)}\n')
            for clause in self.clauses + extra:
                out.write(' '.join(map(str, clause)) + ' 0\n')


def encode(netlist, formula, memo, net):
    if net in memo:
        return memo[net]
    if net not in netlist.driver:
        literal = formula.leaf(('port' if net in netlist.ports else 'open') + ':' + net)
    else:
        name, pin = netlist.driver[net]
        master, _ = netlist.cells[name]
        if leaf(netlist, name):
            literal = formula.leaf(f'leaf:{name}:{pin}')
        else:
            inputs = sorted(netlist.inputs(name).items())
            literals = [encode(netlist, formula, memo, input_net) for _, input_net in inputs]
            literal = formula.gate(formula.table(master, pin, [input_pin for input_pin, _ in inputs]), literals)
    memo[net] = literal
    return literal


def solve(command, folder, name, formula, extra):
    import os
    import subprocess
    path = os.path.join(folder, name)
    formula.write(path + '.cnf', extra)
    run = subprocess.run(command.split() + [path + '.cnf', path + '.lrat'], capture_output=True, text=True)
    if run.returncode == 20:
        return None
    if run.returncode != 10:
        raise EcoError(f'the solver ended with exit {run.returncode} on {path}.cnf: {run.stderr.strip()[:200]}')
    values = set()
    for line in run.stdout.splitlines():
        if line.startswith('v '):
            values.update(int(word) for word in line.split()[1:] if word != '0')
    return values


def check(patched, edited, changed, added, functions, command, folder):
    import os
    os.makedirs(folder, exist_ok=True)
    points = [(name, pin) for name, pin, _ in changed]
    for name in added:
        master, pins = patched.cells[name]
        for pin in sorted(patched.inputs(name)):
            if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                points.append((name, pin))
    counterexamples = []
    for index, (name, pin) in enumerate(points):
        edited_net = edited.cells[name][1].get(pin)
        patched_net = patched.cells[name][1].get(pin)
        if edited_net is None or patched_net is None:
            raise EcoError(f'{name}/{pin} is open in the edited or the patched netlist')
        formula = Formula(functions)
        first = encode(edited, formula, {}, edited_net)
        second = encode(patched, formula, {}, patched_net)
        values = solve(command, folder, f'point{index}', formula, [[first, second], [-first, -second]])
        if values is None:
            continue
        leaves = {key: int(variable in values) for key, variable in formula.leaves.items()}
        counterexamples.append((name, pin, leaves))
    return len(points), counterexamples


# OUTPUT

def brace(text):
    if re.search(r'[{}\s]', text):
        raise EcoError(f'name {text!r} cannot be braced')
    return '{' + text + '}'


def write_edits(path, cells, connections, moves, peers, changed, added, equivalents, absorbed):
    with open(path, 'w') as out:
        out.write('# Generated by flow/eco_derive.py from the release netlist and the patched synthesis.\n')
        out.write('set eco_cells {\n')
        for name, master in cells.items():
            out.write(f'  {{{brace(name)} {master}}}\n')
        out.write('}\nset eco_registers {\n')
        for name in added:
            out.write(f'  {{{brace(name)} {{{" ".join(brace(peer) for peer in peers[name])}}}}}\n')
        out.write('}\nset eco_connections {\n')
        for instance, pin, kind, net in connections:
            out.write(f'  {{{brace(instance)} {pin} {kind} {brace(net)}}}\n')
        out.write('}\nset eco_equivalents {\n')
        for net, others in sorted(equivalents.items()):
            out.write(f'  {brace(net)} {{{" ".join(brace(other) for other in others)}}}\n')
        out.write('}\nset eco_moves {\n')
        for instance, pin, kind, net in moves:
            out.write(f'  {{{brace(instance)} {pin} {kind} {brace(net)}}}\n')
        out.write('}\nset eco_removals {\n')
        for last, _, twin_label, _, _, _ in absorbed:
            out.write(f'  {{{brace(last)} {brace(twin_label)}}}\n')
        out.write('}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('release')
    parser.add_argument('patched')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--width', type=int, default=4096)
    parser.add_argument('--seed', default='eco1')
    parser.add_argument('--inserted-ports', default='scan_out*')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--solver', required=True, help='a SAT solver command that takes CNF and proof files')
    parser.add_argument('--work', required=True, help='folder for the formulas')
    parser.add_argument('--rounds', type=int, default=12)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    release = Netlist(args.release, directions)
    patched = Netlist(args.patched, directions)
    functions = read_functions(args.liberty)
    signatures = Signatures(functions, args.width, args.seed)
    for round_number in range(1, args.rounds + 1):
        changed, added, removed, cells, connections, moves, peers, spent, equivalents, absorbed = derive(
            release, patched, signatures, args.inserted_ports)
        edited = Netlist.edited(release, cells, connections, moves, absorbed)
        points, counterexamples = check(patched, edited, changed, added, functions, args.solver, args.work)
        print(f'eco: round {round_number}: {points} points proved, {len(counterexamples)} differ'
              + ''.join(f', {name}/{pin}' for name, pin, _ in counterexamples[:8]))
        if not counterexamples:
            break
        for _, _, leaves in counterexamples:
            signatures.add_counterexample(leaves)
    else:
        raise EcoError(f'the edit still differs from the patched netlist after {args.rounds} rounds')
    print(f'eco: release leaves without a patched twin: {len(removed)}', ' '.join(removed[:20]))
    if not changed and not added:
        raise EcoError('the patched netlist equals the release: nothing to change')
    write_edits(args.edits, cells, connections, moves, peers, changed, added, equivalents, absorbed)

    gates = [name for name in cells if name.startswith('eco1_g')]
    with open(args.report, 'w') as report:
        report.write(f'registers added {len(added)}\n')
        for name in added:
            report.write(f'  {name} {cells[name]} clock peers {len(peers[name])}\n')
        report.write(f'gates added {len(gates)}\n')
        kinds = {}
        for name in gates:
            kinds[function(cells[name])] = kinds.get(function(cells[name]), 0) + 1
        for kind, count in sorted(kinds.items()):
            report.write(f'  {kind:12s} {count:4d}\n')
        report.write(f'inputs changed {len(changed)}\n')
        for name, pin, _ in changed:
            report.write(f'  {name}/{pin}  gates {spent[name + "/" + pin]}\n')
        report.write('gates for the new registers\n')
        for name in added:
            report.write(f'  {name}  gates {spent[name]}\n')
        reused = sorted({net for _, _, kind, net in connections + moves if kind == 'release'})
        report.write(f'release nets reused {len(reused)}\n')
        report.write(f'derivation rounds {round_number}, counterexamples {len(signatures.counterexamples)}, '
                     f'points proved {points}\n')
        report.write(f'release gates replaced by their inverting twins {len(absorbed)}\n')
        for last, master, twin_label, twin, label, inverted in absorbed:
            report.write(f'  {last} {function(master)} -> {twin_label} {function(twin)}, {label} -> {function(PREFIX + inverted)}\n')
    print(f'eco: {len(added)} registers and {len(gates)} gates added, {len(changed)} inputs changed')


if __name__ == '__main__':
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    failure = []
    def run():
        try:
            main()
        except EcoError as error:
            failure.append(str(error))
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if failure:
        print(f'eco: {failure[0]}', file=sys.stderr)
        sys.exit(1)
