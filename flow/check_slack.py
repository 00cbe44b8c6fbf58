"""Fails on negative slack in the routed timing reports that signoff/pending doesn't name.

Each report, build/reports/final_MODE.rpt, holds one line a corner:
    corner slow: setup 0.097 ns (tns 0.000), hold 0.112 ns (tns 0.000)
The pending row under the key names the misses it covers in '(items: ...)', each as
'MODE CORNER setup|hold FIGURE ns', and a miss passes only where an item names it and
its slack is no worse than the item's. An item that nothing matches fails.
"""

import os
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
LINE = re.compile(rf"^corner (\S+): setup {NUMBER} ns \(tns {NUMBER}\), hold {NUMBER} ns \(tns {NUMBER}\)$")
REPORT = re.compile(r"^final_(\S+)\.rpt$")
ITEMS = re.compile(r"\(items: ([^()]*)\)")
ITEM = re.compile(r"^(\S+) (\S+) (setup|hold) (-\d+\.\d+) ns$")


def read_items(pending, key):
    rows = [line.split(None, 1) for line in open(pending) if line.split()[:1] == [key]]
    if not rows:
        return None
    if len(rows) > 1:
        raise ValueError(f"{pending} has {len(rows)} rows {key}")
    lists = ITEMS.findall(rows[0][1] if len(rows[0]) > 1 else "")
    if len(lists) != 1:
        raise ValueError(f"the row {key} must name its items once, in '(items: ...)'")
    items = {}
    for text in lists[0].split(";"):
        found = ITEM.match(text.strip())
        if not found:
            raise ValueError(f"the row {key} has an item '{text.strip()}' that is not "
                             "'MODE CORNER setup|hold -FIGURE ns'")
        name = " ".join(found.groups()[:3])
        if name in items:
            raise ValueError(f"the row {key} names '{name}' twice")
        items[name] = float(found.group(4))
    return items


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_slack.py PENDING KEY REPORT...")
    pending, key, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        items = read_items(pending, key)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")
    errors = []
    misses = []
    for report in reports:
        mode = REPORT.match(os.path.basename(report))
        if not mode:
            sys.exit(f"error: {report} is not named final_MODE.rpt")
        corners = 0
        for line in open(report):
            found = LINE.match(line.strip())
            if not found:
                if line.startswith("corner "):
                    errors.append(f"{report}: unparsed line '{line.strip()}'")
                continue
            corners += 1
            corner = found.group(1)
            setup, setup_tns, hold, hold_tns = (float(value) for value in found.groups()[1:])
            print(f"{report}: {corner} setup {setup:.3f} ns, hold {hold:.3f} ns")
            for check, slack, tns in (("setup", setup, setup_tns), ("hold", hold, hold_tns)):
                if slack < 0:
                    misses.append((f"{mode.group(1)} {corner} {check}", slack, tns))
        if corners == 0:
            errors.append(f"{report} has no slack line")

    used = set()
    for name, slack, tns in misses:
        if not items or name not in items:
            errors.append(f"{name} {slack:.3f} ns (tns {tns:.3f}): no item of {key} names it")
        elif slack < items[name]:
            used.add(name)
            errors.append(f"{name} {slack:.3f} ns: worse than the {items[name]:.3f} of its item")
        else:
            used.add(name)
            print(f"miss: {name} {slack:.3f} ns (tns {tns:.3f}), within its item")
    for name in (items or {}):
        if name not in used:
            errors.append(f"item '{name}' of {key} misses no more: take it out of the row")

    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(f"slack: {len(errors)} errors in {len(reports)} reports")
    print(f"slack: {len(misses)} misses{', each within its item of ' + key if misses else ''}")


main()
