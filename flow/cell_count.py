import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.\w+\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}

# Nets wider than this (clocks, resets, enables) join units and say nothing of where
# a gate belongs.
LARGEST_NET = 40


def unit_of(name):
    name = name.lstrip('\\')
    return name.split('.')[0] if '.' in name else None


with open(sys.argv[1]) as netlist:
    text = netlist.read()

# Registers, macros and instantiated cells keep their module path. A gate with a made-up
# name belongs to the unit of the named nets at its pins, or else to the unit that most
# of its neighbours belong to.
cells = {}
members = collections.defaultdict(list)
for match in INSTANCE.finditer(text):
    if match.group(1) in KEYWORDS:
        continue
    name = match.group(2)
    nets = [net for net in CONNECTION.findall(match.group(3)) if net]
    cells[name] = nets
    for net in nets:
        members[net].append(name)

unit = {}
for name, nets in cells.items():
    found = unit_of(name)
    if found is None:
        votes = collections.Counter(unit_of(net) for net in nets if unit_of(net))
        found = votes.most_common(1)[0][0] if votes else None
    if found:
        unit[name] = found

changed = True
while changed:
    changed = False
    for name, nets in cells.items():
        if name in unit:
            continue
        votes = collections.Counter()
        for net in nets:
            if len(members[net]) <= LARGEST_NET:
                votes.update(unit[other] for other in members[net] if other in unit)
        if votes:
            unit[name] = votes.most_common(1)[0][0]
            changed = True

counts = collections.Counter(unit.get(name, '(top)') for name in cells)
total = sum(counts.values())
width = max(len(name) for name in counts)
for name, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f'{name:<{width}}  {count:>7}  {100 * count / total:5.1f} %')
print(f'{"total":<{width}}  {total:>7}')
