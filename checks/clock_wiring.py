#!/usr/bin/env python3
# ============================================================================
# clock_wiring.py : clock nets of a metal revision against the base
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--revision", required=True)
args = parser.parse_args()


def clock_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"clock_wiring.py: no NETS section in {path}")
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", text[text.index("\n", start + 1):end]):
        entry = entry.strip()
        if not entry.startswith("- ") or not re.search(r"\+\s*USE\s+CLOCK\b", entry):
            continue
        nets[entry.split()[1]] = entry
    if not nets:
        sys.exit(f"clock_wiring.py: no clock net in {path}")
    return nets


base = clock_nets(args.base)
revision = clock_nets(args.revision)
missing = sorted(set(base) - set(revision))
added = sorted(set(revision) - set(base))
changed = sorted(name for name in set(base) & set(revision) if base[name] != revision[name])
for label, names in (("missing", missing), ("added", added), ("changed", changed)):
    for name in names[:10]:
        print(f"{label:8s} {name}")
if missing or added or changed:
    print(f"FAIL  clock_wiring  {len(changed)} of {len(base)} clock nets changed, "
          f"{len(missing)} missing, {len(added)} added")
    sys.exit(1)
print(f"PASS  clock_wiring  {len(base)} clock nets with the base's connections and wiring")
