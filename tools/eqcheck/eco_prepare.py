#!/usr/bin/env python3
# Inputs of the ECO equivalence proof

import argparse
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    outputs = {}
    stops = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in open(path, errors='replace'):
            depth_before = depth
            depth += line.count('{') - line.count('}')
            cell_match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if cell_match:
                cell = cell_match.group(1)
                outputs.setdefault(cell, set())
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(', line) or \
               re.search(r'clock_gating_integrated_cell', line):
                stops.add(cell)
            pin_match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if pin_match:
                pin = pin_match.group(2)
            if pin and re.match(r'\s*direction\s*:\s*"?output', line):
                outputs[cell].add(pin)
            if depth_before >= 1 and depth == 1:
                pin = None
    return outputs, stops


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        items = []
        for part in re.findall(r'\\\S+\s|[^,\s{}]+', expression[1:-1]):
            items.append(part.strip())
        return items
    return [expression] if expression else []


def read_netlist(text):
    instances = []
    body = re.search(r'\bmodule\s+\w+\s*\([^;]*\);(.*)\bendmodule', text, flags=re.S).group(1)
    pattern = re.compile(r'^\s*([\w$]+)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ('input', 'output', 'wire', 'inout', 'assign', 'reg'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', connections):
            pins[pin_match.group(1)] = split_nets(pin_match.group(2))
        instances.append((cell, name, pins))
    return instances


def cone_sizes(instances, outputs, stops, cuts):
    # Index the combinational cells, then fold their fan-in as bit sets
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin in outputs.get(cell, ()):
            for net in pins.get(pin, []):
                driver[net] = index
    logic = [cell not in stops and cell in outputs and bool(outputs[cell]) for cell, _, _ in instances]
    cone = {}
    order = []
    for start in range(len(instances)):
        if not logic[start] or start in cone:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in cone:
                continue
            cell, name, pins = instances[index]
            sources = []
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is not None and logic[source] and (source, net) not in cuts:
                        sources.append(source)
            if expanded:
                bits = 1 << index
                for source in sources:
                    bits |= cone[source]
                cone[index] = bits
                order.append(index)
            else:
                stack.append((index, True))
                for source in sources:
                    if source not in cone:
                        stack.append((source, False))
    return driver, logic, cone


def choose_cuts(instances, outputs, stops, limit, partner, skipped):
    # Cut where a cone of an eighth to all of the limit feeds one above it, until none is above it
    cuts = set()
    rounds = 0
    while True:
        rounds += 1
        driver, logic, cone = cone_sizes(instances, outputs, stops, cuts)
        size = {index: bits.bit_count() for index, bits in cone.items()}
        added = 0
        largest = max(size.values(), default=0)
        if largest <= limit:
            return cuts, size, rounds
        for index, count in size.items():
            if count <= limit:
                continue
            cell, name, pins = instances[index]
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is None or not logic[source] or (source, net) in cuts:
                        continue
                    source_name = instances[source][1]
                    source_pins = [p for p, n in instances[source][2].items() if net in n]
                    if any(f'{source_name}/{p}' in skipped for p in source_pins):
                        continue
                    if limit // 8 < size[source] <= limit and source_name in partner:
                        cuts.add((source, net))
                        added += 1
        if not added:
            return cuts, size, rounds


def remove_ports(text, ports):
    for port in ports:
        text = re.sub(r'(\bmodule\s+\w+\s*\()([^;]*?)\);',
                      lambda m: m.group(1) + ', '.join(
                          p.strip() for p in m.group(2).split(',')
                          if p.strip() not in (port, '\\' + port)) + ');',
                      text, count=1, flags=re.S)
        text, count = re.subn(r'\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              r'wire\1' + port + ';', text)
        if count != 1:
            sys.exit(f'eco_prepare: output {port} not found')
    return text


def instance_span(text, name):
    escaped = '\\' + name if not re.fullmatch(r'[A-Za-z_][\w$]*', name) else name
    pattern = re.escape(escaped) + (r'\s' if escaped.startswith('\\') else r'\b') + r'\s*\((.*?)\);'
    match = re.search(r'(?m)^\s*[\w$]+\s+' + pattern, text, flags=re.S)
    return match


def make_transparent(text, name, data_pin, output_pin):
    match = instance_span(text, name)
    if not match:
        sys.exit(f'eco_prepare: no instance {name} in the netlist')
    connections = match.group(1)
    data = re.search(r'\.' + data_pin + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', connections).group(1).strip()
    output = re.search(r'\.' + output_pin + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', connections).group(1).strip()
    text = text[:match.start()] + '\n' + text[match.end():]
    end = text.rfind('endmodule')
    return text[:end] + f'  assign {output} = {data} ;\n' + text[end:]


def apply_cut(text, name, pin, port):
    match = instance_span(text, name)
    if not match:
        return text, None
    connections = match.group(1)
    pin_match = re.search(r'\.' + pin + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', connections)
    if not pin_match:
        return text, None
    net = pin_match.group(1).strip()
    start = match.start(1) + pin_match.start()
    end = match.start(1) + pin_match.end()
    text = text[:start] + f'.{pin}({port}_out)' + text[end:]
    text = re.sub(r'(\bmodule\s+\w+\s*\()', r'\g<1>' + f'{port}_out, {port}_in, ', text, count=1)
    header = re.search(r'\bmodule\s+\w+\s*\([^;]*\);', text, flags=re.S).end()
    text = text[:header] + f'\n  output {port}_out;\n  input {port}_in;' + text[header:]
    tail = text.rfind('endmodule')
    text = text[:tail] + f'  assign {net} = {port}_in;\n' + text[tail:]
    return text, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--golden', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out-golden', required=True)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-whole', required=True)
    parser.add_argument('--cuts', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--remove-port', nargs='*', default=[])
    parser.add_argument('--transparent', nargs='*', default=[], help='INSTANCE/D/Q')
    parser.add_argument('--cone-limit', type=int, required=True)
    parser.add_argument('--skip-cuts', help='file of INSTANCE/PIN cut points to leave out')
    parser.add_argument('--stats', required=True)
    args = parser.parse_args()

    outputs, stops = read_liberty(args.liberty)
    golden_text = open(args.golden).read()
    netlist_text = open(args.netlist).read()

    # Copy the netlist whole for the proof against the RTL
    netlist_text = remove_ports(netlist_text, args.remove_port)
    open(args.out_whole, 'w').write(netlist_text)
    golden_text = remove_ports(golden_text, args.remove_port)

    # Pass scan-only latches through, since the golden has no partner for them
    for item in args.transparent:
        name, data_pin, output_pin = item.rsplit('/', 2)
        netlist_text = make_transparent(netlist_text, name, data_pin, output_pin)
        print(f'eco_prepare: {name} passes {data_pin} to {output_pin} in the copy')

    # Find the cones above the limit and their cut points
    golden_instances = read_netlist(golden_text)
    unknown = sorted({cell for cell, _, _ in golden_instances if cell not in outputs})
    if unknown:
        sys.exit(f'eco_prepare: cells without a library: {" ".join(unknown[:5])}')
    netlist_instances = read_netlist(netlist_text)
    partner = {name: cell for cell, name, _ in netlist_instances}
    skipped = set()
    if args.skip_cuts:
        skipped = {line.strip() for line in open(args.skip_cuts) if line.strip()}
    fillers = sum(1 for cell, _, _ in netlist_instances if cell in outputs and not outputs[cell])
    _, _, first = cone_sizes(golden_instances, outputs, stops, set())
    largest = max((bits.bit_count() for bits in first.values()), default=0)
    del first
    cuts, size, rounds = choose_cuts(golden_instances, outputs, stops, args.cone_limit, partner, skipped)
    print(f'eco_prepare: largest cone {largest} cells, limit {args.cone_limit}, '
          f'{len(cuts)} cut points in {rounds} rounds')

    # Cut both designs at the same instance pins
    rows = []
    for number, (index, net) in enumerate(sorted(cuts, key=lambda item: instances_key(golden_instances, item))):
        cell, name, pins = golden_instances[index]
        pin = next(p for p, nets in pins.items() if p in outputs[cell] and net in nets)
        port = f'cut{number}'
        golden_text, golden_net = apply_cut(golden_text, name, pin, port)
        netlist_text, netlist_net = apply_cut(netlist_text, name, pin, port)
        if golden_net is None or netlist_net is None:
            sys.exit(f'eco_prepare: cut point {name}/{pin} is missing in one design')
        rows.append((port, name, pin, cell, partner.get(name, '-'), golden_net, netlist_net, size[index]))

    with open(args.cuts, 'w') as table:
        table.write('port\tinstance\tpin\tgolden_cell\tnetlist_cell\tgolden_net\tnetlist_net\tcone_cells\n')
        for row in rows:
            table.write('\t'.join(str(item) for item in row) + '\n')
    with open(args.stats, 'w') as stats:
        stats.write(f'largest_cone {largest}\ncone_limit {args.cone_limit}\ncut_points {len(rows)}\n'
                    f'cuts_left_out {len(skipped)}\nfillers {fillers}\n')
    open(args.out_golden, 'w').write(golden_text)
    open(args.out_netlist, 'w').write(netlist_text)


def instances_key(instances, item):
    return instances[item[0]][1]


if __name__ == '__main__':
    main()
