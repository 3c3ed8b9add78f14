#!/usr/bin/env python3
# Netlist with one AND2 turned into an OR2

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    print(f'make_bad: {error}')
    sys.exit(2)

# Take the first two-input AND by instance name, so that every run changes the same gate.
# Spare cells are left out of the proof, so a change there would go unseen.
pattern = re.compile(r'^(\s*)sg13g2_and2_1(\s+)(\\\S+\s|[\w$]+)', re.M)
matches = sorted((match for match in pattern.finditer(text) if not match.group(3).startswith('spare_')),
                 key=lambda match: match.group(3).strip())
if not matches:
    print(f'make_bad: no sg13g2_and2_1 in {args.netlist}')
    sys.exit(2)
match = matches[0]
text = text[:match.start()] + f'{match.group(1)}sg13g2_or2_1{match.group(2)}{match.group(3)}' + text[match.end():]
open(args.out, 'w').write(text)
print(f'make_bad: {match.group(3).strip()} is now sg13g2_or2_1 in {args.out}')
