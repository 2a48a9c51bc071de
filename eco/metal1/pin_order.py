#!/usr/bin/env python3
"""Put the PINS entries of a DEF into a given order of pin names."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_order.py IN.def ORDER.txt OUT.def")
    with open(sys.argv[2]) as order_file:
        order = [line.strip() for line in order_file if line.strip() and not line.startswith("#")]
    head, pins, tail = [], {}, []
    part = head
    entry = None
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if part is head:
                head.append(line)
                if line.startswith("PINS "):
                    part = pins
                continue
            if part is pins:
                if line.startswith("END PINS"):
                    part = tail
                    tail.append(line)
                    continue
                words = line.split()
                if words[:1] == ["-"]:
                    entry = words[1]
                    if entry in pins:
                        sys.exit(f"pin_order: pin {entry} twice in {sys.argv[1]}")
                    pins[entry] = []
                if entry is None:
                    sys.exit(f"pin_order: cannot read the line: {line.strip()}")
                pins[entry].append(line)
                continue
            tail.append(line)
    if part is not tail:
        sys.exit(f"pin_order: no complete PINS section in {sys.argv[1]}")
    if sorted(order) != sorted(pins):
        missing = sorted(set(pins) ^ set(order))
        sys.exit(f"pin_order: the order and the DEF name different pins, such as {missing[:3]}")
    with open(sys.argv[3], "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(pins[name])
        out.writelines(tail)
    print(f"pin_order: {len(order)} pins written in the order of {sys.argv[2]}")


if __name__ == "__main__":
    main()
