#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed ECO nets spliced into the released DEF
# ============================================================================
"""Writes the released DEF with the named nets taken from the ECO's DEF.

Every other line of the released DEF is kept as it is, so that the wires of
the nets that the ECO did not touch stay exactly where they were. Nets that
the ECO created are added at the end of the NETS section.
"""

import argparse
import re
import sys
from collections import defaultdict


def net_blocks(path):
    """Lines before NETS, the NETS blocks by name in order, lines after."""
    head, blocks, order, tail = [], {}, [], []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if part is head and re.match(r'^NETS \d+ ;', line):
                part = None
                continue
            if part is None:
                if line.startswith('END NETS'):
                    part = tail
                    tail.append(line)
                    continue
                match = re.match(r'^\s*-\s+(\S+)', line)
                if current is None:
                    if not match:
                        raise SystemExit(f'splice_nets: {path}: unread line in NETS: {line[:80]}')
                    current = match.group(1)
                    order.append(current)
                    blocks[current] = []
                blocks[current].append(line)
                if line.rstrip().endswith(';'):
                    current = None
                continue
            part.append(line)
    if part is not tail:
        raise SystemExit(f'splice_nets: {path}: no complete NETS section')
    return head, blocks, order, tail


def layer_items(lines):
    """The routing statements of a net's block by each layer they draw on."""
    items = defaultdict(list)
    text = ' '.join(line.strip() for line in lines)
    for statement in re.split(r'\b(?=ROUTED |NEW )', text)[1:]:
        statement = statement.rstrip(' ;')
        match = re.match(r'(?:ROUTED|NEW)\s+(M\d+)', statement)
        if not match:
            continue
        layers = {match.group(1)}
        via = re.search(r'\bVIA(\d)(\d)\b', statement)
        if via:
            layers = {f'M{via.group(1)}', f'V{via.group(1)}', f'M{via.group(2)}'}
        for layer in layers:
            items[layer].append(re.sub(r'^ROUTED', 'NEW', statement))
    return items


def layer_order(name):
    return (int(name[1:]), name[0] == 'V')


def defname(name):
    """A net name as DEF writes it."""
    return re.sub(r'([\[\]])', r'\\\1', name) if ('.' in name or '$' in name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True, help='DEF of the released layout')
    parser.add_argument('--routed', required=True, help='DEF of the ECO session')
    parser.add_argument('--nets', required=True, help='file with the touched nets, one a line')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True, help='layers that each net was and is drawn on')
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    head, base, order, tail = net_blocks(args.base)
    _, routed, _, _ = net_blocks(args.routed)

    replaced = added = 0
    changed = set()
    rows = []
    for name in names:
        key = name if name in routed else defname(name)
        if key not in routed:
            raise SystemExit(f'splice_nets: {name} is not in {args.routed}')
        if not any('ROUTED' in line for line in routed[key]):
            raise SystemExit(f'splice_nets: {name} has no wire in {args.routed}')
        before = layer_items(base.get(key, []))
        after = layer_items(routed[key])
        for layer in set(before) | set(after):
            if sorted(before.get(layer, [])) != sorted(after.get(layer, [])):
                changed.add(layer)
        rows.append((name, sorted(before, key=layer_order), sorted(after, key=layer_order)))
        if key in base:
            replaced += 1
        else:
            order.append(key)
            added += 1
        base[key] = routed[key]

    with open(args.out, 'w') as out:
        out.writelines(head)
        out.write(f'NETS {len(order)} ;\n')
        for key in order:
            out.writelines(base[key])
        out.writelines(tail)
    stack = [f'M{index}' for index in range(1, 10)] + [f'V{index}' for index in range(1, 9)]
    with open(args.report, 'w') as report:
        report.write(f'{"net":<34s} {"layers before":<28s} layers after\n')
        for name, before, after in rows:
            report.write(f'{name:<34s} {" ".join(before) or "-":<28s} {" ".join(after)}\n')
        report.write(f'layers changed  {" ".join(sorted(changed, key=layer_order))}\n')
        report.write(f'layers held     {" ".join(sorted(set(stack) - changed, key=layer_order))}\n')
    print(f'splice_nets: {replaced} nets replaced, {added} added, {len(order)} nets in {args.out}')


if __name__ == '__main__':
    sys.exit(main())
