#!/usr/bin/env python3
# ============================================================================
# job.py : writes an eqcheck job for a netlist against the RTL
# ============================================================================

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--boxes", help="ports of the black boxes; the reference's own by default")
parser.add_argument("--cells", action="store_true", help="the reference is a netlist of library cells")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held in the check")
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--findings", help="findings of the reference; an x there makes x a don't-care")
parser.add_argument("--ignore", action="append", default=[], help="cells without function, such as taps")
parser.add_argument("--settle", type=int, default=0, help="ticks of each clock that the netlist runs alone")
parser.add_argument("--wall", type=int, default=3600)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--report", default="report.json")
parser.add_argument("--log", default="eqcheck.log")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

boxes = args.boxes or args.reference + ".boxes"

# Where the RTL leaves a value open, synthesis may choose it.
golden_x = "free"
if args.findings:
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        golden_x = "dont_care"

lines = [
    "input_paths:",
    f"  - {quoted([args.reference, boxes])}",
    f"  - {quoted([args.netlist, boxes])}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
]
if not args.cells:
    lines += [f"golden_x: {golden_x}", "coarse_cells: true"]
lines.append(f"clock: {quoted(args.clock)}")

# Two asynchronous clocks: the crossings are judged by sign-off, not here.
if len(args.clock) > 1:
    lines.append("control_rule: off")

if args.hold:
    held = ", ".join(item.replace("=", ": ") for item in args.hold)
    lines.append(f"constants: {{{held}}}")

# Copies of a clock gate power up apart, so the registers behind them may load
# apart at the first edge. The netlist runs that edge of each clock alone.
if args.settle:
    lines.append(f"settle_ticks: {args.settle}")
    if len(args.clock) > 1:
        lines.append("settle_on: two_clocks")

if args.ignore:
    lines.append(f"ignored_cells: {quoted(args.ignore)}")

if args.hints:
    lines.append(f"hints: {quoted(args.hints)}")

lines += [
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    f"report_json: '{args.report}'",
    f"log_file: '{args.log}'",
]

with open(args.output, "w") as job:
    job.write("\n".join(lines) + "\n")
