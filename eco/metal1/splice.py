#!/usr/bin/env python3
import re
import sys

WIRING = (b"+ ROUTED", b"+ FIXED", b"+ COVER", b"+ NOSHIELD")
PIN = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")


class SpliceError(Exception):
    pass


def section(lines, name, path):
    begin = [index for index, line in enumerate(lines) if line.startswith(name + b" ")]
    end = [index for index, line in enumerate(lines) if line.startswith(b"END " + name) and line.split() == [b"END", name]]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise SpliceError("%s: no single %s section" % (path, name.decode()))
    return begin[0], end[0]


def net_blocks(lines, path):
    begin, end = section(lines, b"NETS", path)
    blocks = {}
    number = begin + 1
    while number < end:
        line = lines[number]
        if not line.strip():
            number += 1
            continue
        if not line.lstrip().startswith(b"- "):
            raise SpliceError("%s:%d: expected a net, found %r" % (path, number + 1, line[:60]))
        name = line.split()[1].decode()
        first = number
        while not lines[number].rstrip().endswith(b";"):
            number += 1
            if number >= end:
                raise SpliceError("%s: net %s runs into END NETS" % (path, name))
        if name in blocks:
            raise SpliceError("%s: net %s appears twice" % (path, name))
        blocks[name] = (first, number)
        number += 1
    return blocks


def split_block(lines, first, last, path, name):
    header = []
    wiring = []
    for number in range(first, last + 1):
        text = lines[number].lstrip()
        if text.startswith(WIRING) or (wiring and text.startswith(b"NEW ")):
            wiring.append(lines[number])
        elif wiring:
            raise SpliceError("%s:%d: net %s has %r after its wiring" % (path, number + 1, name, text[:40]))
        elif text.startswith(b"NEW ") or any(keyword in text for keyword in WIRING):
            raise SpliceError("%s:%d: net %s has wiring where it was not expected" % (path, number + 1, name))
        else:
            header.append(lines[number])
    return header, wiring


def defined_vias(lines, path):
    vias = {}
    try:
        begin, end = section(lines, b"VIAS", path)
    except SpliceError:
        return vias
    name = None
    for line in lines[begin + 1:end]:
        if line.lstrip().startswith(b"- "):
            name = line.split()[1]
            vias[name] = b""
        if name is not None:
            vias[name] += line.strip() + b" "
    return vias


def main(arguments):
    if len(arguments) != 4:
        raise SpliceError("usage: splice.py PATCHED_DEF ROUTED_DEF NET_LIST SPLICED_DEF")
    patched_path, routed_path, list_path, output_path = arguments

    with open(list_path, encoding="utf-8") as handle:
        names = []
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#") and line not in names:
                names.append(line)
    if not names:
        raise SpliceError("%s names no net" % list_path)

    with open(patched_path, "rb") as handle:
        patched = handle.read().split(b"\n")
    with open(routed_path, "rb") as handle:
        routed = handle.read().split(b"\n")
    patched_nets = net_blocks(patched, patched_path)
    routed_nets = net_blocks(routed, routed_path)
    patched_vias = defined_vias(patched, patched_path)
    routed_vias = defined_vias(routed, routed_path)

    replacements = {}
    for name in names:
        if name not in patched_nets:
            raise SpliceError("net %s is not in %s" % (name, patched_path))
        if name not in routed_nets:
            raise SpliceError("net %s is not in %s" % (name, routed_path))
        first, last = patched_nets[name]
        header, wiring = split_block(patched, first, last, patched_path, name)
        if wiring:
            raise SpliceError("net %s already has wiring in %s" % (name, patched_path))
        routed_header, routed_wiring = split_block(routed, *routed_nets[name], routed_path, name)

        pins = sorted(PIN.findall(b" ".join(header)))
        if pins != sorted(PIN.findall(b" ".join(routed_header))):
            raise SpliceError("net %s connects other pins in %s than in %s" % (name, routed_path, patched_path))
        if not routed_wiring:
            if len(pins) > 1:
                raise SpliceError("net %s has no wiring in %s" % (name, routed_path))
            print("splice: net %s has %d pin, nothing to splice" % (name, len(pins)))
            continue

        # The VIAS section of the patched DEF is kept as it is, so a via that the router
        # defined must already be there with the same definition.
        for line in routed_wiring:
            for token in re.findall(rb"\)\s+(\S+)", line):
                if token in (b"RECT", b"MASK", b";") or token.startswith(b"("):
                    continue
                if token in routed_vias and routed_vias[token] != patched_vias.get(token):
                    raise SpliceError("net %s uses via %s, which %s does not define alike"
                                      % (name, token.decode(), patched_path))
            if re.search(rb"\b(TAPERRULE|STYLE)\b", line):
                raise SpliceError("net %s uses a taper rule or style, which is not carried over" % name)

        # the patched header is kept and loses only its closing semicolon
        closing = re.match(rb"^(.*?)\s*;\s*$", header[-1], re.S)
        replacements[first] = (last, header[:-1] + [closing.group(1)] + routed_wiring)
        print("splice: net %s, %d wiring lines" % (name, len(routed_wiring)))

    output = []
    number = 0
    while number < len(patched):
        if number in replacements:
            last, block = replacements[number]
            output.extend(block)
            number = last + 1
        else:
            output.append(patched[number])
            number += 1
    with open(output_path, "wb") as handle:
        handle.write(b"\n".join(output))
    print("splice: %d of %d nets spliced into %s" % (len(replacements), len(names), output_path))


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (SpliceError, OSError) as error:
        print("splice: FAILED, %s" % error, file=sys.stderr)
        sys.exit(1)
