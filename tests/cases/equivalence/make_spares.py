#!/usr/bin/env python3
# Netlist with spare groups added

import argparse
import math
import re
import sys


def stop(message):
    print(f'make_spares: {message}')
    sys.exit(2)


def read_settings(path):
    settings = {}
    text = open(path).read().replace('\\\n', ' ')
    for match in re.finditer(r'^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$', text, flags=re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pins(path, masters):
    pins = {master: {'input': [], 'output': []} for master in masters}
    cell = None
    pin = None
    for line in open(path, errors='replace'):
        cell_match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if cell_match:
            cell = cell_match.group(1) if cell_match.group(1) in masters else None
            continue
        if cell is None:
            continue
        pin_match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if pin_match:
            pin = pin_match.group(1)
        direction = re.match(r'\s*direction\s*:\s*"?(input|output)', line)
        if pin and direction and pin not in pins[cell][direction.group(1)]:
            pins[cell][direction.group(1)].append(pin)
    return pins


def connections(text):
    return {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', text)}


def instance_text(master, name, pins):
    # Escaped names end at a space
    body = ',\n    '.join(f'.{pin}({net} )' if net.startswith('\\') else f'.{pin}({net})' for pin, net in pins)
    return f' {master} {name} ({body});\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--settings', required=True, help='flow settings with SPARE_GROUP')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--groups', type=int, default=3)
    parser.add_argument('--drive', metavar='REGISTER',
                        help='connect the first spare AND2 output to the D pin of this register')
    args = parser.parse_args()

    # Read the group from the settings
    try:
        settings = read_settings(args.settings)
        text = open(args.netlist).read()
    except OSError as error:
        stop(error)
    if not settings.get('SPARE_GROUP'):
        stop(f'no SPARE_GROUP in {args.settings}')
    group = []
    for entry in settings['SPARE_GROUP'].split():
        kind, master, count = entry.split(':')
        group.append((kind, master, int(count)))
    tie_master = settings.get('TIE_LOW', 'sg13g2_tielo')
    fanout = int(settings.get('TIE_FANOUT', '8'))
    library = read_pins(args.liberty, {master for _, master, _ in group})
    for _, master, _ in group:
        if not library[master]['input'] or not library[master]['output']:
            stop(f'{master} has no pins in {args.liberty}')
    if not 1 <= args.groups <= 10:
        stop('give 1 to 10 groups')
    if re.search(r'\bspare_r9\d_c00_', text):
        stop(f'{args.netlist} already holds spares in rows 90 to 99')

    # Find chain links from a flip-flop on the ungated clock, before or after the tree is
    # built, straight into the next SCD
    flops = {}
    scan_loads = {}
    pattern = re.compile(r'^\s*(sg13g2_sdf\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        pins = connections(match.group(3))
        flops[match.group(2)] = pins
        if pins.get('SCD'):
            scan_loads.setdefault(pins['SCD'], []).append(match.group(2))
    links = []
    for name, pins in sorted(flops.items()):
        loads = scan_loads.get(pins.get('Q'), [])
        if len(loads) == 1 and re.fullmatch(r'clk|clknet_leaf_\d+_clk', pins.get('CLK', '')) and \
           not name.startswith('spare_') and not loads[0].startswith('spare_'):
            links.append((name, loads[0]))
    if len(links) < args.groups:
        stop(f'only {len(links)} chain links to re-stitch')
    links = [links[index * len(links) // args.groups] for index in range(args.groups)]

    # Build each group with its ties, and stitch its flip-flop between A and B
    tied = sum(count * (1 if kind == 'flop' else len(library[master]['input'])) for kind, master, count in group)
    ties = math.ceil(tied / fanout)
    cells = []
    wires = []
    edits = []
    for number, (first, second) in enumerate(links):
        prefix = f'spare_r{90 + number:02d}_c00'
        tie_nets = [f'{prefix}_tie_{index}' for index in range(ties)]
        wires += tie_nets
        pin_count = 0
        for kind, master, count in group:
            for index in range(count):
                name = f'{prefix}_{kind}_{index}'
                if kind == 'flop':
                    source = flops[first]
                    chain_net = f'{prefix}_scan'
                    wires.append(chain_net)
                    pins = [('Q', chain_net), ('Q_N', ''), ('CLK', source['CLK']),
                            ('RESET_B', source['RESET_B']), ('SCD', source['Q']),
                            ('D', tie_nets[pin_count // fanout]), ('SCE', source['SCE'])]
                    pin_count += 1
                    edits.append((second, 'SCD', chain_net))
                    print(f'make_spares: chain {first.strip()} -> {name} -> {second.strip()}')
                else:
                    pins = []
                    for pin in library[master]['input']:
                        pins.append((pin, tie_nets[pin_count // fanout]))
                        pin_count += 1
                    pins += [(pin, '') for pin in library[master]['output']]
                cells.append(instance_text(master, name, pins))
        for index, net in enumerate(tie_nets):
            cells.append(instance_text(tie_master, f'{prefix}_tie_{index}', [('L_LO', net)]))

    # Hook one spare's output to a functional pin, leaving its inputs tied
    if args.drive:
        target = next((name for name in flops if name.lstrip('\\').startswith(args.drive + '$')), None)
        if target is None:
            stop(f'no register {args.drive}')
        net = 'spare_r90_c00_and2_0_out'
        wires.append(net)
        cells = [re.sub(r'\.X\(\)', f'.X({net})', cell) if ' spare_r90_c00_and2_0 ' in cell else cell
                 for cell in cells]
        edits.append((target, 'D', net))
        print(f'make_spares: spare_r90_c00_and2_0 drives {target.strip()}/D')

    # Reconnect the edited pins
    for name, pin, net in edits:
        match = re.search(r'(?m)^\s*sg13g2_\w+\s+' + re.escape(name) + r'\s*\((.*?)\);', text, flags=re.S)
        start, end = match.span(1)
        body, count = re.subn(r'\.' + pin + r'\((?:\\\S+\s|[^()])*\)', f'.{pin}({net})', match.group(1))
        if count != 1:
            stop(f'{name.strip()} has no pin {pin}')
        text = text[:start] + body + text[end:]

    # Declare the new nets after the last wire and add the cells at the end
    last_wire = list(re.finditer(r'(?m)^\s*wire\b[^;]*;\n', text))[-1].end()
    text = text[:last_wire] + ''.join(f' wire {net};\n' for net in wires) + text[last_wire:]
    end = text.rfind('endmodule')
    text = text[:end] + ''.join(cells) + text[end:]
    open(args.out, 'w').write(text)
    print(f'make_spares: {len(cells)} spare cells in {args.groups} groups written to {args.out}')


if __name__ == '__main__':
    main()
