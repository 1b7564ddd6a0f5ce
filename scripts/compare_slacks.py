#!/usr/bin/env python3
"""Per-endpoint slack of the layout flow's timing view against the sign-off run's."""
import argparse
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL compare slacks: {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in slacks:
            fail(f"{path}:{number}: unparsed line")
        side, endpoint, slack = fields[0], fields[1], float(fields[2])
        slacks[side][endpoint] = min(slack, slacks[side].get(endpoint, slack))
    return slacks


# The sign-off run's timing facts hold one line a timed endpoint:
# slack, max or min, the check, a flag, the slack in ns, endpoint, startpoint.
def read_signoff(path, check):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != check:
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: unparsed slack line")
        slack = float(fields[4]) * 1000.0
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{path}: no {check} slacks")
    return slacks


def compare(label, flow, signoff, below, rows):
    common = [name for name in flow if name in signoff]
    if len(common) < 0.95 * len(signoff):
        fail(f"{label}: only {len(common)} of {len(signoff)} sign-off endpoints are in the flow's view")
    differences = sorted((signoff[name] - flow[name], name) for name in common)
    near = [value for value, name in differences if min(signoff[name], flow[name]) < below]
    every = [value for value, name in differences]
    quantiles = statistics.quantiles(every, n=100)
    print(f"{label}: {len(common)} endpoints, sign-off minus flow (ps): "
          f"min {every[0]:+.1f}, 1% {quantiles[0]:+.1f}, median {statistics.median(every):+.1f}, "
          f"99% {quantiles[98]:+.1f}, max {every[-1]:+.1f}")
    if near:
        print(f"{label}: {len(near)} endpoints under {below:g} ps in either view: "
              f"min {min(near):+.1f}, median {statistics.median(near):+.1f}, max {max(near):+.1f}")
    print(f"{label}: worst slack, flow {min(flow.values()):+.1f} ps, sign-off {min(signoff.values()):+.1f} ps")
    for value, name in differences[:rows]:
        print(f"  {value:+6.1f}  {name}  flow {flow[name]:+.1f}  sign-off {signoff[name]:+.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="endpoint slacks of the flow's view")
    parser.add_argument("signoff", help="the sign-off run's output folder")
    parser.add_argument("--below", type=float, default=30.0, help="slack in ps under which endpoints count as near")
    parser.add_argument("--rows", type=int, default=5)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    timing = Path(arguments.signoff) / "timing"
    for mode, corner, side, check in (("func", "SS", "max", "setup"), ("func", "FF", "min", "hold"),
                                      ("shift", "FF", "min", "hold")):
        facts = timing / mode / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"no timing facts {facts}")
        compare(f"{check} {mode} {corner}", flow[side], read_signoff(facts, check), arguments.below, arguments.rows)


if __name__ == "__main__":
    main()
