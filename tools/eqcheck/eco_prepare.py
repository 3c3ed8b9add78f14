#!/usr/bin/env python3
# Inputs of the ECO equivalence proof

import argparse
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r'spare_r(\d{2})_c(\d{2})_([a-z0-9]+)_(\d+)')


def stop(message, code=2):
    print(f'eco_prepare: {message}')
    sys.exit(code)


def read_liberty(paths):
    outputs = {}
    inputs = {}
    functions = {}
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
                inputs.setdefault(cell, set())
                functions.setdefault(cell, {})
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
            if pin and re.match(r'\s*direction\s*:\s*"?input', line):
                inputs[cell].add(pin)
            function_match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if pin and function_match:
                functions[cell].setdefault(pin, function_match.group(1).replace(' ', ''))
            if depth_before >= 1 and depth == 1:
                pin = None
    return outputs, stops, inputs, functions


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


def choose_cuts(instances, outputs, stops, limit, shared, skipped):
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
                    if limit // 8 < size[source] <= limit and shared(source):
                        cuts.add((source, net))
                        added += 1
        if not added:
            return cuts, size, rounds


def drivers_of(instances, outputs):
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin in outputs.get(cell, ()):
            for net in pins.get(pin, []):
                driver[net] = (index, pin)
    return driver


def support(instances, outputs, stops, driver, start):
    # Name the registers, SRAM pins and ports that feed a cell through logic
    leaves = set()
    stack = [start]
    seen = {start}
    while stack:
        cell, _, pins = instances[stack.pop()]
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            for net in nets:
                source = driver.get(net)
                if source is None:
                    if not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
                        leaves.add(net)
                elif instances[source[0]][0] in stops:
                    leaves.add(f'{instances[source[0]][1]}/{source[1]}')
                elif source[0] not in seen:
                    seen.add(source[0])
                    stack.append(source[0])
    return leaves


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
            stop(f'output {port} not found')
    return text


def instance_span(text, name):
    escaped = '\\' + name if not re.fullmatch(r'[A-Za-z_][\w$]*', name) else name
    pattern = re.escape(escaped) + (r'\s' if escaped.startswith('\\') else r'\b') + r'\s*\((.*?)\);'
    match = re.search(r'(?m)^\s*[\w$]+\s+' + pattern, text, flags=re.S)
    return match


def make_transparent(text, name, data_pin, output_pin):
    match = instance_span(text, name)
    if not match:
        stop(f'no instance {name} in the netlist')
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


