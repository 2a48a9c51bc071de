#!/usr/bin/env python3
"""compare_macros.py REFERENCE_DEF DEF

Fails unless every SRAM and the PLL of DEF stand where they stand in REFERENCE_DEF,
with the same orientation and placement status, and the die areas are equal.
"""
import re
import sys

MACROS = ("fakeram_256x64", "isp_pll")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read(path):
    macros = {}
    die = None
    section = False
    statement = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("DIEAREA"):
            die = text
        if text.startswith("COMPONENTS"):
            section = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        if not section:
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        statement = statement.strip()
        words = statement.split()
        if len(words) > 2 and words[2] in MACROS:
            match = COMPONENT.match(statement)
            if match is None:
                raise SystemExit("compare-macros: FAIL, cannot read the line '%s' of %s" % (statement, path))
            name, master, status, x, y, orient = match.groups()
            macros[name] = (master, status, int(x), int(y), orient)
        statement = ""
    if not section:
        raise SystemExit("compare-macros: FAIL, %s has no COMPONENTS section" % path)
    return die, macros


def main():
    if len(sys.argv) != 3:
        print("usage: compare_macros.py REFERENCE_DEF DEF")
        return 2
    reference_die, reference = read(sys.argv[1])
    die, macros = read(sys.argv[2])
    faults = []
    if die != reference_die:
        faults.append("die area %s, reference %s" % (die, reference_die))
    if len(reference) != 25:
        faults.append("the reference holds %d macros, not 25" % len(reference))
    for name in sorted(set(reference) | set(macros)):
        if reference.get(name) != macros.get(name):
            faults.append("%s: %s, reference %s" % (name, macros.get(name), reference.get(name)))
    print("read  %s (reference) and %s" % (sys.argv[1], sys.argv[2]))
    print("      %d macros compared" % len(reference))
    for fault in faults[:10]:
        print("FAIL  %s" % fault)
    print("compare-macros: %s" % ("FAIL, %d differences" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
