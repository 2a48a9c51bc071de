#!/usr/bin/env python3
"""Compare the clock latency files of two hand-off view sets, corner by corner.

usage: compare_latency.py REFERENCE_DIR NEW_DIR TOLERANCE_PS

The isp_clk latency at the pin, early and late, and the mean clock arrival at the
flops of clk_core and of clk_axil must each stay within the tolerance of the
reference. The axil_aclk pin figures are printed beside them and not judged.
"""
import re
import sys

CORNERS = ("SS", "TT", "FF")
JUDGED = ("isp_clk_pin_early", "isp_clk_pin_late", "clk_core_flop_mean", "clk_axil_flop_mean")
SHOWN = ("axil_aclk_pin_early", "axil_aclk_pin_late")
LINE = re.compile(r"(\w+) (-?[0-9]+\.[0-9]+)")


def read_latencies(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"{path} cannot be read ({error.strerror})"]
    figures = {}
    faults = []
    for number, line in enumerate(text.split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            faults.append(f"{path}:{number} unparsed line '{line}'")
        elif match.group(1) in figures:
            faults.append(f"{path}:{number} gives {match.group(1)} twice")
        else:
            figures[match.group(1)] = float(match.group(2))
    for name in JUDGED + SHOWN:
        if name not in figures:
            faults.append(f"{path} gives no {name}")
    return figures, faults


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    reference_dir, new_dir = sys.argv[1:3]
    try:
        tolerance = float(sys.argv[3])
    except ValueError:
        sys.exit(f"compare_latency: tolerance '{sys.argv[3]}' is no number")

    print(f"read  reference {reference_dir}, new {new_dir}, tolerance {tolerance:.1f} ps")
    misses = 0
    judged = 0
    for corner in CORNERS:
        reference, reference_faults = read_latencies(f"{reference_dir}/isp_cac_{corner}.clocks")
        new, new_faults = read_latencies(f"{new_dir}/isp_cac_{corner}.clocks")
        for fault in reference_faults + new_faults:
            print(f"FAIL  {corner} {fault}")
            misses += 1
        if reference_faults or new_faults:
            continue
        for name in JUDGED + SHOWN:
            apart = new[name] - reference[name]
            text = f"{corner} {name:<20} {new[name]:7.1f} ps, reference {reference[name]:7.1f} ps, {apart:+5.1f} ps"
            if name in SHOWN:
                print(f"      {text}")
                continue
            judged += 1
            # The files give tenths of a ps, so the difference is rounded to the same.
            if round(abs(apart), 1) <= tolerance:
                print(f"ok    {text} (at most {tolerance:.1f})")
            else:
                print(f"FAIL  {text} (at most {tolerance:.1f})")
                misses += 1
    if misses:
        print(f"latency check: {misses} misses")
        sys.exit(1)
    print(f"latency check: passed, {judged} figures within {tolerance:.1f} ps")


if __name__ == "__main__":
    main()
