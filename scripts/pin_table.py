#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("output", help="reStructuredText include to write")
parser.add_argument("--run", required=True, help="the run that made the layout, as the document names it")
args = parser.parse_args()


def fail(message):
    sys.exit(f"pin_table: {message}")


GROUPS = [
    ("rpt_", "Report stream"),
    ("cmd_", "Command"),
    ("res_", "Results"),
    ("cfg_", "AXI4-Lite"),
    ("scan_", "Scan"),
    ("clk_", "Clocks"),
    ("rst_", "Resets"),
]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
EDGE_ORDER = ["west", "east", "south", "north"]

# Pin shapes are given about the pin's location and turn with its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# HEADER
text = open(args.def_file).read()
units_match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_match = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
pins_match = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
if not units_match or not die_match or not pins_match:
    fail("no UNITS, DIEAREA or PINS section in " + args.def_file)
units = int(units_match.group(1))
die_points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_match.group(1))]
if len(die_points) != 2:
    fail(f"DIEAREA has {len(die_points)} points, only a rectangle is handled")
die_xlo, die_xhi = sorted(point[0] for point in die_points)
die_ylo, die_yhi = sorted(point[1] for point in die_points)

# PINS SECTION
statements = [statement.split() for statement in pins_match.group(2).split(" ;")]
if statements and not statements[-1]:
    statements.pop()
if len(statements) != int(pins_match.group(1)):
    fail(f"PINS declares {pins_match.group(1)} pins, {len(statements)} entries found")


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("entry does not start with '- name'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise ValueError(f"unexpected '{tokens[position]}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "NET":
            pin["net"] = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(" or tokens[position + 7] != ")":
                raise ValueError(f"LAYER {layer} is not followed by two points")
            corner_a = (int(tokens[position + 1]), int(tokens[position + 2]))
            corner_b = (int(tokens[position + 5]), int(tokens[position + 6]))
            port["shapes"].append((layer, corner_a, corner_b))
            position += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or tokens[position] != "(" or tokens[position + 3] != ")":
                raise ValueError(f"{keyword} without a port or a point")
            orientation = tokens[position + 4]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"unknown orientation {orientation}")
            port["place"] = (int(tokens[position + 1]), int(tokens[position + 2]), orientation)
            position += 5
        else:
            raise ValueError(f"keyword {keyword} is not handled")
    if pin["direction"] not in DIRECTIONS:
        raise ValueError("no DIRECTION")
    if not pin["ports"]:
        raise ValueError("no shape")
    for port in pin["ports"]:
        if not port["shapes"] or port["place"] is None:
            raise ValueError("a port without a shape or a placement")
    return pin


def absolute_shapes(port):
    x0, y0, orientation = port["place"]
    turn = ORIENTATIONS[orientation]
    shapes = []
    for layer, corner_a, corner_b in port["shapes"]:
        ax, ay = turn(*corner_a)
        bx, by = turn(*corner_b)
        shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    return shapes


def touched_edges(xlo, ylo, xhi, yhi):
    edges = []
    if xlo == die_xlo:
        edges.append("west")
    if xhi == die_xhi:
        edges.append("east")
    if ylo == die_ylo:
        edges.append("south")
    if yhi == die_yhi:
        edges.append("north")
    return edges


def microns(value):
    return value / units


pins = []
for tokens in statements:
    try:
        pins.append(parse_pin(tokens))
    except (ValueError, IndexError) as error:
        fail(f"unparsed PINS entry '{' '.join(tokens[:2])}': {error}")

# SIGNAL PINS BY EDGE
ports = defaultdict(list)
supplies = []
for pin in pins:
    if pin["special"] or pin["use"] in ("POWER", "GROUND"):
        supplies.append(pin)
        continue
    group = next((label for prefix, label in GROUPS if pin["name"].startswith(prefix)), None)
    if group is None:
        fail(f"pin {pin['name']} belongs to no port group")
    edges = set()
    layers = set()
    centres = []
    for port in pin["ports"]:
        shapes = absolute_shapes(port)
        xlo = min(shape[1] for shape in shapes)
        ylo = min(shape[2] for shape in shapes)
        xhi = max(shape[3] for shape in shapes)
        yhi = max(shape[4] for shape in shapes)
        touched = touched_edges(xlo, ylo, xhi, yhi)
        if len(touched) != 1:
            where = f"({microns(xlo):.3f} {microns(ylo):.3f}) ({microns(xhi):.3f} {microns(yhi):.3f})"
            fail(f"pin {pin['name']} at {where} is on {len(touched)} die edges, not one")
        edges.update(touched)
        layers.update(shape[0] for shape in shapes)
        centres.append((xlo + xhi) / 2 if touched[0] in ("south", "north") else (ylo + yhi) / 2)
    if len(edges) != 1:
        fail(f"pin {pin['name']} has ports on the {' and '.join(sorted(edges))} edges")
    port_name = re.sub(r"\[\d+\]$", "", pin["name"])
    ports[(group, port_name)].append({
        "edge": edges.pop(),
        "layer": "/".join(sorted(layers)),
        "direction": DIRECTIONS[pin["direction"]],
        "centre": sum(centres) / len(centres),
    })


