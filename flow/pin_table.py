import argparse
import re
import sys

EDGES = ['north', 'east', 'south', 'west']
ALONG = {'north': 'east', 'south': 'east', 'east': 'north', 'west': 'north'}
NEAR_EDGE_UM = 20.0  # a strap end this close to the edge counts as a feed end
RUN_GAP = 1.5  # a gap above this many smallest pitches starts a new group

# Relative pin shapes are turned by the pin's orientation before they are moved.
TURNS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}

BIT = re.compile(r'^(.*)\[(\d+)\]$')
POINT = r'\(\s*(-?\d+)\s+(-?\d+)\s*\)'
SHAPE = re.compile(r'\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)*\s*' + POINT + r'\s*' + POINT)
PLACEMENT = re.compile(r'\+\s*(?:FIXED|PLACED|COVER)\s*' + POINT + r'\s*(\w+)')


class TableError(Exception):
    pass


# DEF

def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text)
    die = re.search(r'DIEAREA\s*' + POINT + r'\s*' + POINT + r'\s*;', text)
    section = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END\s+PINS', text, re.S | re.M)
    if not units or not die or not section:
        raise TableError(f'{path}: no UNITS, DIEAREA or PINS section')
    dbu = int(units.group(1))
    box = tuple(int(value) / dbu for value in die.groups())
    pins = []
    for statement in section.group(2).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r'-\s+(\S+)', statement)
        if not name:
            raise TableError(f'{path}: pin statement not understood: {statement[:60]}')
        use = re.search(r'\+\s*USE\s+(\w+)', statement)
        shapes = []
        for port in re.split(r'\+\s*PORT\b', statement):
            placement = PLACEMENT.search(port)
            port_shapes = SHAPE.findall(port)
            if not port_shapes:
                continue
            if not placement:
                raise TableError(f'pin {name.group(1)} has a shape but no placement')
            origin_x, origin_y, orientation = placement.groups()
            if orientation not in TURNS:
                raise TableError(f'pin {name.group(1)} has orientation {orientation}')
            for layer, x1, y1, x2, y2 in port_shapes:
                corners = [TURNS[orientation](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted((int(origin_x) + x) / dbu for x, _ in corners)
                ys = sorted((int(origin_y) + y) / dbu for _, y in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        if not shapes:
            raise TableError(f'pin {name.group(1)} has no shape')
        pins.append({
            'name': name.group(1),
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': shapes,
        })
    if len(pins) != int(section.group(1)):
        raise TableError(f'{path}: PINS says {section.group(1)} pins, {len(pins)} found')
    return box, pins


# SIGNAL PINS

def edge_of(shape, box):
    _, x1, y1, x2, y2 = shape
    touched = [edge for edge, hit in (
        ('west', x1 <= box[0]), ('east', x2 >= box[2]),
        ('south', y1 <= box[1]), ('north', y2 >= box[3])) if hit]
    return touched


def signal_pins(box, pins):
    placed = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if len(pin['shapes']) != 1:
            raise TableError(f'pin {pin["name"]} has {len(pin["shapes"])} shapes')
        shape = pin['shapes'][0]
        touched = edge_of(shape, box)
        if len(touched) != 1:
            where = 'no edge' if not touched else ' and '.join(touched)
            raise TableError(f'pin {pin["name"]} at ({shape[1]:.2f}, {shape[2]:.2f}) touches {where}')
        edge = touched[0]
        _, x1, y1, x2, y2 = shape
        offset = (x1 + x2) / 2 if edge in ('north', 'south') else (y1 + y2) / 2
        size = f'{x2 - x1:.2f} x {y2 - y1:.2f}'
        placed[edge].append((offset, pin['name'], shape[0], size))
    for edge in EDGES:
        placed[edge].sort()
    return placed


def split_runs(row):
    if len(row) < 2:
        return [row] if row else []
    gaps = [second[0] - first[0] for first, second in zip(row, row[1:])]
    limit = RUN_GAP * min(gaps)
    runs = [[row[0]]]
    for gap, pin in zip(gaps, row[1:]):
        if gap > limit:
            runs.append([])
        runs[-1].append(pin)
    return runs


def bus_parts(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# A run whose pins are one bit each of several buses, all with the same index, repeats
# along the edge (a scan chain's in and out); neighbouring repeats share one row.
def repeat_key(run):
    parts = [bus_parts(pin[1]) for pin in run]
    indices = {index for _, index in parts}
    if len(indices) != 1 or None in indices:
        return None
    return tuple(base for base, _ in parts), tuple(pin[2] for pin in run)


def range_text(values):
    low, high = min(values), max(values)
    return f'{low:.2f}' if high - low < 0.005 else f'{low:.2f} to {high:.2f}'


def names_text(run):
    parts = [bus_parts(pin[1]) for pin in run]
    pieces = []
    start = 0
    while start < len(parts):
        base, index = parts[start]
        end = start + 1
        if index is not None:
            step = None
            while end < len(parts) and parts[end][0] == base and parts[end][1] is not None:
                delta = parts[end][1] - parts[end - 1][1]
                if abs(delta) != 1 or (step is not None and delta != step):
                    break
                step = delta
                end += 1
        if end - start >= 3:
            pieces.append(f'``{run[start][1]}`` to ``{run[end - 1][1]}``')
        else:
            pieces.extend(f'``{pin[1]}``' for pin in run[start:end])
        start = end
    return ', '.join(pieces)


def index_text(indices):
    if indices == list(range(indices[0], indices[0] + len(indices))) and len(indices) > 2:
        return f'k = {indices[0]} to {indices[-1]}'
    return 'k = ' + ', '.join(str(index) for index in indices)


def layer_text(run):
    layers = sorted({f'{pin[2]}, {pin[3]}' for pin in run})
    return '; '.join(layers)


def signal_rows(edge, row):
    rows = []
    groups = []
    for run in split_runs(row):
        key = repeat_key(run)
        if key and groups and groups[-1][0] == key:
            groups[-1][1].append(run)
        else:
            groups.append((key, [run]))
    for key, runs in groups:
        if key and len(runs) > 1:
            bases = key[0]
            indices = [bus_parts(run[0][1])[1] for run in runs]
            pins = ', '.join(f'``{base}[k]``' for base in bases) + f' for {index_text(indices)}'
            offsets = f'``{bases[0]}[k]`` at ' + ', '.join(f'{run[0][0]:.2f}' for run in runs)
            for position, base in enumerate(bases[1:], 1):
                offsets += (f'; ``{base}[k]`` {range_text([run[position][0] - run[0][0] for run in runs])}'
                            f' further {ALONG[edge]}')
            rows.append((edge, pins, layer_text([pin for run in runs for pin in run]), offsets))
            continue
        for run in runs:
            if len(run) == 1:
                offsets = f'{run[0][0]:.2f}'
            else:
                pitches = [second[0] - first[0] for first, second in zip(run, run[1:])]
                offsets = f'{run[0][0]:.2f} to {run[-1][0]:.2f}, {len(run)} pins, pitch {range_text(pitches)}'
            rows.append((edge, names_text(run), layer_text(run), offsets))
    return rows


# POWER PINS

# Each supply's straps are gathered by their centre line, and each end that reaches the
# west or east edge, or stops within NEAR_EDGE_UM of it, is a place where the chip grid
# can feed the strap.
def power_rows(box, pins):
    rows = []
    for pin in pins:
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        straps = {}
        strap_widths = {}
        for layer, x1, y1, x2, y2 in pin['shapes']:
            if x2 - x1 <= y2 - y1:
                continue
            centre = round((y1 + y2) / 2, 3)
            strap_widths[(layer, centre)] = y2 - y1
            span = straps.setdefault((layer, centre), [x1, x2])
            span[0] = min(span[0], x1)
            span[1] = max(span[1], x2)
        if not straps:
            raise TableError(f'supply pin {pin["name"]} has no horizontal strap')
        for edge in ('east', 'west'):
            ends = []
            for (layer, centre), (left, right) in sorted(straps.items(), key=lambda item: item[0][1]):
                inset = left - box[0] if edge == 'west' else box[2] - right
                if inset <= NEAR_EDGE_UM:
                    ends.append((centre, layer, inset))
            if not ends:
                continue
            widths = {strap_widths[(layer, centre)] for centre, layer, _ in ends}
            layers = sorted({layer for _, layer, _ in ends})
            offsets = f'{ends[0][0]:.2f} to {ends[-1][0]:.2f}, {len(ends)} strap ends'
            if len(ends) > 1:
                pitches = [second[0] - first[0] for first, second in zip(ends, ends[1:])]
                offsets += f', pitch {range_text(pitches)}'
            for centre, _, inset in ends:
                if inset > 0.0005:
                    offsets += f'; the strap at {centre:.2f} stops {inset:.2f} short of the edge'
            layer_cell = f'{", ".join(layers)}, straps {range_text(list(widths))} wide'
            rows.append((edge, f'``{pin["name"]}``', layer_cell, offsets))
    return rows


# TABLE

def table(rows):
    lines = [
        '.. list-table::',
        '   :header-rows: 1',
        '   :widths: 8 50 14 28',
        '',
        '   * - Edge',
        '     - Pins',
        '     - Layer, pin (um)',
        '     - Offset (um)',
    ]
    for row in rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_path')
    args = parser.parse_args()

    try:
        box, pins = read_def(args.def_path)
        placed = signal_pins(box, pins)
        supplies = power_rows(box, pins)
    except (TableError, OSError) as error:
        print(f'error: {error}', file=sys.stderr)
        return 1
    rows = []
    for edge in EDGES:
        rows.extend(signal_rows(edge, placed[edge]))
        rows.extend(row for row in supplies if row[0] == edge)
    if not any(placed.values()):
        print(f'error: {args.def_path} has no signal pins', file=sys.stderr)
        return 1
    sys.stdout.write(table(rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
