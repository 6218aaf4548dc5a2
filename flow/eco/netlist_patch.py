#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py : functional ECO patch of a routed netlist
# ============================================================================
"""Writes the edits that carry a resynthesized netlist into a routed one.

The routed netlist is the one written from the released layout, and the new
netlist is the synthesis of the changed RTL. Every net of both gets a
signature, the values it takes over random states of the registers, ports
and macro outputs. An endpoint (register data, clock gate enable, macro
input, output port) whose signature differs is changed. Both netlists are
followed down from it together while their cells match, and the first pins
that read a wrong value are mended: each is moved to a copy of the new
netlist's cone, built down to nets whose signature the routed netlist
already has. The routed netlist with every mend is simulated again, and a
mend that changes any endpoint wrongly is dropped for a copy of that
endpoint's own cone. Cells of the routed netlist that then drive nothing
are removed.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
SIZE = re.compile(r'^(.*?)(x\d+(p\d+)?f?|xp\d+)$')


def function_of(master):
    """The cell's function without drive strength and threshold flavour."""
    base = re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)
    match = SIZE.match(base)
    return match.group(1) if match else base


def is_buffer(function):
    return function == 'BUF' or re.match(r'^HB\d$', function) is not None


def is_register(function):
    return function in ('DFFHQN', 'SDFH', 'DFFHQ')


def is_gate(function):
    return function == 'ICG'


def is_tie(function):
    return function in ('TIEHI', 'TIELO')


