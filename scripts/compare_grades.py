"""Holds the layouts of two speed grades to one slot: the LEFs' size and pins, and the macros' places."""
import argparse
import re
import sys


def read(name):
    try:
        return open(name).read()
    except OSError as error:
        sys.exit(f"FAIL grades: cannot read {name}: {error}")


def lef_view(name):
    text = read(name)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1(?=\s)", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL grades: no MACRO in {name}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL grades: no SIZE in {name}")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1(?=\s)", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"FAIL grades: no PIN in {name}")
    return (macro.group(1), size.groups()), pins


def macro_places(name):
    text = read(name)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL grades: no COMPONENTS in {name}")
    places = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) > 2 and words[2].startswith("fakeram"):
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            places[words[1]] = (words[2], place.groups()[1:] if place else None)
    if not places:
        sys.exit(f"FAIL grades: no macro in {name}")
    return places


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("FIRST", "SECOND"))
args = parser.parse_args()

faults = []
(first_macro, first_pins), (second_macro, second_pins) = lef_view(args.lef[0]), lef_view(args.lef[1])
if first_macro != second_macro:
    faults.append(f"macro and size {first_macro} against {second_macro}")
for name in sorted(set(first_pins) | set(second_pins)):
    if name not in first_pins or name not in second_pins:
        faults.append(f"pin {name} is in one LEF only")
    elif first_pins[name] != second_pins[name]:
        faults.append(f"pin {name} differs: {first_pins[name]} against {second_pins[name]}")
first_places, second_places = macro_places(args.defs[0]), macro_places(args.defs[1])
for name in sorted(set(first_places) | set(second_places)):
    if first_places.get(name) != second_places.get(name):
        faults.append(f"macro {name} differs: {first_places.get(name)} against {second_places.get(name)}")

print(f"lef {first_macro[0]} {first_macro[1][0]} x {first_macro[1][1]} um, {len(first_pins)} pins; "
      f"{len(first_places)} macros")
for fault in faults[:20]:
    print(f"FAIL grades: {fault}")
if faults:
    print(f"FAIL grades: {len(faults)} differences")
    sys.exit(1)
print("PASS grades: same size, pins and macro places")
