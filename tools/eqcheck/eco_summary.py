#!/usr/bin/env python3
# Summary of the ECO equivalence proof

import argparse
import json
import re
import sys


def load(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError):
        return None


def failing_cuts(report, cuts):
    # Name the cut points whose driver differs or that a differing cone reads
    ports = {row['port']: f"{row['instance']}/{row['pin']}" for row in cuts}
    diagnosis = (report or {}).get('diagnosis') or {}
    found = set()
    for point in diagnosis.get('failing', []):
        names = [point.get('golden', '')] + list((point.get('leaves') or {}).keys())
        for name in names:
            match = re.match(r'(cut\d+)_(in|out)\b', name)
            if match and match.group(1) in ports:
                found.add(ports[match.group(1)])
    return sorted(found)


def read_cuts(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        for line in table:
            rows.append(dict(zip(header, line.rstrip('\n').split('\t'))))
    return rows


def read_stats(path):
    stats = {}
    for line in open(path):
        key, value = line.split()
        stats[key] = int(value)
    return stats


def points(report):
    golden = report['designs'][0]['compare_points']
    return golden


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cones', required=True, help='report of the register-by-register proof')
    parser.add_argument('--rtl', required=True, help='report of the proof against the RTL')
    parser.add_argument('--cuts', required=True)
    parser.add_argument('--stats', required=True)
    parser.add_argument('--left-out', required=True, help='cut points left out in earlier rounds')
    parser.add_argument('--failing-cuts', action='store_true', help='only list cut points to leave out')
    args = parser.parse_args()

    cones = load(args.cones)
    cuts = read_cuts(args.cuts)
    if args.failing_cuts:
        for name in failing_cuts(cones, cuts):
            print(name)
        return 0

    rtl = load(args.rtl)
    stats = read_stats(args.stats)
    left_out = [line.strip() for line in open(args.left_out) if line.strip()]
    problems = []

    # Check that both proofs ended and passed
    for title, report in (('register by register', cones), ('against the RTL', rtl)):
        if report is None:
            problems.append(f'the proof {title} did not run')
        elif report.get('exit_code') != 0:
            problems.append(f"the proof {title} ended {report.get('verdict')} "
                            f"(exit {report.get('exit_code')}): {report.get('why') or ''}".rstrip(': '))

    print('ECO equivalence summary')
    if cones is not None and cones.get('designs'):
        golden = points(cones)
        counted = cones.get('counted', {})
        stores = counted.get('stores', [0, 0])
        diagnosis = cones.get('diagnosis') or {}
        failing = diagnosis.get('failing_found', 0)
        undecided = diagnosis.get('undecided', 0)
        undecided = len(undecided) if isinstance(undecided, list) else undecided
        unproved = golden.get('open', 0) + golden.get('broken', 0) + failing + undecided
        boxes = re.search(r'boxes, compared at their pins alone: (\d+)', cones.get('claim', '') or
                          ' '.join(cones.get('assumes', [])))
        dropped = counted.get('instances_dropped', [0, 0])
        sinks = counted.get('sinks_let_off', 0)
        proved = golden.get('collected', 0) - unproved if cones.get('exit_code') == 0 else 0
        rows = [
            ('registers matched by name', f'{stores[0]} of {stores[0]} (netlist {stores[1]})'),
            ('black boxes (SRAM macros)', boxes.group(1) if boxes else '0'),
            ('cut points', f"{stats['cut_points']} (cones over {stats['cone_limit']} cells, "
                           f"largest {stats['largest_cone']}; {stats.get('cuts_refused', 0)} refused, "
                           f"{len(left_out)} left out)"),
            ('register inputs compared', str(golden.get('sequential_inputs', 0))),
            ('outputs compared', f"{golden.get('top_outputs', 0) - stats['cut_points']} ports, "
                                 f"{stats['cut_points']} cut points"),
            ('SRAM pins compared', str(golden.get('other', 0))),
            ('cones proved', f"{proved} of {golden.get('collected', 0)}"),
            ('unproved, undecided or failed', str(unproved)),
            ('filler cells left out', f'{dropped[1]} and {sinks} that only load a net '
                                      f'(cells without outputs in the netlist {stats["fillers"]})'),
        ]
        if 'spare_cells' in stats:
            rows.append(('spare cells left out', f"{stats['spares_left_out']} of {stats['spare_cells']}, "
                                             f"{stats['spare_flops_left_out']} of them flip-flops "
                                             f"({stats['spares_in_use']} in use, "
                                             f"{stats['spares_outside']} outside the convention)"))
        if stores[0] != stores[1]:
            problems.append(f'registers do not pair one to one: {stores[0]} against {stores[1]}')
        if dropped[0] or dropped[1] + sinks != stats['fillers']:
            problems.append(f'cells left out {dropped} and {sinks} that only load a net are not the '
                            f'netlist cells without outputs ({stats["fillers"]})')
        if unproved:
            problems.append(f'{unproved} cones not proved')
            for point in diagnosis.get('failing', [])[:10]:
                problems.append(f"  differs: {point.get('golden')}")
        width = max(len(name) for name, _ in rows)
        for name, value in rows:
            print(f'  {name:<{width}}  {value}')
    if rtl is None:
        print('  against the RTL as a whole     not run')
    else:
        outcome = {0: 'proved', 1: 'differs', 2: 'no answer'}.get(rtl.get('exit_code'), 'could not run')
        print(f"  against the RTL as a whole     {outcome}, "
              f"{rtl.get('comparison', {}).get('compare_points_compared', 0)} points compared")

    if problems:
        for problem in problems:
            print(f'ECO EQUIVALENCE FAIL: {problem}')
        return 1
    print('ECO EQUIVALENCE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
