"""TopMetal2 space beside wide lines (TM2.bR of the kit's rules) in a GDS."""

import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--rules", required=True, help="the kit's sg13g2_tech_default.json")
args = parser.parse_args()

with open(args.rules) as file:
    rules = json.load(file)["drc_rules"]
space = float(rules["TM2_bR"])
width = float(rules["TM2_bR_w"])
run = float(rules["TM2_bR_cr"])

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    sys.exit(f"FAIL no cell {args.top} in {args.gds}")
top = layout.cell(args.top)


def dbu(microns):
    return int(round(microns / layout.dbu))


def layer(number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


metal = layer(134)
metal.merge()
if metal.is_empty():
    sys.exit(f"FAIL no TopMetal2 in {args.top}")

# Lines wider than the limit are what an opening by half the width leaves. Gaps inside one merged
# shape count too, so the pairs come from a space and notch check over the whole layer, and a pair
# stands when one of its edges lies on a wide line.
wide = (metal - layer(27)).sized(-dbu(width / 2)).sized(dbu(width / 2))
wide_edges = wide.edges()
pairs = metal.space_check(dbu(space), False, db.Metrics.Euclidian, None, dbu(run) + 1, None)
faults = []
for pair in pairs.each():
    if any(not db.Edges([edge]).interacting(wide_edges).is_empty() for edge in (pair.first, pair.second)):
        faults.append(pair)

for pair in faults:
    box = pair.bbox().to_dtype(layout.dbu)
    gap = pair.distance() * layout.dbu
    print(f"FAIL TM2.bR: {gap:.2f} um at ({box.center().x:.2f}, {box.center().y:.2f}), "
          f"beside a line wider than {width} um over more than {run} um, against {space} um")
print(f"TM2.bR: {len(faults)} spaces under {space} um beside lines wider than {width} um over more than {run} um "
      f"in {args.top}, {wide.count()} wide shapes")
sys.exit(1 if faults else 0)
