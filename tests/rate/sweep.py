#!/usr/bin/env python3
# ============================================================================
# sweep.py : run list and verdict of the engine write-rate runs
# ============================================================================
"""sweep.py runs [cases]            print the runs, one a line: top and plusargs
sweep.py judge FOLDER [cases]    read FOLDER/run_N.log in the order of the runs

The full sweep holds the fixed runs and 4,000 random mixes at each width.
The short list (cases) holds the fixed runs at width 4 and the random mixes
of CASE_SEEDS, at which an arriving beat that always waits in the response
buffer breaks the bound.

Each run of dense threads is judged on the intervals between thread ends
after which at least four threads still run: at most 4 idle write cycles
each (Macoma-IXE Interface Specification, section 9). The sustained runs
print their rate a window of 1,000 cycles and are judged on it instead: from
the third window on, at least RATE_MIN rows a cycle, the drop of
bank_wr_ready for two cycles included. bank_rd_rsp_ready must never be low
for more than two cycles. Both block widths are judged alike. A log without
its DONE line fails."""

import re
import sys

END_IDLE_MAX = 4
READY_LOW_MAX = 2
RATE_MIN = 0.98
SEEDS = 4000
CASE_SEEDS = (718, 904, 1027)
TOPS = {4: "tb_engine_rate", 8: "tb_engine_rate_width8"}


def runs(kind="sweep"):
    listed = []
    for width in (4, 8) if kind == "sweep" else (4,):
        listed += [(width, "+mode=a +latency=32"), (width, "+mode=b +latency=1"),
                   (width, "+mode=c +latency=8"), (width, "+mode=c +latency=40"),
                   (width, "+mode=dense +latency=32"), (width, "+mode=dense +latency=32 +drop=500"),
                   (width, "+mode=sustained +latency=32 +drop=4000")]
    for width in (4, 8) if kind == "sweep" else (4,):
        for seed in range(1, SEEDS + 1) if kind == "sweep" else CASE_SEEDS:
            listed.append((width, f"+mode=random +seed={seed} +latency={1 + (seed * 37) % 60}"))
    return listed


def judge(folder, kind="sweep"):
    failed = 0
    lines = []
    worst_random = {}
    over_random = {}
    seeds = {}
    for number, (width, arguments) in enumerate(runs(kind), 1):
        try:
            text = open(f"{folder}/run_{number}.log").read()
        except OSError:
            lines.append(f"FAIL width {width} {arguments}: no log")
            failed += 1
            continue
        done = re.search(r"^DONE cycles (\d+) ready_low (\d+)", text, re.M)
        if not done or "ERROR" in text:
            lines.append(f"FAIL width {width} {arguments}: no DONE line or an error")
            failed += 1
            continue
        ready_low = int(done.group(2))
        ends = [(int(idle), int(running)) for idle, running in
                re.findall(r"^END \d+ cycle \d+ idle (\d+) running (\d+)", text, re.M)]
        rates = [float(rate) for rate in re.findall(r"^RATE \d+ ([\d.]+)", text, re.M)]
        # The idle cycles of an interval are printed at the end that closes it
        judged = [idle for idle, running in ends[1:] if running >= 4]
        worst = max(judged, default=0)
        first = ends[0][0] if ends else 0
        verdict = "PASS"
        if "sustained" in arguments:
            low_rate = len(rates) < 14 or min(rates[2:]) < RATE_MIN
            if ready_low > READY_LOW_MAX or low_rate:
                verdict = "FAIL"
        elif ready_low > READY_LOW_MAX or worst > END_IDLE_MAX:
            verdict = "FAIL"
        if "random" in arguments:
            seeds[width] = seeds.get(width, 0) + 1
            worst_random[width] = max(worst_random.get(width, 0), worst)
            over_random.setdefault(width, [])
            if verdict == "FAIL":
                over_random[width].append(arguments)
        else:
            text_rates = " rates " + " ".join(f"{rate:.3f}" for rate in rates) if rates else ""
            lines.append(f"{verdict} width {width} {arguments}: before first end {first}, "
                         f"worst interval {worst}, ready low {ready_low}{text_rates}")
        failed += verdict == "FAIL"
    for width in sorted(seeds):
        lines.append(f"random runs at width {width}: {seeds[width]}, worst interval {worst_random[width]}, "
                     f"above {END_IDLE_MAX} in {len(over_random[width])}: {'; '.join(over_random[width]) or 'none'}")
    lines.append(f"runs failed: {failed}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    kind = sys.argv[-1] if sys.argv[-1] == "cases" else "sweep"
    count = len(sys.argv) - (kind == "cases")
    if count == 2 and sys.argv[1] == "runs":
        for width, arguments in runs(kind):
            print(TOPS[width], arguments)
    elif count == 3 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2], kind))
    else:
        sys.exit(__doc__)
