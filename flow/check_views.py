import argparse
import re
import sys
from collections import defaultdict

# GEOMETRY


def subtract(box, cut):
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    pieces = []
    if cy1 > y1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        pieces.append((x1, low, cx1, high))
    if cx2 < x2:
        pieces.append((cx2, low, x2, high))
    return pieces


def uncovered(box, rects):
    left = [box]
    for rect in rects:
        left = [piece for part in left for piece in subtract(part, rect)]
        if not left:
            break
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in left)


# LEF AND DEF


def read_abstract(path):
    macro = {"pins": {}, "obstructions": defaultdict(list)}
    pin = layer = None
    in_obstructions = False
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = {"name": fields[1], "use": "SIGNAL", "shapes": []}
            macro["pins"][fields[1]] = pin
        elif fields[0] == "USE" and pin is not None:
            pin["use"] = fields[1]
        elif fields[0] == "OBS":
            in_obstructions, pin = True, None
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            rect = tuple(float(value) for value in fields[-4:])
            if in_obstructions:
                macro["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif fields[0] == "END" and len(fields) == 1 and in_obstructions:
            in_obstructions = False
    return macro


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.replace(";", " ").split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }
    return turned[orientation]


def read_layout(path, macros):
    layout = {"pins": {}, "macros": [], "stripes": defaultdict(list)}
    section = None
    pin = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)")
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            dbu = float(fields[3])
        elif fields[0] == "DIEAREA":
            corners = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            layout["die"] = tuple(corners)
        elif fields[0] in ("PINS", "COMPONENTS", "SPECIALNETS"):
            section = fields[0]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == section:
            section = None
        elif section == "PINS":
            if fields[0] == "-":
                pin = {"name": fields[1], "use": "SIGNAL", "layer": None}
                layout["pins"][fields[1]] = pin
            if "USE" in fields:
                pin["use"] = fields[fields.index("USE") + 1]
            if "LAYER" in fields and pin["layer"] is None:
                pin["layer"] = fields[fields.index("LAYER") + 1]
                corners = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                pin["offset"] = tuple(float(value) for value in corners.groups())
            for status in ("FIXED", "PLACED"):
                if status in fields:
                    x, y = (float(value) for value in point.search(line.split(status)[1]).groups())
                    x1, y1, x2, y2 = orient(pin["offset"], fields[fields.index(status) + 5])
                    pin["rect"] = tuple(value / dbu for value in (x + x1, y + y1, x + x2, y + y2))
        elif section == "COMPONENTS" and fields[0] == "-" and fields[2] in macros and ("PLACED" in fields or "FIXED" in fields):
            status = "FIXED" if "FIXED" in fields else "PLACED"
            at = fields.index(status)
            x, y = float(fields[at + 2]) / dbu, float(fields[at + 3]) / dbu
            width, height = macros[fields[2]]
            if fields[at + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            layout["macros"].append((fields[1], (x, y, x + width, y + height)))
        elif section == "SPECIALNETS":
            match = re.search(r"(?:ROUTED|NEW) (met\d) (\d+) \+ SHAPE STRIPE", line)
            if match and int(match.group(2)) > 0:
                points = point.findall(line)
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = (float(value) / dbu for value in (x1, y1, x2, y2))
                    half = int(match.group(2)) / dbu / 2
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    layout["stripes"][match.group(1)].append(rect)
    return layout


def check_abstract(args):
    failures = []
    abstract = read_abstract(args.lef)
    layout = read_layout(args.layout_def, read_sizes(args.macro_lefs))
    die_left, die_bottom, die_right, die_top = layout["die"]
    if abstract.get("size") != (die_right - die_left, die_top - die_bottom):
        failures.append(f"abstract size {abstract.get('size')} differs from the die")

    # pins
    signal = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if signal.keys() != placed.keys():
        failures.append(f"pins differ from the DEF: {sorted(signal.keys() ^ placed.keys())[:10]}")
    edges = defaultdict(int)
    for name in sorted(signal.keys() & placed.keys()):
        shapes = signal[name]["shapes"]
        layer, rect = shapes[0] if shapes else (None, None)
        x1, y1, x2, y2 = rect or (0, 0, 0, 0)
        edge = "south" if y1 == die_bottom else "north" if y2 == die_top else "west" if x1 == die_left else (
            "east" if x2 == die_right else None)
        wanted = args.vertical_layer if edge in ("north", "south") else args.horizontal_layer
        if len(shapes) != 1 or edge is None or layer != wanted:
            failures.append(f"pin {name}: {shapes} is no single shape on an edge on {wanted}")
        elif layer != placed[name]["layer"] or any(abs(a - b) > 0.0005 for a, b in zip(rect, placed[name]["rect"])):
            failures.append(f"pin {name}: {layer} {rect} differs from the DEF's {placed[name]['layer']} {placed[name]['rect']}")
        else:
            edges[edge] += 1
    print(f"pins: {len(signal)} signal pins, {dict(edges)} by edge, each on its edge and layer as in the DEF")

    # obstructions
    keepout = (die_right - args.keepout, die_top - args.keepout, die_right, die_top)
    for layer in args.keepout_layers:
        left = uncovered(keepout, abstract["obstructions"][layer])
        print(f"keep-out {keepout} on {layer}: {'blocked' if left == 0 else f'{left:.1f} um2 open'}")
        if left:
            failures.append(f"keep-out open on {layer}")
    for layer in args.macro_layers:
        open_macros = [name for name, box in layout["macros"] if uncovered(box, abstract["obstructions"][layer])]
        print(f"SRAMs on {layer}: {len(layout['macros']) - len(open_macros)} of {len(layout['macros'])} blocked")
        if open_macros or not layout["macros"]:
            failures.append(f"SRAMs open on {layer}: {open_macros[:5]}")
    for layer, stripes in sorted(layout["stripes"].items()):
        if layer not in args.grid_layers:
            continue
        blocking = abstract["obstructions"][layer] + [
            rect for pin in abstract["pins"].values() if pin["use"] in ("POWER", "GROUND")
            for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        open_stripes = [stripe for stripe in stripes if uncovered(stripe, blocking)]
        print(f"grid on {layer}: {len(stripes) - len(open_stripes)} of {len(stripes)} stripes blocked or pins")
        if open_stripes:
            failures.append(f"grid stripes open on {layer}: {open_stripes[:3]}")
    for layer in args.grid_layers:
        if not layout["stripes"][layer]:
            failures.append(f"no grid stripes on {layer} in the DEF")
    return failures


# TIMING MODELS


def read_liberty(path):
    pins = {}
    pin = group = None
    depth = 0
    for line in open(path):
        match = re.match(r"\s*(pin|bus)\(\"?([^\")]+)\"?\)", line)
        if match:
            pin = {"kind": match.group(1), "direction": None, "arcs": set()}
            pins[match.group(2)] = pin
        elif re.match(r"\s*timing\s*\(", line) and pin is not None:
            group = {"level": depth, "related_pin": None, "timing_type": None, "sdf_cond": None}
        elif group is not None and depth == group["level"] + 1:
            match = re.match(r"\s*(related_pin|timing_type|sdf_cond)\s*:\s*\"?([^\";]+)", line)
            if match:
                group[match.group(1)] = match.group(2).strip()
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin is not None:
            pin["direction"] = match.group(1)
        depth += line.count("{") - line.count("}")

        # The model writer gives an output arc twice, the early group with an sdf_cond and the
        # late one without, and a budget's -min bound is timed on the first, -max on the second.
        if group is not None and depth <= group["level"]:
            kind = group["timing_type"] or ""
            if kind.startswith("setup"):
                bound = "max"
            elif kind.startswith("hold"):
                bound = "min"
            else:
                bound = "min" if group["sdf_cond"] else "max"
            pin["arcs"].add((group["related_pin"], kind, bound))
            group = None
    return {name: pin for name, pin in pins.items() if pin["kind"] == "pin"}


# The edge of a budget's groups is that of its reference register, read from the instance
# name, which keeps the generic flop it was mapped from (a $_DFF_N_ is clocked on the falling
# edge). A -clock_fall budget names the edge outside the block and leaves the groups alone.
def clock_edge(reference):
    polarities = re.findall(r"\$_[A-Z]*DFF[A-Z]*_([PN])", reference or "")
    return "falling" if polarities and polarities[-1] == "N" else "rising"


def read_budgets(path):
    sources = {}
    budgets = defaultdict(set)
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]", line)
        if match:
            sources[match.group(1)] = match.group(2)
        match = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^}]+)\}\]", line)
        if match:
            sources[match.group(1)] = ("master", match.group(2))
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$", line)
        if match:
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            edge = clock_edge(reference and reference.group(1))
            bounds = [bound for bound in ("max", "min") if f" -{bound} " in line] or ["max", "min"]
            for bound in bounds:
                budgets[match.group(3)].add((match.group(1), match.group(2), edge, bound))
    for clock, source in list(sources.items()):
        while isinstance(source, tuple):
            source = sources[source[1]]
        sources[clock] = source
    return {port: {(direction, sources[clock], edge, bound) for direction, clock, edge, bound in entries}
            for port, entries in budgets.items()}


