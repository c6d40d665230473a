#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : picture of the spare clusters in the placed layout
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 5):
    sys.exit("usage: spare_picture.py LAYOUT.def LEF_LIST OUT.png [CHANGED_NETS.txt]")
def_path, lef_list, out_path = sys.argv[1:4]
changed = set(open(sys.argv[4]).read().split()) if len(sys.argv) == 5 else set()

# Cell sizes from the LEFs
sizes = {}
for lef in open(lef_list).read().split():
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
            name = None

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
kinds = ["die", "macro", "logic", "general", "ring", "crossing", "requester", "wire"]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
top.shapes(layers["die"]).insert(db.Box(*die))

counts = {kind: 0 for kind in kinds}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    spare = re.match(r"spare_(general|ring|crossing|requester)_", name)
    kind = spare.group(1) if spare else ("macro" if master.startswith("fake") else "logic")
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# Wiring of the changed nets, as a line a segment
if changed:
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.split(r"\n(?=\s*- )", nets):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in changed:
            continue
        for route in re.finditer(r"(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", entry):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route.group(1)):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    path = db.Path([db.Point(*last), db.Point(x, y)], 250)
                    top.shapes(layers["wire"]).insert(path)
                    counts["wire"] += 1
                last = (x, y)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colors = {"die": 0x000000, "macro": 0x9a9a9a, "logic": 0xd8d8d8, "general": 0x1f5fbf,
          "ring": 0xd02020, "crossing": 0xe08000, "requester": 0x20a040, "wire": 0x8000c0}
for kind in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1 if kind in ("die", "macro", "logic") else 3
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_path, 2400, 640)
print(" ".join(f"{kind} {counts[kind]}" for kind in kinds[1:]))
