#!/usr/bin/env python3
# ============================================================================
# join_gate_copies.py : ties copies of clock gates back to their originals
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# The tree builder names a copy clone_N_ followed by its original's name with
# dots and brackets turned into underscores.
gate_pattern = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
copy_pattern = re.compile(r"clone_\d+_(.+)")


def flat_name(name):
    return re.sub(r"[.\[\]]", "_", name)


def gated_clock(body):
    found = re.search(r"\.GCLK\s*\(\s*([^)\s]+)\s*\)", body)
    return found.group(1) if found else None


# Originals by the name that their copies carry
originals = {}
for gate in gate_pattern.finditer(text):
    name = gate.group(2).lstrip("\\")
    if copy_pattern.fullmatch(name):
        continue
    key = flat_name(name)
    if key in originals:
        sys.exit(f"join_gate_copies.py: clock gates {originals[key][0]} and {name} share the name {key}")
    originals[key] = (name, gated_clock(gate.group(3)))

# Each copy goes, and its clock net is driven by its original's
ties = []
unmatched = []


def join(gate):
    name = gate.group(2).lstrip("\\")
    copy = copy_pattern.fullmatch(name)
    if not copy:
        return gate.group(0)
    original = originals.get(copy.group(1))
    output = gated_clock(gate.group(3))
    if original is None or original[1] is None or output is None:
        unmatched.append(name)
        return gate.group(0)
    ties.append(f" assign {output} = {original[1]};\n")
    return ""


joined = gate_pattern.sub(join, text)
if unmatched:
    sys.exit("join_gate_copies.py: no original for " + ", ".join(unmatched[:5])
             + (f" and {len(unmatched) - 5} more" if len(unmatched) > 5 else ""))

end = joined.rindex("endmodule")
with open(args.output, "w") as output:
    output.write((joined[:end] + "".join(ties) + joined[end:]) if ties else text)
print(f"join_gate_copies.py: {len(ties)} copies of clock gates joined to {len(originals)} gates")
