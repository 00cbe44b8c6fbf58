import argparse
import collections
import json
import re
import sys

PRODUCT = re.compile(r"^(u_wola\.g_term\[(\d+)\]\.u_mult_([iq]))\.(upper_product|lower_product)\[(\d+)\]")
MADE_UP = re.compile(r"^\$?_\d+_$|^\$")
GENERIC_OUTPUTS = {"Q", "X", "Y", "CO"}


def is_register(cell_type):
    if cell_type.startswith("$"):
        return "dff" in cell_type or "dlatch" in cell_type
    return bool(re.match(r"sky130_fd_sc_hd__(s?df|dl|sdl|edf|sedf)", cell_type))


def name_rank(label):
    """Names of the text first, then register outputs, then made-up names."""
    if "$" not in label:
        return (0, label)
    if label.startswith("q$"):
        return (1, label)
    return (2, label)


class Design:

    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        if "sfb" not in data.get("modules", {}):
            sys.exit(f"{path}: no module sfb")
        module = data["modules"]["sfb"]
        self.cells = module["cells"]
        for cell in self.cells.values():
            cell["type"] = cell["type"].lstrip("\\")
            if "port_directions" not in cell:
                if not cell["type"].startswith("$"):
                    sys.exit(f"{path}: cell type {cell['type']} without pin directions")
                cell["port_directions"] = {
                    pin: "output" if pin in GENERIC_OUTPUTS else "input" for pin in cell["connections"]}
        self.bit_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.bit_names or name_rank(label) < name_rank(self.bit_names[bit]):
                        self.bit_names[bit] = label
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = name

    def register_label(self, name, cell):
        clean = name.lstrip("\\")
        if not MADE_UP.match(clean):
            return re.sub(r"\$_.*$", "", clean)
        outputs = [b for p, d in cell["port_directions"].items() if d == "output" for b in cell["connections"][p]]
        names = [self.bit_names.get(b, "?") for b in outputs if isinstance(b, int)]
        return ",".join(n.removeprefix("q$") for n in names)

    def register_inputs(self, pattern):
        """Data input bit of every register whose name matches, with the match."""
        found = {}
        for name, cell in self.cells.items():
            if not is_register(cell["type"]):
                continue
            label = self.register_label(name, cell)
            match = pattern.match(label)
            if match:
                if len(cell["connections"].get("D", [])) != 1:
                    sys.exit(f"register {label}: no single data pin")
                found[label] = (cell["connections"]["D"][0], match)
        return found

    def cone(self, bit, cells):
        """Gathers the cells behind one bit, back to registers, ports and constants."""
        stack = [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit not in self.driver:
                continue
            name = self.driver[bit]
            cell = self.cells[name]
            if is_register(cell["type"]) or name in cells:
                continue
            cells.add(name)
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])


def multipliers(design):
    """Cell count of each multiplier's cone, over all its product register bits."""
    names = collections.defaultdict(set)
    for bit, match in design.register_inputs(PRODUCT).values():
        design.cone(bit, names[match.group(1)])
    return {unit: collections.Counter(design.cells[n]["type"] for n in cone) for unit, cone in names.items()}


def kind(cells):
    """Cell count by function, drive strengths and buffers left out."""
    counts = collections.Counter()
    for cell_type, count in cells.items():
        function = re.sub(r"_\d+$", "", cell_type.removeprefix("sky130_fd_sc_hd__"))
        if function not in ("buf", "clkbuf"):
            counts[function] += count
    return counts


def adders(counts):
    return sum(n for t, n in counts.items() if t in ("$fa", "fa"))


def differs(reference, other):
    """Built otherwise: the full adders differ by more than a tenth. Mapping and sizing
    move the other cells of every cone a little after any change."""
    return abs(adders(reference) - adders(other)) > 0.1 * max(adders(reference), adders(other), 1)


def describe(counts):
    return f"{sum(counts.values())} cells (" + " ".join(f"{t}:{n}" for t, n in sorted(counts.items())) + ")"


def main():
    parser = argparse.ArgumentParser(description="Compares the WOLA multipliers of two synthesis runs, "
                                     "stage by stage, from designs written as JSON by Yosys.")
    parser.add_argument("--stage", action="append", nargs=3, metavar=("NAME", "REFERENCE", "OTHER"),
                        required=True, help="a stage and the two designs of it")
    parser.add_argument("--show", action="append", default=[], help="a multiplier listed in every stage")
    arguments = parser.parse_args()

    first_difference = {}
    for stage, reference_path, other_path in arguments.stage:
        reference = multipliers(Design(reference_path))
        other = multipliers(Design(other_path))
        if len(reference) != 24 or set(reference) != set(other):
            sys.exit(f"{stage}: expected the same 24 multipliers, found {len(reference)} and {len(other)}")
        order = sorted(reference, key=lambda u: (int(re.search(r"\[(\d+)\]", u).group(1)), u))
        differing = [u for u in order if differs(kind(reference[u]), kind(other[u]))]
        for unit in differing:
            first_difference.setdefault(unit, stage)
        print(f"stage {stage}: {len(reference)} multipliers, {len(differing)} built otherwise")
        for unit in differing + [u for u in arguments.show if u not in differing]:
            mark = "otherwise" if unit in differing else "alike"
            print(f"  {mark} {unit}: {describe(kind(reference[unit]))}")
            print(f"  {' ' * len(mark)} against {describe(kind(other[unit]))}")
    for unit, stage in first_difference.items():
        print(f"first difference of {unit}: {stage}")
    if not first_difference:
        print("no multiplier is built otherwise in any stage compared")


if __name__ == "__main__":
    main()
