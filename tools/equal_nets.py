#!/usr/bin/env python3
# ============================================================================
# equal_nets.py : checks the equal nets of the head compares
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--module", default="nf_head_compare")
parser.add_argument("--count", type=int, default=28)
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
instance = re.compile(r"^\s*(" + re.escape(args.module) + r"(?:\$\d+)?)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;",
                      re.M | re.S)

found = []
faults = []
for body in re.findall(r"^module\b(.*?)^endmodule", text, re.M | re.S):
    compares = instance.findall(body)
    if not compares:
        continue
    uses = {}
    for name in token.findall(body):
        name = re.sub(r"\s+", "", name)
        uses[name] = uses.get(name, 0) + 1
    for _, name, pins in compares:
        pin = re.search(r"\.equal\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S)
        net = re.sub(r"\s+", "", pin.group(1)) if pin else ""
        if not net or "'" in net:
            faults.append(f"{name}: equal is {net or 'open'}")
        elif uses.get(net, 0) < 3:
            faults.append(f"{name}: nothing reads equal net {net}")
        found.append((name, net))

nets = {net for _, net in found if net}
print(f"{len(found)} instances of {args.module}, {len(nets)} distinct equal nets")
for name, net in found:
    print(f"  {name} -> {net}")
if len(found) != args.count or len(nets) != args.count:
    faults.append(f"expected {args.count} instances with {args.count} distinct equal nets")
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
