#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : full, partial and idle power and their ratios
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

IDLE_SHARE_MAX = 0.15
PARTIAL_SHARE_MAX = 0.30
WINDOW_CYCLES_MIN = 8000
RUNS = ("workload", "partial", "idle")


def figure(log, name):
    found = re.findall(rf"^FIGURE {name} (\S+)$", log, re.M)
    if not found:
        raise ValueError(f"no FIGURE {name}")
    return float(found[-1])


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

    return {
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
