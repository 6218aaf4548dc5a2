#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity of a netlist copied to cell pins
# ============================================================================
"""Copy the activity of each net in a SAIF file to the pins of the cells on it.

The simulator writes the nets of each module scope and stops at library
cells, while the timer reads activity only from the pins of leaf instances.
Every library cell of the given netlists gets an INSTANCE entry whose pins
carry the record of the net that they connect to.

The simulator leaves out nets that it folds into others, mostly buffer and
inverter outputs and tie cells. Their records are rebuilt from the driving
cell's input, and the pins that still have none are left to the timer,
which propagates activity to them from the cell inputs.
"""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
RECORD = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?")
NET_LINE = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)$")
SKIPPED = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")


def plain(name):
    """A name as the netlist and the SAIF both mean it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, modules):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        cells = []
        children = {}
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in SKIPPED:
                continue
            found = STATEMENT.match(statement)
            if not found:
                continue
            kind, instance, connections = found.groups()
            instance = plain(instance)
            if CELL.search(kind):
                pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(connections)
                        if net and not net.startswith("{") and "'" not in net]
                cells.append((instance, kind, pins))
            else:
                children[instance] = kind
        modules[name] = (cells, children)


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def rebuild(cells, records, duration):
    """Records of folded nets, from the input of the buffer, inverter or tie."""
    drivers = {}
    for _, kind, pins in cells:
        base = kind.split("_")[0]
        connected = dict(pins)
        if re.match(r"(BUF|HB)x", base) and "A" in connected and "Y" in connected:
            drivers[connected["Y"]] = ("same", connected["A"])
        elif re.match(r"INVx", base) and "A" in connected and "Y" in connected:
            drivers[connected["Y"]] = ("invert", connected["A"])
        elif base.startswith("TIELO") and "L" in connected:
            drivers[connected["L"]] = ("low", None)
        elif base.startswith("TIEHI") and "H" in connected:
            drivers[connected["H"]] = ("high", None)

    rebuilt = 0
    changed = True
    while changed:
        changed = False
        for net, (how, source) in drivers.items():
            if net in records:
                continue
            if how == "low":
                records[net] = f"(T0 {duration}) (T1 0) (TX 0) (TC 0)"
            elif how == "high":
                records[net] = f"(T0 0) (T1 {duration}) (TX 0) (TC 0)"
            elif source in records:
                t0, t1, tx, tc = RECORD.match(records[source]).groups()
                if how == "invert":
                    t0, t1 = t1, t0
                records[net] = f"(T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc or 0})"
            else:
                continue
            rebuilt += 1
            changed = True
    return rebuilt


def expand(source, target, modules, scope, top):
    scope_path = [plain(part) for part in scope.split("/")]
    path = []
    module_of = []
    nets = []
    in_net_list = []
    counts = {"cells": 0, "pins": 0, "rebuilt": 0, "missing": 0}
    duration = None

    def close_scope(output):
        module = module_of[-1]
        if module is not None:
            cells, _ = modules[module]
            records = nets[-1]
            counts["rebuilt"] += rebuild(cells, records, duration)
            for instance, _, pins in cells:
                lines = []
                for pin, net in pins:
                    record = records.get(net)
                    if record is None:
                        counts["missing"] += 1
                        continue
                    lines.append(f"({pin} {record})\n")
                if lines:
                    counts["cells"] += 1
                    counts["pins"] += len(lines)
                    output.write(f"(INSTANCE {escaped(instance)}\n(NET\n")
                    output.writelines(lines)
                    output.write(")\n)\n")
        path.pop()
        module_of.pop()
        nets.pop()
        in_net_list.pop()

    with open(source) as reader, open(target, "w") as output:
        for line in reader:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            if text.startswith("(INSTANCE"):
                name = plain(text.split(None, 1)[1])
                parent = module_of[-1] if module_of else None
                if path + [name] == scope_path:
                    module = top
                elif parent is not None:
                    module = modules[parent][1].get(name)
                    module = module if module in modules else None
                else:
                    module = None
                path.append(name)
                module_of.append(module)
                nets.append({})
                in_net_list.append(False)
                output.write(line)
                continue
            if text == "(NET":
                in_net_list[-1] = True
                output.write(line)
                continue
            if text == ")" and path:
                if in_net_list[-1]:
                    in_net_list[-1] = False
                    output.write(line)
                    continue
                close_scope(output)
                output.write(line)
                continue
            if path and in_net_list[-1]:
                record = NET_LINE.match(text)
                if not record:
                    sys.exit(f"saif_pins: line not understood: {text}")
                nets[-1][plain(record.group(1))] = record.group(2)
            output.write(line)
    return counts, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True, help="module of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the top, such as tb/dut")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        read_netlist(path, modules)
    if options.top not in modules:
        sys.exit(f"saif_pins: no module {options.top} in the netlists")

    counts, duration = expand(options.source, options.target, modules, options.scope, options.top)
    if counts["cells"] == 0:
        sys.exit(f"saif_pins: scope {options.scope} not found, or it names no cell")
    print(f"saif_pins: {counts['cells']} cells, {counts['pins']} pins annotated, "
          f"{counts['rebuilt']} folded nets rebuilt, {counts['missing']} pins left to the timer, "
          f"window {duration} ps")


if __name__ == "__main__":
    main()
