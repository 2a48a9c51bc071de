#!/usr/bin/env python3
"""Compare two LEF abstracts line by line with their obstructions left out."""
import sys


def without_obstructions(path):
    lines = []
    obstructions = []
    inside = False
    with open(path) as lef:
        for line in lef:
            word = line.split()[:1]
            if word == ["OBS"]:
                inside = True
            if inside:
                obstructions.append(line)
                if word == ["END"]:
                    inside = False
                continue
            lines.append(line)
    if inside:
        sys.exit(f"compare_lef: {path} ends inside OBS")
    if not lines:
        sys.exit(f"compare_lef: {path} is empty")
    return lines, obstructions


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE.lef NEW.lef")
    reference, reference_obs = without_obstructions(sys.argv[1])
    new, new_obs = without_obstructions(sys.argv[2])
    for number, (old_line, new_line) in enumerate(zip(reference, new), 1):
        if old_line != new_line:
            print(f"FAIL  LEF abstract differs beyond obstructions, line {number} of the rest:")
            print(f"      {old_line.rstrip()}")
            print(f"      {new_line.rstrip()}")
            return 1
    if len(reference) != len(new):
        print(f"FAIL  LEF abstract differs beyond obstructions ({len(reference)} and {len(new)} lines)")
        return 1
    same = "identical" if reference_obs == new_obs else "different"
    print(f"ok    LEF abstract equal beyond obstructions ({len(new)} lines), obstructions {same}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
