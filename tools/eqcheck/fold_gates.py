#!/usr/bin/env python3
# ============================================================================
# fold_gates.py : turns clock gates of mapped flops into data enables
# ============================================================================

import argparse
import re
import sys

OR2 = "OR2x2_ASAP7_75t_L"
INV = "INVx1_ASAP7_75t_L"
AO22 = "AO22x1_ASAP7_75t_L"

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="lines of NETLIST_INSTANCE RTL_REGISTER")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit(f"fold_gates.py: {message}")


registers = set()
for line in open(args.map):
    words = line.split()
    if len(words) == 2 and not words[0].startswith("#"):
        registers.add(words[1].lstrip("\\"))

text = open(args.netlist).read()
instance_pattern = re.compile(r"^[ \t]*(\w+)\s+(\\\S+ |[\w$]+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")

cells = {}
readers = {}
for instance in instance_pattern.finditer(text):
    name = instance.group(2).strip().lstrip("\\")
    pins = {pin: net.strip() + (" " if net.startswith("\\") else "")
            for pin, net in pin_pattern.findall(instance.group(3))}
    cells[name] = (instance.group(1), pins, instance)
    for pin, net in pins.items():
        readers.setdefault(net, []).append((name, pin))

# An assign, such as join_gate_copies.py leaves for a copy, acts as a buffer
net_word = r"(\\\S+ |[^\s=;]+)"
for index, tie in enumerate(re.finditer(r"^\s*assign\s+" + net_word + r"\s*=\s*" + net_word + r"\s*;", text, re.M)):
    target, source = tie.group(1), tie.group(2)
    cells[f"assign {index}"] = ("assign", {"A": source, "Y": target}, None)
    readers.setdefault(source, []).append((f"assign {index}", "A"))


# Flops clocked from a net through buffers and assigns, and other loads
def flops_behind(net, seen, others):
    found = []
    for name, pin in readers.get(net, []):
        kind, pins, _ = cells[name]
        if pin in ("Y", "GCLK"):
            continue
        if pin == "CLK" and "QN" in pins:
            found.append(name)
        elif pin == "A" and re.match(r"(BUF|HB|assign)", kind) and "Y" in pins:
            if pins["Y"] not in seen:
                seen.add(pins["Y"])
                found += flops_behind(pins["Y"], seen, others)
        else:
            others.append(f"{kind} {name}")
    return found


# Clock gates in front of a mapped register
folds = []
for name, (kind, pins, instance) in cells.items():
    if not kind.startswith("ICG"):
        continue
    others = []
    flops = flops_behind(pins.get("GCLK"), set(), others)
    if not any(flop in registers for flop in flops):
        continue
    if others:
        fail(f"clock gate {name} also clocks {', '.join(others[:3])}")
    for pin in ("CLK", "ENA", "SE", "GCLK"):
        if pin not in pins:
            fail(f"clock gate {name} has no {pin}")
    folds.append((name, pins, instance, flops))

# The gate goes and its clock runs free, so each flop behind it holds its
# value through a mux on D while the gate's enable (or its test enable) is low.
removed = set()
data_edits = {}
added = []
wires = []
for index, (name, pins, instance, flops) in enumerate(folds):
    removed.add(instance.start())
    enable = f"fold_{index}_enable"
    enable_n = f"fold_{index}_enable_n"
    wires += [enable, enable_n]
    added.append(f" assign {pins['GCLK']} = {pins['CLK']};\n")
    added.append(f" {OR2} fold_{index}_or (.A({pins['ENA']}), .B({pins['SE']}), .Y({enable}));\n")
    added.append(f" {INV} fold_{index}_inv (.A({enable}), .Y({enable_n}));\n")
    for bit, flop in enumerate(flops):
        _, flop_pins, flop_instance = cells[flop]
        data = f"fold_{index}_{bit}_d"
        held = f"fold_{index}_{bit}_q"
        wires += [data, held]
        added.append(f" {INV} fold_{index}_{bit}_q_inv (.A({flop_pins['QN']}), .Y({held}));\n")
        added.append(f" {AO22} fold_{index}_{bit}_mux (.A1({enable}), .A2({flop_pins['D']}), "
                     f".B1({enable_n}), .B2({held}), .Y({data}));\n")
        body = flop_instance.group(0)
        new_body, count = re.subn(r"\.D\(\s*" + re.escape(flop_pins["D"].strip()) + r"\s*\)", f".D({data})", body)
        if count != 1:
            fail(f"flop {flop} has no single D pin")
        data_edits[flop_instance.start()] = (flop_instance.end(), new_body)

if not folds:
    output_text = text
else:
    parts = []
    position = 0
    for instance in instance_pattern.finditer(text):
        start = instance.start()
        if start in removed:
            parts.append(text[position:start])
            position = instance.end()
        elif start in data_edits:
            parts.append(text[position:start])
            parts.append(data_edits[start][1])
            position = instance.end()
    parts.append(text[position:])
    output_text = "".join(parts)
    first_wire = output_text.index("\n wire ") + 1
    output_text = output_text[:first_wire] + "".join(f" wire {wire};\n" for wire in wires) + output_text[first_wire:]
    end = output_text.rindex("endmodule")
    output_text = output_text[:end] + "".join(added) + output_text[end:]

with open(args.output, "w") as output:
    output.write(output_text)
print(f"fold_gates.py: {len(folds)} clock gates folded into the data of "
      f"{sum(len(fold[3]) for fold in folds)} flops")
