#!/usr/bin/env python3
"""Break one scan chain"""

import argparse
import re
import sys
from pathlib import Path

# Cut: the first ring_clk flip-flop behind chain 7's lockup latch loses its scan input.
# Swap: two flip-flops in the middle of chains 2 and 5 trade scan inputs.
CUT = (7, "behind latch")
SWAP = ((2, 380), (5, 380))


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def find_scan_input(lines, instance):
    """Find the line of an instance's SCD connection."""
    opening = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(instance) + r"\s+\(")
    for index, line in enumerate(lines):
        if opening.match(line):
            for offset in range(index, min(index + 12, len(lines))):
                if ".SCD(" in lines[offset]:
                    return offset
                if ");" in lines[offset] and offset > index:
                    break
    sys.exit(f"break_chain: no SCD pin of {instance} in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--mode", choices=("cut", "swap"), required=True)
    parser.add_argument("--out", required=True, help="broken copy of the netlist")
    parser.add_argument("--expect", required=True, help="file for the chains that must fail")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    connection = re.compile(r"\.SCD\(([^)]*)\)")

    # Leave one scan input open
    if args.mode == "cut":
        chain = CUT[0]
        victim = chains[chain][chains[chain].index("scan_lockup_latch") + 1]
        index = find_scan_input(lines, victim)
        lines[index] = connection.sub(".SCD()", lines[index])
        print(f"break_chain: cut the SCD pin of {victim} in chain {chain}")
        failing = [chain]

    # Trade the scan inputs of two flip-flops in different chains
    else:
        victims = [chains[chain][position] for chain, position in SWAP]
        indexes = [find_scan_input(lines, victim) for victim in victims]
        nets = [connection.search(lines[index]).group(1) for index in indexes]
        for index, net in zip(indexes, reversed(nets)):
            lines[index] = connection.sub(lambda _: f".SCD({net})", lines[index])
        print(f"break_chain: swapped the SCD pins of {victims[0]} (chain {SWAP[0][0]})"
              f" and {victims[1]} (chain {SWAP[1][0]})")
        failing = [chain for chain, _ in SWAP]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    Path(args.expect).write_text(" ".join(str(chain) for chain in failing) + "\n")


if __name__ == "__main__":
    main()
