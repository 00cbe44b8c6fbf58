import argparse
import sys

parser = argparse.ArgumentParser(description="copy of a DEF with another net's met3 wire beside a trunk wire")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--net", default="clock_trunk_net_repeat_west_1")
parser.add_argument("--offset", type=float, default=0.68, help="centre to centre, um (one met3 track)")
parser.add_argument("--length", type=float, default=5.0, help="um")
args = parser.parse_args()


def horizontal_met3(line):
    parts = line.split()
    if parts[:2] == ["+", "ROUTED"]:
        parts = parts[1:]
    if len(parts) != 10 or parts[:2] not in (["NEW", "met3"], ["ROUTED", "met3"]) or parts[2] != "(" \
            or parts[6] != "(" or parts[8] != "*":
        return None
    return int(parts[3]), int(parts[4]), int(parts[7])


# TRUNK WIRE

# The longest straight met3 run of the trunk net, outside its tapers, is the target.
dbu = None
target = None
net = None
with open(args.def_file) as source:
    for line in source:
        parts = line.split()
        if parts[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(parts[3])
        if parts[:1] == ["-"]:
            net = parts[1]
        elif net == args.net:
            wire = horizontal_met3(line)
            if wire and (target is None or abs(wire[2] - wire[0]) > abs(target[2] - target[0])):
                target = wire
        if net == args.net and line.rstrip().endswith(";"):
            break
if dbu is None or target is None:
    sys.exit(f"error: no met3 run of {args.net} in {args.def_file}")

left = (target[0] + target[2]) // 2
right = left + int(args.length * dbu)
y = target[1] + int(args.offset * dbu)

# OTHER NET

# The first plain met3 run of a signal net that is not part of the trunk is moved there.
planted = None
in_nets = False
net = None
with open(args.def_file) as source, open(args.output, "w") as copy:
    for line in source:
        parts = line.split()
        if parts[:1] == ["NETS"]:
            in_nets = True
        elif in_nets and parts[:1] == ["-"]:
            net = parts[1]
        if (in_nets and planted is None and net and not net.startswith("clock_trunk")
                and line.split()[:1] == ["NEW"] and horizontal_met3(line)):
            indent = line[:len(line) - len(line.lstrip())]
            planted = (net, line.strip())
            line = f"{indent}NEW met3 ( {left} {y} ) ( {right} * )\n"
        copy.write(line)

if planted is None:
    sys.exit(f"error: no met3 run of another net in {args.def_file}")
print(f"{planted[0]}: '{planted[1]}' moved to ( {left} {y} ) ( {right} * ), "
      f"{args.offset} um from the centre of {args.net}'s run at y {target[1]}")
