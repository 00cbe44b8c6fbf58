"""Picture of the edited layout with the cells that the edit added marked.

The cells of the final DEF are drawn as their outlines from the LEF sizes: logic cells in
grey, macros darker, and each added cell in red with a ring around it, so that the edit's
spread over the die shows at a scale where single cells are a pixel or two. Fill, decap and
tap cells are left out. KLayout renders the picture.

    eco_picture.py --def FINAL.def --lef A.lef [--lef B.lef ...] --cells ADDED.cells \
        --skip-prefix sky130_fd_sc_hd__fill --out PICTURE.png [--width 1600]
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

RING_UM = 18.0

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([NSEWF]{1,2})[\s;]")
ORIENT_SWAP = {"E", "W", "FE", "FW"}


def lef_sizes(paths):
    """Width and height in microns of each macro of the LEF files."""
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS" and len(words) > 1:
                    classes[name] = words[1]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    """Database units, die box and placed components of a DEF."""
    units = None
    die = None
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                if not line.lstrip().startswith("-"):
                    continue
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"eco_picture: a component line of {path} is not read: {line.strip()}")
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
    if units is None or die is None or not components:
        sys.exit(f"eco_picture: {path} has no units, die area or placed components")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="added cells, one name a line")
    parser.add_argument("--skip-prefix", action="append", default=[],
                        help="masters left out of the picture (fill, decap, tap)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    with open(args.cells) as listing:
        added = {line.strip() for line in listing if line.strip()}
    if not added:
        sys.exit(f"eco_picture: {args.cells} lists no cell")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("sfb")
    outline = layout.layer(1, 0)
    logic = layout.layer(2, 0)
    macro = layout.layer(3, 0)
    new = layout.layer(4, 0)
    ring = layout.layer(5, 0)
    top.shapes(outline).insert(db.Box(*die))

    found = set()
    unknown = set()
    for name, master, x, y, orient in components:
        if any(master.startswith(prefix) for prefix in args.skip_prefix):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ORIENT_SWAP:
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name in added:
            found.add(name)
            top.shapes(new).insert(box)
            centre = box.center()
            radius = round(RING_UM * units)
            circle = db.Polygon.ellipse(db.Box(centre.x - radius, centre.y - radius,
                                               centre.x + radius, centre.y + radius), 32)
            top.shapes(ring).insert(circle)
        elif classes.get(master) == "BLOCK":
            top.shapes(macro).insert(box)
        else:
            top.shapes(logic).insert(box)
    if unknown:
        sys.exit(f"eco_picture: no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    missing = added - found
    if missing:
        sys.exit(f"eco_picture: {len(missing)} added cells are not placed in the DEF, "
                 f"such as {sorted(missing)[0]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [("1/0", 0x000000, 0x000000, 1, 1), ("3/0", 0x8c8c8c, 0x505050, 0, 1),
              ("2/0", 0xd2d2d2, 0xd2d2d2, 0, 0), ("5/0", 0xd01010, 0xd01010, 1, 2),
              ("4/0", 0xd01010, 0xd01010, 0, 1)]
    for source, fill, frame, dither, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(found)} added cells marked among {len(components)} components; "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
