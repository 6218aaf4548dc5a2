#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : full, partial and idle power and their ratios
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

IDLE_SHARE_MAX = 0.15
PARTIAL_SHARE_MAX = 0.30
WINDOW_CYCLES_MIN = 8000
RUNS = ("workload", "partial", "idle")
GROUPS = ("clock_tree", "registers", "logic")
TIMER_GROUPS = {"clock_tree": ("Clock",), "registers": ("Sequential",), "logic": ("Combinational", "Pad")}
SPLIT_TOLERANCE = 0.001
SRAM_KINDS = (
    ("window A, even slots", r"u_window_a\.g_macro\[0\]\."),
    ("window A, odd slots", r"u_window_a\.g_macro\[1\]\."),
    ("window B, even slots", r"u_window_b\.g_macro\[0\]\."),
    ("window B, odd slots", r"u_window_b\.g_macro\[1\]\."),
    ("output queue", r"u_outq\."),
)


def figure(log, name):
    found = re.findall(rf"^FIGURE {name} (\S+)$", log, re.M)
    if not found:
        raise ValueError(f"no FIGURE {name}")
    return float(found[-1])


def level_of(instance):
    path = instance.split("/")
    return path[0] if len(path) > 1 else "top"


def kind_of(instance):
    for kind, pattern in SRAM_KINDS:
        if re.search(pattern, instance):
            return kind
    raise ValueError(f"SRAM {instance} is of no known kind")


