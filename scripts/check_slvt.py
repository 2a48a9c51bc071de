#!/usr/bin/env python3
import re
import sys

LIMIT = 25.0


def masters(path):
    inside = False
    declared = None
    found = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    found.append(match.group(1))
    return declared, found


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py DEF")
        return 1
    declared, found = masters(sys.argv[1])
    if declared is None or declared != len(found) or not found:
        print(f"FAIL  {sys.argv[1]}: read {len(found)} components of {declared} declared")
        return 1
    slvt = sum(1 for master in found if master.endswith("_SL"))
    share = 100.0 * slvt / len(found)
    verdict = "ok  " if share <= LIMIT else "FAIL"
    print(f"read  {sys.argv[1]}: {len(found)} cells, {slvt} SLVT")
    print(f"{verdict}  SLVT share {share:.2f}% (at most {LIMIT:.0f}%)")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
