import argparse
import csv

import klayout.db as db

# drawing layers of the kit's metal stack, datatype 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser(description="share of the die that each metal layer covers in a GDS")
parser.add_argument("gds")
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"{args.gds}: expected one top cell, found {len(tops)}")
top = tops[0]
die = top.bbox()
die_area = die.width() * die.height()
if die_area == 0:
    raise SystemExit(f"{args.gds}: empty top cell {top.name}")

rows = []
for name, number in METALS.items():
    index = layout.find_layer(number, 0)
    if index is None:
        raise SystemExit(f"{args.gds}: no shapes on {name} ({number}/0)")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    rows.append([name, f"{region.area() * layout.dbu ** 2:.0f}", f"{100.0 * region.area() / die_area:.1f}"])

with open(args.output, "w", newline="") as sink:
    writer = csv.writer(sink)
    writer.writerow(["layer", "drawn_um2", "share_of_die_pct"])
    writer.writerows(rows)
for row in rows:
    print(f"{row[0]}: {row[2]}% of the die")
