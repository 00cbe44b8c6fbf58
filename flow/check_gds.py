import sys
from collections import Counter

import pya

# FILL CELLS IN THE DEF

fill_masters = set(fill.split())
placed = Counter()
with open(layout_def) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
    for line in stream:
        if line.startswith("END COMPONENTS"):
            break
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and fields[2] in fill_masters:
            placed[fields[2]] += 1

# GDS

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"read {gds}: top cells {' '.join(tops)}, {layout.cells()} cells")
failures = []
if tops != [top]:
    failures.append(f"the top cell must be {top} alone")

found = Counter()
if layout.has_cell(top):
    for instance in layout.cell(top).each_inst():
        name = instance.cell.name
        if name in fill_masters:
            found[name] += instance.size()

for master in sorted(fill_masters):
    empty = layout.has_cell(master) and layout.cell(master).is_empty()
    print(f"{master}: {found[master]} in the GDS, {placed[master]} in the DEF{', no layout' if empty else ''}")
    if found[master] != placed[master] or empty:
        failures.append(f"{master} differs from the DEF or has no layout")
if sum(found.values()) == 0:
    failures.append("no fill cells")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"gds: top cell {top}, {sum(found.values())} fill cells as in the DEF")
