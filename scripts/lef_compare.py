#!/usr/bin/env python3
# Abstract of a metal-only change against its base

import argparse
import collections
import re
import sys


# Split a LEF into its text outside the obstructions and its obstruction shapes by layer
def read_lef(path):
    outside = []
    shapes = collections.defaultdict(set)
    inside = False
    layer = None
    for line in open(path):
        if line.startswith("#"):
            continue
        if re.match(r"^\s*OBS\s*$", line):
            inside = True
            continue
        if inside and re.match(r"^\s*END\s*$", line):
            inside = False
            continue
        if inside:
            match = re.match(r"^\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            elif line.strip():
                shapes[layer].add(line.strip())
        else:
            outside.append(line)
    return outside, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7",
                        help="layers whose obstructions may change")
    arguments = parser.parse_args()
    allowed = set(arguments.layers.split())

    print(f"lef compare: {arguments.changed} against {arguments.base}")
    base_outside, base_shapes = read_lef(arguments.base)
    outside, shapes = read_lef(arguments.changed)
    faults = 0
    if not base_outside or not base_shapes:
        print(f"lef compare: FAIL, {arguments.base} holds no macro or no obstructions")
        sys.exit(1)

    # Hold the size, pins and every other statement to the base
    if outside != base_outside:
        differing = sum(1 for a, b in zip(base_outside, outside) if a != b) + abs(len(outside) - len(base_outside))
        first = next((i for i, (a, b) in enumerate(zip(base_outside, outside)) if a != b), min(len(outside), len(base_outside)))
        print(f"lef compare: {differing} lines outside the obstructions differ, the first at line {first + 1} of that text")
        faults += 1
    else:
        print(f"lef compare: size, pins and every statement outside the obstructions equal the base ({len(outside)} lines)")

    # Allow obstruction changes on the signal layers only
    for layer in sorted(set(base_shapes) | set(shapes)):
        removed = len(base_shapes[layer] - shapes[layer])
        added = len(shapes[layer] - base_shapes[layer])
        if removed or added:
            verdict = "allowed" if layer in allowed else "not allowed"
            print(f"lef compare: obstructions on {layer}: {removed} shapes removed, {added} added ({verdict})")
            if layer not in allowed:
                faults += 1
    print(f"lef compare: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
