import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout technology file")
parser.add_argument("--macro", action="append", default=[], help="MASTER=COUNT")
arguments = parser.parse_args()

failed = False


def fail(message):
    global failed
    print(f"FAIL gds: {message}")
    failed = True


# LEF PINS
with open(arguments.lef) as handle:
    lef = handle.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    rects = []
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *map(float, words[1:5])))
    pins[match.group(1)] = rects
if not size or not pins:
    print(f"FAIL gds: no SIZE or no PIN in {arguments.lef}")
    sys.exit(1)

# KIT LAYERS
with open(arguments.layers) as handle:
    layer_map = dict(re.findall(r"'(\w+)\.LABEL : (\d+/\d+)'", handle.read()))

# LAYOUT
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["gre"]:
    print(f"FAIL gds: top cells {tops}, not gre alone")
    sys.exit(1)
top = layout.top_cell()
unit = layout.dbu

width, height = (round(value / unit) for value in map(float, size.groups()))
box = top.bbox()
print(f"gds top gre, {box.width() * unit:.3f} x {box.height() * unit:.3f} um")
if (box.left, box.bottom, box.width(), box.height()) != (0, 0, width, height):
    fail(f"outline {box} differs from the LEF size {size.group(1)} x {size.group(2)} um")

# SRAM MACROS
instances = {}
for instance in top.each_inst():
    instances[instance.cell.name] = instances.get(instance.cell.name, 0) + instance.size()
for entry in arguments.macro:
    master, count = entry.split("=")
    found = instances.get(master, 0)
    cell = layout.cell(master)
    empty = cell is not None and cell.is_empty()
    print(f"gds macro {master}: {found} instances, {'empty' if empty else 'with shapes'}")
    if found != int(count):
        fail(f"{found} instances of {master}, the layout has {count}")
    if not empty:
        fail(f"{master} is not an empty cell (the kit has no layout for it)")

# PIN LABELS
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.is_text():
            point = shape.text.trans.disp
            labels.setdefault(shape.text.string, []).append((f"{info.layer}/{info.datatype}", point.x, point.y))

unlabelled = []
for name, rects in sorted(pins.items()):
    placed = False
    for layer, x0, y0, x1, y1 in rects:
        target = layer_map.get(layer)
        for label_layer, x, y in labels.get(name, []):
            if label_layer == target and round(x0 / unit) <= x <= round(x1 / unit) and round(y0 / unit) <= y <= round(y1 / unit):
                placed = True
    if not placed:
        unlabelled.append(name)
print(f"gds labels: {len(pins)} LEF pins, {len(pins) - len(unlabelled)} with a label on a pin shape of the LEF")
if unlabelled:
    fail(f"{len(unlabelled)} LEF pins without a label on their pin shape: {' '.join(unlabelled[:10])}")

if failed:
    sys.exit(1)
print("PASS gds")
