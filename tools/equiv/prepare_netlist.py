import argparse
import re
import sys

INSTANCE = re.compile(r'^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}
SCAN_FLOP = re.compile(r'^sky130_fd_sc_hd__s(df|edf)\w*$')
REPEATER = re.compile(r'^sky130_fd_sc_hd__((clk)?buf|bufbuf|bufinv|(clk)?inv|clkinvlp)_\d+$')
BYPASS_CELL = 'sky130_fd_sc_hd__buf_1'


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


# An escaped name ends at white space, which has to stay before the closing parenthesis.
def pin_text(text):
    text = text.strip()
    return text + ' ' if text.startswith('\\') else text


# PORTS

def remove_port(text, port):
    header_end = text.index(');')
    header, body = text[:header_end], text[header_end:]
    header, count = re.subn(r',\s*' + re.escape(port) + r'\b', '', header, count=1)
    if count != 1:
        raise NetlistError(f'the module header names no port {port}')
    body, count = re.subn(r'^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)' + re.escape(port) + r'\s*;',
                          r'\1wire\2' + port + ';', body, count=1, flags=re.M)
    if count != 1:
        raise NetlistError(f'no output declaration of {port}')
    return header + body


# LOCKUP LATCHES

# A lockup latch sits on a scan path alone. Its output may reach only scan data pins,
# through buffers and inverters at most, and antenna diodes, or the bypass would
# change the function. Any
# drive strength of the latch counts, since repair may resize it.
def check_scan_only(net, loads, cells, name):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if not loads.get(current):
            raise NetlistError(f'{name}: net {current} has no load')
        for load, pin in loads[current]:
            master, pins = cells[load]
            if SCAN_FLOP.match(master) and pin == 'SCD':
                continue
            # An antenna diode is a load without a function.
            if master.startswith('sky130_fd_sc_hd__diode_') and pin == 'DIODE':
                continue
            if REPEATER.match(master) and pin == 'A':
                pending.extend(net for output, net in pins.items() if output in OUTPUT_PINS)
                continue
            raise NetlistError(f'{name}: {current} reaches {master} {load}/{pin}, not a scan data pin')


def bypass_latches(text, master_name):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(2), net_name(match.group(3))
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(4)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    bypassed = 0

    def replace(match):
        nonlocal bypassed
        indent, master, instance, connections = match.groups()
        if not re.fullmatch(re.sub(r'_\d+$', '', master_name) + r'_\d+', master):
            return match.group(0)
        name = net_name(instance)
        pins = dict(CONNECTION.findall(connections))
        if 'D' not in pins or 'Q' not in pins:
            raise NetlistError(f'{name}: lockup latch without D or Q')
        check_scan_only(net_name(pins['Q']), loads, cells, name)
        bypassed += 1
        return f'{indent}{BYPASS_CELL} {instance} (.A({pin_text(pins["D"])}), .X({pin_text(pins["Q"])}));'

    return INSTANCE.sub(replace, text), bypassed


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--bypass-latch')
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
        for port in args.remove_port:
            text = remove_port(text, port)
        bypassed = 0
        if args.bypass_latch:
            text, bypassed = bypass_latches(text, args.bypass_latch)
    except (NetlistError, OSError, ValueError) as error:
        print(f'FAIL  netlist copy of {args.netlist}: {error}')
        return 1
    with open(args.output, 'w') as output:
        output.write(text)
    print(f'netlist copy of {args.netlist}: ports {" ".join(args.remove_port) or "none"} removed, '
          f'{bypassed} lockup latches bypassed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
