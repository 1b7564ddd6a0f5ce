#!/usr/bin/env python3
"""Draws a layout's clock tree over its floorplan, from a clock structure run, as SVG and PNG."""
import argparse
import csv
import subprocess
import sys
from collections import defaultdict

SCALE = 5.0  # pixels per micron
MARGIN = 30
COLOURS = {
    "above": "#1f5fbf",       # tree nets above every gate
    "below": "#3fa34d",       # tree nets below a gate
    "gate": "#d62728",        # gates the RTL has
    "copy": "#ff9f1c",        # copies of them
    "buffer_above": "#1f5fbf",
    "buffer_below": "#3fa34d",
    "sram": "#b8b8b8",
    "die": "#404040",
}


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL clock picture: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a corner folder of scripts/clock_structure.tcl")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    edges = read_tsv(f"{args.folder}/tree.tsv")
    gates = read_tsv(f"{args.folder}/gates.tsv")
    with open(f"{args.folder}/outline.tsv") as handle:
        outline = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not edges or not gates or not outline or outline[0][0] != "die":
        sys.exit("FAIL clock picture: empty tree, gate or outline table")

    # A cell lies below a gate if a gate drives it, or drives a cell above it.
    parent = {}
    kind = {}
    place = {}
    for edge in edges:
        parent[edge["load"]] = edge["driver"]
        kind[edge["driver"]] = edge["driver_kind"]
        kind[edge["load"]] = edge["load_kind"]
        place[edge["driver"]] = (float(edge["driver_x_um"]), float(edge["driver_y_um"]))
        place[edge["load"]] = (float(edge["load_x_um"]), float(edge["load_y_um"]))

    def below_gate(name):
        seen = set()
        while name in parent and name not in seen:
            seen.add(name)
            name = parent[name]
            if kind.get(name) == "gate":
                return True
        return False

    _, x0, y0, x1, y1 = outline[0]
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    width = (x1 - x0) * SCALE + 2 * MARGIN
    height = (y1 - y0) * SCALE + 2 * MARGIN + 60

    def px(x, y):
        return MARGIN + (x - x0) * SCALE, MARGIN + (y1 - y) * SCALE

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect width="100%" height="100%" fill="white"/>']
    ax, ay = px(x0, y1)
    out.append(f'<rect x="{ax:.1f}" y="{ay:.1f}" width="{(x1 - x0) * SCALE:.1f}" height="{(y1 - y0) * SCALE:.1f}" '
               f'fill="none" stroke="{COLOURS["die"]}" stroke-width="2"/>')
    for name, mx0, my0, mx1, my1 in outline[1:]:
        bx, by = px(float(mx0), float(my1))
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{(float(mx1) - float(mx0)) * SCALE:.1f}" '
                   f'height="{(float(my1) - float(my0)) * SCALE:.1f}" fill="{COLOURS["sram"]}" stroke="none"/>')

    counts = defaultdict(int)
    for layer in ("below", "above"):
        for edge in edges:
            driver = edge["driver"]
            gated = edge["driver_kind"] == "gate" or below_gate(driver)
            if ("below" if gated else "above") != layer:
                continue
            sx, sy = px(*place[driver])
            ex, ey = px(*place[edge["load"]])
            out.append(f'<line x1="{sx:.1f}" y1="{sy:.1f}" x2="{ex:.1f}" y2="{ey:.1f}" '
                       f'stroke="{COLOURS[layer]}" stroke-width="{0.6 if gated else 1.2}" stroke-opacity="0.7"/>')
    for name, what in kind.items():
        if what != "buffer":
            continue
        gated = below_gate(name)
        counts["buffers below gates" if gated else "buffers above gates"] += 1
        cx, cy = px(*place[name])
        colour = COLOURS["buffer_below" if gated else "buffer_above"]
        out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{1.6 if gated else 2.4}" fill="{colour}"/>')
    for gate in gates:
        copy = gate["gate"].startswith("group_")
        counts["gate copies" if copy else "gates of the RTL"] += 1
        cx, cy = px(float(gate["x_um"]), float(gate["y_um"]))
        side = 6 if copy else 8
        out.append(f'<rect x="{cx - side / 2:.1f}" y="{cy - side / 2:.1f}" width="{side}" height="{side}" '
                   f'fill="{COLOURS["copy" if copy else "gate"]}" stroke="black" stroke-width="0.5"/>')

    legend = [("gates of the RTL", COLOURS["gate"]), ("gate copies", COLOURS["copy"]),
              ("buffers above gates", COLOURS["buffer_above"]), ("buffers below gates", COLOURS["buffer_below"])]
    ly = height - 45
    lx = MARGIN
    out.append(f'<text x="{lx}" y="{ly - 8}" font-family="sans-serif" font-size="14">{args.title}</text>')
    for label, colour in legend:
        out.append(f'<rect x="{lx}" y="{ly + 4}" width="10" height="10" fill="{colour}"/>')
        out.append(f'<text x="{lx + 14}" y="{ly + 14}" font-family="sans-serif" font-size="13">'
                   f'{label} ({counts[label]})</text>')
        lx += 220
    out.append("</svg>")

    svg = args.png[:-4] + ".svg" if args.png.endswith(".png") else args.png + ".svg"
    with open(svg, "w") as handle:
        handle.write("\n".join(out) + "\n")
    result = subprocess.run(["convert", svg, args.png], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL clock picture: convert: {result.stderr.strip()}")
    print(f"wrote {args.png}: " + ", ".join(f"{counts[label]} {label}" for label, _ in legend))


if __name__ == "__main__":
    main()
