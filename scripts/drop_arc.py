#!/usr/bin/env python3
# usage: drop_arc.py MODEL PIN TIMING_TYPE OUTPUT
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("pin", help="pin name, e.g. s_axis_tdata[3]")
    parser.add_argument("timing_type", help="e.g. setup_rising")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    pin_start = f'pin("{args.pin}")'
    in_pin = False
    group = None
    depth = 0
    dropped = 0
    kept = []
    for line in lines:
        if not in_pin and line.strip().startswith(pin_start):
            in_pin = True
            depth = 0
        if in_pin:
            if group is None and re.match(r"\s*timing\(\)\s*\{", line) and depth == 1:
                group = []
            change = line.count("{") - line.count("}")
            depth += change
            if group is not None:
                group.append(line)
                if depth == 1:
                    if any(f"timing_type : {args.timing_type};" in entry for entry in group) and not dropped:
                        dropped += 1
                    else:
                        kept.extend(group)
                    group = None
                continue
            if depth == 0:
                in_pin = False
        kept.append(line)

    if dropped != 1:
        sys.exit(f"drop_arc: no {args.timing_type} group on pin {args.pin} in {args.model}")
    with open(args.output, "w") as output:
        output.write("\n".join(kept))
    print(f"drop_arc: wrote {args.output} without the {args.timing_type} group of {args.pin}")


if __name__ == "__main__":
    main()
