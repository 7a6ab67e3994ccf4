# Outline check of the final GDS and LEF

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Fail on any GDS shape or LEF rectangle outside the block's outline")
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--top", default="dowitcher")
parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the outline")
parser.add_argument("--layers", help="layer properties file (.lyp) for layer names")
args = parser.parse_args()
failures = 0


def expect(condition, what):
    global failures
    print(("PASS  " if condition else "FAIL  ") + what, flush=True)
    if not condition:
        failures += 1


# Outline from the LEF's SIZE and ORIGIN, held to the DEF's DIEAREA
lef = open(args.lef).read()
macro = re.search(rf"^MACRO {re.escape(args.top)}\s*$(.*?)^END {re.escape(args.top)}\s*$", lef, re.M | re.S)
if not macro:
    sys.exit(f"check_outline: no MACRO {args.top} in {args.lef}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
if not size:
    sys.exit(f"check_outline: MACRO {args.top} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
expect(origin is None or (float(origin.group(1)) == 0 and float(origin.group(2)) == 0), "LEF origin at 0 0")
print(f"check_outline: outline {width:.3f} x {height:.3f} um from {args.lef}")
if args.def_file:
    text = open(args.def_file).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"check_outline: no UNITS or DIEAREA in {args.def_file}")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    expect(box == [0.0, 0.0, width, height], f"DEF die area {box} equals the LEF's outline")

# LEF rectangles of every pin and of the obstructions
section = None
layer = None
rects = 0
outside = []
for number, line in enumerate(body.splitlines(), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        section = "PIN " + words[1]
    elif words[0] == "OBS":
        section = "OBS"
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] in ("RECT", "POLYGON"):
        values = [float(value) for value in words[1:] if value not in (";", "MASK") and re.match(r"^-?[\d.]+$", value)]
        if words[0] == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
            sys.exit(f"check_outline: unparsed LEF line: {line.strip()}")
        rects += 1
        xs, ys = values[0::2], values[1::2]
        if min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height:
            outside.append(f"{section} {layer} {' '.join(words[1:])}")
expect(rects > 0, f"{rects} LEF rectangles read")
expect(not outside, f"no LEF rectangle outside the outline ({len(outside)} outside)")
kinds = {}
for entry in outside:
    kind = " ".join(entry.split()[:1] + entry.split()[2:3] if entry.startswith("PIN") else entry.split()[:2])
    kinds[kind] = kinds.get(kind, 0) + 1
for kind, count in sorted(kinds.items()):
    print(f"      {kind}: {count} rectangles")
for entry in outside[:5]:
    print(f"      {entry}")

# GDS shapes on every layer, the cells' own included
names = {}
if args.layers:
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", open(args.layers).read()):
        names.setdefault(source, name)
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"check_outline: no cell {args.top} in {args.gds}")
outline = db.DBox(0, 0, width, height)
print(f"check_outline: {args.gds}, bounding box {top.dbbox()}")
layers = 0
crossing = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    layers += 1
    if not outline.contains(box.p1) or not outline.contains(box.p2):
        source = f"{info.layer}/{info.datatype}"
        crossing.append(f"{names.get(source, source)} ({source}): {box}")
expect(layers > 0, f"{layers} GDS layers read")
expect(not crossing, f"no GDS shape outside the outline on any layer ({len(crossing)} layers cross it)")
for entry in crossing:
    print(f"      {entry}")

print(f"check_outline: {'FAIL' if failures else 'PASS'} ({failures} failed)")
sys.exit(1 if failures else 0)
