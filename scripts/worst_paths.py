#!/usr/bin/env python3
"""Print the worst path of a sign-off timing report as a short excerpt.

    scripts/worst_paths.py --report build/signoff/l1d/timing/func/slow_1p08V_125C/setup.rpt

The report holds paths in the timer's text form, each ending in a slack line.
The path with the least slack is printed with its start, end, group and type,
its first and last cells, and its arrival, required time and slack; the lines
in between are counted, not printed. Exit status 2 when the report is missing,
holds no path, or a path has no slack line that can be read.
"""

import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    """Split a report into paths, each from its Startpoint line to its slack line."""
    block = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
        elif block is not None:
            block.append(line)
            if "slack (" in line:
                match = SLACK.match(line)
                if not match:
                    raise ValueError(f"unreadable slack line: {line.strip()}")
                yield float(match.group(1)), block
                block = None
    if block is not None:
        raise ValueError("the last path has no slack line")


def excerpt(block, keep=3):
    """Keep the header, the data path's first and last pins, the capture clock's
    last pin and the summary; the clock trees are counted, not printed."""
    header = [line for line in block
              if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:"))]
    start = block[0].split()[1]
    arrival = next(i for i, line in enumerate(block) if line.rstrip().endswith("data arrival time"))
    pins = [i for i in range(arrival) if re.search(r"[\^v] \S+ \(", block[i])]
    first = next((i for i in pins if re.search(r"[\^v] " + re.escape(start) + r"[/ ]", block[i])), None)
    if first is None:
        raise ValueError(f"no pin of the startpoint {start} in the path")
    launch_clock = [i for i in pins if i < first]
    data = [i for i in pins if i >= first]
    out = header
    if launch_clock:
        out.append(f"   ... launch clock: {len(launch_clock)} pins, last:")
        out.append(block[launch_clock[-1]])
    out += [block[i] for i in range(arrival) if "input external delay" in block[i]]
    if len(data) > 2 * keep:
        out += [block[i] for i in data[:keep]]
        out.append(f"   ... {len(data) - 2 * keep} more pins of the data path ...")
        out += [block[i] for i in data[-keep:]]
    else:
        out += [block[i] for i in data]
    out.append(block[arrival])
    capture = [i for i in range(arrival + 1, len(block)) if re.search(r"[\^v] \S+ \(", block[i])]
    if capture:
        out.append(f"   ... capture clock: {len(capture)} pins, last:")
        out.append(block[capture[-1]])
    for line in block[arrival + 1:]:
        if re.search(r"clock uncertainty|clock reconvergence pessimism|library \S+ time|"
                     r"output external delay|data required time$|slack \(", line) and line not in out:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="setup.rpt or hold.rpt of sign-off")
    parser.add_argument("--keep", type=int, default=3, help="pins kept at each end of the path")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        print(f"worst path: cannot read {args.report}: {error}")
        return 2
    try:
        found = list(paths(text))
    except ValueError as error:
        print(f"worst path: {args.report}: {error}")
        return 2
    if not found:
        print(f"worst path: {args.report} holds no path")
        return 2
    slack, block = min(found, key=lambda item: item[0])
    try:
        lines = excerpt(block, args.keep)
    except (ValueError, StopIteration) as error:
        print(f"worst path: {args.report}: cannot read the worst path: {error}")
        return 2
    print(f"worst of {len(found)} paths in {args.report}: {slack:+.4f} ns")
    for line in lines:
        print(line.rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