def read_ports(text):
    ports = {'input': set(), 'output': set()}
    for match in re.finditer(r'^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;',
                             text, flags=re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[direction].add(name)
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[direction].add(f'{name}[{bit}]')
    return ports


def spare_kinds(entries, tie_cell, fanout, inputs, stops):
    # Each logic input and the register's D pin of a group is tied
    kinds = {}
    tied = 0
    for entry in entries:
        kind, master, count = entry.split(':')
        kinds[kind] = (master, int(count))
        tied += int(count) * (1 if master in stops else len(inputs.get(master, ())))
    kinds['tie'] = (tie_cell, -(-tied // fanout))
    return kinds


def leave_out_spares(text, outputs, stops, inputs, functions, kinds, constants, transparent):
    instances = read_netlist(text)
    ports = read_ports(text)
    drivers = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net] = (index, pin)
                else:
                    loads[net].append((index, pin))

    # Sort the spare-named cells into those of the convention and the rest
    spares = {}
    outside = []
    for index, (cell, name, pins) in enumerate(instances):
        match = SPARE_NAME.fullmatch(name)
        if match and match.group(3) in kinds:
            master, count = kinds[match.group(3)]
            if cell == master and int(match.group(4)) < count:
                spares[index] = match.group(3)
                continue
        if name.startswith('spare_'):
            outside.append(f'{name} ({cell})')

    # Pass through buffers, inverters and the scan-only latches, which carry a scan path
    passes = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell in stops or len(inputs.get(cell, ())) != 1 or len(outputs.get(cell, ())) != 1:
            continue
        (data,) = inputs[cell]
        (output,) = outputs[cell]
        if functions[cell].get(output) in (data, f'!({data})', f'!{data}'):
            passes[(index, data)] = pins.get(output, [])
    names = {name: index for index, (_, name, _) in enumerate(instances)}
    for name, data, output in transparent:
        if name in names:
            passes[(names[name], data)] = instances[names[name]][2].get(output, [])

    def held_value(net):
        value = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in ports['input']:
                return None if net not in constants else constants[net] ^ value
            if net not in drivers:
                return None
            index, pin = drivers[net]
            cell, _, pins = instances[index]
            if len(inputs.get(cell, ())) != 1 or (index, next(iter(inputs[cell]))) not in passes:
                return None
            data = next(iter(inputs[cell]))
            value ^= functions[cell][pin] != data
            net = pins[data][0] if pins.get(data) else None
        return None

    def reach(nets):
        sinks = []
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports['output']:
                sinks.append(f'output {net}')
            for index, pin in loads.get(net, ()):
                cell, name, pins = instances[index]
                if cell in outputs and not outputs[cell]:
                    continue
                if (index, pin) in passes:
                    stack.extend(passes[(index, pin)])
                elif cell in stops and pin == 'SCD' and 'SCE' in inputs.get(cell, ()):
                    if held_value((pins.get('SCE') or [None])[0]) != 0:
                        sinks.append(f'{name}/SCD, whose scan enable is not held at 0')
                else:
                    sinks.append(f'{name}/{pin}')
        return sinks

    def tied(index):
        cell, _, pins = instances[index]
        for pin in (['D'] if cell in stops else inputs.get(cell, ())):
            nets = pins.get(pin, [])
            if len(nets) != 1 or drivers.get(nets[0], (None,))[0] not in spares or \
               spares[drivers[nets[0]][0]] != 'tie':
                return False
        return True

    # Leave out a spare whose outputs reach only open nets and scan data pins. One that
    # still has its inputs tied but drives logic is a change made at one end only.
    left_out = set()
    used = []
    faults = []
    for index, kind in sorted(spares.items()):
        if kind == 'tie':
            continue
        cell, name, pins = instances[index]
        sinks = reach(net for pin in outputs[cell] for net in pins.get(pin, []))
        if not sinks:
            left_out.add(index)
        elif tied(index):
            faults.append(f'spare cell {name} ({cell}) has its inputs on tie nets, '
                          f'but its output reaches {sinks[0]}')
        else:
            used.append(f'{name} (reaches {sinks[0]})')
    for index, kind in sorted(spares.items()):
        if kind != 'tie':
            continue
        cell, name, pins = instances[index]
        kept = [f'{instances[load][1]}/{pin}' for output in outputs[cell] for net in pins.get(output, [])
                for load, pin in loads.get(net, ()) if load not in left_out and outputs.get(instances[load][0], 1)]
        if kept:
            used.append(f'{name} (ties {kept[0]})')
        else:
            left_out.add(index)
    for name in outside[:10]:
        print(f'eco_prepare: {name} is outside the spare convention and is proved as logic')
    if faults:
        for fault in faults[:10]:
            print(f'ECO EQUIVALENCE FAIL: {fault}')
        stop(f'spare cells that drive logic from tied inputs: {len(faults)}', 1)

    # Drop the spares, and drive what still reads them: a register's output from its scan
    # data, so the chain stays whole, and any other output at 0. Spare flip-flops can stand
    # next to each other in a chain, so a dropped one's scan data pin counts as a reader.
    assigns = []
    for index in sorted(left_out):
        cell, name, pins = instances[index]
        for pin in sorted(outputs[cell]):
            for net in pins.get(pin, []):
                if not any((load not in left_out or instances[load][0] in stops and load_pin == 'SCD')
                           and outputs.get(instances[load][0], 1) for load, load_pin in loads.get(net, ())):
                    continue
                scan = (pins.get('SCD') or [None])[0] if cell in stops else None
                if scan is None:
                    assigns.append(f"  assign {net} = 1'b0 ;\n")
                elif functions[cell].get(pin, '').startswith('IQN'):
                    assigns.append(f'  assign {net} = ~{scan} ;\n')
                else:
                    assigns.append(f'  assign {net} = {scan} ;\n')
    names_out = {instances[index][1] for index in left_out}
    pieces = []
    last = 0
    pattern = re.compile(r'^[ \t]*[\w$]+\s+(\\\S+|[\w$]+)\s*\(.*?\);[ \t]*\n?', re.S | re.M)
    for match in pattern.finditer(text):
        name = match.group(1)
        if (name[1:] if name.startswith('\\') else name) in names_out:
            pieces.append(text[last:match.start()])
            last = match.end()
    pieces.append(text[last:])
    text = ''.join(pieces)
    tail = text.rfind('endmodule')
    text = text[:tail] + ''.join(assigns) + text[tail:]

    flops = sum(1 for index in left_out if instances[index][0] in stops)
    print(f'eco_prepare: {len(spares)} spare cells, {len(left_out)} left out ({flops} flip-flops) '
          f'after their outputs were found to reach only open nets and scan data pins')
    for item in used:
        print(f'eco_prepare: spare cell {item} is in use and proved as logic')
    stats = {'spare_cells': len(spares), 'spares_left_out': len(left_out), 'spare_flops_left_out': flops,
             'spares_in_use': len(used), 'spares_outside': len(outside)}
    return text, stats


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
    parser.add_argument('--spare-group', nargs='*', default=[], help='KIND:CELL:COUNT of a spare group')
    parser.add_argument('--spare-tie', default='sg13g2_tielo')
    parser.add_argument('--spare-tie-fanout', type=int, default=8)
    parser.add_argument('--constants', default='', help='inputs held constant, as "scan_en: 0, scan_mode: 0"')
    args = parser.parse_args()

    outputs, stops, inputs, functions = read_liberty(args.liberty)
    golden_text = open(args.golden).read()
    netlist_text = open(args.netlist).read()

    # Leave out the unused spare cells, then copy the netlist whole for the proof against the RTL
    netlist_text = remove_ports(netlist_text, args.remove_port)
    transparent = [tuple(item.rsplit('/', 2)) for item in args.transparent]
    constants = {}
    for item in args.constants.split(','):
        if item.strip():
            name, value = item.split(':')
            constants[name.strip()] = int(value)
    kinds = spare_kinds(args.spare_group, args.spare_tie, args.spare_tie_fanout, inputs, stops)
    netlist_text, spare_stats = leave_out_spares(netlist_text, outputs, stops, inputs, functions, kinds,
                                                 constants, transparent)
    open(args.out_whole, 'w').write(netlist_text)
    golden_text = remove_ports(golden_text, args.remove_port)

    # Pass scan-only latches through, since the golden has no partner for them
    for name, data_pin, output_pin in transparent:
        netlist_text = make_transparent(netlist_text, name, data_pin, output_pin)
        print(f'eco_prepare: {name} passes {data_pin} to {output_pin} in the copy')

    # Find the cones above the limit and their cut points
    golden_instances = read_netlist(golden_text)
    unknown = sorted({cell for cell, _, _ in golden_instances if cell not in outputs})
    if unknown:
        stop(f'cells without a library: {" ".join(unknown[:5])}')
    netlist_instances = read_netlist(netlist_text)
    partner = {name: cell for cell, name, _ in netlist_instances}
    skipped = set()
    if args.skip_cuts:
        skipped = {line.strip() for line in open(args.skip_cuts) if line.strip()}
    fillers = sum(1 for cell, _, _ in netlist_instances if cell in outputs and not outputs[cell])
    _, _, first = cone_sizes(golden_instances, outputs, stops, set())
    largest = max((bits.bit_count() for bits in first.values()), default=0)
    del first

    # Cut only where the same-named cell of the netlist reads the same registers, SRAM pins
    # and ports. Two syntheses name their gates apart, so a name alone can pick another gate.
    golden_driver = drivers_of(golden_instances, outputs)
    netlist_driver = drivers_of(netlist_instances, outputs)
    netlist_index = {name: index for index, (_, name, _) in enumerate(netlist_instances)}
    verdicts = {}

    def shared(index):
        if index not in verdicts:
            name = golden_instances[index][1]
            verdicts[index] = name in netlist_index and \
                support(golden_instances, outputs, stops, golden_driver, index) == \
                support(netlist_instances, outputs, stops, netlist_driver, netlist_index[name])
        return verdicts[index]

    cuts, size, rounds = choose_cuts(golden_instances, outputs, stops, args.cone_limit, shared, skipped)
    refused = sum(1 for verdict in verdicts.values() if not verdict)
    print(f'eco_prepare: largest cone {largest} cells, limit {args.cone_limit}, '
          f'{len(cuts)} cut points in {rounds} rounds, {refused} cells refused as cut points '
          f'for a missing or differently fed partner')

    # Cut both designs at the same instance pins
    rows = []
    for number, (index, net) in enumerate(sorted(cuts, key=lambda item: instances_key(golden_instances, item))):
        cell, name, pins = golden_instances[index]
        pin = next(p for p, nets in pins.items() if p in outputs[cell] and net in nets)
        port = f'cut{number}'
        golden_text, golden_net = apply_cut(golden_text, name, pin, port)
        netlist_text, netlist_net = apply_cut(netlist_text, name, pin, port)
        if golden_net is None or netlist_net is None:
            stop(f'cut point {name}/{pin} is missing in one design')
        rows.append((port, name, pin, cell, partner.get(name, '-'), golden_net, netlist_net, size[index]))

    with open(args.cuts, 'w') as table:
        table.write('port\tinstance\tpin\tgolden_cell\tnetlist_cell\tgolden_net\tnetlist_net\tcone_cells\n')
        for row in rows:
            table.write('\t'.join(str(item) for item in row) + '\n')
    with open(args.stats, 'w') as stats:
        stats.write(f'largest_cone {largest}\ncone_limit {args.cone_limit}\ncut_points {len(rows)}\n'
                    f'cuts_left_out {len(skipped)}\ncuts_refused {refused}\nfillers {fillers}\n')
        for key, value in spare_stats.items():
            stats.write(f'{key} {value}\n')
    open(args.out_golden, 'w').write(golden_text)
    open(args.out_netlist, 'w').write(netlist_text)


def instances_key(instances, item):
    return instances[item[0]][1]


if __name__ == '__main__':
    main()
