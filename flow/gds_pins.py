import re
import sys

import pya

# Pin shapes of the merged GDS stand on the pin datatype alone. Each is
# copied onto its drawing layer, so that wires of the level above meet
# metal, and every port of the DEF must have a pin shape under its label.
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING, LABEL, PIN = 0, 2, 251

with open(def_file) as handle:  # noqa: F821 - set by klayout -rd
    text = handle.read()
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not pins_section:
    print("gds pins: no PINS section in the DEF")
    sys.exit(1)
ports = set()
for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", pins_section.group(1), re.M | re.S):
    if "USE POWER" in match.group(2) or "USE GROUND" in match.group(2):
        continue
    ports.add(match.group(1).replace("\\", ""))

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()

labelled = {}
copied = 0
for name, number in METAL_LAYERS.items():
    pin_layer = layout.find_layer(number, PIN)
    label_layer = layout.find_layer(number, LABEL)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, DRAWING)
    pin_region = pya.Region(top.begin_shapes_rec(pin_layer))
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing).insert(shape)
        copied += 1
    if label_layer is None:
        continue
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        point = shape.text.trans.disp
        box = pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
        if not (pin_region & pya.Region(box)).is_empty():
            labelled[shape.text.string] = name

missing = sorted(port for port in ports if port not in labelled)
print(f"gds pins: {len(ports)} ports, {copied} pin shapes copied to drawing layers, {len(missing)} without a labelled pin shape")
if missing:
    print("gds pins: missing " + " ".join(missing[:20]))
    sys.exit(1)
layout.write(gds)  # noqa: F821
