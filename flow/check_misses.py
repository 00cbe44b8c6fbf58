"""Fails on misses in the project's own reports that signoff/pending doesn't list.

A report lists each miss on a line that starts with 'FAIL ' and ends with a summary
line that starts with the given word. A miss passes only while the pending file has a
row under the key given, and that row fails once nothing is missed any more.
"""

import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: check_misses.py PENDING KEY SUMMARY_WORD REPORT...")
    pending, key, summary, reports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    listed = any(line.split()[:1] == [key] for line in open(pending))
    misses = []
    for report in reports:
        lines = open(report).read().splitlines()
        if not any(line.startswith(summary + " ") for line in lines):
            sys.exit(f"error: {report} has no summary line")
        misses.extend(f"{report}: {line[5:]}" for line in lines if line.startswith("FAIL "))
    for miss in misses:
        print(f"miss: {miss}")
    if misses and not listed:
        sys.exit(f"error: {len(misses)} misses, and {pending} has no row {key}")
    if listed and not misses:
        sys.exit(f"error: nothing misses, but {pending} still lists {key}: remove the row")
    print(f"{key}: {len(misses)} misses{', listed' if misses else ''} in {len(reports)} reports")


main()
