import argparse
import collections
import os
import re
import sys

ORIENTATIONS = {'N': 'R0', 'FS': 'MX', 'FN': 'MY', 'S': 'R180'}
METAL_ORDER = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
EXCLUDED_CELLS = re.compile(r'__(fill|decap|diode|fakediode)')
SCAN_FLOP = re.compile(r'^sky130_fd_sc_hd__s(df|edf)')
LOCKUP = re.compile(r'^sky130_fd_sc_hd__dl')
BUFFER = re.compile(r'__(clk)?(buf|inv|dlygate|dlybuf)[a-z0-9]*_\d+$')
MIN_MACRO_SPACING = 50.0
MIN_CORE_CLEARANCE = 20.0
CHAIN_BALANCE = 0.10

# Each interface's ports, the edge and layer that the floorplan gives them.
INTERFACES = [
    ('clocks', r'^(samp_a|samp_b|pkt_clk|ring_clk|scan_clk)$', 'north', 'PIN_LAYER_VERTICAL'),
    ('ingress', r'^ing_', 'west', 'PIN_LAYER_HORIZONTAL'),
    ('IF output', r'^if_', 'east', 'PIN_LAYER_HORIZONTAL'),
    ('frame strobe', r'^frame_strobe$', 'south', 'PIN_LAYER_VERTICAL'),
    ('register ring', r'^ring_d', 'south', 'PIN_LAYER_VERTICAL'),
    ('resets', r'^(core|pkt|ring)_rst_n$', 'south', 'PIN_LAYER_VERTICAL'),
    ('test', r'^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$', 'south', 'PIN_LAYER_VERTICAL'),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f'{"PASS" if passed else "FAIL"}  {name}: {detail}')
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r'^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name, value in os.environ.items():
        if name in settings:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            kind = re.search(r'CLASS\s+(\w+)', match.group(2))
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def section(text, name):
    match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END\s+{name}', text, re.S | re.M)
    if not match:
        raise ValueError(f'DEF has no {name} section')
    return [item.strip() for item in match.group(1).split(';') if item.strip()]


