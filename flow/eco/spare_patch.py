#!/usr/bin/env python3
# ============================================================================
# spare_patch.py : metal-only ECO patch on placed spare cells
# ============================================================================
"""Writes the edits that carry a small RTL change onto a layout's spares.

The routed netlist is the released layout's, and the new netlist is the
synthesis of the changed RTL. Nets are compared by the signatures of
netlist_patch.py. The patch is sought as one cut: a net of the routed
netlist, followed back from the changed endpoints through buffers and
inverters, whose new value alone gives every endpoint the new netlist's
value. That value is then written as a function of the net's old value and
at most two other nets of the routed netlist, and the function is built
from the fewest spare gates. Each gate is placed on a free spare of the
group that adds the least wire. The edits are calls to the procedures of
edits.tcl.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

import netlist_patch as base

# ----------------------------------------------------------------------------
# Spare kinds and their functions on integers of any width
# ----------------------------------------------------------------------------
# (kind, input pins, function); mask m keeps results in width
KINDS = (
    ('inv', ('A',), lambda m, a: ~a & m),
    ('buf', ('A',), lambda m, a: a),
    ('nand2', ('A', 'B'), lambda m, a, b: ~(a & b) & m),
    ('nor2', ('A', 'B'), lambda m, a, b: ~(a | b) & m),
    ('aoi21', ('A1', 'A2', 'B'), lambda m, a1, a2, b: ~((a1 & a2) | b) & m),
    ('oai21', ('A1', 'A2', 'B'), lambda m, a1, a2, b: ~((a1 | a2) & b) & m),
)
KIND = {kind: (pins, function) for kind, pins, function in KINDS}
SPARE = re.compile(r'^spare_g(\d+)_([a-z0-9]+)_(\d+)$')
CHAIN = ('BUF', 'INV', 'HB1', 'HB2', 'HB3', 'HB4')


def is_chain(function):
    return function in CHAIN or base.is_buffer(function)


# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------
def back_to_root(netlist, net):
    """The net behind a chain of buffers and inverters, and the parity."""
    inverted = False
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] != 'cell':
            return net, inverted
        master, connections = netlist.cells[source[1]]
        function = base.function_of(master)
        if not is_chain(function):
            return net, inverted
        if function == 'INV':
            inverted = not inverted
        net = connections['A']


def fanout_cone(netlist, directions, net):
    """Nets that a net reaches through combinational cells."""
    seen = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in netlist.loads.get(current, []):
            if load[0] != 'cell':
                continue
            master, connections = netlist.cells[load[1]]
            function = base.function_of(master)
            if base.is_register(function) or base.is_gate(function) or function.startswith('fakeram'):
                continue
            frontier.extend(n for p, n in connections.items() if directions[master][p] == 'OUTPUT')
    return seen


# ----------------------------------------------------------------------------
# Function of the cut: old value and up to two other nets
# ----------------------------------------------------------------------------
def covering_terms(pool, must_one, must_zero, mask, limit):
    """Literals, alone or in pairs, whose AND is 1 on every bit of must_one
    and 0 on every bit of must_zero. The pool comes nearest first, and
    single literals are taken before pairs."""
    covering = [(name, value) for name, value in pool if must_one & ~value & mask == 0]
    found = [((name,), value) for name, value in covering if value & must_zero == 0]
    if found:
        return found[:limit]
    for (name_a, value_a), (name_b, value_b) in itertools.combinations(covering, 2):
        if value_a & value_b & must_zero == 0:
            found.append(((name_a, name_b), value_a & value_b))
            if len(found) >= limit:
                break
    return found


def compress(inputs, target, care):
    """The inputs and the target as truth tables over the input patterns
    that occur on the care bits, or None where the target is no function of
    the inputs there."""
    names = list(inputs)
    columns = {}
    for bit in range(care.bit_length()):
        if not (care >> bit) & 1:
            continue
        pattern = tuple((inputs[n] >> bit) & 1 for n in names)
        value = (target >> bit) & 1
        if columns.setdefault(pattern, value) != value:
            return None
    patterns = sorted(columns)
    small = {n: sum(pattern[i] << j for j, pattern in enumerate(patterns)) for i, n in enumerate(names)}
    small_target = sum(columns[pattern] << j for j, pattern in enumerate(patterns))
    return small, small_target, (1 << len(patterns)) - 1


def smallest_circuit(inputs, target, care, depth):
    """The fewest spare gates over the inputs that give the target on the
    care bits: a list of (kind, input names, output name), the last gate
    giving the target."""
    compressed = compress(inputs, target, care)
    if compressed is None:
        return None
    values, small_target, mask = compressed
    for count in range(1, depth + 1):
        result = search(dict(values), list(values), small_target, mask, count, [])
        if result is not None:
            return result
    return None


def search(values, names, target, mask, remaining, built):
    """Depth-first search for a circuit of exactly remaining more gates, in
    which every gate but the last feeds a later one."""
    for kind, pins, function in KINDS:
        if kind == 'buf':
            continue
        for combination in itertools.product(names, repeat=len(pins)):
            if len(set(combination)) < len(combination):
                continue
            if kind != 'inv' and combination[0] > combination[1]:
                continue
            value = function(mask, *(values[n] for n in combination))
            output = f'n{len(built)}'
            step = built + [(kind, combination, output)]
            if remaining == 1:
                outputs = {o for _, _, o in built}
                read = {n for _, c, _ in step for n in c}
                if value == target and outputs <= read:
                    return step
                continue
            if any(value == values[n] for n in names):
                continue
            values[output] = value
            result = search(values, names + [output], target, mask, remaining - 1, step)
            del values[output]
            if result is not None:
                return result
    return None


# ----------------------------------------------------------------------------
# Layout: cell places and spare groups from the DEF
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, sizes):
    """Centre of every component in um."""
    places = {}
    unit = 1000.0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                unit = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    width, height = sizes.get(match.group(2), (0.0, 0.0))
                    places[name] = (int(match.group(3)) / unit + width / 2, int(match.group(4)) / unit + height / 2)
    return places


def read_layers(def_path):
    """Layers that each net's wires and vias lie on, by the kit's layer
    names (VIA12 lies on M1, V1 and M2)."""
    layers = defaultdict(set)
    inside = False
    net = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            match = re.match(r'^\s*-\s+(\S+)', line)
            if match:
                net = match.group(1).replace('\\', '')
            for layer in re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', line):
                layers[net].add(layer)
            for lower, upper in re.findall(r'\bVIA(\d)(\d)\b', line):
                layers[net].update((f'M{lower}', f'V{lower}', f'M{upper}'))
    return layers


def routing_layers(text):
    """Layers that routes on M<a> to M<b> may draw: those, the cuts between
    them and M1 with its cut for pin access."""
    low, high = (int(part[1:]) for part in text.split('-'))
    found = {'M1', 'V1'}
    for index in range(low, high + 1):
        found.add(f'M{index}')
        if index < high:
            found.add(f'V{index}')
    return found


def layer_order(name):
    return (int(name[1:]), name[0] == 'V')


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--new', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--routed', required=True, help='netlist of the released layout')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the released layout')
    parser.add_argument('--inserted', action='append', default=[])
    parser.add_argument('--prefix', default='metal')
    parser.add_argument('--gates', type=int, default=3, help='most spare gates in the patch')
    parser.add_argument('--layers', default='M2-M3', help='routing layers of the touched nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = base.read_directions(args.lef)
    functions = base.read_functions(args.lib)
    new = base.Netlist(args.new, directions)
    routed = base.Netlist(args.routed, directions)
    leaves = base.Leaves()
    routed_keys = base.net_signatures(routed, leaves, directions, functions)
    new_keys = base.net_signatures(new, leaves, directions, functions)
    routed_points = base.endpoints(routed, directions, args.inserted)
    new_points = base.endpoints(new, directions, args.inserted)
    mask = base.MASK
    report = open(args.report, 'w')

    def fail(message):
        report.write(f'FAIL {message}\n')
        report.close()
        raise SystemExit(f'spare_patch: {message}')

    missing = sorted((p for p in new_points if p not in routed_points), key=str)
    if missing:
        fail(f'{len(missing)} endpoints of the new netlist are not in the routed one, such as {missing[0]}')
    changed = sorted((p for p in new_points if routed_keys.get(routed_points[p]) != new_keys.get(new_points[p])), key=str)
    report.write(f'endpoints {len(new_points)}  changed {len(changed)}\n')
    for point in changed:
        report.write(f'changed {point}\n')
    if not changed:
        fail('no endpoint differs: the routed layout already has the change')

    # ------------------------------------------------------------------------
    # One cut for every changed endpoint
    # ------------------------------------------------------------------------
    candidates = {}
    reached = defaultdict(int)
    for point in changed:
        root, inverted = back_to_root(routed, routed_points[point])
        value = new_keys[new_points[point]][0]
        if inverted:
            value = ~value & mask
        candidates.setdefault(root, set()).add(value)
        reached[root] += 1
    cut = None
    for root, targets in sorted(candidates.items(), key=lambda item: (-reached[item[0]], item[0])):
        if len(targets) != 1:
            continue
        target = next(iter(targets))
        old_value, support = routed_keys[root]
        overrides = {root: (target, support | new_keys[new_points[changed[0]]][1])}
        patched = base.net_signatures(routed, leaves, directions, functions, overrides)
        wrong = [p for p in new_points if patched[routed_points[p]][0] != new_keys[new_points[p]][0]]
        report.write(f'cut candidate {root}: {len(wrong)} endpoints wrong with its new value\n')
        if not wrong:
            cut = (root, old_value, target)
            break
    if cut is None:
        fail('no single net carries the change to every endpoint; take a functional ECO')
    root, _, target = cut
    report.write(f'cut {root}, driven by {routed.driver[root][1]}/{routed.driver[root][2]}, {len(routed.loads[root])} loads\n')

    # ------------------------------------------------------------------------
    # Cuts to weigh: the net found, and each input of its driver that feeds
    # nothing else, where the driver's function leaves a value to find
    # ------------------------------------------------------------------------
    # Each cut carries the bits where its new value must be 1 and where it
    # must be 0; on other bits the driver hides it.
    cuts = [(root, routed_keys[root][0], target, ~target & mask)]
    driver_cell = routed.driver[root][1]
    driver_master, driver_pins = routed.cells[driver_cell]
    function_text = functions[driver_master][routed.driver[root][2]]
    evaluate = eval('lambda v: ' + function_text)
    pin_values = {p: routed_keys[n][0] for p, n in driver_pins.items() if directions[driver_master][p] == 'INPUT'}
    for pin, net in sorted(driver_pins.items()):
        if directions[driver_master][pin] != 'INPUT' or len(routed.loads.get(net, [])) != 1 or net not in routed.driver:
            continue
        low = evaluate({**pin_values, pin: 0}) & mask
        high = evaluate({**pin_values, pin: mask}) & mask
        give_one = ~(high ^ target) & mask
        give_zero = ~(low ^ target) & mask
        if (give_one | give_zero) != mask:
            continue
        cuts.append((net, routed_keys[net][0], give_one & ~give_zero & mask, give_zero & ~give_one & mask))
    report.write(f'cuts weighed {" ".join(c[0] for c in cuts)}\n')

    sizes = read_sizes(args.lef)
    places = read_places(args.def_path, sizes)
    net_layers = read_layers(args.def_path)
    drawn = routing_layers(args.layers)

    # ------------------------------------------------------------------------
    # Spare groups
    # ------------------------------------------------------------------------
    free = defaultdict(lambda: defaultdict(list))
    for cell, (master, connections) in routed.cells.items():
        match = SPARE.match(cell)
        if not match or match.group(2) == 'flop':
            continue
        outputs = [n for p, n in connections.items() if directions[master][p] == 'OUTPUT']
        inputs = [n for p, n in connections.items() if directions[master][p] == 'INPUT']
        if outputs or any(not n.startswith('spare_') for n in inputs):
            continue
        free[int(match.group(1))][match.group(2)].append(cell)

    def net_points(net):
        points = []
        for load in routed.loads.get(net, []) + [routed.driver.get(net, ('none',))]:
            if load[0] == 'cell' and load[1] in places:
                points.append(places[load[1]])
        return points

    old_name = f'{args.prefix}_old'
    best = None
    for cut_net, old_value, must_one, must_zero in cuts:
        # A net in the cut's fanout would close a loop.
        excluded = fanout_cone(routed, directions, cut_net)
        origin = places[routed.driver[cut_net][1]]

        def distance(net):
            source = routed.driver.get(net)
            if source is None or source[0] != 'cell' or source[1] not in places:
                return float('inf')
            x, y = places[source[1]]
            return abs(x - origin[0]) + abs(y - origin[1])

        pool = []
        for net, (value, _) in routed_keys.items():
            if net in excluded or net not in routed.driver:
                continue
            if routed.driver[net][0] == 'cell' and base.is_tie(base.function_of(routed.cells[routed.driver[net][1]][0])):
                continue
            if value in (0, mask):
                continue
            pool.append((net, value))
        complements = {value: net for net, value in pool}
        literal_pool = pool + [(f'~{net}', ~value & mask) for net, value in pool if (~value & mask) not in complements]
        literal_pool.sort(key=lambda item: (distance(item[0].lstrip('~')), item[0]))

        # The new value as the old one AND or OR a term of at most two nets
        if old_value & must_zero == 0:
            form = 'or'
            terms = covering_terms(literal_pool, must_one & ~old_value & mask, must_zero, mask, 200)
        elif ~old_value & must_one & mask == 0:
            form = 'and'
            terms = covering_terms(literal_pool, must_zero & old_value, must_one, mask, 200)
        else:
            report.write(f'cut {cut_net}: the new value is neither within nor above the old one\n')
            continue
        report.write(f'cut {cut_net}: new = old {form.upper()} a term; {len(terms)} terms found\n')

        # Each literal is read from its own net or from a net that carries
        # its complement. A choice costs the masks of the nets that it
        # touches first, then gates, then wire.
        for literals, _ in terms:
            carriers = []
            for literal in literals:
                net = literal.lstrip('~')
                value = routed_keys[net][0]
                choice = [(net, value)]
                complement = complements.get(~value & mask)
                if complement is not None:
                    choice.append((complement, ~value & mask))
                carriers.append(choice)
            for chosen in itertools.product(*carriers):
                inputs = {old_name: old_value}
                inputs.update(dict(chosen))
                circuit = smallest_circuit(inputs, must_one, must_one | must_zero, args.gates)
                if circuit is None:
                    continue
                needed = defaultdict(int)
                for kind, _, _ in circuit:
                    needed[kind] += 1
                read = {n for _, names, _ in circuit for n in names if n != old_name and n in inputs}
                for group, kinds in free.items():
                    if any(len(kinds[kind]) < count for kind, count in needed.items()):
                        continue
                    used = {kind: list(cells) for kind, cells in kinds.items()}
                    cells = [used[kind].pop(0) for kind, _, _ in circuit]
                    # Nets after the edit: each input gains the gates that
                    # read it, the cut's old driver moves to a new net, and
                    # the last gate drives the cut's loads.
                    nets = defaultdict(list)
                    for (kind, names, output), cell in zip(circuit, cells):
                        for name in names:
                            nets[name].append(places[cell])
                        nets[output].append(places[cell])
                    nets[old_name].append(places[routed.driver[cut_net][1]])
                    nets[circuit[-1][2]].extend(places[l[1]] for l in routed.loads[cut_net] if l[0] == 'cell' and l[1] in places)
                    added = 0.0
                    for name, points in nets.items():
                        if name in read:
                            added += span(net_points(name) + points) - span(net_points(name))
                        else:
                            added += span(points)
                    added -= span(net_points(cut_net))
                    tie = routed.cells[cells[0]][1][KIND[circuit[0][0]][0][0]]
                    masks = set(drawn)
                    for net in read | {cut_net, tie}:
                        masks |= net_layers.get(net, set())
                    option = (len(masks), len(circuit), added, cut_net, group, literals, circuit, cells, dict(nets), masks, inputs)
                    if best is None or option[:3] < best[:3]:
                        best = option
    if best is None:
        fail(f'no cut is built from {args.gates} spare gates in one group')
    _, _, added, cut_net, group, literals, circuit, cells, nets, masks, inputs = best
    cut_driver = routed.driver[cut_net]

    # The chosen circuit on the cut must give every endpoint its new value
    values = dict(inputs)
    for kind, names, output in circuit:
        values[output] = KIND[kind][1](mask, *(values[n] for n in names))
    overrides = {cut_net: (values[circuit[-1][2]], routed_keys[cut_net][1] | new_keys[new_points[changed[0]]][1])}
    patched = base.net_signatures(routed, leaves, directions, functions, overrides)
    wrong = [p for p in new_points if patched[routed_points[p]][0] != new_keys[new_points[p]][0]]
    if wrong:
        fail(f'the chosen patch leaves {len(wrong)} endpoints wrong, such as {wrong[0]}')

    # ------------------------------------------------------------------------
    # Edits and report
    # ------------------------------------------------------------------------
    net_of = {old_name: f'{args.prefix}_{cut_net}_old'}
    for index, (_, _, output) in enumerate(circuit[:-1]):
        net_of[output] = f'{args.prefix}_net_{index}'
    net_of[circuit[-1][2]] = cut_net
    for kind, names, output in circuit:
        for name in names:
            net_of.setdefault(name, name)

    with open(args.tcl, 'w') as out:
        out.write('# Generated by flow/eco/spare_patch.py; do not edit.\n')
        out.write(f'# new {args.new}\n# routed {args.routed}\n\n')
        for name in [net_of[old_name]] + [net_of[o] for _, _, o in circuit[:-1]]:
            out.write(f'eco_new_net {{{name}}}\n')
        out.write(f'eco_move_pin {{{cut_driver[1]}}} {cut_driver[2]} {{{net_of[old_name]}}}\n')
        for (kind, names, output), cell in zip(circuit, cells):
            pins = KIND[kind][0]
            for pin, name in zip(pins, names):
                out.write(f'eco_move_pin {{{cell}}} {pin} {{{net_of[name]}}}\n')
            out.write(f'eco_move_pin {{{cell}}} Y {{{net_of[output]}}}\n')

    report.write(f'chosen cut {cut_net}, driven by {cut_driver[1]}/{cut_driver[2]}, {len(routed.loads[cut_net])} loads\n')
    report.write(f'term literals {" ".join(literals)}\n')
    report.write(f'spare group {group}, {len(circuit)} gates, about {added:.1f} um of wire added (half-perimeter)\n')
    report.write(f'layers that the touched nets lie on or may be routed on: {" ".join(sorted(masks, key=layer_order))}\n')
    report.write(f'{"spare":<22s} {"kind":<6s} {"x_um":>8s} {"y_um":>8s}  pins\n')
    for (kind, names, output), cell in zip(circuit, cells):
        x, y = places[cell]
        pins = ' '.join(f'{p}={net_of[n]}' for p, n in zip(KIND[kind][0], names))
        report.write(f'{cell:<22s} {kind:<6s} {x:8.2f} {y:8.2f}  {pins} Y={net_of[output]}\n')
    report.write(f'{"net":<34s} {"span_um":>8s}\n')
    for name, points in sorted(nets.items()):
        net = net_of[name]
        total = span(net_points(net) + points) if name in net_of and name != old_name and net in routed.driver else span(points)
        report.write(f'{net:<34s} {total:8.2f}\n')
    used = defaultdict(int)
    for kind, _, _ in circuit:
        used[kind] += 1
    left = defaultdict(int)
    for kinds in free.values():
        for kind, spare_cells in kinds.items():
            left[kind] += len(spare_cells)
    for kind in sorted(left):
        left[kind] -= used.get(kind, 0)
    report.write('spares used ' + ' '.join(f'{k} {v}' for k, v in sorted(used.items())) + '\n')
    report.write('spares left ' + ' '.join(f'{k} {v}' for k, v in sorted(left.items())) + '\n')
    report.close()
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
