#!/usr/bin/env python3
# ============================================================================
# sweep.py : run list and verdict of the engine write-rate runs
# ============================================================================
"""sweep.py runs [cases]            print the runs, one a line: top and plusargs
sweep.py judge FOLDER [cases]    read FOLDER/run_N.log in the order of the runs

The full sweep holds, at both block widths, the fixed runs, 4,000 random
mixes of 6 to 12 threads, and the sustained runs. A sustained run keeps
eight threads running and three queued and sends a descriptor at every
completion: lists of 1,001 entries at a read latency of 32 cycles for 60,000
cycles, and SUSTAINED_SEEDS mixes of 30,000 cycles whose lengths are uniform
in 100 to 1,500 entries or 1 to 4 more than a multiple of 8 (tail), and
the mixes of 20,000 cycles of short threads: 100 to 250 entries (short), one
more than a multiple of 8 from 97 to 241 (shorttail), and 97 to 136 (tiny),
SHORT_SEEDS[width] seeds of each. At width 4 a thousand seeds a mix and
feed show a loss that breaks the bound in about one run of two hundred.
The short mixes also run for 30,000 cycles with a timed feed (+period),
which sends descriptors every PERIOD cycles until eleven are live, so that
several ends can pass before the engine is full again.
The short list (cases) holds the fixed runs and the 1,001-entry run at width 4,
the random mixes of CASE_SEEDS, the sustained mixes of SUSTAINED_CASES, the
timed mixes of TIMED_CASES for 20,000 cycles, and one directed load (pair)
that sends PAIR_LENGTHS at PAIR_STARTS, in which the last compares of two
threads complete in consecutive cycles.

Every interval between thread ends that starts with at least four threads
running must hold at most 4 idle write cycles (Macoma-IXE Interface
Specification, section 9). At width 8 the sustained and timed mixes of
short threads are held to SHORT_IDLE_MAX_WIDTH8 instead, the worst interval
that section 9 gives for them. A thread runs once both first beats of its lists
have been accepted. The interval before the first end and intervals with
bank_wr_ready low in any cycle are not judged. The sustained run with a
two-cycle drop of bank_wr_ready at cycle 4,000 is also judged on its rate a
window of 1,000 cycles: from the third window on, at least RATE_MIN rows a
cycle. bank_rd_rsp_ready must never be low for more than two cycles. A log
fails without its DONE line, with an ERROR line or a testbench line that
does not parse, and a sustained run fails without a judged interval. The
directed load fails without a pair of last compares in consecutive cycles
whose two ends open judged intervals."""

import re
import sys

END_IDLE_MAX = 4
SHORT_IDLE_MAX_WIDTH8 = 6
SHORT_MIXES = ("+mix=short ", "+mix=shorttail", "+mix=tiny")
RUNNING_MIN = 4
READY_LOW_MAX = 2
RATE_MIN = 0.98
SEEDS = 4000
CASE_SEEDS = (718, 904, 1027, 2301)
SUSTAINED_SEEDS = 32
SUSTAINED_CASES = (("tail", 13), ("tail", 19), ("tail", 24), ("tail", 48), ("uniform", 17), ("uniform", 24), ("uniform", 29))
SHORT_SEEDS = {4: range(7, 1007), 8: range(7, 67)}
TIMED_CASES = (("tiny", 38, 18), ("tiny", 3, 38), ("tiny", 5, 43), ("short", 4, 56), ("shorttail", 3, 59),
               ("short", 24, 49), ("short", 71, 48), ("tiny", 100, 41), ("tiny", 47, 60))
PERIOD = 10
PAIR_LENGTHS = "122,116,127,134,121,124,100,131,127,129,118,129,103,136,133,112,129,98,112,109,132,116,102,99,104,125,98,117,128,124,110,118,126,115,115,136,106,116,110,104"
PAIR_STARTS = "0,20,80,110,140,180,200,220,260,270,330,360,390,430,470,480,480,520,610,620,640,670,690,730,760,780,830,850,900,900,920,1000,1000,1010,1030,1040,1120,1140,1170,1230"
TOPS = {4: "tb_engine_rate", 8: "tb_engine_rate_width8"}

