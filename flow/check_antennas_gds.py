"""Antenna ratios of a GDS from the report of the kit's antenna deck."""

import argparse
import re
import sys
import xml.etree.ElementTree as tree

# the cumulative ratio that each rule of the deck judges, by the layer in its name
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report database of the antenna deck")
parser.add_argument("--allowance", type=float, default=1.1,
                    help="a ratio up to this multiple of a rule's limit stands")
args = parser.parse_args()

try:
    root = tree.parse(args.report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"FAIL {args.report}: {error}")


def text(element, name):
    child = element.find(name)
    return "" if child is None or child.text is None else child.text.strip()


limits = {}
for category in root.iter("category"):
    name = text(category, "name").strip("'")
    match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", text(category, "description"))
    limits[name] = float(match.group(1)) if match else None
if not any(name.startswith("Ant.b_") for name in limits):
    sys.exit(f"FAIL {args.report}: no Ant.b rule, so the deck did not run to its end")

failed = 0
standing = 0
items = root.find("items")
for item in [] if items is None else items.iter("item"):
    rule = text(item, "category").strip("'")
    values = [value.text.strip() for value in item.iter("value") if value.text]
    shape = next((value for value in values if value.startswith("polygon:")), "no polygon")
    ratios = {}
    for value in values:
        found = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    layer = rule.split("_", 1)[1] if "_" in rule else None
    key = CUMULATIVE.get(layer)
    limit = limits.get(rule)
    if key is None or key not in ratios or limit is None:
        print(f"FAIL {rule}: {shape}")
        failed += 1
        continue
    ratio = ratios[key]
    if ratio <= args.allowance * limit:
        print(f"stands {rule}: ratio {ratio:.1f} against {limit:.0f}, {shape}")
        standing += 1
    else:
        print(f"FAIL {rule}: ratio {ratio:.1f} against {limit:.0f}, {shape}")
        failed += 1

print(f"antennas: {failed} over {args.allowance:g} times their rule's limit or not judged, "
      f"{standing} over the limit within it")
sys.exit(1 if failed else 0)
