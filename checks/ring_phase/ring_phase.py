#!/usr/bin/env python3
# ============================================================================
# ring_phase.py : ring clock phases reached by the crossing tests
# ============================================================================
"""Reads the logs of bench runs made with the ring phase probe and fails
unless every run passes, each reaches enough distinct phases of the core
clock, and the runs together leave no gap wider than the step."""

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^RING PHASE test=(\S+) edges=(\d+) distinct_ps=(\d+) min_ps=([\d.]+) "
                     r"max_ps=([\d.]+) largest_gap_ps=(\d+) period_ps=(\d+)$")
RANGES = re.compile(r"^RING PHASE RANGES test=(\S+) ps=([\d,-]*)$")


def read_log(log):
    """Returns the run's figures and its whole-ps phases, or a problem."""
    if not log.is_file():
        return None, None, f"no log {log}"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.split()[1] for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("RING PHASE test=")]
    ranges = [RANGES.match(line) for line in lines if line.startswith("RING PHASE RANGES ")]
    if verdicts != ["PASS"]:
        return None, None, f"bench verdicts {verdicts or 'none'} in {log}"
    if len(summaries) != 1 or summaries[0] is None:
        return None, None, f"no single readable RING PHASE line in {log}"
    if len(ranges) != 1 or ranges[0] is None:
        return None, None, f"no single readable RING PHASE RANGES line in {log}"
    test, edges, distinct, least, most, gap, period = summaries[0].groups()
    figures = {"test": test, "edges": int(edges), "distinct": int(distinct), "min": float(least),
               "max": float(most), "gap": int(gap), "period": int(period)}
    phases = set()
    for span in filter(None, ranges[0].group(2).split(",")):
        start, end = (int(value) for value in span.split("-"))
        phases.update(range(start, end + 1))
    if len(phases) != figures["distinct"]:
        return None, None, f"{len(phases)} phases in the ranges of {log}, {distinct} in its summary"
    return figures, phases, None


def largest_gap(phases, period):
    if not phases:
        return period
    ordered = sorted(phases)
    gaps = [later - earlier for earlier, later in zip(ordered, ordered[1:])]
    return max(gaps + [ordered[0] + period - ordered[-1]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the runs")
    parser.add_argument("--least", type=int, required=True, help="fewest distinct phases of one run")
    parser.add_argument("--step-ps", type=int, required=True, help="widest gap left by all runs together")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    period = round(args.period_ns * 1000)
    problems = []
    joined = set()
    print(f"{'test':14} {'edges':>7} {'distinct':>9} {'min ps':>8} {'max ps':>8} {'largest gap':>12}")
    for log in args.logs:
        figures, phases, problem = read_log(log)
        if problem:
            problems.append(problem)
            continue
        print(f"{figures['test']:14} {figures['edges']:7} {figures['distinct']:9} {figures['min']:8.1f} "
              f"{figures['max']:8.1f} {figures['gap']:9} ps")
        if figures["period"] != period:
            problems.append(f"{log.name}: core period {figures['period']} ps, expected {period} ps")
        if figures["distinct"] < args.least:
            problems.append(f"{log.name}: {figures['distinct']} distinct phases, fewer than {args.least}")
        joined |= phases

    gap = largest_gap(joined, period)
    print(f"RING PHASE all runs={len(args.logs)} distinct_ps={len(joined)} largest_gap_ps={gap}")
    if gap > args.step_ps:
        problems.append(f"the runs together leave a gap of {gap} ps, wider than {args.step_ps} ps")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"RING PHASE FAIL with {len(problems)} problems")
        return 1
    print(f"RING PHASE PASS: every run at {args.least} or more phases, no gap over {args.step_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
