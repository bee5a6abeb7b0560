#!/usr/bin/env python3
"""Fails unless the routed tile's abstract LEF matches the placed tile's.

The top's synthesis, floorplan and placement run on the placed tile's views,
and its database keeps the LEF that synthesis read. Before the top's tree
step, the routed tile's LEF must equal that one line for line, but for the
obstruction rectangles: routing adds shapes near the outline, so each of the
placed tile's obstructions must lie inside one of the routed tile's on the
same layer, and the tree step adds the routed tile's to the top's database
(flow/isiro_attn/tile_obs.tcl).
"""

import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"same_lef: FAIL: cannot read {path}: {error.strerror}")
    if not lines:
        sys.exit(f"same_lef: FAIL: {path} is empty")
    kept = []
    obstructions = {}
    layer = None
    in_obs = False
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if text == "OBS":
            in_obs = True
        elif in_obs and text == "END":
            in_obs = False
        elif in_obs and text.startswith("LAYER "):
            layer = text.split()[1]
        elif in_obs and text.startswith("RECT"):
            match = RECT.match(line)
            if not match:
                sys.exit(f"same_lef: FAIL: {path}:{number}: unread obstruction: {text}")
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
            continue
        kept.append(line)
    return kept, obstructions


def inside(rect, outer):
    return (rect[0] >= outer[0] and rect[1] >= outer[1] and rect[2] <= outer[2] and rect[3] <= outer[3])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_lef.py EARLY.lef FINAL.lef")
    early, final = sys.argv[1:]
    early_lines, early_obs = read(early)
    final_lines, final_obs = read(final)
    for number, (one, other) in enumerate(zip(early_lines, final_lines), start=1):
        if one != other:
            sys.exit(f"same_lef: FAIL: line {number} (obstruction rectangles aside) differs:\n"
                     f"  {early}: {one}\n  {final}: {other}")
    if len(early_lines) != len(final_lines):
        sys.exit(f"same_lef: FAIL: {early} has {len(early_lines)} lines, {final} {len(final_lines)}, "
                 "obstruction rectangles aside")
    if sorted(early_obs) != sorted(final_obs):
        sys.exit(f"same_lef: FAIL: obstruction layers differ: {sorted(early_obs)} against {sorted(final_obs)}")
    grown = 0
    for layer, rects in early_obs.items():
        for rect in rects:
            if not any(inside(rect, outer) for outer in final_obs[layer]):
                sys.exit(f"same_lef: FAIL: {early} obstructs {rect} on {layer} outside {final}'s obstructions")
        grown += sum(1 for rect in final_obs[layer] if rect not in rects)
    print(f"same_lef: PASS: {final} equals {early} ({len(final_lines)} lines), "
          f"with {grown} obstruction rectangles grown or added on the routed tile")


if __name__ == "__main__":
    main()