END = re.compile(r"END (\d+) cycle (\d+) idle (\d+) running (\d+) held (\d+)$")
RATE = re.compile(r"RATE (\d+) ([\d.]+)$")
DONE = re.compile(r"DONE cycles (\d+) ready_low (\d+)$")
PAIR = re.compile(r"PAIR cycles (\d+) (\d+) tags (\d+) (\d+)$")
GROUPS = {"+mode=random": "random mixes", "+mix=uniform": "sustained uniform mixes",
          "+mix=tail": "sustained tail mixes", "+mix=short ": "sustained short mixes",
          "+mix=shorttail": "sustained short tail mixes", "+mix=tiny": "sustained tiny mixes"}


def latency(seed):
    return 1 + (seed * 37) % 60


def runs(kind="sweep"):
    widths = (4, 8) if kind == "sweep" else (4,)
    listed = []
    for width in widths:
        listed += [(width, "+mode=a +latency=32"), (width, "+mode=b +latency=1"),
                   (width, "+mode=c +latency=8"), (width, "+mode=c +latency=40"),
                   (width, "+mode=dense +latency=32"), (width, "+mode=dense +latency=32 +drop=500"),
                   (width, "+mode=sustained +latency=32 +drop=4000 +cycles=14000"),
                   (width, "+mode=sustained +mix=fixed +length=1001 +latency=32 +cycles=60000")]
    if kind == "cases":
        listed.append((4, f"+mode=pair +lengths={PAIR_LENGTHS} +starts={PAIR_STARTS} +latency=30"))
    for width in widths:
        for seed in range(1, SEEDS + 1) if kind == "sweep" else CASE_SEEDS:
            listed.append((width, f"+mode=random +seed={seed} +latency={latency(seed)}"))
    for width in widths:
        if kind == "sweep":
            mixes = [(mix, seed) for mix in ("uniform", "tail") for seed in range(1, SUSTAINED_SEEDS + 1)]
        else:
            mixes = SUSTAINED_CASES
        for mix, seed in mixes:
            listed.append((width, f"+mode=sustained +mix={mix} +seed={seed} +latency={latency(seed)}"))
    for width in widths if kind == "sweep" else ():
        for mix in ("short", "shorttail", "tiny"):
            for seed in SHORT_SEEDS[width]:
                listed.append((width, f"+mode=sustained +mix={mix} +seed={seed} +latency={latency(seed)} +cycles=20000"))
    for width in widths:
        if kind == "sweep":
            mixes = [(mix, seed, latency(seed)) for mix in ("short", "shorttail", "tiny") for seed in SHORT_SEEDS[width]]
        else:
            mixes = TIMED_CASES
        for mix, seed, delay in mixes:
            cycles = 30000 if kind == "sweep" else 20000
            listed.append((width, f"+mode=sustained +period={PERIOD} +mix={mix} +seed={seed} +latency={delay} +cycles={cycles}"))
    return listed


def read_log(text):
    """Return the ends, rates, DONE figures, pairs and unparsed message lines.

    A line whose first word is in capitals (END, RATE, DONE, PAIR, or ERROR
    from the testbench or an assertion) must parse. Other lines are the
    simulator's and are skipped."""
    ends, rates, done, pairs, unparsed = [], [], None, [], []
    for line in text.splitlines():
        word = line.split(" ", 1)[0].rstrip(":")
        if not word.isalpha() or not word.isupper():
            continue
        if word == "END" and END.match(line):
            ends.append(tuple(int(value) for value in END.match(line).groups()))
        elif word == "RATE" and RATE.match(line):
            rates.append(float(RATE.match(line).group(2)))
        elif word == "DONE" and DONE.match(line):
            done = tuple(int(value) for value in DONE.match(line).groups())
        elif word == "PAIR" and PAIR.match(line):
            pairs.append(tuple(int(value) for value in PAIR.match(line).groups()))
        else:
            unparsed.append(line)
    return ends, rates, done, pairs, unparsed


