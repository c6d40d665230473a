#!/usr/bin/env python3
# ============================================================================
# compare_simulators.py : testbench runs compared across two simulators
# ============================================================================
"""Runs every testbench entry of design.json under two simulators, or reads
their logs, and fails unless each pair of runs prints the same SUMMARY line
and the same verdict."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time


def bench_runs(design, extra):
    period_ns = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"] + extra:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        runs.append((name, words + [f"+period_ns={period_ns}"]))
    return runs


def run_one(command, plusargs, log, timeout_s):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(command) + plusargs, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout_s)
            status = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            status = f"timed out after {timeout_s} s"
            output.write(f"\n{status}\n")
        except OSError as error:
            status = f"did not start: {error}"
            output.write(f"\n{status}\n")
    return time.monotonic() - start, status


def read_log(log):
    """Returns the SUMMARY line, the verdict and the first error, or a
    problem that keeps the log from being compared."""
    if not log.is_file():
        return None, None, None, f"no log {log}"
    lines = log.read_text(errors="replace").splitlines()
    summaries = [line.strip() for line in lines if line.startswith("SUMMARY ")]
    verdicts = [line.split()[1] for line in lines
                if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    errors = [line.strip() for line in lines if line.startswith("ERROR ")]
    first_error = errors[0] if errors else ""
    if len(summaries) != 1:
        return None, None, first_error, f"{len(summaries)} SUMMARY lines in {log}"
    if len(verdicts) != 1:
        return summaries[0], None, first_error, f"{len(verdicts)} BENCH PASS or FAIL lines in {log}"
    return summaries[0], verdicts[0], first_error, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True, help="folder of LABEL/RUN.log")
    parser.add_argument("--simulator", nargs="+", action="append", required=True,
                        metavar=("LABEL", "COMMAND"),
                        help="a label, and the command that runs the bench; without a command the logs are read")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="a run beyond those of the design description")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    if len(args.simulator) != 2 or any(len(entry) > 2 for entry in args.simulator):
        parser.error("give exactly two --simulator LABEL [COMMAND]")
    labels = [entry[0] for entry in args.simulator]
    commands = [entry[1] if len(entry) == 2 else None for entry in args.simulator]
    if labels[0] == labels[1]:
        parser.error("the two labels must differ")

    design = json.loads(pathlib.Path(args.design).read_text())
    runs = bench_runs(design, args.run)
    if not runs:
        print("no bench runs in the design description")
        return 1
    logs = pathlib.Path(args.logs)

    # Runs, one at a time
    seconds = {}
    for label, command in zip(labels, commands):
        if command is None:
            continue
        (logs / label).mkdir(parents=True, exist_ok=True)
        for name, plusargs in runs:
            elapsed, status = run_one(command, plusargs, logs / label / f"{name}.log", args.timeout)
            seconds[label, name] = elapsed
            print(f"ran {label:10} {name:22} {elapsed:7.1f} s  {status}", flush=True)

    # Comparison
    problems = 0
    rows = []
    for name, _ in runs:
        results = [read_log(logs / label / f"{name}.log") for label in labels]
        cells = []
        for label, (summary, verdict, _, problem) in zip(labels, results):
            cell = verdict or "NONE"
            if (label, name) in seconds:
                cell += f" {seconds[label, name]:.1f} s"
            cells.append(cell)
        issues = [problem for _, _, _, problem in results if problem]
        if not issues:
            if results[0][0] != results[1][0]:
                issues.append("SUMMARY lines differ")
            if results[0][1] != results[1][1]:
                issues.append("verdicts differ")
        rows.append((name, cells, "same" if not issues else "DIFFERENT"))
        if issues:
            problems += 1
            print(f"{name}:")
            for issue in issues:
                print(f"  {issue}")
            for label, (summary, verdict, first_error, _) in zip(labels, results):
                print(f"  {label:10} {summary or 'no SUMMARY'}")
                if first_error:
                    print(f"  {label:10} {first_error}")

    print(f"{'run':24} {labels[0]:16} {labels[1]:16} result")
    for name, cells, result in rows:
        print(f"{name:24} {cells[0]:16} {cells[1]:16} {result}")
    if problems:
        print(f"SIMULATORS DIFFER in {problems} of {len(runs)} runs")
        return 1
    print(f"SIMULATORS AGREE on {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