def register_key(name):
    """A register's name without the synthesis suffix of its flop kind."""
    return re.sub(r'\$_[A-Z0-9_]*_$', '', name)


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output'):
                self.read_ports(words[0], words[1])
            elif words[0] in ('wire', 'inout'):
                continue
            elif words[0] == 'assign':
                raise SystemExit(f'netlist_patch: {path}: assign statements are not read: {statement[:80]}')
            else:
                self.read_cell(statement, directions, path)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads[port].append(('port', port))

    def read_ports(self, direction, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(','):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f'{plain(name)}[{bit}]'] = direction
        else:
            for name in text.split(','):
                self.ports[plain(name)] = direction

    def read_cell(self, statement, directions, path):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise SystemExit(f'netlist_patch: {path}: unread statement: {statement[:80]}')
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        connections = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', pins):
            if value.startswith('{'):
                bits = [plain(b) for b in value[1:-1].split(',')]
                for index, net in enumerate(bits):
                    connections[f'{pin}[{len(bits) - 1 - index}]'] = net
            elif plain(value):
                connections[pin] = plain(value)
        if connections and master not in directions:
            raise SystemExit(f'netlist_patch: {path}: no pin directions for {master}')
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f'netlist_patch: {path}: {master} has no pin {pin}')
            if direction == 'OUTPUT':
                if net in self.driver:
                    raise SystemExit(f'netlist_patch: {path}: net {net} has two drivers')
                self.driver[net] = ('cell', name, pin)
            else:
                self.loads[net].append(('cell', name, pin))


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
def read_functions(paths):
    """Each combinational output pin's function, as a Python expression."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r'([A-Za-z_]\w*)', lambda m: f"v['{m.group(1)}']", text)
                    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[cell][pin] = text
    return functions


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Every net gets the values that it takes over a set of random states of the
# registers, ports and macro outputs, as one integer of WIDTH bits. Parts of
# the set draw ones with a low or high probability, so that wide terms are
# exercised too. Equal signatures are taken for equal functions, which the
# equivalence proof of the patched layout then settles.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
# (terms, inverted): a chunk is the AND of so many random words
CHUNKS = ((1, False),) * 4 + tuple((terms, inverted) for terms in (2, 3, 4, 5, 6) for inverted in (False, True)) + ((1, False), (1, False))


def leaf_value(name):
    generator = random.Random(hashlib.sha256(repr(name).encode()).digest())
    chunk = WIDTH // len(CHUNKS)
    chunk_mask = (1 << chunk) - 1
    value = 0
    for index, (terms, inverted) in enumerate(CHUNKS):
        bits = chunk_mask
        for _ in range(terms):
            bits &= generator.getrandbits(chunk)
        if inverted:
            bits ^= chunk_mask
        value |= bits << (index * chunk)
    return value


class Leaves:
    def __init__(self):
        self.values = {}

    def value(self, name):
        if name not in self.values:
            self.values[name] = leaf_value(name)
        return self.values[name]


def net_signatures(netlist, leaves, directions, functions, overrides=None):
    """Each net's key: its signature and the set of leaves that it reads.
    Two nets are taken as equal only if both agree, so that a term that the
    random states never reach still tells them apart by its inputs."""
    values = {}
    inputs_of = {}
    compiled = {}
    supports = {}
    for net, key in (overrides or {}).items():
        values[net], supports[net] = key

    def evaluate(master, pin, inputs):
        key = (master, pin)
        if key not in compiled:
            text = functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f'netlist_patch: no function for {master}/{pin}')
            compiled[key] = eval('lambda v: ' + text)
        return compiled[key](inputs) & MASK

    def leaf(current, name, value=None):
        values[current] = leaves.value(name) if value is None else value
        supports[current] = frozenset() if value is not None else frozenset([name])

    for net in list(netlist.driver) + list(netlist.loads):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                leaf(current, ('undriven', current))
            elif source[0] == 'port':
                leaf(current, ('port', source[1]))
            else:
                _, cell, pin = source
                master, connections = netlist.cells[cell]
                function = function_of(master)
                if is_register(function):
                    leaf(current, ('register', register_key(cell), pin))
                elif is_gate(function) or function.startswith('fakeram'):
                    leaf(current, ('state', cell, pin))
                elif function == 'TIEHI':
                    leaf(current, None, MASK)
                elif function == 'TIELO':
                    leaf(current, None, 0)
                else:
                    inputs = [p for p in connections if directions[master][p] == 'INPUT']
                    missing = [connections[p] for p in inputs if connections[p] not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values[current] = evaluate(master, pin, {p: values[connections[p]] for p in inputs})
                    support = frozenset()
                    for p in inputs:
                        support = support | supports[connections[p]]
                    supports[current] = support
            stack.pop()
    return {net: (values[net], supports[net]) for net in values}


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
def gate_sinks(netlist, cell):
    """Registers clocked by a clock gate, through buffers."""
    master, connections = netlist.cells[cell]
    sinks = set()
    nets = [connections['GCLK']]
    while nets:
        net = nets.pop()
        for load in netlist.loads.get(net, []):
            if load[0] != 'cell':
                continue
            load_master, load_connections = netlist.cells[load[1]]
            function = function_of(load_master)
            if is_buffer(function) or function.startswith('INV') and False:
                nets.extend(n for p, n in load_connections.items() if p == 'Y')
            elif is_register(function):
                sinks.add(register_key(load[1]))
            elif is_gate(function):
                sinks.add(('gate', load[1]))
    return frozenset(sinks)


def clock_gate_of(netlist, register):
    """The clock gate that drives a register's clock pin, through buffers."""
    net = netlist.cells[register][1].get('CLK')
    while net is not None:
        source = netlist.driver.get(net)
        if source is None or source[0] != 'cell':
            return None
        master, connections = netlist.cells[source[1]]
        function = function_of(master)
        if is_gate(function):
            return source[1]
        if not is_buffer(function):
            return None
        net = connections.get('A')
    return None