def pair_ends(ends, pairs):
    """Return the pair of last compares whose ends open the worst judged
    interval, as the compare cycles, the two end cycles and the idle cycles
    of the interval between the ends and of the one after, or None."""
    found = []
    for first, second, _, _ in pairs:
        after = [number for number, end in enumerate(ends) if end[1] > first]
        if len(after) < 3:
            continue
        closing, following = ends[after[1]], ends[after[2]]
        if min(closing[3], following[3]) < RUNNING_MIN or closing[4] or following[4]:
            continue
        found.append((max(closing[2], following[2]), first, second, ends[after[0]][1], closing[1],
                      closing[2], following[2]))
    return max(found, default=None)


def judge(folder, kind="sweep"):
    failed = 0
    lines = []
    groups = {}
    for number, (width, arguments) in enumerate(runs(kind), 1):
        try:
            text = open(f"{folder}/run_{number}.log").read()
        except OSError:
            lines.append(f"FAIL width {width} {arguments}: no log")
            failed += 1
            continue
        ends, rates, done, pairs, unparsed = read_log(text)
        if not done or unparsed:
            reason = f"line '{unparsed[0]}'" if unparsed else "no DONE line"
            lines.append(f"FAIL width {width} {arguments}: {reason}")
            failed += 1
            continue
        ready_low = done[1]
        sustained = "+mode=sustained" in arguments
        rated = sustained and "+drop=" in arguments
        paired = pair_ends(ends, pairs) if "+mode=pair" in arguments else None

        # The idle cycles of an interval are printed at the end that closes it
        judged = [(idle, cycle) for _, cycle, idle, running, held in ends[1:]
                  if running >= RUNNING_MIN and held == 0]
        worst, worst_cycle = max(judged, key=lambda item: (item[0], -item[1]), default=(0, 0))
        bound = END_IDLE_MAX
        if width == 8 and any(flag in arguments + " " for flag in SHORT_MIXES):
            bound = SHORT_IDLE_MAX_WIDTH8
        over = [cycle for idle, cycle in judged if idle > bound]
        first = ends[0][2] if ends else 0

        verdict = "PASS"
        if ready_low > READY_LOW_MAX or over:
            verdict = "FAIL"
        if sustained and not judged:
            verdict = "FAIL"
        if rated and (len(rates) < 14 or min(rates[2:]) < RATE_MIN):
            verdict = "FAIL"
        if "+mode=pair" in arguments and not paired:
            verdict = "FAIL"
        failed += verdict == "FAIL"

        where = f" at cycle {worst_cycle}" if judged else ""
        if over:
            where += f", first above {bound} at cycle {over[0]}"
        group = next((name for flag, name in GROUPS.items() if flag in arguments), None)
        if group and "+period=" in arguments:
            group = group.replace("sustained", "timed")
        if group:
            record = groups.setdefault((group, width), {"runs": 0, "worst": 0, "failed": [], "bound": bound})
            record["runs"] += 1
            record["worst"] = max(record["worst"], worst)
            if verdict == "FAIL":
                record["failed"].append(f"{arguments} (worst {worst}{where}, ready low {ready_low})")
        else:
            text_rates = " rates " + " ".join(f"{rate:.3f}" for rate in rates) if rated else ""
            text_pair = ""
            if "+mode=pair" in arguments:
                text_pair = ", no pair of last compares in consecutive cycles before two judged intervals"
            if paired:
                text_pair = (f", last compares in cycles {paired[1]} and {paired[2]}, ends in cycles "
                             f"{paired[3]} and {paired[4]}, then {paired[5]} and {paired[6]} idle cycles")
            lines.append(f"{verdict} width {width} {arguments}: before first end {first}, "
                         f"judged intervals {len(judged)}, worst interval {worst}{where}, "
                         f"ready low {ready_low}{text_rates}{text_pair}")

    for (group, width), record in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        lines.append(f"{group} at width {width}: {record['runs']}, worst interval {record['worst']}, "
                     f"bound {record['bound']}, failed {len(record['failed'])}")
        lines += [f"  FAIL {entry}" for entry in record["failed"]]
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
