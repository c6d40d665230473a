#!/usr/bin/env python3
# ============================================================================
# tree_design.py : design description of the patched ECO tree
# ============================================================================
"""Rewrites the patched tree's design.json so that its sources, bench, model
and specification are named from the project's root."""

import json
import sys

tree = sys.argv[1].rstrip("/")
path = f"{tree}/design.json"
with open(path) as file:
    design = json.load(file)

design["files"] = [f"{tree}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{tree}/{name}" for name in design["bench"]["files"]]
design["spec"] = f"{tree}/{design['spec']}"
design["model"] = f"{tree}/{design['model']}"

with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
