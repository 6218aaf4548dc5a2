#!/usr/bin/env python3
# ============================================================================
# cell_census.py : cells of a placed level by kind
# ============================================================================
"""Counts the cells of a DEF by the step that added them, with their area.

The kind follows the instance name that each step gives its cells and, for
port buffers, the cell master. Partitions and SRAMs are left out.
"""

import argparse
import gzip
import re
import sys
from collections import OrderedDict

KINDS = OrderedDict([
    ("logic",         "synthesized logic and registers"),
    ("port",          "port buffers"),
    ("bank_port",     "bank port buffers (delay cells)"),
    ("slew",          "design repair: slew, capacitance, fanout"),
    ("wire_length",   "design repair: long wires"),
    ("setup_buffer",  "setup repair: buffers"),
    ("setup_logic",   "setup repair: rebuilt and copied logic"),
    ("hold",          "hold repair"),
    ("clock",         "clock tree"),
    ("tap",           "taps and end caps"),
    ("tie",           "tie cells"),
    ("other",         "other"),
])

RULES = [
    (r"^(load_slew|max_cap|fanout)\d", "slew"),
    (r"^max_length\d", "wire_length"),
    (r"^(rebuffer|split|buffer)\d", "setup_buffer"),
    (r"^(remap|clone|gate_clone)\d", "setup_logic"),
    (r"^hold\d", "hold"),
    (r"^(clkbuf|clkload|cts|delaybuf)", "clock"),
    (r"^(TAP_|PHY_EDGE|tap_)", "tap"),
    (r"^(tie|TIE)", "tie"),
]


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def cell_areas(lef_files):
    return {macro: width * height for macro, (width, height) in cell_sizes(lef_files).items()}


def kind_of(name, master, bank_port_cell):
    if re.match(r"^(input|output)\d", name):
        return "bank_port" if master == bank_port_cell else "port"
    for pattern, kind in RULES:
        if re.match(pattern, name):
            return kind
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("u_", "g_", "_", "clockgate")) or "$" in name or "." in name:
        return "logic"
    return "other"


def census(def_file, areas, skip, bank_port_cell):
    counts = {kind: [0, 0.0] for kind in KINDS}
    opener = gzip.open if def_file.endswith(".gz") else open
    inside = False
    with opener(def_file, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if any(re.match(pattern, master) for pattern in skip):
                continue
            if master not in areas:
                sys.exit(f"cell_census: no size for {master} ({name})")
            kind = kind_of(name, master, bank_port_cell)
            counts[kind][0] += 1
            counts[kind][1] += areas[master]
    if not inside:
        sys.exit(f"cell_census: no COMPONENTS in {def_file}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="master pattern to leave out")
    parser.add_argument("--bank-port-cell", default="HB2xp67_ASAP7_75t_R")
    parser.add_argument("columns", nargs="+", help="LABEL=DEF")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    results = []
    for column in args.columns:
        label, _, path = column.partition("=")
        results.append((label, census(path, areas, args.skip, args.bank_port_cell)))

    print("%-46s" % "kind" + "".join("%18s" % label for label, _ in results))
    for kind, text in KINDS.items():
        print("%-46s" % text + "".join("%9d %8.1f" % tuple(counts[kind]) for _, counts in results))
    print("%-46s" % "total" + "".join("%9d %8.1f" % (sum(c[0] for c in counts.values()),
                                                      sum(c[1] for c in counts.values()))
                                      for _, counts in results))


if __name__ == "__main__":
    main()