def span(members):
    low = microns(min(member["centre"] for member in members))
    high = microns(max(member["centre"] for member in members))
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def split_by_place(members):
    placed = defaultdict(list)
    for member in members:
        placed[(member["edge"], member["layer"])].append(member)
    return sorted(placed.items(), key=lambda item: EDGE_ORDER.index(item[0][0]))


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


# GROUP SUMMARY
group_rows = []
for _, label in GROUPS:
    members = [member for (group, _), found in ports.items() if group == label for member in found]
    if not members:
        fail(f"no pin of the group {label}")
    for (edge, layer), placed in split_by_place(members):
        inputs = sum(member["direction"] == "in" for member in placed)
        outputs = sum(member["direction"] == "out" for member in placed)
        group_rows.append([label, edge, layer, str(inputs), str(outputs), span(placed)])

# PORTS
port_rows = []
for _, label in GROUPS:
    for (group, port_name) in sorted(name for name in ports if name[0] == label):
        for (edge, layer), placed in split_by_place(ports[(group, port_name)]):
            directions = sorted({member["direction"] for member in placed})
            port_rows.append([f"``{port_name}``", label, ", ".join(directions), str(len(placed)), edge, layer, span(placed)])

# SUPPLY STRAPS
supply_rows = []
for pin in supplies:
    shapes = [shape for port in pin["ports"] for shape in absolute_shapes(port)]
    layers = "/".join(sorted({shape[0] for shape in shapes}))
    widths = sorted({min(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes})
    vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
    horizontal = all(shape[3] - shape[1] > shape[4] - shape[2] for shape in shapes)
    if not vertical and not horizontal:
        fail(f"supply pin {pin['name']} mixes horizontal and vertical shapes")
    across = sorted((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2 for shape in shapes)
    steps = sorted({round(b - a) for a, b in zip(across, across[1:])})
    if len(steps) > 1:
        pitch = f"{microns(steps[0]):.3f} to {microns(steps[-1]):.3f}"
    else:
        pitch = f"{microns(steps[0]):.3f}" if steps else "one strap"
    along_low = min(shape[2] if vertical else shape[1] for shape in shapes)
    along_high = max(shape[4] if vertical else shape[3] for shape in shapes)
    supply_rows.append([
        pin["name"], layers, "vertical" if vertical else "horizontal", str(len(shapes)),
        ", ".join(f"{microns(width):.3f}" for width in widths), pitch,
        f"{microns(across[0]):.3f} to {microns(across[-1]):.3f}",
        f"{microns(along_low):.3f} to {microns(along_high):.3f}",
    ])
if not supply_rows:
    fail("no supply pin")

# OUTPUT
signal_count = sum(len(found) for found in ports.values())
lines = [
    ".. Generated by scripts/pin_table.py from the routed DEF. Do not edit. After a layout run,",
    "   regenerate it with the run's name:",
    f"   python3 scripts/pin_table.py {args.def_file} {args.output} --run \"{args.run}\"",
    "",
    f"Pins of the routed layout of the {args.run}: {signal_count} signal pins and",
    f"{len(supplies)} supply pins on a die of {microns(die_xhi - die_xlo):.3f} x {microns(die_yhi - die_ylo):.3f} um.",
    "Positions are pin centres in um from the die's south-west corner, along the",
    "edge (x on the south and north edges, y on the west and east edges).",
    "",
]
lines += table(["Group", "Edge", "Layer", "Inputs", "Outputs", "Span (um)"], group_rows, [16, 10, 8, 8, 8, 22])
lines += table(["Port", "Group", "Direction", "Pins", "Edge", "Layer", "Span (um)"], port_rows, [18, 14, 10, 6, 8, 8, 22])
lines += ["The supply pins are straps over the core, not edge pins:", ""]
lines += table(["Net", "Layer", "Runs", "Straps", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"],
               supply_rows, [8, 8, 10, 8, 10, 10, 18, 18])

# Written only when every pin was placed, so a failed run leaves the old table.
partial = args.output + ".partial"
with open(partial, "w") as handle:
    handle.write("\n".join(lines).rstrip() + "\n")
os.replace(partial, args.output)
print(f"pin_table: {signal_count} signal pins in {len(port_rows)} rows, {len(supplies)} supply pins, written to {args.output}")
