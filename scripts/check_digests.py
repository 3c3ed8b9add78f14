#!/usr/bin/env python3
"""Digest check of released results

Compares files built now with the SHA-256 digests kept from a release, such
as runs/release_1_3.sha256, which holds the synthesized netlists and routed
DEFs of the four levels of release 1.3:

    scripts/check_digests.py --digests runs/release_1_3.sha256

Each line of the digest file is a digest and a path from the repository root,
as sha256sum writes them; a line starting with # is a comment.

Exit status: 0 when every file matches, 1 when one differs, 2 when the check
cannot run (a missing file, an unreadable line or an empty digest file).
tests/cases/digests/run.sh runs the failing cases.
"""

import argparse
import hashlib
import os
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare built files with a release's SHA-256 digests.")
    parser.add_argument("--digests", required=True, help="digest file, as sha256sum writes it")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    args = parser.parse_args()

    # Read the kept digests
    try:
        with open(args.digests) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"digests: cannot read {args.digests}: {error}")
        return 2
    kept = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line)
        if not match:
            print(f"digests: {args.digests}:{number} is no digest line: {line!r}")
            return 2
        kept.append((match.group(1), match.group(2)))
    if not kept:
        print(f"digests: {args.digests} holds no digest")
        return 2

    # Compare each file
    missing = 0
    changed = 0
    for expected, name in kept:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            print(f"MISSING {name}")
            missing += 1
            continue
        actual = digest(path)
        if actual == expected:
            print(f"same    {name} {actual[:12]}")
        else:
            print(f"CHANGED {name} {actual[:12]}, kept {expected[:12]}")
            changed += 1

    if missing:
        print(f"DIGESTS CANNOT RUN: {missing} of {len(kept)} files missing")
        return 2
    if changed:
        print(f"DIGESTS FAIL: {changed} of {len(kept)} files differ from {args.digests}")
        return 1
    print(f"DIGESTS PASS: {len(kept)} files equal to {args.digests}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
