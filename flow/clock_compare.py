"""Compares the clock reports of an edited layout with those of its start layout.

For each clock the sink count may grow by the registers that the edit adds and no more.
The core's arrivals, every clock's skew and the core root's delays and phases may move by
at most the tolerance. The other clocks' arrivals may move by at most the insertion
tolerance, since wires of the edit beside their roots add coupling to the whole tree,
which shifts it without skewing it. Every figure of the start report must be found in the
edited one, and every line of both must be understood.
"""
import argparse
import re
import sys

HEADER = re.compile(r'^clock report (\S+) (\S+), ')
TITLE = re.compile(r'^clock\s+sinks\s+earliest\s+latest\s+skew\s+target\s+result$')
CLOCK = re.compile(r'^(\w+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\S+\s+(pass|FAIL)$')
ROOT = re.compile(r'^core root (\S+): rise delay ([-\d.]+), fall delay ([-\d.]+), high ([-\d.]+), '
                  r'low ([-\d.]+) \(at least [-\d.]+\)\s+(pass|FAIL)$')
SKIPPED = re.compile(r'^(  (earliest|latest|sram|root|trunk|distribution|gate|leaves) |core segments |clocks \S+ \S+: )')


class ReportError(Exception):
    pass


def read(path):
    figures = {}
    sinks = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ReportError(f'{path}: no report header')
    for number, line in enumerate(lines[1:], 2):
        clock = CLOCK.match(line)
        root = ROOT.match(line)
        if clock:
            name = clock.group(1)
            sinks[name] = int(clock.group(2))
            for label, value in zip(('earliest', 'latest', 'skew'), clock.groups()[2:5]):
                figures[f'{name} {label}'] = float(value)
        elif root:
            for label, value in zip(('rise delay', 'fall delay', 'high', 'low'), root.groups()[1:5]):
                figures[f'core root {label}'] = float(value)
        elif not (TITLE.match(line) or SKIPPED.match(line)):
            raise ReportError(f'{path}:{number}: line not understood: {line}')
    if not sinks or 'core root high' not in figures:
        raise ReportError(f'{path}: no clock rows or no core root line')
    return sinks, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tolerance', type=float, required=True, help='ns')
    parser.add_argument('--insertion-tolerance', type=float, required=True,
                        help='ns, arrivals of clocks other than the core')
    parser.add_argument('--added', type=int, required=True, help='registers that the edit adds')
    parser.add_argument('pairs', nargs='+', help='START_REPORT:EDITED_REPORT')
    args = parser.parse_args()

    failures = 0
    for pair in args.pairs:
        start_path, edited_path = pair.split(':')
        try:
            start_sinks, start = read(start_path)
            edited_sinks, edited = read(edited_path)
        except (ReportError, OSError) as error:
            print(f'FAIL  {error}')
            failures += 1
            continue
        print(f'{edited_path} against {start_path}')
        added = sum(edited_sinks.get(name, 0) - count for name, count in start_sinks.items())
        for name, count in sorted(start_sinks.items()):
            grown = edited_sinks.get(name, -1) - count
            passed = name in edited_sinks and 0 <= grown <= args.added
            failures += not passed
            print(f'{"PASS" if passed else "FAIL"}  {name} sinks {count} -> {edited_sinks.get(name, "missing")}')
        passed = added <= args.added and set(edited_sinks) == set(start_sinks)
        failures += not passed
        print(f'{"PASS" if passed else "FAIL"}  sinks added {added}, at most {args.added}')
        for label, value in sorted(start.items()):
            if label not in edited:
                print(f'FAIL  {label}: missing from the edited report')
                failures += 1
                continue
            change = edited[label] - value
            name, figure = label.split(' ', 1)
            limit = args.insertion_tolerance if name != 'core' and figure in ('earliest', 'latest') else args.tolerance
            passed = abs(change) <= limit + 1e-9
            failures += not passed
            print(f'{"PASS" if passed else "FAIL"}  {label} {value:.3f} -> {edited[label]:.3f} ns ({change:+.3f})')
    print(f'{"PASS" if failures == 0 else "FAIL"} clock comparison: {failures} failures, '
          f'tolerance {args.tolerance:.3f} ns, {args.insertion_tolerance:.3f} ns for the arrivals of other clocks')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
