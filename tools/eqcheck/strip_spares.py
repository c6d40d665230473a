#!/usr/bin/env python3
# ============================================================================
# strip_spares.py : unused spare cells out of a netlist under proof
# ============================================================================
"""Removes every spare cell (named spare_*) whose outputs reach nothing but
scan inputs and other removed spares, and ties the scan inputs that they fed
low. The proof holds scan_en at 0, where neither is observable. Used spares
drive functional nets and stay."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"strip_spares.py: no module {args.top} in {args.netlist}")
end = text.index("endmodule", header.end())
body = text[header.end():end]
ports = {name.strip() for name in header.group(1).split(",")}

pattern = re.compile(r"\n(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
instances = {}
loads = {}
for match in pattern.finditer(body):
    cell, name = match.group(2), match.group(3).strip().lstrip("\\")
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4))}
    instances[name] = (match, cell, pins)
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS and net:
            loads.setdefault(net, []).append((name, pin))

removed = set()
changed = True
while changed:
    changed = False
    for name, (match, cell, pins) in instances.items():
        if name in removed or not name.startswith("spare_"):
            continue
        free = True
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not net:
                continue
            if net.strip("\\ ") in ports:
                free = False
            for load, load_pin in loads.get(net, []):
                if load not in removed and load_pin != "SI":
                    free = False
        if free:
            removed.add(name)
            changed = True

tied = 0
removed_nets = {net for name in removed for pin, net in instances[name][2].items() if pin in OUTPUT_PINS and net}
pieces = []
last = 0
for name, (match, cell, pins) in sorted(instances.items(), key=lambda item: item[1][0].start()):
    if name in removed:
        pieces.append(body[last:match.start()])
        last = match.end()
    elif pins.get("SI") in removed_nets:
        statement = match.group(0)
        net = pins["SI"]
        pieces.append(body[last:match.start()])
        pieces.append(re.sub(r"\.SI\(" + re.escape(net) + r"\)", ".SI(1'b0)", statement))
        last = match.end()
        tied += 1
pieces.append(body[last:])

with open(args.output, "w") as output:
    output.write(text[:header.end()] + "".join(pieces) + text[end:])
print(f"strip_spares.py: {len(removed)} unused spare cells removed, {tied} scan inputs tied low")
