#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of a netlist's standard cells
# ============================================================================

import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--clock-gate", required=True, help="clock gate model of ICGx1_ASAP7_75t_L")
parser.add_argument("--flop-delay", default="0.02", help="clock to output of flops, ns")
parser.add_argument("--output", required=True)
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Cells of the netlists
# ----------------------------------------------------------------------------
instance = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S", re.M)
used = set()
for netlist in args.netlists:
    with open(netlist) as file:
        used.update(instance.findall(file.read()))

# ----------------------------------------------------------------------------
# Kit modules and primitives
# ----------------------------------------------------------------------------
modules = {}
primitives = {}
for path in sorted(glob.glob(os.path.join(args.kit_models, "asap7sc7p5t_*.v"))):
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))

# The models are used without their timing: the gates and checks after the
# function go, and the delayed copies of inputs that those checks would drive
# follow the inputs, or they would float once timing is off.
def untimed(body):
    body = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", body, flags=re.M | re.S)
    declared = re.search(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", body, re.M)
    if declared:
        copies = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n"
                         for name in re.split(r"\s*,\s*", declared.group(1)))
        body = body[:declared.end()] + "\n" + copies + body[declared.end():]
    return body

# Flop outputs get a small delay. With zero delay everywhere, a flop late on
# the clock tree would take the new value of a flop early on it in the same
# time step, and scan would skip stages.
def delayed_output(body):
    return re.sub(r"^(\s*)buf\s*\((QN?),", r"\1buf #(" + args.flop_delay + r") (\2,", body, flags=re.M)

with open(args.clock_gate) as file:
    clock_gate = file.read()
clock_gate_name = re.search(r"\bmodule\s+(\w+)", clock_gate).group(1)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
missing = []
lines = ["`timescale 1ns/1ps", ""]
for name in sorted(primitives):
    lines += [primitives[name], ""]
for base, flavour in sorted(used):
    cell = f"{base}_ASAP7_75t_{flavour}"
    if cell == clock_gate_name:
        continue
    if base.startswith("ICG"):
        lines += [f"module {cell} (GCLK, ENA, SE, CLK);",
                  "  output GCLK;",
                  "  input  ENA, SE, CLK;",
                  f"  {clock_gate_name} u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                  "endmodule", ""]
        continue
    if base not in modules:
        missing.append(cell)
        continue
    body = untimed(modules[base])
    if re.search(r"\baltos_dff", body):
        body = delayed_output(body)
    body = re.sub(r"^module\s+\w+_ASAP7_75t_R\b", f"module {cell}", body)
    lines += [body, ""]

if missing:
    raise SystemExit("cell_models.py: no model for " + " ".join(missing))

with open(args.output, "w") as file:
    file.write("\n".join(lines))
print(f"cell_models.py: {len(used)} cells written to {args.output}")