def wanted_arc(direction, clock, edge, bound):
    if direction == "output":
        return (clock, f"{edge}_edge", bound)
    return (clock, f"{'setup' if bound == 'max' else 'hold'}_{edge}", bound)


def check_models(args):
    failures = []
    budgets = read_budgets(args.constraints)
    abstract = read_abstract(args.lef)
    signal = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for path in args.libraries:
        pins = read_liberty(path)
        if set(pins) != signal:
            failures.append(f"{path}: pins differ from the abstract: {sorted(set(pins) ^ signal)[:10]}")
        counts = defaultdict(int)
        groups = 0
        for port, entries in sorted(budgets.items()):
            arcs = pins.get(port, {"arcs": set()})["arcs"]
            wanted = sorted({wanted_arc(*entry) for entry in entries})
            missing = [arc for arc in wanted if arc not in arcs]
            if missing:
                failures.append(f"{path}: {port} lacks {missing}")
            else:
                groups += len(wanted)
                for direction, clock in sorted({entry[:2] for entry in entries}):
                    counts[(direction, clock)] += 1
        summary = ", ".join(f"{direction} {count} to {clock}" for (direction, clock), count in sorted(counts.items()))
        print(f"{path}: {len(pins)} pins; with the {groups} timing groups of their budgets: {summary}")
    if not budgets:
        failures.append(f"{args.constraints} holds no port budgets")
    return failures


