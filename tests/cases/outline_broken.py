# Broken copies of the block's GDS and LEF, each with one shape past the outline

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("out_gds")
parser.add_argument("out_lef")
parser.add_argument("--top", default="dowitcher")
args = parser.parse_args()

# Add a Metal2 wire that crosses the west edge
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"outline_broken: no cell {args.top} in {args.gds}")
top.shapes(layout.layer(10, 0)).insert(db.DBox(-0.3, 500.0, 0.5, 500.2))
layout.write(args.out_gds)

# Push the first obstruction rectangle 1 um past the north edge
text = open(args.lef).read()
height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))
obs = text.index("\n  OBS")
match = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(text, obs)
if not match:
    sys.exit(f"outline_broken: no OBS rectangle in {args.lef}")
rect = f"RECT  {match.group(1)} {match.group(2)} {match.group(3)} {height + 1:.3f} ;"
open(args.out_lef, "w").write(text[:match.start()] + rect + text[match.end():])
print(f"outline_broken: wrote {args.out_gds} and {args.out_lef}")
