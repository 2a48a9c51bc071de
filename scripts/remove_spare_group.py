#!/usr/bin/env python3
"""Copy a DEF with one spare group removed, to give the floorplan check a bad input.

usage: remove_spare_group.py DEF GROUP OUT (GROUP such as spare_g07)
"""
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
QUOTED = re.compile(r'"(?:\\.|[^"\\])*"')


def statements(lines):
    current = []
    for line in lines:
        current.append(line)
        if ";" in QUOTED.sub('""', line):
            yield current
            current = []
    if current:
        sys.exit(f"remove_spare_group: statement without its semicolon: {current[0].strip()}")


def statement_name(statement):
    words = statement[0].split()
    if len(words) < 2 or words[0] != "-":
        sys.exit(f"remove_spare_group: cannot read statement {statement[0].strip()}")
    return words[1]


def drop_pins(line, cells):
    kept = PIN.sub(lambda match: "" if match.group(1) in cells else match.group(0), line)
    if kept == line:
        return line
    indent = line[:len(line) - len(line.lstrip())]
    return indent + " ".join(kept.split())


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    source, group, target = sys.argv[1:]
    prefix = group + "_"
    tie_nets = {group + "_tielo", group + "_tiehi"}
    lines = open(source).read().split("\n")

    sections = {}
    for number, line in enumerate(lines):
        start = re.match(r"(COMPONENTS|NETS|SPECIALNETS|GROUPS) (\d+) ;", line)
        if start:
            end = lines.index(f"END {start.group(1)}", number)
            sections[start.group(1)] = (number, end, int(start.group(2)))
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            sys.exit(f"remove_spare_group: no {name} section in {source}")

    # components
    first, end, count = sections["COMPONENTS"]
    kept = []
    cells = set()
    listed = 0
    for statement in statements(lines[first + 1:end]):
        listed += 1
        name = statement_name(statement)
        if name.startswith(prefix):
            cells.add(name)
        else:
            kept += statement
    if listed != count:
        sys.exit(f"remove_spare_group: COMPONENTS says {count}, the section holds {listed}")
    if not cells:
        sys.exit(f"remove_spare_group: no component of {group} in {source}")
    replaced = {"COMPONENTS": ([f"COMPONENTS {count - len(cells)} ;"] + kept, count - len(cells))}

    # nets
    touched = 0
    removed_nets = set()
    for section in ("NETS", "SPECIALNETS"):
        if section not in sections:
            continue
        first, end, count = sections[section]
        kept = []
        listed = 0
        for statement in statements(lines[first + 1:end]):
            listed += 1
            name = statement_name(statement)
            if section == "NETS" and name in tie_nets:
                removed_nets.add(name)
                continue
            new = [drop_pins(line, cells) for line in statement]
            if new != statement:
                touched += 1
            kept += [line for line in new if line.strip()]
        if listed != count:
            sys.exit(f"remove_spare_group: {section} says {count}, the section holds {listed}")
        if section == "NETS":
            count -= len(removed_nets)
        replaced[section] = ([f"{section} {count} ;"] + kept, count)
    if removed_nets != tie_nets:
        sys.exit(f"remove_spare_group: tie nets {sorted(tie_nets - removed_nets)} not in {source}")

    # group members
    if "GROUPS" in sections:
        first, end, count = sections["GROUPS"]
        kept = []
        for statement in statements(lines[first + 1:end]):
            for line in statement:
                indent = line[:len(line) - len(line.lstrip())]
                words = [word for word in line.split() if word not in cells]
                if words:
                    kept.append(indent + " ".join(words))
        replaced["GROUPS"] = ([f"GROUPS {count} ;"] + kept, count)

    out = []
    position = 0
    for section, (first, end, count) in sorted(sections.items(), key=lambda item: item[1][0]):
        out += lines[position:first] + replaced[section][0]
        position = end
    out += lines[position:]
    open(target, "w").write("\n".join(out))
    print(f"remove_spare_group: {len(cells)} components and {len(removed_nets)} nets of {group} removed, "
          f"pins dropped from {touched} other nets, written to {target}")


if __name__ == "__main__":
    main()