# CONSTRAINTS

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_units",
}
QUERIES = {"all_clocks", "all_inputs", "all_outputs", "current_design", "get_cells", "get_clocks", "get_lib_cells",
           "get_nets", "get_pins", "get_ports", "list"}


def check_constraints(args):
    failures = []
    for path in args.files:
        text = re.sub(r"\\\n", " ", open(path).read())
        commands = 0
        references = set()
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            commands += 1
            references.update(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", line))
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            word = bare.split()[0]
            queries = set(re.findall(r"\[\s*([^\s\]]+)", bare)) - QUERIES
            if word not in COMMANDS or queries or "$" in bare or "/" in bare or ";" in bare:
                failures.append(f"{path}:{number}: not a plain constraint: {line[:100]}")
        print(f"{path}: {commands} commands, port budgets against {len(references)} register clock pins")
    return failures


# PORT SLACK


def read_slack(path):
    slack = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        port, direction, setup, hold = line.split()
        slack[port] = (direction, setup, hold)
    return slack


def number(text):
    value = float(text.replace("INF", "inf"))
    return None if abs(value) >= 1e29 else value


def check_slack(args):
    failures = []
    sides = {
        "setup": (read_slack(args.project_setup), read_slack(args.view_setup), 1),
        "hold": (read_slack(args.project_hold), read_slack(args.view_hold), 2),
    }
    groups = defaultdict(dict)
    for side, (project, view, column) in sides.items():
        if project.keys() != view.keys():
            failures.append(f"{args.mode} {side}: the netlist ports differ between the runs")
            continue
        for port in project:
            reference, written = number(project[port][column]), number(view[port][column])
            group = re.sub(r"\[\d+\]$", "", port)
            row = groups[group].setdefault(side, {"project": None, "view": None, "difference": 0.0, "ports": 0})
            groups[group]["direction"] = project[port][0]
            if reference is None and written is None:
                continue
            if reference is None or written is None:
                failures.append(f"{args.mode} {side} {port}: {project[port][column]} against {view[port][column]}")
                continue
            difference = abs(written - reference) / abs(reference) * 100 if reference else (
                0.0 if written == reference else float("inf"))
            row["project"] = reference if row["project"] is None else min(row["project"], reference)
            row["view"] = written if row["view"] is None else min(row["view"], written)
            row["difference"] = max(row["difference"], difference)
            row["ports"] += 1
            if difference > args.limit:
                failures.append(f"{args.mode} {side} {port}: {written:.4f} ns against {reference:.4f} ns "
                                f"({difference:.2f} % over {args.limit} %)")

    print(f"port slack in {args.mode} in ns, setup at the slow corner and hold at the fast one: the worst of each")
    print("group, and the largest difference of any of its ports")
    print(f"{'ports':<18} {'dir':<6} {'setup':>9} {'view':>9} {'diff %':>7}   {'hold':>9} {'view':>9} {'diff %':>7}")
    for group in sorted(groups):
        cells = []
        for side in ("setup", "hold"):
            row = groups[group].get(side)
            if not row or row["project"] is None:
                cells.append(f"{'-':>9} {'-':>9} {'-':>7}")
            else:
                cells.append(f"{row['project']:9.4f} {row['view']:9.4f} {row['difference']:7.3f}")
        print(f"{group:<18} {groups[group]['direction']:<6} {cells[0]}   {cells[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    abstract.add_argument("--def", dest="layout_def", required=True)
    abstract.add_argument("--macro-lefs", nargs="+", required=True)
    abstract.add_argument("--macro-layers", nargs="+", required=True)
    abstract.add_argument("--grid-layers", nargs="+", required=True)
    abstract.add_argument("--keepout", type=float, required=True)
    abstract.add_argument("--keepout-layers", nargs="+", required=True)
    abstract.add_argument("--vertical-layer", required=True)
    abstract.add_argument("--horizontal-layer", required=True)

    models = commands.add_parser("models")
    models.add_argument("libraries", nargs="+")
    models.add_argument("--lef", required=True)
    models.add_argument("--constraints", required=True)

    constraints = commands.add_parser("constraints")
    constraints.add_argument("files", nargs="+")

    slack = commands.add_parser("slack")
    slack.add_argument("mode")
    slack.add_argument("project_setup")
    slack.add_argument("view_setup")
    slack.add_argument("project_hold")
    slack.add_argument("view_hold")
    slack.add_argument("--limit", type=float, default=2.0)

    args = parser.parse_args()
    check = {"abstract": check_abstract, "models": check_models, "constraints": check_constraints,
             "slack": check_slack}[args.command]
    failures = check(args)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{args.command}: {len(failures)} failures")
        sys.exit(1)
    print(f"{args.command}: pass")


if __name__ == "__main__":
    main()
