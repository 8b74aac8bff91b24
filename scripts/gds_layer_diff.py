#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py   Layers that differ between two GDS files
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--names", help="layer properties file that names the layers")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
parser.add_argument("--allow", nargs="*",
                    help="the only layers, by name (M2, V1), that may differ; any other that differs fails")
args = parser.parse_args()

# Layer names from the kit's layer properties, "19 / 0 M1 drawing"
names = {}
if args.names:
    for props in ElementTree.parse(args.names).getroot().iter("properties"):
        name = props.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*\S)", name)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


def load(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_layer_diff: {path} has {len(layout.top_cells())} top cells, one expected")
    return layout


before = load(args.before)
after = load(args.after)
if before.top_cell().name != after.top_cell().name:
    sys.exit(f"gds_layer_diff: top cells {before.top_cell().name} and {after.top_cell().name} differ")

layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})

# Deep regions keep the lanes' hierarchy, so that each lane is compared once
store = db.DeepShapeStore()
store.threads = args.threads
rows = []
changed = []
outside = []
for layer, datatype in layers:
    regions = []
    for layout in (before, after):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = (regions[0] ^ regions[1]).merged()
    area = difference.area() * before.dbu * before.dbu
    shapes = difference.count()
    name = names.get((layer, datatype), "")
    rows.append(f"{layer:>4}/{datatype:<4} {name:<18} {shapes:>9} {area:>14.4f}")
    if shapes:
        changed.append(f"{layer}/{datatype} {name}".strip())
        if args.allow is not None and (not name or name.split()[0] not in args.allow):
            outside.append(f"{layer}/{datatype} {name}".strip())

with open(args.out, "w") as report:
    report.write(f"# {args.before} against {args.after}\n")
    report.write(f"{'layer':<9} {'name':<18} {'xor shapes':>9} {'xor area um2':>14}\n")
    report.write("\n".join(rows) + "\n")
    report.write(f"# {len(changed)} of {len(layers)} layers differ: {', '.join(changed) or 'none'}\n")
    if args.allow is not None:
        verdict = f"FAIL, {', '.join(outside)} outside" if outside else "pass"
        report.write(f"# layers that may differ: {' '.join(args.allow) or 'none'}: {verdict}\n")
print(f"gds_layer_diff: {len(changed)} of {len(layers)} layers differ: {', '.join(changed) or 'none'}")
if outside:
    sys.exit(f"gds_layer_diff: {', '.join(outside)} differ, and only {' '.join(args.allow)} may")
