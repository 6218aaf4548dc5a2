#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py : two abstracts compared pin by pin
# ============================================================================
"""Passes when two LEF abstracts hold the same macros, pins and obstructions.

The order of the pins is not compared, since a database read from a DEF
lists the supply pins after the signals, and the order of the rectangles in
a pin or obstruction is not compared either.
"""

import re
import sys


def blocks(path):
    """Each MACRO, PIN or OBS block of the file as a sorted tuple of lines."""
    found = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words[0] in ('MACRO', 'PIN') or text == 'OBS':
                name = words[1] if len(words) > 1 else 'OBS'
                stack.append([(words[0], name), []])
                continue
            if words[0] == 'END' and stack and (len(words) == 1 and stack[-1][0][0] == 'OBS'
                                                or len(words) > 1 and words[1] == stack[-1][0][1]):
                key, lines = stack.pop()
                path_key = tuple(k for k, _ in stack) + (key,)
                found[path_key] = tuple(sorted(lines))
                continue
            if stack:
                stack[-1][1].append(re.sub(r'\s+', ' ', text))
    return found


def main():
    first, second = blocks(sys.argv[1]), blocks(sys.argv[2])
    differ = sorted(set(first) ^ set(second)) + sorted(k for k in set(first) & set(second) if first[k] != second[k])
    for key in differ[:20]:
        print(f'differs: {" ".join(" ".join(part) for part in key)}')
    verdict = 'PASS' if not differ else 'FAIL'
    print(f'{verdict} abstracts: {len(first)} blocks in {sys.argv[1]}, {len(second)} in {sys.argv[2]}, {len(differ)} differ')
    return 0 if not differ else 1


if __name__ == '__main__':
    sys.exit(main())
