"""Fails on negative slack in the routed timing reports that signoff/pending doesn't list.

Each report holds one line a corner:
    corner slow: setup 0.097 ns (tns 0.000), hold 0.112 ns (tns 0.000)
A miss passes only while the pending file has a row under the key given, and that row
fails once nothing is missed any more.
"""

import re
import sys

LINE = re.compile(r"^corner (\S+): setup (\S+) ns \(tns (\S+)\), hold (\S+) ns \(tns (\S+)\)$")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_slack.py PENDING KEY REPORT...")
    pending, key, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    listed = any(line.split()[:1] == [key] for line in open(pending))
    misses = []
    for report in reports:
        corners = 0
        for line in open(report):
            found = LINE.match(line.strip())
            if not found:
                continue
            corners += 1
            corner = found.group(1)
            setup, setup_tns, hold, hold_tns = (float(value) for value in found.groups()[1:])
            print(f"{report}: {corner} setup {setup:.3f} ns, hold {hold:.3f} ns")
            if setup < 0:
                misses.append(f"{report} {corner}: setup {setup:.3f} ns (tns {setup_tns:.3f})")
            if hold < 0:
                misses.append(f"{report} {corner}: hold {hold:.3f} ns (tns {hold_tns:.3f})")
        if corners == 0:
            sys.exit(f"error: {report} has no slack line")
    for miss in misses:
        print(f"miss: {miss}")
    if misses and not listed:
        sys.exit(f"error: {len(misses)} slack misses, and {pending} has no row {key}")
    if listed and not misses:
        sys.exit(f"error: nothing misses, but {pending} still lists {key}: remove the row")
    print(f"slack: {len(misses)} misses{', listed under ' + key if misses else ''}")


main()
