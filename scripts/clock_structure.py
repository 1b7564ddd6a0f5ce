#!/usr/bin/env python3
"""Summarizes a clock structure run: the sinks of each gate and its copies, and the skew of each clock."""
import argparse
import csv
import sys
from collections import defaultdict


def read_tsv(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL clock structure: {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the corner folder of one structure run")
    parser.add_argument("--groups", type=int, default=40, help="groups to list, latest first")
    args = parser.parse_args()
    sinks = read_tsv(f"{args.folder}/sinks.tsv")
    gates = read_tsv(f"{args.folder}/gates.tsv")
    summary = dict(line.split(None, 1) for line in open(f"{args.folder}/summary.txt").read().splitlines())

    by_clock = defaultdict(list)
    groups = defaultdict(list)
    for row in sinks:
        if row["clock"] == "":
            sys.exit(f"FAIL clock structure: {row['sink']} reaches no clock port")
        latency = float(row["arrival_ps"])
        by_clock[row["clock"]].append(latency)
        key = (row["clock"], row["enable"] or "(ungated)")
        groups[key].append((latency, row))
    copies = defaultdict(set)
    for row in gates:
        copies[row["enable"]].add(row["gate"])

    print(f"{summary['stage'].strip()}: {summary['gates_and_copies'].strip()} gates and copies, "
          f"{summary['tree_buffers'].strip()} tree buffers, estimate {summary['tree_buffer_power_mw'].strip()} mW "
          f"in tree buffers and {summary['gate_power_mw'].strip()} mW in gates")
    for clock, values in sorted(by_clock.items()):
        print(f"{clock}: {len(values)} sinks, arrival {min(values):.1f} to {max(values):.1f} ps, "
              f"mean {sum(values) / len(values):.1f}, skew {max(values) - min(values):.1f} ps")
    print()
    print(f"{'clock':8} {'enable (gate group)':50} {'copies':>6} {'sinks':>6} {'min':>7} {'max':>7} {'spread':>7} {'below':>5}")
    ranked = sorted(groups.items(), key=lambda item: -max(v for v, _ in item[1]))
    for (clock, enable), members in ranked[: args.groups]:
        values = [v for v, _ in members]
        below = max(int(row["buffers_below_gate"]) for _, row in members)
        print(f"{clock:8} {enable[-50:]:50} {len(copies.get(enable, ())):6} {len(members):6} "
              f"{min(values):7.1f} {max(values):7.1f} {max(values) - min(values):7.1f} {below:5}")
    print("...")
    for (clock, enable), members in sorted(groups.items(), key=lambda item: min(v for v, _ in item[1]))[:10]:
        values = [v for v, _ in members]
        print(f"{clock:8} {enable[-50:]:50} {len(copies.get(enable, ())):6} {len(members):6} "
              f"{min(values):7.1f} {max(values):7.1f} {max(values) - min(values):7.1f}")


if __name__ == "__main__":
    main()
