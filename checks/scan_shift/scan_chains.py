#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths and polarities for the shift bench
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="chain report of the layout")
parser.add_argument("--cells", required=True, help="cell models, for the output pins")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--output", required=True, help="SystemVerilog include for the bench")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Chains of the report
# ----------------------------------------------------------------------------
reported = {}
with open(args.report) as file:
    for line in file:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            reported[int(fields[0])] = (fields[1], int(fields[2]))

missing = [index for index in range(args.chains) if index not in reported]
if missing or len(reported) != args.chains:
    sys.exit(f"scan_chains.py: report holds chains {sorted(reported)}, expected 0 to {args.chains - 1}")

# ----------------------------------------------------------------------------
# Netlist drivers
# ----------------------------------------------------------------------------
outputs = {}
with open(args.cells) as file:
    for module, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", file.read(), re.M | re.S):
        outputs[module] = set(re.findall(r"^\s*output\s+(\w+)", body, re.M))

with open(args.netlist) as file:
    text = file.read()

token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[().,;=]")

def name(word):
    word = re.sub(r"\s+(?=\[)", "", word)
    return word[1:] if word.startswith("\\") else word

driver = {}
for statement in text.split(";\n"):
    words = token.findall(statement)
    if len(words) >= 4 and words[0] == "assign" and words[2] == "=":
        driver[name(words[1])] = ("assign", None, name(words[3]))
        continue
    if len(words) < 3 or words[0] not in outputs or words[2] != "(":
        continue
    cell, instance = words[0], name(words[1])
    pins = {}
    for position in range(3, len(words) - 3):
        if words[position] == "." and words[position + 2] == "(" and words[position + 3] != ")":
            pins[words[position + 1]] = name(words[position + 3])
    for pin, net in pins.items():
        if pin in outputs[cell]:
            driver[net] = (cell, instance, pins)

# ----------------------------------------------------------------------------
# Trace from each scan output back to its scan input
# ----------------------------------------------------------------------------
def trace(index):
    net = f"scan_out[{index}]"
    flops = 0
    inverters = 0
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, flops, inverters, ""
        if net not in driver:
            return None, flops, inverters, f"net {net} has no driver"
        cell, instance, pins = driver[net]
        if cell == "assign":
            net = pins
        elif cell.startswith("SDFH"):
            flops += 1
            net = pins.get("SI")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins.get("A")
        else:
            return None, flops, inverters, f"{cell} {instance} drives {net}"
        if net is None:
            return None, flops, inverters, f"{instance} has an open input"

# The chain length comes from the report. The polarity comes from the netlist,
# since the router's repairs may put inverters on a chain.
lines = []
lengths = []
inversions = []
for index in range(args.chains):
    clock, length = reported[index]
    start, flops, inverters, problem = trace(index)
    if start is None:
        print(f"chain {index:2}: trace stops after {flops} flops: {problem}")
        inverts = length % 2
    else:
        inverts = (flops + inverters) % 2
        note = "" if (start, flops) == (f"scan_in[{index}]", length) else f", report has {length}"
        print(f"chain {index:2}: {clock:8} {flops:5} flops, {inverters} inverters, from {start}{note}")
    lengths.append(length)
    inversions.append(inverts)

with open(args.output, "w") as file:
    file.write(f"localparam int CHAINS = {args.chains};\n")
    file.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    file.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
