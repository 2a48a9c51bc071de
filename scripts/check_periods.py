#!/usr/bin/env python3
"""check_periods.py SDC CORE_PS AXIL_PS

Reads constraints as the timer wrote them (write_sdc) and fails unless clk_core has
the period CORE_PS and clk_axil, a clock generated from clk_core by edges, has the
period AXIL_PS, both within 0.05 ps. Continued lines are joined first. A clock that is
missing, or generated in a form other than -edges or -divide_by from clk_core, fails.
"""
import sys

TOLERANCE_PS = 0.05


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock") or line.startswith("create_generated_clock"):
            yield line


def options(line):
    # brackets and braces become single words, so that shlex keeps them whole
    words = []
    depth = 0
    current = ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    parsed = {"command": words[0]}
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
            if word in ("-add", "-invert", "-combinational"):
                parsed[word] = True
                index += 1
                continue
            parsed[word] = words[index + 1]
            index += 2
        else:
            parsed.setdefault("objects", []).append(word)
            index += 1
    return parsed


def name_of(value):
    return value.strip("{}[]").replace("get_clocks", "").strip().strip("{}")


def main():
    if len(sys.argv) != 4:
        print("usage: check_periods.py SDC CORE_PS AXIL_PS")
        return 2
    path, core_ps, axil_ps = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    clocks = {}
    for line in commands(path):
        parsed = options(line)
        if "-name" in parsed:
            clocks[name_of(parsed["-name"])] = parsed
    faults = []
    core = clocks.get("clk_core")
    if core is None or core["command"] != "create_clock" or "-period" not in core:
        faults.append("clk_core is not created with a period")
        core_period = None
    else:
        core_period = float(core["-period"])
    axil = clocks.get("clk_axil")
    axil_period = None
    if axil is None or axil["command"] != "create_generated_clock":
        faults.append("clk_axil is not a generated clock")
    elif name_of(axil.get("-master_clock", "")) != "clk_core":
        faults.append("clk_axil is not generated from clk_core")
    elif core_period is not None:
        if "-edges" in axil and set(axil) <= {"command", "-name", "-source", "-master_clock", "-edges", "objects"}:
            edges = [int(edge) for edge in axil["-edges"].strip("{}").split()]
            if len(edges) != 3:
                faults.append("clk_axil has edges %s, not three" % edges)
            else:
                axil_period = (edges[2] - edges[0]) / 2.0 * core_period
        elif "-divide_by" in axil and set(axil) <= {"command", "-name", "-source", "-master_clock", "-divide_by", "objects"}:
            axil_period = int(axil["-divide_by"]) * core_period
        else:
            faults.append("clk_axil is generated in a form this check does not read: %s" % sorted(axil))
    for name, period, want in (("clk_core", core_period, core_ps), ("clk_axil", axil_period, axil_ps)):
        if period is None:
            continue
        state = "ok  " if abs(period - want) <= TOLERANCE_PS else "FAIL"
        print("%s  %s period %.4f ns, expected %.4f ns" % (state, name, period / 1000.0, want / 1000.0))
        if state == "FAIL":
            faults.append("%s period %.1f ps, not %.1f ps" % (name, period, want))
    print("read  %s" % path)
    for fault in faults:
        print("FAIL  %s" % fault)
    print("check-periods: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
