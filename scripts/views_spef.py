#!/usr/bin/env python3
"""Copy a SPEF without the ports that no net joins."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_spef.py IN.spef OUT.spef")
    lines = open(sys.argv[1]).readlines()

    names = {}
    ports = set()
    nets = set()
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            if section == "*D_NET":
                nets.add(names.get(fields[1], fields[1]))
        elif section == "*NAME_MAP" and len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
        elif section == "*PORTS":
            if len(fields) < 2:
                sys.exit(f"views_spef.py: unparsed port entry {line.strip()}")
            ports.add(names.get(fields[0], fields[0]))
    if not nets or not ports:
        sys.exit(f"views_spef.py: no nets or no ports in {sys.argv[1]}")

    # Unread inputs have no net in the netlist, and a name the timer can't find.
    unjoined = ports - nets
    section = None
    with open(sys.argv[2], "w") as target:
        for line in lines:
            fields = line.split()
            if fields and fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                section = fields[0]
            elif section == "*NAME_MAP" and len(fields) == 2 and fields[1] in unjoined:
                continue
            elif section == "*PORTS" and fields and names.get(fields[0], fields[0]) in unjoined:
                continue
            target.write(line)
    print(f"views SPEF: {len(nets)} nets, {len(ports)} ports, {len(unjoined)} ports without a net dropped")


if __name__ == "__main__":
    main()
