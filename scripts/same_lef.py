#!/usr/bin/env python3
"""Fails unless two abstract LEF files of the tile are the same.

The top's synthesis, floorplan and placement run on the placed tile's views,
and its database keeps the LEF that synthesis read. Before the top's tree
step, the routed tile's LEF must equal that one, line for line, so that the
top is routed around the tile's real outline, pins and obstructions.
"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_lef.py EARLY.lef FINAL.lef")
    early, final = sys.argv[1:]
    texts = []
    for path in (early, final):
        try:
            with open(path) as handle:
                texts.append(handle.read().splitlines())
        except OSError as error:
            sys.exit(f"same_lef: FAIL: cannot read {path}: {error.strerror}")
    if not texts[0] or not texts[1]:
        sys.exit("same_lef: FAIL: an empty LEF")
    for number, (one, other) in enumerate(zip(*texts), start=1):
        if one != other:
            sys.exit(f"same_lef: FAIL: line {number} differs:\n  {early}: {one}\n  {final}: {other}")
    if len(texts[0]) != len(texts[1]):
        sys.exit(f"same_lef: FAIL: {early} has {len(texts[0])} lines, {final} {len(texts[1])}")
    print(f"same_lef: PASS: {final} equals {early} ({len(texts[1])} lines)")


if __name__ == "__main__":
    main()
