#!/usr/bin/env python3
"""Copy a placed DEF with the last flop of one scan chain moved to the end of another,
to give the floorplan check a pair of unbalanced chains.

usage: unbalance_chains.py DEF CHAIN_A CHAIN_B OUT

Chain A loses its last flop and chain B gains it, and both still run from scan_in to
scan_out. Only the connections of the NETS section change. The script stops on anything
it does not expect: a chain that branches or breaks, a port on a flop's own net, a chain
of A under two flops, or wiring on a net that it edits.
"""
import re
import sys

REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")


def fail(message):
    sys.exit(f"unbalance_chains: {message}")


def read_sections(lines):
    masters = {}
    nets = []
    section = None
    statement = None
    for number, line in enumerate(lines):
        if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
            section = line.split()[0]
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            if statement is not None:
                fail(f"line {number + 1}: statement not closed")
            section = None
            continue
        if section == "COMPONENTS":
            component = re.match(r"\s*- (\S+) (\S+)", line)
            if component:
                masters[component.group(1)] = component.group(2)
        elif section == "NETS":
            if statement is None:
                if not re.match(r"\s*- ", line):
                    fail(f"line {number + 1}: no net starts here")
                statement = {"start": number, "tokens": []}
            statement["tokens"] += line.split()
            if line.rstrip().endswith(";"):
                statement["end"] = number
                nets.append(parse_net(statement))
                statement = None
    if not masters or not nets:
        fail("no COMPONENTS or no NETS section")
    return masters, nets


def parse_net(statement):
    tokens = statement["tokens"]
    where = f"line {statement['start'] + 1}"
    if tokens[0] != "-" or len(tokens) < 3:
        fail(f"{where}: net unparsed")
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"{where}: connection of {tokens[1]} unparsed")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return {"start": statement["start"], "end": statement["end"], "name": tokens[1],
            "connections": connections, "rest": tokens[index:], "edited": False}


def chain_loads(nets, net_of, masters, net, depth=0):
    """The scan loads reached from a net through repeaters, each with the connection on
    that net that leads to it."""
    if depth > 64:
        fail(f"repeaters on {nets[net]['name']} nest too deep")
    found = []
    for connection in nets[net]["connections"]:
        inst, pin = connection
        if inst == "PIN":
            if pin.startswith("scan_out["):
                found.append((("port", pin), connection))
        elif pin == "SI":
            found.append((("flop", inst), connection))
        elif pin == "A" and REPEATER.match(masters.get(inst, "")):
            output = net_of.get((inst, "Y"))
            if output is not None:
                for load, _ in chain_loads(nets, net_of, masters, output, depth + 1):
                    found.append((load, connection))
    return found


def trace(nets, net_of, masters, chain):
    """The flops of a chain with the nets of their SI pins, the last QN net and the
    connection on it that leads to scan_out."""
    net = net_of.get(("PIN", f"scan_in[{chain}]"))
    if net is None:
        fail(f"no net on scan_in[{chain}]")
    flops = []
    for _ in range(len(nets)):
        loads = chain_loads(nets, net_of, masters, net)
        if len(loads) != 1:
            fail(f"chain {chain}: {len(loads)} scan loads on {nets[net]['name']}, not 1")
        (kind, name), connection = loads[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {name}")
            return flops, net, connection
        flops.append((name, net_of[(name, "SI")]))
        net = net_of.get((name, "QN"))
        if net is None:
            fail(f"chain {chain}: {name} has no QN net")
    fail(f"chain {chain} does not end")


def check_tail(nets, net_of, masters, connection, port):
    """The tail must be repeaters that drive the port and nothing else."""
    inst, pin = connection
    if inst == "PIN":
        fail(f"{port} sits on a flop's net, which would need the PINS section edited")
    if pin != "A" or not REPEATER.match(masters.get(inst, "")):
        fail(f"{inst} {pin} before {port} is no repeater input")
    output = net_of.get((inst, "Y"))
    if output is None:
        fail(f"repeater {inst} drives no net")
    for other in nets[output]["connections"]:
        if other == (inst, "Y") or other == ("PIN", port):
            continue
        if other[1] == "A" and REPEATER.match(masters.get(other[0], "")):
            check_tail(nets, net_of, masters, other, port)
        else:
            fail(f"{inst} before {port} also drives {other[0]} {other[1]}")


def move(net, take, give):
    if take not in net["connections"]:
        fail(f"{take[0]} {take[1]} is not on {net['name']}")
    if any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in net["rest"]):
        fail(f"{net['name']} has wiring")
    net["connections"].remove(take)
    net["connections"].append(give)
    net["edited"] = True


def main():
    if len(sys.argv) != 5:
        fail("usage: unbalance_chains.py DEF CHAIN_A CHAIN_B OUT")
    source, target = sys.argv[1], sys.argv[4]
    try:
        chain_a, chain_b = int(sys.argv[2]), int(sys.argv[3])
    except ValueError:
        fail("chain indices must be integers")
    if chain_a == chain_b:
        fail("the two chains must differ")
    lines = open(source).read().split("\n")
    masters, nets = read_sections(lines)
    net_of = {}
    for index, net in enumerate(nets):
        for connection in net["connections"]:
            if connection in net_of:
                fail(f"{connection[0]} {connection[1]} is on two nets")
            net_of[connection] = index

    flops_a, last_net_a, tail_a = trace(nets, net_of, masters, chain_a)
    flops_b, last_net_b, tail_b = trace(nets, net_of, masters, chain_b)
    if len(flops_a) < 2 or not flops_b:
        fail(f"chain {chain_a} has {len(flops_a)} flops and chain {chain_b} {len(flops_b)}")
    check_tail(nets, net_of, masters, tail_a, f"scan_out[{chain_a}]")
    check_tail(nets, net_of, masters, tail_b, f"scan_out[{chain_b}]")
    moved, moved_si_net = flops_a[-1]
    new_end = flops_a[-2][0]
    for name in (moved, new_end):
        if "first_stage" in name:
            fail(f"{name} is a synchronizer's first stage")
    if len({moved_si_net, last_net_a, last_net_b}) != 3:
        fail("the three nets to edit are not distinct")

    # chain A ends at its second last flop, and its last flop follows chain B's last
    move(nets[moved_si_net], (moved, "SI"), tail_a)
    move(nets[last_net_a], tail_a, tail_b)
    move(nets[last_net_b], tail_b, (moved, "SI"))

    replaced = {}
    for net in nets:
        if net["edited"]:
            connections = " ".join(f"( {inst} {pin} )" for inst, pin in net["connections"])
            replaced[net["start"]] = (net["end"], f"    - {net['name']} {connections} {' '.join(net['rest'])}")
    output = []
    number = 0
    while number < len(lines):
        if number in replaced:
            end, text = replaced[number]
            output.append(text)
            number = end + 1
        else:
            output.append(lines[number])
            number += 1
    open(target, "w").write("\n".join(output))
    print(f"unbalance_chains: {moved} moved from the end of chain {chain_a} ({len(flops_a)} to "
          f"{len(flops_a) - 1} flops) to the end of chain {chain_b} ({len(flops_b)} to "
          f"{len(flops_b) + 1} flops) in {target}")


if __name__ == "__main__":
    main()
