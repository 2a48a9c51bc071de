#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by the endpoint that each chain of them
feeds: a scan input, an SRAM input, an output port, or a flop's functional input, the
last split by whether the path starts at a port (through buffers alone) or at a cell."""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
BUS_PART = re.compile(r"\\\S+\s|[^,\s{}]+")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                       module, re.M):
        for name in names.split(","):
            ports.add((direction, name.strip()))
    loads = defaultdict(list)
    drivers = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.strip()] = cell
        for pin, connected in CONNECTION.findall(body):
            nets = BUS_PART.findall(connected) if connected.startswith("{") else [connected]
            for net in nets:
                net = net.strip()
                if pin in OUTPUTS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    drivers[net] = (name.strip(), pin)
                else:
                    loads[net].append((name.strip(), pin))
    return cells, loads, drivers, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names of the hold buffers")
    args = parser.parse_args()
    cells, loads, drivers, ports = read_netlist(args.netlist)
    hold = re.compile(args.pattern)
    buffers = [name for name in cells if hold.match(name)]
    if not buffers:
        print(f"hold buffers: none matched {args.pattern} in {args.netlist}", file=sys.stderr)
        return 1

    output_of = {}
    for net, (driver, pin) in drivers.items():
        if hold.match(driver):
            output_of[driver] = net
    input_of = {}
    repeater_input = {}
    for net, pins in loads.items():
        for name, pin in pins:
            if hold.match(name) and pin == "A":
                input_of[name] = net
            elif pin == "A" and REPEATER.match(cells.get(name, "")):
                repeater_input[name] = net

    # each buffer is counted with the endpoints that its chain ends on
    classes = Counter()
    unresolved = 0
    for name in buffers:
        # start of the path: walk back through the hold buffers and any other
        # buffer or inverter, such as the input buffer of a port
        net = input_of.get(name)
        seen = 0
        while net in drivers and seen < 1000:
            driver = drivers[net][0]
            if hold.match(driver):
                net = input_of.get(driver)
            elif REPEATER.match(cells.get(driver, "")):
                net = repeater_input.get(driver)
            else:
                break
            seen += 1
        start = drivers.get(net)
        from_port = start is None
        # ends: walk forward through hold buffers
        ends = []
        pending = [output_of.get(name)]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for load, pin in loads.get(net, []):
                if hold.match(load):
                    pending.append(output_of.get(load))
                else:
                    ends.append((load, pin))
            if ("output", re.sub(r"\[\d+\]$", "", net)) in ports:
                ends.append(("port", net))
        if not ends:
            unresolved += 1
            continue
        kinds = set()
        for load, pin in ends:
            if load == "port":
                kinds.add("output port")
            elif pin == "SI":
                kinds.add("scan input")
            elif cells.get(load, "").startswith("fakeram"):
                kinds.add("SRAM input")
            elif from_port:
                kinds.add("functional, from a port")
            else:
                kinds.add("functional, from a cell")
        classes[" + ".join(sorted(kinds))] += 1
    print(f"hold buffers in {args.netlist}: {len(buffers)}")
    for kind, count in classes.most_common():
        print(f"  {count:6d}  {kind}")
    if unresolved:
        print(f"  {unresolved:6d}  without a load (not classified)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