def endpoints(netlist, directions, inserted):
    """Each endpoint's name and the net that feeds it. Clock gates that
    synthesis inferred are numbered by the order of their registers, so they
    are paired through their registers instead."""
    points = {}
    for cell, (master, connections) in netlist.cells.items():
        function = function_of(master)
        if is_register(function):
            points[('D', register_key(cell))] = connections.get('D')
        elif is_gate(function) and not cell.startswith('clockgate$'):
            points[('gate', cell, 'ENA')] = connections['ENA']
        elif function.startswith('fakeram'):
            for pin, net in connections.items():
                if directions[master][pin] == 'INPUT' and pin != 'clk':
                    points[('macro', cell, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == 'output' and not any(fnmatch.fnmatchcase(port, p) for p in inserted):
            points[('port', port)] = port
    return points


def inferred_gates(netlist):
    """Registers of each clock gate that synthesis inferred."""
    gates = defaultdict(list)
    for cell, (master, _) in netlist.cells.items():
        if is_register(function_of(master)):
            gate = clock_gate_of(netlist, cell)
            if gate is not None and gate.startswith('clockgate$'):
                gates[gate].append(register_key(cell))
    return gates


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def check(args, directions, new, routed):
    """Fails unless every endpoint of the routed netlist reads the new
    netlist's value, its clock gates included."""
    functions = read_functions(args.lib)
    leaves = Leaves()
    routed_keys = net_signatures(routed, leaves, directions, functions)
    new_keys = net_signatures(new, leaves, directions, functions)
    routed_points = endpoints(routed, directions, args.inserted)
    new_points = endpoints(new, directions, args.inserted)
    new_gate_of = {}
    for cell, (master, _) in new.cells.items():
        if is_register(function_of(master)):
            new_gate_of[register_key(cell)] = clock_gate_of(new, cell)
    for gate, registers in inferred_gates(routed).items():
        twins = {new_gate_of.get(r) for r in registers if r in new_gate_of} - {None}
        for twin in twins:
            routed_points[('gate', gate, 'ENA', twin)] = routed.cells[gate][1]['ENA']
            new_points[('gate', gate, 'ENA', twin)] = new.cells[twin][1]['ENA']
    missing = sorted((p for p in new_points if p not in routed_points), key=str)
    differ = sorted((p for p in new_points if p in routed_points
                     and routed_keys.get(routed_points[p]) != new_keys.get(new_points[p])), key=str)
    with open(args.report, 'w') as report:
        report.write(f'endpoints {len(new_points)}  missing {len(missing)}  differing {len(differ)}\n')
        for point in missing:
            report.write(f'missing {point}\n')
        for point in differ:
            report.write(f'differs {point}\n')
    verdict = 'PASS' if not missing and not differ else 'FAIL'
    print(f'{verdict} netlist check: {len(new_points)} endpoints, {len(missing)} missing, {len(differ)} differing')
    if verdict == 'FAIL':
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--new', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--routed', required=True, help='netlist of the released layout')
    parser.add_argument('--inserted', action='append', default=[],
                        help='outputs that layout added or rewired, such as scan outputs')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl')
    parser.add_argument('--report', required=True)
    parser.add_argument('--check', action='store_true',
                        help='only compare the routed netlist with the new one at every endpoint')
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    if args.check:
        check(args, directions, new, routed)
        return

    # Layout buffers, resizes and rebuilds logic, so every key, mend and
    # check is taken on the routed netlist itself.
    base = routed

    functions = read_functions(args.lib)
    leaves = Leaves()
    base_keys = net_signatures(base, leaves, directions, functions)
    new_keys = net_signatures(new, leaves, directions, functions)

    base_points = endpoints(base, directions, args.inserted)
    new_points = endpoints(new, directions, args.inserted)

    # An inferred gate of the base keeps its place and its registers. Its
    # enable becomes that of the gate which the new netlist gives them.
    new_gate_of = {}
    for cell, (master, _) in new.cells.items():
        if is_register(function_of(master)):
            new_gate_of[register_key(cell)] = clock_gate_of(new, cell)
    base_gates = inferred_gates(base)
    for gate, registers in sorted(base_gates.items()):
        twins = {new_gate_of.get(r) for r in registers if r in new_gate_of}
        if not twins:
            raise SystemExit(f'netlist_patch: every register of {gate} is gone')
        for pin in ('ENA',):
            feeds = {new_keys[new.cells[t][1][pin]] for t in twins if t is not None}
            if None in twins or len(feeds) != 1:
                raise SystemExit(f'netlist_patch: the registers of {gate} are gated apart in the new netlist')
            twin = sorted(twins)[0]
            base_points[('gate', gate, pin)] = base.cells[gate][1][pin]
            new_points[('gate', gate, pin)] = new.cells[twin][1][pin]
    for cell, (master, _) in base.cells.items():
        if is_register(function_of(master)) and base_gates and clock_gate_of(base, cell) is None:
            if new_gate_of.get(register_key(cell)) is not None:
                raise SystemExit(f'netlist_patch: {cell} is gated in the new netlist only')

    # Nets of the base netlist that the routed netlist still holds, by key
    # Nets driven by a cell come before port nets, so that new logic reads an
    # input behind its port buffer
    kept = {}
    for net, key in sorted(base_keys.items(), key=lambda item: (routed.driver.get(item[0], ('port',))[0] == 'port', item[0])):
        if net in routed.driver and key not in kept:
            kept[key] = net

    routed_registers = {}
    for cell, (master, _) in routed.cells.items():
        if is_register(function_of(master)):
            routed_registers[register_key(cell)] = cell

    report = open(args.report, 'w')
    changed = []
    added_registers = []
    for point in sorted(new_points, key=str):
        if point[0] == 'D' and point[1] not in routed_registers:
            added_registers.append(point[1])
            changed.append(point)
            continue
        if point not in base_points:
            raise SystemExit(f'netlist_patch: endpoint {point} is new and not a register')
        if new_keys.get(new_points[point]) != base_keys.get(base_points[point]):
            changed.append(point)
    removed_registers = sorted(set(k for k in routed_registers) - set(p[1] for p in new_points if p[0] == 'D'))

    # Cone of each changed endpoint, copied down to kept nets
    source_of = {}
    new_cells = []
    new_nets = []
    count = [0]

    def build(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in source_of:
                stack.pop()
                continue
            key = new_keys[current]
            if key in kept:
                source_of[current] = ('net', kept[key])
                stack.pop()
                continue
            driver = new.driver[current]
            if driver[0] == 'port':
                source_of[current] = ('net', driver[1])
                stack.pop()
                continue
            _, cell, pin = driver
            master, connections = new.cells[cell]
            function = function_of(master)
            if is_register(function):
                register = register_key(cell)
                if register in routed_registers:
                    routed_cell = routed_registers[register]
                    source_of[current] = ('net', routed.cells[routed_cell][1][pin])
                else:
                    source_of[current] = ('net', f'{args.prefix}_reg_{register}_{pin}')
                stack.pop()
                continue
            if function.startswith('fakeram') or is_gate(function):
                if cell not in routed.cells:
                    raise SystemExit(f'netlist_patch: {cell} is not in the routed netlist')
                source_of[current] = ('net', routed.cells[cell][1][pin])
                stack.pop()
                continue
            inputs = [p for p in connections if directions[master][p] == 'INPUT']
            missing = [connections[p] for p in inputs if connections[p] not in source_of]
            if missing:
                stack.extend(missing)
                continue
            count[0] += 1
            name = f'{args.prefix}_cell_{count[0]}'
            pins = {p: source_of[connections[p]][1] for p in inputs}
            for output_pin, output_net in sorted(connections.items()):
                if directions[master][output_pin] == 'OUTPUT':
                    output = f'{args.prefix}_net_{count[0]}_{output_pin}'
                    pins[output_pin] = output
                    new_nets.append(output)
                    source_of[output_net] = ('net', output)
            new_cells.append((name, master, pins))
            stack.pop()
        return source_of[net][1]

    # ------------------------------------------------------------------------
    # Where to mend: endpoints are followed down both netlists together while
    # their cells match, so that a select or enable shared by many endpoints
    # is mended once, at the net that carries it.
    # ------------------------------------------------------------------------
    def descend(net0, net1, depth, load):
        """Pins of base cells that must read another net, with that net."""
        if base_keys.get(net0) == new_keys.get(net1):
            return set()
        source0, source1 = base.driver.get(net0), new.driver.get(net1)
        if depth < 24 and source0 and source1 and source0[0] == 'cell' and source1[0] == 'cell':
            master0, connections0 = base.cells[source0[1]]
            master1, connections1 = new.cells[source1[1]]
            function0, function1 = function_of(master0), function_of(master1)
            if is_buffer(function0):
                return descend(connections0['A'], net1, depth + 1, (source0[1], 'A'))
            if is_buffer(function1):
                return descend(net0, connections1['A'], depth + 1, load)
            plain_logic = not (is_register(function0) or is_gate(function0) or is_tie(function0)
                               or function0.startswith('fakeram'))
            single = sum(1 for p in connections0 if directions[master0][p] == 'OUTPUT') == 1
            if plain_logic and single and function0 == function1 and source0[2] == source1[2] \
                    and source0[1] in routed.cells:
                inputs = sorted(p for p in connections0 if directions[master0][p] == 'INPUT')
                def leaf(netlist, net):
                    source = netlist.driver.get(net)
                    if source is None or source[0] != 'cell':
                        return True
                    kind = function_of(netlist.cells[source[1]][0])
                    return is_register(kind) or is_gate(kind) or is_tie(kind) or kind.startswith('fakeram')
                same_pins = inputs == sorted(p for p in connections1 if directions[master1][p] == 'INPUT')
                if same_pins and not any(base_keys.get(connections0[p]) != new_keys.get(connections1[p])
                                         and (leaf(base, connections0[p]) or leaf(new, connections1[p]))
                                         for p in inputs):
                    found = set()
                    for pin in inputs:
                        found |= descend(connections0[pin], connections1[pin], depth + 1, (source0[1], pin))
                    return found
        return {(load, net1)}

    # Each mend makes one pin of a base cell read a new cone. The base
    # netlist with every mend must give each endpoint the new netlist's
    # value; a mend in the cone of an endpoint that comes out wrong is
    # dropped, and the endpoints that needed it take a cone of their own.
    mends = {}
    relies = {}
    pin_moves = []
    conflicts = set()
    for point in changed:
        if point not in base_points:
            pin_moves.append(point)
            continue
        found = descend(base_points[point], new_points[point], 0, None)
        if any(load is None for load, _ in found):
            pin_moves.append(point)
            continue
        relies[point] = {load for load, _ in found}
        for load, net1 in found:
            if load in mends and new_keys[mends[load]] != new_keys[net1]:
                conflicts.add(load)
            mends.setdefault(load, net1)
    for load in conflicts:
        del mends[load]
    for point, needed in relies.items():
        if needed & conflicts:
            pin_moves.append(point)

    def mended_base(chosen):
        """A copy of the base netlist in which the chosen pins read new nets."""
        copy = Netlist.__new__(Netlist)
        copy.ports = base.ports
        copy.cells = dict(base.cells)
        copy.driver = dict(base.driver)
        copy.loads = base.loads
        overrides = {}
        for (cell, pin), net1 in chosen.items():
            master, connections = copy.cells[cell]
            connections = dict(connections)
            connections[pin] = ('mend', cell, pin)
            copy.cells[cell] = (master, connections)
            overrides[('mend', cell, pin)] = new_keys[net1]
        return copy, overrides

    def cone(netlist, net):
        nets, cells = set(), set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in nets:
                continue
            nets.add(current)
            source = netlist.driver.get(current)
            if source is None or source[0] != 'cell':
                continue
            master, connections = netlist.cells[source[1]]
            function = function_of(master)
            if is_register(function) or is_gate(function) or function.startswith('fakeram'):
                continue
            cells.add(source[1])
            frontier.extend(n for p, n in connections.items() if directions[master][p] == 'INPUT')
        return cells

    while True:
        copy, overrides = mended_base(mends)
        mended = net_signatures(copy, leaves, directions, functions, overrides)
        moved = set(pin_moves)
        wrong = [p for p in base_points if p in new_points and p not in moved
                 and mended.get(base_points[p]) != new_keys[new_points[p]]]

        if not wrong:
            break
        rejected = set()
        for point in wrong:
            cells = cone(copy, base_points[point])
            found = {load for load in mends if load[0] in cells}
            rejected |= found
            if not found:
                pin_moves.append(point)
        for load in rejected:
            del mends[load]
        for point, needed in relies.items():
            if point not in moved and needed & rejected:
                pin_moves.append(point)
        pin_moves = sorted(set(pin_moves), key=str)
    print(f'mends kept {len(mends)}, endpoints moved {len(pin_moves)}')

    # Nets whose value the mends change may not serve a new cone
    fanout = set()
    frontier = [copy.cells[cell][1][pin] for cell, pin in mends]
    frontier = []
    for cell, pin in mends:
        master, connections = base.cells[cell]
        frontier.extend(n for p, n in connections.items() if directions[master][p] == 'OUTPUT')
    while frontier:
        net = frontier.pop()
        if net in fanout:
            continue
        fanout.add(net)
        for load in base.loads.get(net, []):
            if load[0] != 'cell':
                continue
            master, connections = base.cells[load[1]]
            function = function_of(master)
            if is_register(function) or is_gate(function) or function.startswith('fakeram'):
                continue
            frontier.extend(n for p, n in connections.items() if directions[master][p] == 'OUTPUT')
    for key in [k for k, n in kept.items() if n in fanout]:
        del kept[key]

    load_moves = []
    for (cell, pin), net1 in sorted(mends.items()):
        load_moves.append(((cell, pin), build(net1)))
    moves = []
    for point in pin_moves:
        moves.append((point, build(new_points[point])))

    # New registers: their kind follows the routed layout's scan flops
    register_cells = []
    for register in added_registers:
        cell = next(c for c in new.cells if is_register(function_of(new.cells[c][0])) and register_key(c) == register)
        clock_net = new.cells[cell][1]['CLK']
        peers = [register_key(load[1]) for load in new.loads[clock_net]
                 if load[0] == 'cell' and register_key(load[1]) in routed_registers]
        register_cells.append((register, cell, sorted(peers)))

    # ------------------------------------------------------------------------
    # Tcl edits
    # ------------------------------------------------------------------------
    def odb(name):
        return name.replace('[', '\\[').replace(']', '\\]') if ('.' in name or '$' in name) and not re.match(r'^\w+\[\d+\]$', name) else name

    def tcl(text):
        return '{' + text + '}'

    with open(args.tcl, 'w') as out:
        out.write('# Generated by flow/eco/netlist_patch.py; do not edit.\n')
        out.write(f'# new {args.new}\n# routed {args.routed}\n\n')
        for net in new_nets:
            out.write(f'eco_new_net {tcl(net)}\n')
        for register, cell, peers in register_cells:
            out.write(f'eco_new_net {tcl(args.prefix + "_reg_" + register + "_QN")}\n')
        for name, master, pins in new_cells:
            out.write(f'eco_new_cell {tcl(name)} {master} {tcl(" ".join(f"{p} {tcl(odb(n))}" for p, n in sorted(pins.items())))}\n')
        for register, cell, peers in register_cells:
            out.write(f'eco_new_register {tcl(odb(cell))} {tcl(args.prefix + "_reg_" + register + "_QN")} '
                      f'{tcl(" ".join(tcl(odb(routed_registers[p])) for p in peers[:8]))}\n')
        for point, feed in moves:
            if point[0] == 'D':
                if point[1] in routed_registers:
                    out.write(f'eco_move_pin {tcl(odb(routed_registers[point[1]]))} D {tcl(odb(feed))}\n')
                else:
                    cell = next(c for r, c, _ in register_cells if r == point[1])
                    out.write(f'eco_move_pin {tcl(odb(cell))} D {tcl(odb(feed))}\n')
            elif point[0] == 'gate':
                out.write(f'eco_move_pin {tcl(odb(point[1]))} {point[2]} {tcl(odb(feed))}\n')
            elif point[0] == 'macro':
                out.write(f'eco_move_pin {tcl(odb(point[1]))} {point[2]} {tcl(odb(feed))}\n')
            elif point[0] == 'port':
                out.write(f'eco_move_port {tcl(point[1])} {tcl(odb(feed))}\n')
        for (cell, pin), feed in load_moves:
            out.write(f'eco_move_pin {tcl(odb(cell))} {pin} {tcl(odb(feed))}\n')
        for register in removed_registers:
            out.write(f'eco_remove_register {tcl(odb(routed_registers[register]))}\n')
        out.write('eco_remove_unloaded\n')

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    kinds = defaultdict(int)
    for point in changed:
        kinds[point[0]] += 1
    report.write(f'endpoints      base {len(base_points)}  new {len(new_points)}  changed {len(changed)}\n')
    for kind in sorted(kinds):
        report.write(f'changed {kind:<8s} {kinds[kind]}\n')
    report.write(f'mended pins    {len(load_moves)}\n')
    report.write(f'moved pins     {len(moves)}\n')
    report.write(f'new cells      {len(new_cells)}\n')
    report.write(f'new registers  {len(added_registers)}\n')
    report.write(f'removed registers {len(removed_registers)}\n')
    for point in changed:
        report.write(f'endpoint {point}\n')
    for (cell, pin), feed in load_moves:
        report.write(f'mended pin {cell}/{pin} <- {feed}\n')
    for register in added_registers:
        report.write(f'added register {register}\n')
    for register in removed_registers:
        report.write(f'removed register {register}\n')
    report.close()
    print(open(args.report).read().split('endpoint ')[0], end='')


if __name__ == '__main__':
    main()
