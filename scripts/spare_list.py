#!/usr/bin/env python3
"""List the spare cells of a DEF by group, with their masters and places, and the use
that a metal-only change made of each."""
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_g(\d+)_\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spare_list.py DEF OUT.csv [USED.txt]")
    used = {}
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as used_file:
            for line in used_file:
                if line.startswith("#") or not line.strip():
                    continue
                name, _, role = line.strip().partition(" ")
                if not role:
                    sys.exit(f"spare_list: no role for {name} in {sys.argv[3]}")
                used[name] = role
    units = None
    rows = []
    in_components = False
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "spare_g" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare_list: cannot read the line: {line.strip()}")
                name, group, master, status, x, y, orient = match.groups()
                rows.append((f"spare_g{group}", name, master, status, int(x), int(y), orient))
    if units is None:
        sys.exit("spare_list: no UNITS line in the DEF")
    if not rows:
        sys.exit("spare_list: no spare cell in the DEF")
    rows.sort()
    with open(sys.argv[2], "w", newline="") as out:
        out.write(f"# spare cells of {sys.argv[1]}, written by scripts/spare_list.py\n")
        writer = csv.writer(out)
        header = ["group", "instance", "master", "status", "x_um", "y_um", "orientation"]
        writer.writerow(header + (["use"] if len(sys.argv) == 4 else []))
        for group, name, master, status, x, y, orient in rows:
            row = [group, name, master, status, f"{x / units:.3f}", f"{y / units:.3f}", orient]
            if len(sys.argv) == 4:
                row.append(used.pop(name, "unused"))
            writer.writerow(row)
    if used:
        sys.exit(f"spare_list: used cells not in the DEF: {' '.join(sorted(used))}")
    groups = len({row[0] for row in rows})
    print(f"spare_list: {len(rows)} cells in {groups} groups written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
