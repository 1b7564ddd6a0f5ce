#!/usr/bin/env python3
"""Enable duty of every RTL clock gate, from a sign-off run's workload activity."""
import argparse
import re
import sys


ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    args = parser.parse_args()

    gates = {}
    lines = 0
    try:
        source = open(args.activity)
    except OSError as error:
        print(f"FAIL gate_duty: {error}")
        return 1
    with source:
        for line in source:
            lines += 1
            if ".u_icg.ENA)" not in line:
                continue
            match = ENTRY.match(line.strip())
            if not match:
                print(f"FAIL gate_duty: line {lines} unread: {line.strip()}")
                return 1
            name = match.group(1).replace("\\", "")
            # Copies that the tree builder made take the same enable.
            if name.startswith("clone_"):
                continue
            gate = name[: -len(".u_icg.ENA")]
            gates[gate] = float(match.group(3))
    if not gates:
        print(f"FAIL gate_duty: no clock gate enable in {args.activity}")
        return 1

    units = {}
    for gate, duty in gates.items():
        units.setdefault(gate.split(".")[0], []).append((gate, duty))
    print("unit\tgates\tmean_duty\tmax_duty\tbusiest_gate")
    for unit in sorted(units):
        entries = units[unit]
        mean = sum(duty for _, duty in entries) / len(entries)
        busiest = max(entries, key=lambda entry: entry[1])
        print(f"{unit}\t{len(entries)}\t{mean:.4f}\t{busiest[1]:.4f}\t{busiest[0]}")
    print()
    print("gate\tduty")
    for gate in sorted(gates):
        print(f"{gate}\t{gates[gate]:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
