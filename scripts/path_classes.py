"""Failing endpoints of one timing run, grouped by the design's path classes."""
import argparse
import re
import sys

# Checked in this order; the first match names the class.
CLASSES = [
    ("crossings", lambda e, s, launch, capture: launch != capture),
    ("scan_en", lambda e, s, launch, capture: s.startswith("scan_en")),
    ("ports", lambda e, s, launch, capture: "/" not in e or "/" not in s),
    ("scan hops", lambda e, s, launch, capture: e.endswith("/SI")),
    ("SRAM pins", lambda e, s, launch, capture: "/u_macro/" in e or "/u_macro/" in s),
    ("gate enables", lambda e, s, launch, capture: re.search(r"u_icg(/|$)", e) is not None),
    ("register-file read", lambda e, s, launch, capture: re.match(r"u_lane\d/operand_", e) is not None),
    ("lane product", lambda e, s, launch, capture: e.startswith("u_lane")),
    ("correlation store read", lambda e, s, launch, capture: re.match(r"u_group_eval/corr_", e) is not None),
    ("evaluator scaling", lambda e, s, launch, capture: re.match(r"u_group_eval/(factor|scaled|sinr)", e) is not None),
    ("log2 and score", lambda e, s, launch, capture: re.match(r"u_group_eval/(u_log2|out_)", e) is not None),
    ("sequencer", lambda e, s, launch, capture: e.startswith("u_seq/")),
    ("ranker compare", lambda e, s, launch, capture: e.startswith("u_ranker/")),
]


def classify(endpoint, startpoint, launch, capture):
    for name, test in CLASSES:
        if test(endpoint, startpoint, launch, capture):
            return name
    return "other: " + endpoint.split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="table of failing paths: side, endpoint, startpoint, clocks, slack")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    groups = {}
    with open(args.paths) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL path classes: line {number} of {args.paths} has {len(fields)} fields, not 6")
            side, endpoint, startpoint, launch, capture, slack = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"FAIL path classes: line {number} of {args.paths} has no slack")
            name = classify(endpoint, startpoint, launch, capture)
            group = groups.setdefault(name, {"count": 0, "worst": float("inf"), "total": 0.0, "path": ""})
            group["count"] += 1
            group["total"] += min(slack, 0.0)
            if slack < group["worst"]:
                group["worst"] = slack
                group["path"] = f"{startpoint} -> {endpoint}"
    width = max([len(name) for name in groups] + [5])
    if args.title:
        print(args.title)
    print(f"{'class':<{width}}  {'count':>6}  {'worst ps':>9}  {'total ps':>10}  worst path")
    for name, group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:<{width}}  {group['count']:>6}  {group['worst']:>9.1f}  {group['total']:>10.1f}  {group['path']}")
    count = sum(group["count"] for group in groups.values())
    total = sum(group["total"] for group in groups.values())
    worst = min([group["worst"] for group in groups.values()] + [float("inf")])
    print(f"{'all':<{width}}  {count:>6}  {worst:>9.1f}  {total:>10.1f}")


if __name__ == "__main__":
    main()
