#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the shift bench inputs.

Writes a copy of the netlist for the simulation cell models and a package with
the length and inversion of each chain, for tests/scan/scan_flush_tb.sv.
"""

import argparse
import re
import sys
from collections import defaultdict

RELEASED_CHAINS = 3
TABLE_LINES = ("core_bottom", "core_top", "field_bottom", "field_top", "row1_middle", "gap1_middle",
               "gap2_middle", "top_third", "top_two_thirds")
SHIFT_PERIOD_NS = 10
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
PHYSICAL = re.compile(r"^[ \t]*(?:TAPCELL|FILLER|DECAP)\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\);[ \t]*\n", re.M)


def read_netlist(text):
    sinks = defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    return cells, sinks


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def next_stop(net, cells, sinks, inversions=0, depth=0):
    # Follow buffers and inverters from a net to the one scan input or scan output
    # that it reaches. Other loads are functional logic.
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inversions))
    for name, pin in sinks.get(net, []):
        cell, pins = cells[name]
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, inversions))
        elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and depth < 64:
            found += next_stop(pins["Y"], cells, sinks, inversions + is_inverter(cell), depth + 1)
    return found


def trace(chain, cells, sinks):
    net = f"scan_in[{chain}]"
    order = []
    length = 0
    inversions = 0
    while True:
        stops = next_stop(net, cells, sinks)
        if len(stops) != 1:
            sys.exit(f"chain {chain}: after {length} flops, net {net} reaches {len(stops)} scan stops: {stops[:4]}")
        kind, name, stop_inversions = stops[0]
        inversions += stop_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                sys.exit(f"chain {chain} ends at {name}")
            return order, inversions
        order.append(name)
        length += 1
        inversions += 1
        net = cells[name][1]["QN"]
        if length > len(cells):
            sys.exit(f"chain {chain} loops")


def read_chain_table(path):
    # index clock half bottom top pins, one line a chain in index order
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 6 or not words[0].isdigit():
            sys.exit(f"{path}: line {number} unparsed: {line}")
        index, clock, half, bottom, top, pins = words
        if int(index) != len(chains):
            sys.exit(f"{path}: line {number}: chain {index} out of order, expected chain {len(chains)}")
        if not re.fullmatch(r"clk_\w+", clock):
            sys.exit(f"{path}: line {number}: clock {clock}")
        if half not in ("west", "east", "-"):
            sys.exit(f"{path}: line {number}: half {half}")
        lines = TABLE_LINES if half != "-" else ("-",)
        if bottom not in lines or top not in lines:
            sys.exit(f"{path}: line {number}: region {bottom} to {top} in half {half}")
        if pins not in ("south", "west", "east"):
            sys.exit(f"{path}: line {number}: pin edge {pins}")
        chains.append({"index": int(index), "clock": clock, "half": half, "pins": pins})
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def port_width(text, port):
    match = re.search(r"^\s*input\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*" + port + r"\s*;", text, re.M)
    if not match:
        sys.exit(f"no input bus {port} in the netlist")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def read_spares_used(path, cells):
    # one cell a line, its instance name and then its role, with comment lines
    used = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) < 2 or not re.fullmatch(r"spare_g\d\d_\w+", words[0]):
            sys.exit(f"{path}: line {number} unparsed: {line.strip()}")
        if words[0] in used:
            sys.exit(f"{path}: {words[0]} listed twice")
        if words[0] not in cells and "\\" + words[0] not in cells:
            sys.exit(f"{path}: {words[0]} is not in the netlist")
        used.add(words[0])
    if not used:
        sys.exit(f"{path}: no spare cell listed")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out-netlist", required=True, help="netlist copy for the simulation cell models")
    parser.add_argument("--out-package", required=True, help="chain lengths and inversions")
    parser.add_argument("--cell-suffix", default="_R", help="threshold suffix of the cell models")
    parser.add_argument("--spares-used", metavar="FILE",
                        help="list of spare cells that a metal-only change uses; their flops count as scan flops")
    parser.add_argument("--chain-table", metavar="FILE",
                        help="chain table of a build with more than the released three chains")
    parser.add_argument("--cut", metavar="CHAIN:INDEX",
                        help="leave the scan input of one flop open in the netlist copy, for a run that must fail")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    table = read_chain_table(arguments.chain_table) if arguments.chain_table else None
    chains = len(table) if table else RELEASED_CHAINS
    if table:
        width = port_width(text, "scan_in")
        if width != chains:
            sys.exit(f"scan_in has {width} bits, the chain table {arguments.chain_table} {chains} chains")
    cut = None
    if arguments.cut:
        match = re.fullmatch(r"(\d+):(\d+)", arguments.cut)
        if not match or int(match.group(1)) >= chains:
            sys.exit(f"--cut {arguments.cut}: expected CHAIN:INDEX with a chain below {chains}")
        cut = tuple(map(int, match.groups()))

    cells, sinks = read_netlist(text)
    used = read_spares_used(arguments.spares_used, cells) if arguments.spares_used else set()
    lengths = []
    inverts = []
    orders = []
    for chain in range(chains):
        order, inversions = trace(chain, cells, sinks)
        orders.append(order)
        lengths.append(len(order))
        inverts.append(inversions % 2)
        print(f"chain {chain}: {len(order)} flops, {inversions} inversions")

    # every scan flop sits on exactly one chain
    # Unused spare flops (spare_g*) stay off the chains, with their scan inputs tied.
    scan_flops = {name for name, (cell, _) in cells.items()
                  if cell.startswith("SDFH") and (not name.lstrip("\\").startswith("spare_g")
                                                  or name.lstrip("\\") in used)}
    if used:
        used_flops = [name for name in scan_flops if name.lstrip("\\") in used]
        print(f"spares used: {len(used)} cells, {len(used_flops)} of them scan flops")
    chained = {name for order in orders for name in order}
    if chained != scan_flops:
        off = scan_flops - chained
        extra = chained - scan_flops
        detail = ""
        if off:
            detail += f", {len(off)} off the chains (such as {min(off)})"
        if extra:
            detail += f", {len(extra)} on a chain but no scan flop (such as {min(extra)})"
        sys.exit(f"the chains hold {sum(lengths)} of {len(scan_flops)} scan flops{detail}")

    if table:
        longest = max(lengths)
        regional = [length for length, row in zip(lengths, table) if row["half"] != "-"]
        print(f"chains: {chains}, longest {longest} flops (chain {lengths.index(longest)}), "
              f"shift of one pattern {longest * SHIFT_PERIOD_NS / 1000:.2f} us at {SHIFT_PERIOD_NS} ns")
        if regional:
            print(f"core region chains: {len(regional)}, {min(regional)} to {max(regional)} flops, "
                  f"spread {max(regional) - min(regional)}")

    if cut:
        chain, index = cut
        if index >= lengths[chain]:
            sys.exit(f"--cut {arguments.cut}: chain {chain} has {lengths[chain]} flops")
        victim = orders[chain][index]
        place = text.find(f" {victim} ")
        pin = text.find(".SI(", place)
        close = text.find(")", pin)
        if place < 0 or pin < 0 or text.find(";", place) < pin:
            sys.exit(f"scan input of {victim} not found")
        text = text[:pin + 4] + text[close:]
        print(f"chain {chain}: scan input of flop {index} ({victim}) left open")

    # Taps, fill and decaps have no simulation model. A netlist written straight from a
    # layout still holds them, so they are left out of the copy.
    text, physical = PHYSICAL.subn("", text)
    if physical:
        print(f"{physical} tap, fill and decap cells left out of the netlist copy")
    with open(arguments.out_netlist, "w") as out:
        out.write(re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1" + arguments.cell_suffix, text))
    with open(arguments.out_package, "w") as out:
        out.write(f"// generated by tests/scan/make_scan_bench.py from {arguments.netlist}\n")
        out.write("package scan_chains_pkg;\n")
        out.write(f"  localparam int CHAINS = {chains};\n")
        out.write("  localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("  localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
        out.write("endpackage\n")


if __name__ == "__main__":
    main()
