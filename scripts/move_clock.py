#!/usr/bin/env python3
"""Copy a DEF with the clock pin of one flop moved to another net, to give the
floorplan check a bad input. The net is named, or taken from a reference DEF that
holds the same flop (the net the flop had there).

usage: move_clock.py DEF INSTANCE (--net NET | --reference DEF) OUT
"""
import argparse
import re
import sys

QUOTED = re.compile(r'"(?:\\.|[^"\\])*"')


def statements(lines, first):
    start = first
    for number in range(first, len(lines)):
        if ";" in QUOTED.sub('""', lines[number]):
            yield start, number
            start = number + 1


def nets_section(lines, source):
    for number, line in enumerate(lines):
        header = re.match(r"NETS (\d+) ;", line)
        if header:
            return number + 1, lines.index("END NETS", number)
    sys.exit(f"move_clock: no NETS section in {source}")


def connections(lines, first, last):
    # the net's pins stand ahead of its first option
    text = " ".join(lines[first:last + 1])
    return text.split(" + ", 1)[0]


def net_of_pin(lines, source, pin):
    first, end = nets_section(lines, source)
    found = []
    for start, stop in statements(lines[:end], first):
        if pin.search(connections(lines, start, stop)):
            found.append((lines[start].split()[1], start, stop))
    if len(found) != 1:
        sys.exit(f"move_clock: {source} holds the pin on {len(found)} nets, not 1")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("instance")
    target_net = parser.add_mutually_exclusive_group(required=True)
    target_net.add_argument("--net")
    target_net.add_argument("--reference")
    parser.add_argument("out")
    arguments = parser.parse_args()

    pin = re.compile(r"\(\s*" + re.escape(arguments.instance) + r"\s+CLK\s*\)")
    lines = open(arguments.def_file).read().split("\n")
    if arguments.reference:
        reference = open(arguments.reference).read().split("\n")
        net = net_of_pin(reference, arguments.reference, pin)[0]
    else:
        net = arguments.net
    old_net, start, stop = net_of_pin(lines, arguments.def_file, pin)
    if old_net == net:
        sys.exit(f"move_clock: {arguments.instance}/CLK is on {net} already")

    # drop the pin
    moved = 0
    for number in range(start, stop + 1):
        lines[number], count = pin.subn("", lines[number])
        moved += count
        if count:
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            lines[number] = indent + " ".join(lines[number].split())
    if moved != 1:
        sys.exit(f"move_clock: {moved} pins dropped from {old_net}, not 1")

    # add it to the other net
    first, end = nets_section(lines, arguments.def_file)
    name = re.compile(r"\s*- " + re.escape(net) + r"( |$)")
    heads = [number for number in range(first, end) if name.match(lines[number])]
    if len(heads) != 1:
        sys.exit(f"move_clock: {len(heads)} nets named {net} in {arguments.def_file}, not 1")
    words = lines[heads[0]].split(" ")
    at = words.index(net) + 1
    lines[heads[0]] = " ".join(words[:at] + ["(", arguments.instance, "CLK", ")"] + words[at:])

    open(arguments.out, "w").write("\n".join(lines))
    print(f"move_clock: {arguments.instance}/CLK moved from {old_net} to {net} into {arguments.out}")


if __name__ == "__main__":
    main()