def split_by_level(folder, groups, clock_net, duties, macro_mw, problems):
    """Cell power by level and group and SRAM power by level, in mW."""
    levels = {}
    with open(folder / "split.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = sum(float(row[kind]) for kind in ("internal_w", "switching_w", "leakage_w"))
            levels.setdefault(row["level"], dict.fromkeys(GROUPS + ("sram",), 0.0))[row["group"]] += 1000 * watts
    for instance, duty in duties:
        levels.setdefault(level_of(instance), dict.fromkeys(GROUPS + ("sram",), 0.0))["sram"] += macro_mw * duty

    # The split must add up to the timer's own groups.
    for group in GROUPS:
        split = sum(level[group] for level in levels.values())
        timer = 1000 * sum(groups[name]["total"] for name in TIMER_GROUPS[group])
        if group == "clock_tree":
            split -= clock_net
        if abs(split - timer) > SPLIT_TOLERANCE * max(abs(timer), 1e-3):
            problems.append(f"{group} adds up to {split:.4f} mW by level, the timer reports {timer:.4f} mW")
    return levels


def measure(folder, macro_mw):
    """Power of one run in mW, with the checks that its inputs must pass."""
    problems = []
    log = (folder / "bench.log").read_text()
    if not re.search(r"^BENCH PASS$", log, re.M):
        problems.append("the bench did not pass on the netlist")
    period_ns = float(re.search(r"period (\S+) ns", log).group(1))
    start_ns = figure(log, "window_start_ns")
    end_ns = figure(log, "window_end_ns")
    window_cycles = (end_ns - start_ns) / period_ns
    if window_cycles < WINDOW_CYCLES_MIN:
        problems.append(f"window of {window_cycles:.0f} cycles, below {WINDOW_CYCLES_MIN}")

    with open(folder / "activity.saif") as saif:
        header = saif.read(2000)
    duration_ps = int(re.search(r"\(DURATION (\d+)\)", header).group(1))
    if abs(duration_ps - (end_ns - start_ns) * 1000) > 1:
        problems.append(f"activity covers {duration_ps / 1000:.3f} ns, "
                        f"the bench's window {end_ns - start_ns:.3f} ns")

    groups = json.loads((folder / "power.json").read_text())
    cells = {kind: 1000 * (groups["Total"][kind] - groups["Macro"][kind])
             for kind in ("internal", "switching", "leakage")}

    unannotated = re.search(r"Found (\d+) unannotated drivers", (folder / "parasitics.txt").read_text())
    clock_net = float(re.search(r"clock_net_mw (\S+)", (folder / "clock_net.txt").read_text()).group(1))
    cells["switching"] += clock_net

    duties = []
    for line in (folder / "sram_enables.tsv").read_text().splitlines()[1:]:
        instance, duty = line.split("\t")
        duties.append((instance, float(duty)))
    sram = macro_mw * sum(duty for _, duty in duties)
    levels = split_by_level(folder, groups, clock_net, duties, macro_mw, problems)
    kinds = {}
    for instance, duty in duties:
        kinds.setdefault(kind_of(instance), []).append(duty)
    problems += [f"no SRAM of kind {kind}" for kind, _ in SRAM_KINDS if kind not in kinds]

    return {
        "levels": levels,
        "kinds": kinds,
        "window": (start_ns, end_ns, window_cycles),
        "cells": cells,
        "cell_total": sum(cells.values()),
        "clock_net": clock_net,
        "no_wires": int(unannotated.group(1)) if unannotated else 0,
        "sram": sram,
        "sram_cycles": sum(duty for _, duty in duties) * window_cycles,
        "macros": len(duties),
        "liberty_macro": 1000 * groups["Macro"]["total"],
        "total": sum(cells.values()) + sram,
        "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description="Power of the three runs and the two budgets")
    parser.add_argument("--limits", required=True, help="limits file whose [power] gives macro_mw")
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("folder", help="folder holding one folder for each run")
    options = parser.parse_args()

    with open(options.limits, "rb") as file:
        macro_mw = tomllib.load(file)["power"]["macro_mw"]["fakeram7_64x256"]

    root = Path(options.folder)
    results = {}
    failed = []
    for run in RUNS:
        try:
            results[run] = measure(root / run, macro_mw)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            failed.append(f"{run}: unreadable result ({error})")
            continue
        failed += [f"{run}: {problem}" for problem in results[run]["problems"]]
    if len(results) < len(RUNS):
        print("\n".join(f"FAIL {line}" for line in failed))
        sys.exit(1)

    lines = []
    sources = root / "inputs" / "sources.txt"
    if sources.exists():
        lines += sources.read_text().splitlines() + [""]
    lines.append(f"{'run':9} {'window ns':>19} {'cycles':>7} {'internal':>9} {'switching':>9} "
                 f"{'leakage':>8} {'cells':>8} {'SRAM':>8} {'total':>8}   mW")
    for run in RUNS:
        result = results[run]
        start_ns, end_ns, cycles = result["window"]
        cells = result["cells"]
        lines.append(f"{run:9} {start_ns:9.1f}-{end_ns:9.1f} {cycles:7.0f} {cells['internal']:9.3f} "
                     f"{cells['switching']:9.3f} {cells['leakage']:8.3f} {result['cell_total']:8.3f} "
                     f"{result['sram']:8.3f} {result['total']:8.3f}")
    lines.append("")
    for run in RUNS:
        result = results[run]
        lines.append(f"{run:9} {result['no_wires']} drivers without wires, "
                     f"clock port net {result['clock_net']:.3f} mW in switching, "
                     f"{result['macros']} SRAMs enabled {result['sram_cycles']:.0f} macro-cycles "
                     f"of {result['macros'] * result['window'][2]:.0f}, "
                     f"their Liberty power {result['liberty_macro']:.3f} mW (not counted)")
    lines.append("")

    lines.append("Power by level and group in mW, each SRAM at the limits' figure while enabled")
    for run in RUNS:
        levels = results[run]["levels"]
        names = sorted(levels, key=lambda name: (name != "top", [int(text) if text.isdigit() else text
                                                                  for text in re.split(r"(\d+)", name)]))
        lines.append(f"{run:11} {'clock tree':>10} {'registers':>10} {'logic':>10} {'SRAM':>10} {'total':>10}")
        for name in names + ["all"]:
            values = levels[name] if name != "all" else {
                key: sum(level[key] for level in levels.values()) for key in GROUPS + ("sram",)}
            total = sum(values.values())
            lines.append(f"  {name:9} " + " ".join(f"{values[key]:10.3f}" for key in GROUPS + ("sram",))
                         + f" {total:10.3f}")
        lines.append("")

    lines.append("NOTE figures through the SRAMs rest on the macro's typical-only model and are estimates")
    lines.append("")
    lines.append("SRAM enable duty by kind, mean of the engines and the highest engine")
    lines.append(f"{'kind':22}" + "".join(f" {run:>15}" for run in RUNS))
    for kind, _ in SRAM_KINDS:
        cells = []
        for run in RUNS:
            duties = results[run]["kinds"].get(kind, [])
            cells.append(f"{sum(duties) / len(duties):.3f} ({max(duties):.3f})" if duties else "none")
        lines.append(f"{kind:22}" + "".join(f" {cell:>15}" for cell in cells))
    lines.append("")

    full = results["workload"]["total"]
    for run, limit in (("idle", IDLE_SHARE_MAX), ("partial", PARTIAL_SHARE_MAX)):
        share = results[run]["total"] / full
        verdict = "PASS" if share <= limit else "FAIL"
        lines.append(f"{verdict} {run}/full {100 * share:.2f}% (at most {100 * limit:.0f}%)")
        if verdict == "FAIL":
            failed.append(f"{run}/full {100 * share:.2f}% over {100 * limit:.0f}%")
    lines += [f"FAIL {line}" for line in failed if "/full" not in line]

    text = "\n".join(lines) + "\n"
    Path(options.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
