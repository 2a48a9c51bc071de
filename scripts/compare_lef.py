#!/usr/bin/env python3
"""Compare two LEF abstracts line by line with their obstructions left out.

With --new-pins, the pins of the new abstract whose names match the pattern are left
out too; they must number --new-pin-count and stand in the new abstract alone.
"""
import argparse
import re
import sys


def read_abstract(path, new_pins=None):
    lines = []
    obstructions = []
    pins = []
    inside = False
    skipping = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if skipping is not None:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if words[:1] == ["PIN"] and len(words) >= 2 and new_pins and new_pins.fullmatch(words[1]):
                pins.append(words[1])
                skipping = words[1]
                continue
            if words[:1] == ["OBS"]:
                inside = True
            if inside:
                obstructions.append(line)
                if words[:1] == ["END"]:
                    inside = False
                continue
            lines.append(line)
    if inside:
        sys.exit(f"compare_lef: {path} ends inside OBS")
    if skipping is not None:
        sys.exit(f"compare_lef: {path} ends inside PIN {skipping}")
    if not lines:
        sys.exit(f"compare_lef: {path} is empty")
    return lines, obstructions, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--new-pins", metavar="REGEX", help="pins that only the new abstract has")
    parser.add_argument("--new-pin-count", type=int, default=0)
    arguments = parser.parse_args()
    pattern = re.compile(arguments.new_pins) if arguments.new_pins else None

    reference, reference_obs, reference_pins = read_abstract(arguments.reference, pattern)
    new, new_obs, new_pins = read_abstract(arguments.new, pattern)
    if pattern:
        if reference_pins:
            print(f"FAIL  {len(reference_pins)} new pins stand in the reference already, such as {reference_pins[0]}")
            return 1
        if len(new_pins) != arguments.new_pin_count:
            print(f"FAIL  {len(new_pins)} new pins, not {arguments.new_pin_count}")
            return 1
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
    extra = f" and {len(new_pins)} new pins" if pattern else ""
    print(f"ok    LEF abstract equal beyond obstructions{extra} ({len(new)} lines), obstructions {same}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
