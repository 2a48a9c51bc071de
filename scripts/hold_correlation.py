#!/usr/bin/env python3
"""Compare the hold paths of an estimate with those of extraction, endpoint by endpoint,
from two tables written by hold_correlation.tcl."""
import argparse
import csv
import statistics
import sys

FIELDS = ("slack", "launch_clock", "data_arrival", "capture_clock", "check", "crpr")


def read_table(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if set(FIELDS) - set(row):
                raise ValueError(f"{path}: columns missing")
            rows[row["endpoint"]] = dict(row, **{field: float(row[field]) for field in FIELDS})
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    return rows


def kind(endpoint, start):
    if endpoint.endswith("/SI"):
        return "scan input"
    if "u_ram_" in endpoint or "u_ram_" in start:
        return "SRAM"
    return "functional"


def spread(values):
    values = sorted(values)
    at = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return statistics.mean(values), at(0.05), at(0.5), at(0.95)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--near", type=float, default=30.0, help="extracted slack below which an endpoint is near failing, ps")
    args = parser.parse_args()
    try:
        estimate = read_table(args.estimate)
        extracted = read_table(args.extracted)
    except (OSError, ValueError) as error:
        print(f"hold correlation: {error}", file=sys.stderr)
        return 1
    common = [endpoint for endpoint in estimate if endpoint in extracted]
    if not common:
        print("hold correlation: no endpoint in both tables", file=sys.stderr)
        return 1
    print(f"{args.estimate} against {args.extracted}: {len(common)} endpoints in both, estimate minus extraction in ps")
    print(f"  {'class':12s} {'endpoints':>9s}  {'figure':14s} {'mean':>7s} {'p5':>7s} {'median':>7s} {'p95':>7s}")
    for name in ("scan input", "functional", "SRAM"):
        endpoints = [endpoint for endpoint in common if kind(endpoint, estimate[endpoint]["start"]) == name]
        if not endpoints:
            continue
        for field in ("slack", "launch_clock", "data_arrival", "capture_clock"):
            mean, low, median, high = spread([estimate[e][field] - extracted[e][field] for e in endpoints])
            print(f"  {name:12s} {len(endpoints):9d}  {field:14s} {mean:7.2f} {low:7.2f} {median:7.2f} {high:7.2f}")
    near = sorted(estimate[e]["slack"] - extracted[e]["slack"] for e in common if extracted[e]["slack"] < args.near)
    if not near:
        print(f"hold correlation: no endpoint below {args.near} ps in the extraction", file=sys.stderr)
        return 1
    at = lambda share: near[min(len(near) - 1, int(share * len(near)))]
    print(f"  near failing (extracted below {args.near:g} ps): {len(near)} endpoints, slack too good by "
          f"p1 {at(0.01):.2f}, median {at(0.5):.2f}, p95 {at(0.95):.2f}, p99 {at(0.99):.2f}, max {near[-1]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
