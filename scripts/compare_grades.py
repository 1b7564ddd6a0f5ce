"""Holds the layouts of two speed grades to one slot: the LEFs' size and pins, and the macros' places."""
import argparse
import json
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


def extract_view(lef, def_):
    (macro, size), pins = lef_view(lef)
    return {"macro": macro, "size": list(size),
            "pins": {name: [direction, [[layer, list(rect)] for layer, rect in shapes]]
                     for name, (direction, shapes) in pins.items()},
            "macros": {name: [master, list(place) if place else None] for name, (master, place) in macro_places(def_).items()}}


def from_extract(name):
    try:
        view = json.load(open(name))
        pins = {pin: (direction, tuple((layer, tuple(rect)) for layer, rect in shapes))
                for pin, (direction, shapes) in view["pins"].items()}
        places = {macro: (master, tuple(place) if place else None) for macro, (master, place) in view["macros"].items()}
        return (view["macro"], tuple(view["size"])), pins, places
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL grades: cannot read the extract {name}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True, metavar="LEF", help="two LEFs, or one with --reference or --extract")
parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="DEF", help="the routed DEF beside each LEF")
parser.add_argument("--reference", help="an extract written by --extract, in place of the first LEF and DEF")
parser.add_argument("--extract", help="write the size, pins and macro places of one LEF and DEF to this file, and stop")
parser.add_argument("--source", default="", help="with --extract: the layout that the extract is made from, kept in the file")
args = parser.parse_args()
wanted = 1 if (args.reference or args.extract) else 2
if len(args.lef) != wanted or len(args.defs) != wanted:
    sys.exit(f"FAIL grades: give {wanted} LEF and {wanted} DEF files")

if args.extract:
    view = {"generated_by": "scripts/compare_grades.py --extract", "source": args.source}
    view.update(extract_view(args.lef[0], args.defs[0]))
    with open(args.extract, "w") as out:
        json.dump(view, out, indent=1, sort_keys=True)
        out.write("\n")
    print(f"extract of {args.lef[0]} and {args.defs[0]}: {len(view['pins'])} pins, {len(view['macros'])} macros")
    sys.exit(0)

faults = []
if args.reference:
    first_macro, first_pins, first_places = from_extract(args.reference)
else:
    first_macro, first_pins = lef_view(args.lef[0])
    first_places = macro_places(args.defs[0])
second_macro, second_pins = lef_view(args.lef[-1])
second_places = macro_places(args.defs[-1])
if first_macro != second_macro:
    faults.append(f"macro and size {first_macro} against {second_macro}")
for name in sorted(set(first_pins) | set(second_pins)):
    if name not in first_pins or name not in second_pins:
        faults.append(f"pin {name} is in one LEF only")
    elif first_pins[name] != second_pins[name]:
        faults.append(f"pin {name} differs: {first_pins[name]} against {second_pins[name]}")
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
