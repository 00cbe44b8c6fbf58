import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}

SCAN_FLOP = re.compile(r'^sky130_fd_sc_hd__s(df|edf)\w*$')
LOCKUP = re.compile(r'^sky130_fd_sc_hd__dlx\w*$')
INVERTER = re.compile(r'^sky130_fd_sc_hd__((clk)?inv|clkinvlp|bufinv)_\d+$')
BUFFER = re.compile(r'^sky130_fd_sc_hd__((clk)?buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$')
REPORT_CHAIN = re.compile(r'^chain\s+(\d+)\s+flops\s+(\d+)\s+lockups\s+(\d+)\s+from\s+(\S+)\s+to\s+(\S+)\s*$')
REPORT_TOTAL = re.compile(r'^flops\s+(\d+)\s+roots\s+\d+\s+lockups\s+(\d+)\s')
REPORT_ROOT = re.compile(r'^\s+root\s+\S+\s+(rising|falling)\s+\d+\s*$')


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


# NETLIST

def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), net_name(match.group(2))
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    raise ChainError(f'net {net} has two drivers, {driver[net][0]} and {name}')
                driver[net] = (name, pin)
    return ports, cells, driver


# STITCH REPORT

def read_report(path):
    chains = {}
    total = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip('\n')
            chain = REPORT_CHAIN.match(line)
            if chain:
                index, flops, lockups, start, end = chain.groups()
                if start != f'scan_in[{index}]' or end != f'scan_out[{index}]':
                    raise ChainError(f'{path}:{number}: chain {index} runs from {start} to {end}')
                chains[int(index)] = (int(flops), int(lockups))
            elif REPORT_TOTAL.match(line):
                total = tuple(int(value) for value in REPORT_TOTAL.match(line).groups())
            elif not REPORT_ROOT.match(line):
                raise ChainError(f'{path}:{number}: line not understood: {line}')
    if not chains or total is None:
        raise ChainError(f'{path}: no chains or no total')
    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f'{path}: chains are not numbered 0 to {len(chains) - 1}')
    return chains, total


# TRACE

# Each chain is followed backwards from its scan output, since every net has one driver
# while a flop's output may feed its successor through buffers shared with functional loads.
def trace(index, ports, cells, driver, members=None):
    start = f'scan_in[{index}]'
    end = f'scan_out[{index}]'
    if ports.get(start) != 'input' or ports.get(end) != 'output':
        raise ChainError(f'chain {index}: the netlist lacks {start} or {end}')
    net = end
    flops = lockups = inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            raise ChainError(f'chain {index}: loop at net {net}')
        seen.add(net)
        if net not in driver:
            kind = 'the port ' + net if net in ports else 'nothing'
            raise ChainError(f'chain {index} is cut: net {net} is driven by {kind}')
        name, pin = driver[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == 'Q':
            flops += 1
            following = 'SCD'
            if members is not None:
                members[name] = index
        elif LOCKUP.match(master) and pin == 'Q':
            lockups += 1
            following = 'D'
        elif INVERTER.match(master) and pin == 'Y':
            inversions += 1
            following = 'A'
        elif BUFFER.match(master) and pin == 'X':
            following = 'A'
        else:
            raise ChainError(f'chain {index} passes {master} {name}/{pin}')
        if following not in pins:
            raise ChainError(f'chain {index} is cut: {name}/{following} is open')
        net = pins[following]
    if inversions % 2:
        raise ChainError(f'chain {index} inverts ({inversions} inverters)')
    return flops, lockups


# MAIN

# An edit of a routed layout inserts each new flop after a release flop. Its chain table
# is the release's, with each insertion counted on the chain of that flop, found by
# tracing the release netlist.
EDIT_SCAN = re.compile(r'^scan (\S+) after (\S+), before (\S+)$')


def edited_table(release_netlist, release_report, edit_report, table):
    ports, cells, driver = read_netlist(release_netlist)
    chains, (total_flops, total_lockups) = read_report(release_report)
    members = {}
    for index in sorted(chains):
        trace(index, ports, cells, driver, members)
    flops = {index: count for index, (count, _) in chains.items()}
    inserted = 0
    with open(edit_report) as report:
        for line in report:
            match = EDIT_SCAN.match(line.strip())
            if not match:
                continue
            new, after, _ = match.groups()
            if after not in members:
                raise ChainError(f'{edit_report}: {after} is on no chain of {release_netlist}')
            flops[members[after]] += 1
            inserted += 1
    if inserted == 0:
        raise ChainError(f'{edit_report}: no scan insertion is listed')
    with open(table, 'w') as out:
        for index in sorted(chains):
            out.write(f'chain {index:2d}  flops {flops[index]:6d}  lockups {chains[index][1]:2d}  '
                      f'from scan_in[{index}] to scan_out[{index}]\n')
        out.write(f'flops {total_flops + inserted}  roots 0  lockups {total_lockups}  written from {release_report} '
                  f'and {edit_report}\n')
    print(f'edited chain table: {inserted} flops inserted into the release chains')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('report')
    parser.add_argument('output')
    parser.add_argument('--release-netlist', help='with --edit-report: write REPORT from the release table first')
    parser.add_argument('--release-report')
    parser.add_argument('--edit-report')
    args = parser.parse_args()

    try:
        if args.edit_report:
            edited_table(args.release_netlist, args.release_report, args.edit_report, args.report)
        ports, cells, driver = read_netlist(args.netlist)
        expected, (total_flops, total_lockups) = read_report(args.report)
        scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
        lines = []
        failures = 0
        traced_flops = traced_lockups = 0
        for index in sorted(expected):
            flops, lockups = trace(index, ports, cells, driver)
            traced_flops += flops
            traced_lockups += lockups
            passed = (flops, lockups) == expected[index]
            failures += not passed
            print(f'{"PASS" if passed else "FAIL"}  chain {index}: {flops} flops and {lockups} lockups traced, '
                  f'{expected[index][0]} and {expected[index][1]} stitched')
            lines.append(f'{index} {flops}')
        passed = traced_flops == total_flops == scan_flops and traced_lockups == total_lockups
        failures += not passed
        print(f'{"PASS" if passed else "FAIL"}  all chains: {traced_flops} of {scan_flops} scan flops '
              f'and {traced_lockups} lockups traced, {total_flops} and {total_lockups} stitched')
    except (ChainError, OSError) as error:
        print(f'FAIL  scan chains: {error}')
        return 1
    if failures:
        return 1
    with open(args.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
