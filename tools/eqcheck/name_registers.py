#!/usr/bin/env python3
# ============================================================================
# name_registers.py : gives renamed flops their RTL registers' names
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="lines of NETLIST_INSTANCE RTL_REGISTER")
parser.add_argument("--reference", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit(f"name_registers.py: {message}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# Map
pairs = []
for number, line in enumerate(open(args.map), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 2:
        fail(f"{args.map} line {number} is not NETLIST_INSTANCE RTL_REGISTER")
    pairs.append((words[0].lstrip("\\"), words[1].lstrip("\\"), number))
if not pairs:
    fail(f"{args.map} names no register")
for column, what in ((0, "instance"), (1, "register")):
    names = [pair[column] for pair in pairs]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        fail(f"{what} named twice in {args.map}: " + ", ".join(twice))

# Register bits of the reference, from the outputs of its flip-flop cells
reference = open(args.reference).read()
ranges = {}
for declared in re.finditer(r"^\s*(?:wire|reg|output)\s*\[(\d+):(\d+)\]\s*(\\\S+|[\w$]+)\s*;", reference, re.M):
    high, low = sorted((int(declared.group(1)), int(declared.group(2))), reverse=True)
    ranges[declared.group(3).lstrip("\\")] = (low, high)
stored = {name.lstrip("\\") for name in re.findall(r"\.Q\(\s*(\\\S+|[\w$]+)\s*\)", reference)}


def in_reference(register):
    whole = re.fullmatch(r"(.+)\[(\d+)\]", register)
    if register in stored and register not in ranges:
        return True
    if whole and whole.group(1) in stored and whole.group(1) in ranges:
        low, high = ranges[whole.group(1)]
        return low <= int(whole.group(2)) <= high
    return False


missing = [f"{register} (line {number})" for _, register, number in pairs if not in_reference(register)]
if missing:
    fail("no such register in the RTL: " + ", ".join(missing))

# Instances of the netlist
text = open(args.netlist).read()
instance_pattern = re.compile(r"^(\s*\w+\s+)(\\\S+ |[\w$]+)(\s*\()(.*?)\);", re.M | re.S)
instances = {}
for instance in instance_pattern.finditer(text):
    instances[instance.group(2).strip().lstrip("\\")] = instance

# A flop that synthesis named after the register would claim it a second time
register_of = {re.sub(r"\$_\w+$", "", name): name for name in instances}
renames = {}
for name, register, number in pairs:
    instance = instances.get(name)
    if instance is None:
        fail(f"{args.map} line {number}: no instance {name} in {args.netlist}")
    if not re.search(r"\.CLK\s*\(", instance.group(4)):
        fail(f"{args.map} line {number}: {name} is no flip-flop")
    holder = register_of.get(register)
    if holder is not None and holder != name:
        fail(f"{args.map} line {number}: {register} is held by {holder} too")
    renames[instance.start(2)] = (instance.end(2), escaped(register))

# Renamed in place: names alone change, so the proof holds for the netlist as built
parts = []
position = 0
for start in sorted(renames):
    end, name = renames[start]
    parts.append(text[position:start])
    parts.append(name)
    position = end
parts.append(text[position:])
with open(args.output, "w") as output:
    output.write("".join(parts))
print(f"name_registers.py: {len(renames)} flops take the names of their RTL registers")
