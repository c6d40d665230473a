#!/usr/bin/env python3
# ============================================================================
# eco_rules.py : ECO change rules against the base layout
# ============================================================================
"""Holds the ECO revision's final DEF to the change rules that the sign-off
command does not judge: macros, the supply grid and the clock tree's cells as
in the base, and each ECO within its added cells and moved instances."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="final DEF of the base")
parser.add_argument("--revision", required=True, help="final DEF of the ECO revision")
parser.add_argument("--reports", help="report folder of the revision's layout")
parser.add_argument("--ecos", nargs="+", default=["eco_a", "eco_b"])
parser.add_argument("--most-added", type=int, default=150)
parser.add_argument("--most-moved", type=int, default=500)
parser.add_argument("--floorplan-only", action="store_true",
                    help="judge only macros, grid and pins, for a layout of its own in the base's slot")
args = parser.parse_args()

failures = 0


def judge(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':5} {name:22} {detail}")
    if not ok:
        failures += 1


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_rules.py: no {name} section")
    return match.group(1)


def read(path):
    with open(path) as file:
        text = file.read()
    components = {}
    for name, master, place in re.findall(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"), re.M | re.S):
        location = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", place)
        components[name] = (master, location.groups() if location else None)
    clock_cells = set()
    for entry in re.split(r"\n\s*- ", section(text, "NETS")):
        header = entry.split("+ ROUTED")[0]
        if "+ USE CLOCK" not in header:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header):
            if instance != "PIN":
                clock_cells.add(instance)
    return {
        "components": components,
        "clock_cells": clock_cells,
        "pins": section(text, "PINS"),
        "grid": section(text, "SPECIALNETS"),
    }


base = read(args.base)
revision = read(args.revision)

# ----------------------------------------------------------------------------
# Macros, grid and pins
# ----------------------------------------------------------------------------
macros = [name for name, (master, _) in base["components"].items() if master.startswith("fake")]
moved_macros = [name for name in macros if revision["components"].get(name) != base["components"][name]]
judge("macros", len(macros) > 0 and not moved_macros, f"{len(macros)} macros, {len(moved_macros)} moved or changed")
judge("supply_grid", base["grid"] == revision["grid"], "special nets equal to the base" if base["grid"] == revision["grid"]
      else "special nets differ from the base")
# A layout of its own names its nets afresh, so only the pins' shapes count
if args.floorplan_only:
    for layout in (base, revision):
        layout["pins"] = re.sub(r" \+ NET \S+", "", layout["pins"])
judge("pins", base["pins"] == revision["pins"], "pins equal to the base" if base["pins"] == revision["pins"]
      else "pins differ from the base")

if args.floorplan_only:
    print(f"floorplan rules: {'all passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)

# ----------------------------------------------------------------------------
# Clock tree cells
# ----------------------------------------------------------------------------
# Every cell on a clock net but the sinks (flops, macros) belongs to the tree
def tree_cells(layout):
    cells = {}
    for name in layout["clock_cells"]:
        master, place = layout["components"].get(name, (None, None))
        if master is None or re.match(r"(SDF|DFF|fake)", master):
            continue
        cells[name] = (master, place)
    return cells


base_tree = tree_cells(base)
revision_tree = tree_cells(revision)
changed = sorted(name for name in set(base_tree) | set(revision_tree) if base_tree.get(name) != revision_tree.get(name))
judge("clock_tree", len(base_tree) > 0 and not changed,
      f"{len(base_tree)} tree cells in the base, {len(changed)} added, removed, resized or moved"
      + (f" (first {changed[0]})" if changed else ""))

# ----------------------------------------------------------------------------
# Each ECO against its own start
# ----------------------------------------------------------------------------
for eco in args.ecos:
    path = f"{args.reports}/{eco}.rpt"
    try:
        with open(path) as file:
            report = file.read()
    except OSError:
        judge(f"{eco}_counts", False, f"no report {path}")
        continue
    added = re.search(r"^cells added\s+(\d+)$", report, re.M)
    moved = re.search(r"^instances moved\s+(\d+)$", report, re.M)
    if not added or not moved:
        judge(f"{eco}_counts", False, f"no cell counts in {path}")
        continue
    added, moved = int(added.group(1)), int(moved.group(1))
    judge(f"{eco}_cells_added", added <= args.most_added, f"{added} cells added (at most {args.most_added})")
    judge(f"{eco}_moved", moved <= args.most_moved, f"{moved} placed instances moved (at most {args.most_moved})")

print(f"ECO rules: {'all passed' if failures == 0 else f'{failures} failed'}")
sys.exit(1 if failures else 0)
