"""Finds the cell pairs whose nitride poly cut (NPC) shapes break the kit's spacing rule
npc.2 where the cells stand side by side in a row or across a row boundary, and writes
them with the placement padding that keeps the same-row pairs apart, as Tcl."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

NPC_LAYER = (95, 20)
BOUNDARY_LAYER = (236, 0)
NPC_SPACE = 270  # nm, npc.2

# Orientations as transforms of the cell's own frame into its placed box.
ORIENTS = ("N", "FS", "FN", "S")
ROW_ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S")}
FACING = {"N": "FS", "FS": "N"}


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            continue
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
            macro = None
    return sizes


def transform(orient, width, height):
    return {
        "N": db.Trans(0, False, 0, 0),
        "FS": db.Trans(0, True, 0, height),
        "FN": db.Trans(2, True, width, 0),
        "S": db.Trans(2, False, width, height),
    }[orient]


def profile(region, box):
    """Whole shapes that reach into the box, so that no cut edge shows up as a notch."""
    return region.interacting(db.Region(box))


def violates(first, second):
    shapes = first + second
    return not shapes.space_check(NPC_SPACE, False, db.Metrics.Euclidian).is_empty()


def box_distance(first, second):
    a, b = first.bbox(), second.bbox()
    dx = max(a.left - b.right, b.left - a.right, 0)
    dy = max(a.bottom - b.top, b.bottom - a.top, 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the kit's cell layout")
    parser.add_argument("lef", help="the kit's merged cell LEF")
    parser.add_argument("--dont-use", default="", help="patterns of cells the flow never places")
    parser.add_argument("--site", type=int, default=460, help="site width in nm")
    args = parser.parse_args()

    dont_use = args.dont_use.split()
    sizes = read_lef_sizes(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    npc_layer = layout.find_layer(*NPC_LAYER)
    boundary_layer = layout.find_layer(*BOUNDARY_LAYER)

    # NPC SHAPES
    shapes = {}
    skipped = []
    row_height = None
    for name in sorted(sizes):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        width, height = sizes[name]
        cell = layout.cell(name)
        if cell is None:
            skipped.append(f"{name} (no layout)")
            continue
        boundary = db.Region(cell.begin_shapes_rec(boundary_layer)).bbox()
        if not boundary.empty() and boundary != db.Box(0, 0, width, height):
            sys.exit(f"{name}: boundary {boundary} differs from the LEF size {width} x {height}")
        if row_height is None or height < row_height:
            row_height = height
        region = db.Region(cell.begin_shapes_rec(npc_layer))
        region.merge()
        if region.is_empty():
            continue
        if not region.space_check(NPC_SPACE, False, db.Metrics.Euclidian).is_empty():
            sys.exit(f"{name}: NPC shapes break npc.2 within the cell")
        shapes[name] = (width, height, region)
    multi_row = [name for name, (width, height, region) in shapes.items() if height != row_height]
    if multi_row:
        sys.exit(f"cells higher than a row carry NPC: {' '.join(multi_row)}")

    # Shapes may reach past the cell boundary (o32ai_2 by 5 nm), which widens the band.
    overhang = max(max(0, -r.bbox().left, r.bbox().right - w, -r.bbox().bottom, r.bbox().top - h)
                   for w, h, r in shapes.values())
    reach = NPC_SPACE + overhang
    huge = 10 ** 9

    # EDGE PROFILES
    sides = {}
    for name, (width, height, region) in shapes.items():
        for orient in ORIENTS:
            placed = region.transformed(transform(orient, width, height))
            sides[name, orient] = {
                "left": profile(placed, db.Box(-huge, -huge, reach, huge)),
                "right": profile(placed, db.Box(width - reach, -huge, huge, huge)).moved(-width, 0),
                "bottom": profile(placed, db.Box(-huge, -huge, huge, reach)),
                "top": profile(placed, db.Box(-huge, height - reach, huge, huge)).moved(0, -height),
            }

    # SAME ROW
    row_pairs = []
    for row in ("N", "FS"):
        for left_orient in ROW_ORIENTS[row]:
            for right_orient in ROW_ORIENTS[row]:
                for left_name in shapes:
                    right_side = sides[left_name, left_orient]["right"]
                    if right_side.is_empty():
                        continue
                    for right_name in shapes:
                        left_side = sides[right_name, right_orient]["left"]
                        if left_side.is_empty():
                            continue
                        for gap in range(0, reach // args.site + 2):
                            moved = left_side.moved(gap * args.site, 0)
                            if box_distance(right_side, moved) >= NPC_SPACE:
                                break
                            if violates(right_side, moved):
                                row_pairs.append((left_name, left_orient, right_name, right_orient, gap))

    # ACROSS A ROW BOUNDARY
    stack_pairs = []
    for lower_row in ("N", "FS"):
        for lower_orient in ROW_ORIENTS[lower_row]:
            for upper_orient in ROW_ORIENTS[FACING[lower_row]]:
                for lower_name in shapes:
                    top = sides[lower_name, lower_orient]["top"]
                    if top.is_empty():
                        continue
                    for upper_name in shapes:
                        bottom = sides[upper_name, upper_orient]["bottom"]
                        if bottom.is_empty():
                            continue
                        first = (top.bbox().left - bottom.bbox().right - NPC_SPACE) // args.site
                        last = (top.bbox().right - bottom.bbox().left + NPC_SPACE) // args.site + 1
                        for offset in range(first, last + 1):
                            moved = bottom.moved(offset * args.site, 0)
                            if box_distance(top, moved) >= NPC_SPACE:
                                continue
                            if violates(top, moved):
                                stack_pairs.append((lower_name, lower_orient, upper_name, upper_orient, offset))

    # PADDING
    # Only unmirrored pairs count here, since the rows are placed N and FS and the flow
    # never mirrors a cell. Each pair needs one of its cells padded by one site more than
    # its widest close gap; the cells are taken greedily by the pairs they part.
    needed = {}
    for left_name, left_orient, right_name, right_orient, gap in row_pairs:
        if left_orient in ("N", "FS") and right_orient in ("N", "FS"):
            key = tuple(sorted((left_name, right_name)))
            needed[key] = max(needed.get(key, 0), gap + 1)
    padding = {}
    open_pairs = dict(needed)
    while open_pairs:
        counts = {}
        for pair in open_pairs:
            for name in set(pair):
                counts[name] = counts.get(name, 0) + 1
        name = max(sorted(counts), key=lambda item: counts[item])
        for pair in [pair for pair in open_pairs if name in pair]:
            padding[name] = max(padding.get(name, 0), open_pairs.pop(pair))
    # The placer adds the paddings of two neighbours, so one padded cell parts a pair.
    for (first, second), sites in needed.items():
        assert padding.get(first, 0) >= sites or padding.get(second, 0) >= sites

    # OUTPUT
    print("# generated by flow/npc_pairs.py; do not edit")
    print('# python3 flow/npc_pairs.py $CELL_GDS $CELL_LEF --dont-use "$DONT_USE" > flow/npc_pairs.tcl')
    print()
    print(f"# {len(shapes)} of the cells the flow may place carry NPC shapes.")
    if skipped:
        print(f"# Left out: {', '.join(skipped)}.")
    print()
    print("# SAME ROW")
    print()
    print("# Left cell, its orientation, right cell, its orientation and the gap in sites at")
    print("# which their shapes stand closer than the rule without touching.")
    print("set npc_row_pairs {")
    for pair in row_pairs:
        print("  {%s %s %s %s %d}" % pair)
    print("}")
    print()
    print("# ACROSS A ROW BOUNDARY")
    print()
    print("# Lower cell, its orientation, upper cell, its orientation and the offset in sites")
    print("# of the upper cell's left edge from the lower one's.")
    lower_edge = min((r.bbox().bottom, name) for name, (w, h, r) in shapes.items())
    upper_edge = min((h - r.bbox().top, name) for name, (w, h, r) in shapes.items())
    print(f"# Nearest to the lower edge: {lower_edge[1]}, {lower_edge[0] / 1000:.3f} um.")
    print(f"# Nearest to the upper edge: {upper_edge[1]}, {upper_edge[0] / 1000:.3f} um.")
    print("set npc_stack_pairs {")
    for pair in stack_pairs:
        print("  {%s %s %s %s %d}" % pair)
    print("}")
    print()
    print("# PADDING")
    print()
    by_sites = {}
    for name, sites in padding.items():
        by_sites.setdefault(sites, []).append(name)
    for sites in sorted(by_sites):
        print(f"set_placement_padding -left {sites} -right {sites} -masters {{")
        for name in sorted(by_sites[sites]):
            print(f"  {name}")
        print("}")
    print(f"row pairs {len(row_pairs)}, across rows {len(stack_pairs)}, padded cells {len(padding)}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
