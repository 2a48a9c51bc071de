#!/usr/bin/env python3
"""Copy a DEF with one pin moved along x, to give the floorplan check a bad input.

usage: move_pin.py DEF PIN DX_DBU OUT
"""
import re
import sys


def main():
    source, pin, shift, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    lines = open(source).read().split("\n")
    in_pins = False
    current = None
    moved = 0
    for number, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if not in_pins:
            continue
        start = re.match(r"\s*- (\S+) \+ NET", line)
        if start:
            current = start.group(1)
        placed = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if placed and current == pin:
            x = int(placed.group(2)) + shift
            lines[number] = line[:placed.start(2)] + str(x) + line[placed.end(2):]
            moved += 1
    if moved != 1:
        sys.exit(f"move_pin: found {moved} placements of {pin}, not 1")
    open(target, "w").write("\n".join(lines))
    print(f"move_pin: {pin} moved by {shift} database units into {target}")


if __name__ == "__main__":
    main()
