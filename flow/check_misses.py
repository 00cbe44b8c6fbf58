"""Fails on misses in the project's own reports that signoff/pending doesn't name.

A report lists each miss on a line that starts with 'FAIL ' and counts them on a
summary line that starts with the given word. The pending row under the key names the
misses it covers in '(items: ...)', and a miss passes only where an item names it and
the measured figure is no worse than the item's. An item that nothing matches fails.
With --items the row's items are printed as a Tcl dict of names and figures, which the
slew stage takes.
"""

import re
import sys

ITEMS = re.compile(r"\(items: ([^()]*)\)")
FIGURE = re.compile(r"^-?\d+(\.\d+)?$")

# Misses as the clock report and the slew stage write them
NUMBER = r"(-?\d+\.\d+)"
CLOCK_TARGET = re.compile(rf"^FAIL (\S+) (\S+) (\S+): (skew|insertion) {NUMBER} ns over {NUMBER}$")
ROOT_PHASE = re.compile(
    rf"^FAIL (\S+) (\S+): core root (high|low) phase {NUMBER} ns under {NUMBER}$")
HELD_NET = re.compile(rf"^FAIL held net (\S+): (slew|capacitance) {NUMBER} at (\S+) at (\S+)$")


def unit_of(name):
    return "pF" if name.endswith(" capacitance") else "ns"


def read_items(pending, key):
    """The figures of the row's items by name, or None without a row under key."""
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
        words = text.split()
        if len(words) < 5:
            raise ValueError(f"the row {key} lacks a name, figure or unit in '{text.strip()}'")
        name, figure, unit = " ".join(words[:-2]), words[-2], words[-1]
        if not FIGURE.match(figure):
            raise ValueError(f"the row {key} has no figure before the unit in '{text.strip()}'")
        if unit != unit_of(name):
            raise ValueError(f"the row {key} gives '{name}' in {unit}, not {unit_of(name)}")
        if name in items:
            raise ValueError(f"the row {key} names '{name}' twice")
        if "{" in name or "}" in name or "\\" in name:
            raise ValueError(f"the row {key} has braces or a backslash in '{name}'")
        items[name] = float(figure)
    return items


def parse_miss(line):
    """The names that may cover a miss, its figure, and whether a larger figure is worse."""
    found = CLOCK_TARGET.match(line)
    if found:
        corner, mode, clock, quantity, value, _ = found.groups()
        return [f"{clock} {mode} {corner} {quantity}"], float(value), True
    found = ROOT_PHASE.match(line)
    if found:
        corner, mode, phase, value, _ = found.groups()
        return [f"core root {mode} {corner} {phase} phase"], float(value), False
    found = HELD_NET.match(line)
    if found:
        net, kind, value, pin, corner = found.groups()
        return [f"{net} {pin} {corner} {kind}", f"{net} {corner} {kind}"], float(value), True
    return None


def summary_count(line):
    found = re.search(r"\s(\d+) misses$", line)
    if found:
        return int(found.group(1))
    if line.endswith(": all met"):
        return 0
    return None


def print_items(pending, key):
    items = read_items(pending, key) or {}
    print(" ".join(f"{{{name}}} {figure}" for name, figure in items.items()))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--items":
        try:
            print_items(sys.argv[2], sys.argv[3])
        except (OSError, ValueError) as error:
            sys.exit(f"error: {error}")
        return
    if len(sys.argv) < 5:
        sys.exit("usage: check_misses.py PENDING KEY SUMMARY_WORD REPORT...\n"
                 "       check_misses.py --items PENDING KEY")
    pending, key, summary, reports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    errors = []
    try:
        items = read_items(pending, key)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")

    # REPORTS

    misses = []
    unread = False
    for report in reports:
        try:
            lines = open(report).read().splitlines()
        except OSError as error:
            errors.append(f"{report} can't be read ({error.strerror})")
            unread = True
            continue
        counts = [summary_count(line) for line in lines if line.startswith(summary + " ")]
        failures = [line for line in lines if line.startswith("FAIL ")]
        if len(counts) != 1 or counts[0] is None:
            errors.append(f"{report} has no summary line '{summary} ... N misses'")
        elif counts[0] != len(failures):
            errors.append(f"{report} lists {len(failures)} misses, and its summary {counts[0]}")
        for line in failures:
            parsed = parse_miss(line)
            if parsed is None:
                errors.append(f"{report}: unparsed miss '{line}'")
            else:
                misses.append((report, line, *parsed))

    # JUDGEMENT

    used = set()
    for report, line, names, value, larger_worse in misses:
        name = next((name for name in names if items and name in items), None)
        if name is None:
            errors.append(f"{report}: {line[5:]}: no item of {key} names it")
            continue
        used.add(name)
        figure = items[name]
        if (value > figure) if larger_worse else (value < figure):
            errors.append(f"{report}: {line[5:]}: worse than the {figure:.3f} of item '{name}'")
            continue
        print(f"miss: {report}: {line[5:]}, within item '{name}' ({figure:.3f})")
    # Items are not taken as mended while a report is unread, since its misses are unknown.
    for name in (items or {}):
        if name not in used and not unread:
            errors.append(f"item '{name}' of {key} misses no more: take it out of the row")
    if items is not None and not used and not unread:
        errors.append(f"nothing that {key} names misses: remove the row")

    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(f"{key}: {len(errors)} errors in {len(reports)} reports")
    if misses:
        print(f"{key}: {len(misses)} misses, each within its item, in {len(reports)} reports")
    else:
        print(f"{key}: no misses in {len(reports)} reports")


main()
