#!/usr/bin/env python3
"""Worst endpoints of a sign-off run, grouped by path type."""
import argparse
import sys
from pathlib import Path

GROUPS = ("register file", "SRAM", "lane", "evaluator", "ranker", "ports", "clock crossing", "control")


def fail(message):
    print(f"FAIL path groups: {message}")
    sys.exit(1)


# The register block runs on clk_cfg and the rest of the design on clk_core.
def domain(name):
    return "cfg" if name.startswith(("u_csr/", "u_rst_cfg_sync/")) else "core"


def group(endpoint, startpoint):
    names = (endpoint, startpoint)
    if "/" not in startpoint or "/" not in endpoint:
        return "ports"
    if domain(endpoint) != domain(startpoint):
        return "clock crossing"
    if any("/u_macro/" in name for name in names):
        return "SRAM"
    if any(name.startswith("u_beam_rf/") or "/operand_" in name for name in names):
        return "register file"
    if any(name.startswith(("u_lane0/", "u_lane1/")) for name in names):
        return "lane"
    if any(name.startswith(("u_group_eval/", "u_corr_store/")) for name in names):
        return "evaluator"
    if any(name.startswith(("u_ranker/", "u_res_tx/")) for name in names):
        return "ranker"
    return "control"


# The sign-off run's timing facts hold one line a timed endpoint:
# slack, max or min, the check, a flag, the slack in ns, endpoint, startpoint.
def read_facts(path, check):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != check:
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: unparsed slack line")
        slack = float(fields[4]) * 1000.0
        endpoint, startpoint = fields[5], fields[6]
        if endpoint not in rows or slack < rows[endpoint][0]:
            rows[endpoint] = (slack, startpoint)
    if not rows:
        fail(f"{path}: no {check} slacks")
    return sorted((slack, endpoint, startpoint) for endpoint, (slack, startpoint) in rows.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    timing = Path(arguments.signoff) / "timing" / arguments.mode
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        facts = timing / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"no timing facts {facts}")
        rows = read_facts(facts, check)
        print(f"{check} {arguments.mode} {corner}: {arguments.count} worst endpoints (ps)")
        for slack, endpoint, startpoint in rows[:arguments.count]:
            print(f"  {slack:+7.1f}  {group(endpoint, startpoint):15s} {startpoint} -> {endpoint}")
        print(f"{check} {arguments.mode} {corner}: worst endpoint of each group (ps)")
        worst = {}
        for slack, endpoint, startpoint in rows:
            worst.setdefault(group(endpoint, startpoint), (slack, endpoint, startpoint))
        for name in GROUPS:
            if name in worst:
                slack, endpoint, startpoint = worst[name]
                print(f"  {name:15s} {slack:+7.1f}  {startpoint} -> {endpoint}")
            else:
                print(f"  {name:15s} no endpoint")


if __name__ == "__main__":
    main()
