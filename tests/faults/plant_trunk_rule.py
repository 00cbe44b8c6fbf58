import argparse
import sys

parser = argparse.ArgumentParser(description="copy of a DEF with one trunk net's routing rule taken out")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--net", default="clock_trunk_net_tap_west_0")
parser.add_argument("--rule", default="clock_trunk")
args = parser.parse_args()

field = f" + NONDEFAULTRULE {args.rule}"
planted = 0
in_net = False
with open(args.def_file) as source, open(args.output, "w") as copy:
    for line in source:
        parts = line.split(None, 2)
        if parts[:1] == ["-"]:
            in_net = parts[1] == args.net
        if in_net and field in line and not planted:
            line = line.replace(field, "", 1)
            planted = 1
        copy.write(line)

if not planted:
    sys.exit(f"error: {args.net} carries no {args.rule} in {args.def_file}")
print(f"{args.net}: {args.rule} taken out")