def read_def(path):
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    die = [int(value) / scale for value in re.search(
        r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text).groups()]
    rows = []
    for match in re.finditer(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)',
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    components = {}
    for item in section(text, 'COMPONENTS'):
        match = re.match(r'-\s+(\S+)\s+(\S+)(.*)', item, re.S)
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4), place.group(1))
        else:
            location = None
        components[match.group(1)] = (match.group(2), location)
    pins = {}
    for item in section(text, 'PINS'):
        name = re.match(r'-\s+(\S+)', item).group(1)
        layer = re.search(r'\+\s+LAYER\s+(\S+)', item)
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item)
        use = re.search(r'\+\s+USE\s+(\w+)', item)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                      use.group(1) if use else 'SIGNAL')
    nets = {}
    wiring = collections.defaultdict(list)
    for item in section(text, 'NETS'):
        match = re.match(r'-\s+(\S+)(.*)', item, re.S)
        body = match.group(2)
        head = body.split('+')[0]
        nets[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        for layer, points in re.findall(r'(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)', body):
            wiring[layer].append((match.group(1), points))
    blockages = []
    try:
        blockage_items = section(text, 'BLOCKAGES')
    except ValueError:
        blockage_items = []
    for item in blockage_items:
        rects = re.findall(r'RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', item)
        layer = re.search(r'LAYER\s+(\w+)', item)
        kind = ('layer', layer.group(1)) if layer else ('placement', 'soft' if 'SOFT' in item else 'hard')
        for rect in rects:
            blockages.append((kind, [int(value) / scale for value in rect]))
    special = []
    for match in re.finditer(r'(met\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)',
                             text[text.find('SPECIALNETS'):text.find('END SPECIALNETS')]):
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1, half = int(x1), int(y1), int(width) / 2
        x2 = x1 if x2 == '*' else int(x2)
        y2 = y1 if y2 == '*' else int(y2)
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        special.append((layer, [value / scale for value in box]))
    return die, rows, components, pins, nets, wiring, blockages, special


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


def next_hop(net, end, nets, net_of, components):
    """Finds the next scan flop, lockup latch or the end port behind a net, through the
    buffers and inverter pairs that repair puts in."""
    frontier = [net]
    seen = {net}
    while frontier:
        buffered = []
        for current in frontier:
            members = nets.get(current, [])
            if ('PIN', end) in members:
                return 'end', None
            for inst, pin in members:
                master = components.get(inst, ('',))[0]
                if SCAN_FLOP.search(master) and pin == 'SCD':
                    return 'flop', inst
                if LOCKUP.search(master) and pin == 'D':
                    return 'lockup', inst
            for inst, pin in members:
                master = components.get(inst, ('',))[0]
                output = net_of.get((inst, 'X')) or net_of.get((inst, 'Y'))
                if BUFFER.search(master) and pin == 'A' and output and output not in seen:
                    seen.add(output)
                    buffered.append(output)
        frontier = buffered
    return None, None


def trace_chain(start, end, nets, net_of, components):
    """Follows scan data from a port through flops, lockup latches and buffers."""
    net = net_of[('PIN', start)]
    flops = []
    seen = set()
    while True:
        kind, inst = next_hop(net, end, nets, net_of, components)
        if kind == 'end':
            return flops, None
        if kind is None:
            return flops, f'ends at net {net}'
        if inst in seen:
            return flops, f'loops at {inst}'
        seen.add(inst)
        if kind == 'flop':
            flops.append(inst)
        net = net_of.get((inst, 'Q'))
        if net is None:
            return flops, f'{inst} drives nothing'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(__file__), 'settings.mk'))
    parser.add_argument('--routed', action='store_true',
                        help='a routed layout: utilization is reported, since its target holds before the tree')
    arguments = parser.parse_args()
    report = Report()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'sky130hd')
    sram_lef = os.path.join(os.environ['PDK_ROOT'], 'sky130A', 'libs.ref', 'sky130_sram_macros', 'lef')
    sizes = read_lef_sizes([os.path.join(platform, 'lef', 'sky130_fd_sc_hd_merged.lef')] +
                           [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))])
    die, rows, components, pins, nets, wiring, blockages, special = read_def(arguments.def_file)
    net_of = {member: net for net, members in nets.items() for member in members}

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 2.72)
    keepout_size = float(settings['KEEPOUT_SIZE'])
    keepout = (die[2] - keepout_size, die[3] - keepout_size, die[2], die[3])
    halo = float(settings['MACRO_HALO'])

    # UTILIZATION

    macros = {}
    cell_area = 0.0
    unplaced = []
    for name, (master, location) in components.items():
        if master not in sizes:
            report.check('views', False, f'{name} has master {master} without a LEF size')
            continue
        width, height, kind = sizes[master]
        if location is None:
            unplaced.append(name)
            continue
        if kind == 'BLOCK':
            x, y, orientation, status = location
            macros[name] = (master, (x, y, x + width, y + height), orientation, status)
        elif not EXCLUDED_CELLS.search(master):
            cell_area += width * height
    report.check('placement', not unplaced, f'{len(unplaced)} unplaced instances')
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _, _ in macros.values())
    halo_area = sum((box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo) - (box[2] - box[0]) * (box[3] - box[1])
                    for _, box, _, _ in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placeable = core_area - macro_area - halo_area - keepout_size * keepout_size
    utilization = cell_area / placeable
    target = float(settings['TARGET_UTILIZATION'])
    tolerance = float(settings['UTILIZATION_TOLERANCE'])
    figure = (f'{100 * utilization:.1f} % of {placeable / 1e6:.3f} mm2 placeable '
              f'(core {core_area / 1e6:.3f}, SRAMs {macro_area / 1e6:.3f}, halos {halo_area / 1e6:.3f}), '
              f'target {100 * target:.0f} +- {100 * tolerance:.0f} %')
    # The target holds for the repaired placement; a routed layout adds the tree and repair.
    if arguments.routed:
        print(f'NOT JUDGED  utilization of a routed layout: {figure}')
    else:
        report.check('utilization', abs(utilization - target) <= tolerance, figure)
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    report.check('outline', True, f'die {width_um:.1f} x {height_um:.1f} um, aspect {width_um / height_um:.3f}, '
                 f'{width_um * height_um / 1e6:.3f} mm2')

    # KEEP-OUT

    inside = [name for name, (master, location) in components.items()
              if location and master in sizes and overlaps(
                  keepout, (location[0], location[1], location[0] + sizes[master][0], location[1] + sizes[master][1]))]
    report.check('keep-out cells', not inside, f'{len(inside)} instances inside {keepout}' +
                 (f', first {inside[0]}' if inside else ''))
    hard = any(kind == ('placement', 'hard') and covers(box, keepout) for kind, box in blockages)
    report.check('keep-out placement blockage', hard, 'hard blockage covers it' if hard else 'none covers it')
    missing = [layer for layer in ['met1', 'met2', 'met3', 'met4', 'met5']
               if not any(kind == ('layer', layer) and covers(box, keepout) for kind, box in blockages)]
    report.check('keep-out routing blockages', not missing, 'met1 to met5 covered' if not missing else
                 f'no blockage on {" ".join(missing)}')
    row_inside = [row for row in rows if overlaps(keepout, (row[0], row[1], row[2], row[3] + 2.72))]
    report.check('keep-out rows', not row_inside, f'{len(row_inside)} rows reach into it')
    grid_inside = [layer for layer, box in special if overlaps(keepout, box)]
    report.check('keep-out grid', not grid_inside, f'{len(grid_inside)} supply shapes inside')
    signal_inside = 0
    for layer, routes in wiring.items():
        for _, points in routes:
            for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)', points):
                if keepout[0] < int(x) / 1000 < keepout[2] and keepout[1] < int(y) / 1000 < keepout[3]:
                    signal_inside += 1
    report.check('keep-out signal routing', signal_inside == 0, f'{signal_inside} wire points inside')

    # PINS

    signal_pins = {name: value for name, value in pins.items() if value[2] not in ('POWER', 'GROUND')}
    assigned = set()
    for interface, pattern, edge, layer_setting in INTERFACES:
        names = [name for name in signal_pins if re.search(pattern, name)]
        assigned.update(names)
        wrong = []
        for name in names:
            layer, location = signal_pins[name][:2]
            if location is None:
                wrong.append(f'{name} unplaced')
                continue
            x, y = location
            side = min((('west', x - die[0]), ('east', die[2] - x), ('south', y - die[1]), ('north', die[3] - y)),
                       key=lambda item: item[1])[0]
            if side != edge or layer != settings[layer_setting] or overlaps(keepout, (x - 1, y - 1, x + 1, y + 1)):
                wrong.append(f'{name} on {side} {layer}')
            elif interface == 'ingress' and y < (die[1] + die[3]) / 2:
                wrong.append(f'{name} in the lower half')
            elif interface == 'IF output' and y > keepout[1]:
                wrong.append(f'{name} beside the keep-out')
            elif interface == 'clocks' and x > keepout[0]:
                wrong.append(f'{name} over the keep-out')
        buses = collections.defaultdict(list)
        for name in names:
            match = re.match(r'(\w+)\[(\d+)\]$', name)
            if match and signal_pins[name][1]:
                buses[match.group(1)].append((int(match.group(2)), signal_pins[name][1]))
        for bus, bits in buses.items():
            axis = 0 if edge in ('north', 'south') else 1
            positions = [location[axis] for _, location in sorted(bits)]
            if bus not in ('scan_in', 'scan_out') and positions != sorted(positions):
                wrong.append(f'{bus} out of bus order')
        report.check(f'pins {interface}', names and not wrong,
                     f'{len(names)} on the {edge} edge' if not wrong else '; '.join(wrong[:4]))
    stray = sorted(set(signal_pins) - assigned)
    report.check('pins of no interface', not stray, ' '.join(stray[:8]) or 'none')

    # MACROS

    wrong = [f'{name} {orientation}' for name, (_, _, orientation, _) in macros.items() if orientation not in ORIENTATIONS]
    report.check('macro orientations', macros and not wrong,
                 ', '.join(sorted({ORIENTATIONS.get(value[2], value[2]) for value in macros.values()})) if not wrong
                 else '; '.join(wrong))
    loose = [name for name, (_, _, _, status) in macros.items() if status not in ('FIXED', 'FIRM')]
    report.check('macros fixed', not loose, f'{len(loose)} movable')
    closest = min((gap(a[1], b[1]), first, second) for first, a in macros.items() for second, b in macros.items()
                  if first < second)
    report.check('macro spacing', closest[0] >= MIN_MACRO_SPACING - 1e-6,
                 f'closest pair {closest[0]:.2f} um ({closest[1]}, {closest[2]}), least {MIN_MACRO_SPACING:.0f}')
    clearance = min((min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]), name)
                    for name, (_, box, _, _) in macros.items())
    report.check('macro core clearance', clearance[0] >= MIN_CORE_CLEARANCE - 1e-6,
                 f'least {clearance[0]:.2f} um ({clearance[1]}), least allowed {MIN_CORE_CLEARANCE:.0f}')
    pitch, offset = float(settings['MACRO_TOP_PITCH']), float(settings['MACRO_TOP_OFFSET'])
    off_grid = [name for name, (_, box, _, _) in macros.items()
                if abs((box[3] - offset) / pitch - round((box[3] - offset) / pitch)) * pitch > 0.01]
    report.check('macro top edges', not off_grid, f'{len(off_grid)} off the {pitch} um grid')
    in_keepout = [name for name, (_, box, _, _) in macros.items() if overlaps(box, keepout)]
    report.check('macros clear of the keep-out', not in_keepout, ' '.join(in_keepout) or 'all clear')

    # SCAN CHAINS

    chains = int(settings['SCAN_CHAINS'])
    lengths = []
    on_chains = set()
    problems = []
    for chain in range(chains):
        start, end = f'scan_in[{chain}]', f'scan_out[{chain}]'
        if ('PIN', start) not in net_of or ('PIN', end) not in net_of:
            problems.append(f'chain {chain} has no ports')
            continue
        flops, fault = trace_chain(start, end, nets, net_of, components)
        if fault:
            problems.append(f'chain {chain} {fault} after {len(flops)} flops')
        if flops and re.search(r'stage_q\\?\[0\\?\]|stage1_q', flops[-1]):
            problems.append(f'chain {chain} ends on a synchroniser first stage')
        lengths.append(len(flops))
        on_chains.update(flops)
    scan_flops = {name for name, (master, _) in components.items() if SCAN_FLOP.search(master)}
    off_chain = scan_flops - on_chains
    report.check('scan chains', not problems and len(lengths) == chains,
                 f'{len(lengths)} traced from scan_in to scan_out' if not problems else '; '.join(problems[:4]))
    report.check('scan flops on chains', scan_flops and not off_chain,
                 f'{len(on_chains)} of {len(scan_flops)}' + (f', first missing {min(off_chain)}' if off_chain else ''))
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check('scan balance', spread <= CHAIN_BALANCE,
                     f'{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f} % apart, least allowed {100 * CHAIN_BALANCE:.0f} %')

    # ROUTING LAYERS

    top = settings['MAX_ROUTING_LAYER']
    report.check('routing layer setting', settings['MIN_ROUTING_LAYER'] == 'met1' and top == 'met4',
                 f'signals on {settings["MIN_ROUTING_LAYER"]} to {top}')
    high_pins = [name for name, (layer, _, _) in signal_pins.items()
                 if layer is None or METAL_ORDER.index(layer) > METAL_ORDER.index(top)]
    report.check('pin layers', not high_pins, ' '.join(high_pins[:6]) or f'all on {top} or below')
    high_wires = sum(len(routes) for layer, routes in wiring.items()
                     if layer in METAL_ORDER and METAL_ORDER.index(layer) > METAL_ORDER.index(top))
    report.check('signal wiring layers', high_wires == 0, f'{high_wires} nets routed above {top}')

    print(f'{"FLOORPLAN CHECK FAILED" if report.failures else "FLOORPLAN CHECK PASSED"} ({report.failures} misses)')
    return 1 if report.failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print(f'FAIL  the check could not run: {error!r}')
        print('FLOORPLAN CHECK FAILED')
        sys.exit(2)
