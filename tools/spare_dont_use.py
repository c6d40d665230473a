#!/usr/bin/env python3
# ============================================================================
# spare_dont_use.py : library cells outside the spare types, as flags
# ============================================================================

import gzip
import re
import sys

suffix = "_ASAP7_75t_L"
liberty_files, types = [], []
target = liberty_files
for word in sys.argv[1:]:
    if word == "--types":
        target = types
    else:
        target.append(word)
if not liberty_files or not types:
    sys.exit("usage: spare_dont_use.py LIBERTY... --types TYPE...")

keep = {name + suffix for name in types}
cells = set()
for path in liberty_files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", file.read(), re.M))

missing = keep - cells
if missing:
    sys.exit(f"spare types missing from the libraries: {' '.join(sorted(missing))}")
print(" ".join(f"--dont-use {cell}" for cell in sorted(cells - keep)))
